set abstract [expr {[info exists ::env(ABSTRACT)] ? $::env(ABSTRACT) : "build/views/clf.lef"}]
# the kit's deck takes a relative report path from the layout's folder
set out [file normalize [expr {[info exists ::env(OUT)] ? $::env(OUT) : "build/chip_antenna"}]]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef
file mkdir $out
set_thread_count 2

# stripped abstract
# The copy is renamed clf_stripped so that both abstracts load into one
# database, and the block can be checked with either on the same wires.
set stream [open $abstract]
set lines [split [read $stream] "\n"]
close $stream
set stripped [open $out/clf_stripped.lef w]
set dropped 0
foreach line $lines {
  if {[regexp {^\s*ANTENNA} $line]} {
    incr dropped
    continue
  }
  regsub {^(MACRO|END|  FOREIGN) clf\M} $line {\1 clf_stripped} line
  puts $stripped $line
}
close $stripped
if {$dropped == 0} {
  error "$abstract has no antenna statements"
}
puts "stripped $dropped antenna statements from $abstract"

read_lef $kit/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell.lef
read_lef $abstract
read_lef $out/clf_stripped.lef

# empty top
set top [open $out/chip.v w]
puts $top "module chip ();\nendmodule"
close $top
read_verilog $out/chip.v
link_design chip

# floorplan
# The block sits 480 um from the west and east die edges, 249.9 um from the
# south edge and 1000 um from the north edge. These margins set the straight
# Metal2 wires to the ports above clk and below scan_en, so that both pass
# the check by less than the block's own Metal2 on their nets would add.
initialize_floorplan -die_area {0 0 2846.88 2497.32} -core_area {19.2 18.9 2827.68 2478.42} \
  -site CoreSite
set db [ord::get_db]
set block [ord::get_db_block]
set annotated_master [$db findMaster clf]
set stripped_master [$db findMaster clf_stripped]
set macro [odb::dbInst_create $block $annotated_master block]
place_inst -name block -origin {480.0 249.9} -orientation R0 -status FIRM
cut_rows -halo_width_x 10 -halo_width_y 10
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28

# nets across the block edge
# A port is a bare wire end, so its net has no diffusion on the top level.
set connections {
  phase_port     inj_phase[2]      port   {1336.80 2497.32}
  control_port   inj_phase[1]      port   {1335.36 2497.32}
  turn_port      inj_turn[0]       port   {0 1995.42}
  clock_port     clk               port   {1430.88 2497.32}
  araddr_port    s_axi_araddr[0]   port   {600.00 2497.32}
  scan_port      scan_en           port   {1418.40 0}
  frame_port     xtal_frame_start  port   {0 400.26}
  valid_driver   xtal_valid        driver {100.00 1900.00}
  reset_driver   aresetn           driver {200.00 2300.00}
  esum_load      link_esum[0]      load   {2750.00 2300.00}
  bresp_load     s_axi_bresp[0]    load   {300.00 1900.00}
  rdata_load     s_axi_rdata[1]    load   {2700.00 1800.00}
}
set buffer [$db findMaster sg13g2_buf_4]
foreach {name pin end location} $connections {
  set net [odb::dbNet_create $block $name]
  set iterm [$macro findITerm $pin]
  if {$iterm eq "NULL"} {
    error "clf has no pin $pin"
  }
  $iterm connect $net
  switch $end {
    port {
      set bterm [odb::dbBTerm_create $net $name]
      $bterm setIoType INPUT
      set layer [expr {[lindex $location 0] == 0 ? "Metal3" : "Metal2"}]
      place_pin -pin_name $name -layer $layer -location $location \
        -pin_size {0.2 0.8} -force_to_die_boundary -placed_status
    }
    driver {
      set cell [odb::dbInst_create $block $buffer $name]
      [$cell findITerm X] connect $net
      place_inst -name $name -location $location -status PLACED
    }
    load {
      set cell [odb::dbInst_create $block $buffer $name]
      [$cell findITerm A] connect $net
      place_inst -name $name -location $location -status PLACED
    }
  }
}
detailed_placement
check_placement -verbose

