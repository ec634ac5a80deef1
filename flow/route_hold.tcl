# slew and hold repair on the routed layout
# Hold read on global-route estimates came out about 25 ps better than on
# the extracted layout, and the second setup repair and the antenna diodes
# come after the flow's own hold repair. The routed wires are therefore
# extracted here and the hold paths repaired once more, with a margin.
#
# Extraction drops the router's minimum-area patches from the wires, so
# it runs in a session of its own on a copy of the database. The kit's
# rules are nominal, and the capacitance is spread by 12 percent either way
# for the slow and fast corners, as sign-off does.
set block [ord::get_db_block]
proc read_routed_parasitics {name} {
  set odb $::env(OBJECTS_DIR)/$name.odb
  set spef $::env(OBJECTS_DIR)/$name.spef
  write_db $odb
  exec env EXTRACT_ODB=$odb EXTRACT_SPEF=$spef openroad -no_init -no_splash -exit \
    -log $::env(LOG_DIR)/5_2_$name.log flow/extract.tcl >& /dev/null
  set stream [open $spef]
  set text [read $stream]
  close $stream
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set stream [open $::env(OBJECTS_DIR)/${name}_$corner.spef w]
    puts -nonewline $stream [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
    close $stream
    read_spef -corner $corner $::env(OBJECTS_DIR)/${name}_$corner.spef
  }
  file delete $odb
}
read_routed_parasitics route_hold_before

proc report_hold {title} {
  utl::info FLW 990 [format "%s: setup slack %.3f ns at the slow corner, hold slack %.3f ns at the fast corner" $title \
    [sta::worst_slack -corner slow -max] [sta::worst_slack -corner fast -min]]
  report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $::env(REPORTS_DIR)/5_2_route_hold_[string map {" " _} $title].rpt
}
report_hold "before repair"

# start state, to find the cells that the repair adds, resizes or moves
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Slew limits are repaired first, because the flow's estimates fall short
# of the routed wires on long nets. With them, a bank 8 data input had
# routed to 0.598 ns at the slow corner, over the macro's limit.
#
# The repair's own nets are routed only after it, on estimates, so it may
# use only strong buffers. A sg13g2_buf_1 that it put on a bank data input
# routed to 520 um and 0.63 ns, and with the weak buffers barred it drove a
# 600 um gate enable from a delay cell at 1.17 ns. Antenna diodes count as
# fanout here but not at sign-off, so the fanout bound is lifted and a net
# is not split for its diodes. Setup lost to the slew repair is then won
# back by sizing alone.
global_route -start_incremental
report_check_types -max_slew -max_capacitance -violators > $::env(REPORTS_DIR)/5_2_route_electrical_before_repair.rpt
set weak_buffers [get_lib_cells {*/sg13g2_buf_1 */sg13g2_buf_2 */sg13g2_dlygate*}]
set_dont_use $weak_buffers
set_max_fanout 1000 [current_design]
repair_design -verbose
unset_dont_use $weak_buffers
repair_timing -setup -setup_margin 0 -sequence sizeup,swap -verbose
repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN) -setup_margin $::env(ROUTE_SETUP_MARGIN) -verbose
detailed_placement
check_placement -verbose

# A net that the repair split or made gets its antenna diodes here, before
# it is routed (flow/antenna_diodes.tcl).
source flow/antenna_diodes.tcl
set added_diodes [add_diodes antenna_diode]
place_diodes $added_diodes 1
report_diodes "after hold repair" $added_diodes
check_diodes "after hold repair"

# Every net of a changed cell loses its wires and is routed again.
set changed_nets [dict create]
set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name] &&
      [dict get $start_cells $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
  incr changed_cells
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed_nets [$net getName] $net
    }
  }
}
dict for {name net} $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_route_hold.rpt
utl::info FLW 991 [format "hold repair: %d cells added, resized or moved, %d nets routed again" \
  $changed_cells [dict size $changed_nets]]

set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_hold_drc.rpt -verbose 1 \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)]
if {[info exists ::env(OR_SEED)]} {
  lappend route_args -or_seed $::env(OR_SEED)
}
detailed_route {*}$route_args
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < 3} {
  repair_antennas
  detailed_route {*}$route_args
  incr antenna_rounds
}

check_diodes "after detailed route"

read_routed_parasitics route_hold_after
report_hold "after repair"
report_check_types -max_slew -max_capacitance -violators > $::env(REPORTS_DIR)/5_2_route_electrical_after_repair.rpt