# routing
set_routing_layers -signal Metal2-Metal5
global_route -verbose
set route_args [list -output_drc $out/route_drc.rpt -droute_end_iter 20 -verbose 1]
detailed_route {*}$route_args
report_wire_length -net * -detailed_route -verbose -file $out/wire_length.rpt
write_db $out/routed.odb
write_def $out/routed.def

# check with either abstract
$macro swapMaster $stripped_master
set stripped_violations [check_antennas -verbose -report_file $out/antenna_stripped.rpt]
$macro swapMaster $annotated_master
set violations [check_antennas -verbose -report_file $out/antenna_annotated.rpt]
puts "first route: $violations nets break a rule with the abstract's antenna data,\
  $stripped_violations without"

# repair
set rounds 0
while {$violations > 0 && $rounds < 3} {
  repair_antennas sg13g2_antennanp
  detailed_route {*}$route_args
  incr rounds
  set violations [check_antennas -verbose -report_file $out/antenna_repair_$rounds.rpt]
  puts "repair round $rounds: $violations nets break a rule"
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
    puts "diode [$inst getName] on [[[$inst findITerm A] getNet] getName]"
  }
}
report_wire_length -net * -detailed_route -verbose -file $out/wire_length_repaired.rpt
write_db $out/repaired.odb
write_def $out/repaired.def

# kit antenna deck
# This part runs only with DECK set, because the deck takes about 20 minutes
# and 5 GB on the layout with the block's GDS merged in.
if {![info exists ::env(DECK)]} {
  exit
}
set klayout_tech $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech
set stream [open $klayout_tech/sg13g2.lyt]
set lyt [read $stream]
close $stream
set lef_files ""
foreach lef [list $kit/sg13g2_tech.lef $kit/sg13g2_stdcell.lef $abstract] {
  append lef_files "<lef-files>[file normalize $lef]</lef-files>"
}
regsub {<lef-files></lef-files>} $lyt $lef_files lyt
regsub {<map-file>sg13g2.map</map-file>} $lyt "<map-file>$klayout_tech/sg13g2.map</map-file>" lyt
set stream [open $out/chip.lyt w]
puts -nonewline $stream $lyt
close $stream

# stream with the block's layout
# The kit's SRAM layout holds four empty bit-cell frames, which the merge
# would otherwise report as missing cells.
set ::env(GDS_ALLOW_EMPTY) {RM_IHPSG13_1P_BITKIT_16x2_(EDGE_TB|CORNER|LE_con_corner|LE_con_edge_lr)$}
exec klayout -b -r $::env(FLOW_HOME)/util/def2stream.py \
  -rd tech_file=$out/chip.lyt -rd layer_map=$klayout_tech/sg13g2.map \
  -rd in_def=$out/repaired.def -rd design_name=chip \
  -rd in_files=[file normalize [file rootname $abstract].gds] -rd seal_file= \
  -rd out_file=$out/chip.gds >& $out/stream.log

# deck
set deck $klayout_tech/drc/rule_decks
exec klayout -b -r $deck/antenna.drc -rd input=$out/chip.gds -rd topcell=chip \
  -rd report=$out/chip_antenna.lyrdb -rd log=$out/chip_antenna_deck.log \
  -rd threads=2 -rd run_mode=deep -rd drc_json=$deck/sg13g2_tech_default.json \
  >& $out/chip_antenna_deck.out
set stream [open $out/chip_antenna.lyrdb]
set report [read $stream]
close $stream
if {![regexp {<items>} $report]} {
  error "$out/chip_antenna.lyrdb holds no list of markers"
}
set markers [regexp -all -inline {<item>.*?</item>} $report]
puts "kit antenna deck: [llength $markers] markers"
foreach marker $markers {
  regexp {<category>'?([^<']*)'?</category>} $marker -> rule
  regexp {<value>([^<]*)</value>} $marker -> shape
  puts "  $rule $shape"
}
