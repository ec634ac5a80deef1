source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START)
read_sdc $::env(ECO_START_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set fanout_limit 8

# start state
# Every start cell is recorded with its place and status, so that the
# cells added and moved can be counted at the end.
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list {*}[$inst getLocation] [$inst getPlacementStatus]]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

proc is_buffer {inst} {
  return [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
}

# whether a pin only carries the scan chain: a scan data input, a lockup
# latch, a scan_out gate, or a buffer that feeds nothing else
proc scan_only {iterm} {
  set inst [$iterm getInst]
  if {[[$iterm getMTerm] getName] eq "SCD" || [regexp {^scan_(lockup|out_gate)_} [$inst getName]]} {
    return 1
  }
  if {![is_buffer $inst]} {
    return 0
  }
  foreach load [loads [[$inst findITerm X] getNet]] {
    if {![scan_only $load]} {
      return 0
    }
  }
  return 1
}

# nets of one buffer tree below a net, the net itself included
proc tree_nets {net} {
  set nets [list $net]
  foreach load [loads $net] {
    set inst [$load getInst]
    if {[is_buffer $inst]} {
      lappend nets {*}[tree_nets [[$inst findITerm X] getNet]]
    }
  }
  return $nets
}

proc is_leaf {net} {
  set sinks [loads $net]
  foreach sink $sinks {
    if {![string match sg13g2_sdf* [[[$sink getInst] getMaster] getName]]} {
      return 0
    }
  }
  return [expr {[llength $sinks] > 0}]
}

# The net itself when it has room for one more load, else the nearest net
# of the same buffer tree that has, one buffer level up at a time. A clock
# leaf is looked for below the same clock gate only.
proc net_with_room {net near {leaves_only 0}} {
  set top $net
  while {1} {
    set best ""
    foreach candidate [tree_nets $top] {
      if {[llength [loads $candidate]] >= $::fanout_limit || ($leaves_only && ![is_leaf $candidate])} continue
      set where [center [[$candidate getFirstOutput] getInst]]
      if {$best eq "" || [distance $where $near] < $best_distance} {
        set best $candidate
        set best_distance [distance $where $near]
      }
    }
    if {$best ne ""} {
      return $best
    }
    set driver [$top getFirstOutput]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
      utl::error FLW 971 "no net of the tree of [$net getName] has room"
    }
    set top [[[$driver getInst] findITerm A] getNet]
  }
}

set changed_nets [dict create]
proc touch {net} {
  dict set ::changed_nets [$net getName] $net
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  touch $net
  return $net
}

set new_cells {}
proc new_cell {master name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation $x $y
  lappend ::new_cells $inst
  return $inst
}

# lanes
set in_window_flops {}
foreach inst [$block getInsts] {
  if {[regexp {^lanes\\\[([0-9]+)\\\]\.calibration\.in_window\$_DFF} [$inst getName] -> lane]} {
    lappend in_window_flops [list $lane $inst]
  }
}
set in_window_flops [lsort -integer -index 0 $in_window_flops]
if {[llength $in_window_flops] == 0} {
  utl::error FLW 970 "no lane's in_window register found"
}

global_route -start_incremental

set lanes {}
set chain_inserts [dict create]
foreach entry $in_window_flops {
  lassign $entry lane in_window
  set prefix [string range [$in_window getName] 0 [string first in_window [$in_window getName]]-1]
  set window_net [[$in_window findITerm Q] getNet]
  set near [center $in_window]

  # read register of the spare bit
  set bank [$block findInst "${prefix}bank.memory"]
  set read_register ""
  foreach load [loads [[$bank findITerm A_DOUT\[31\]] getNet]] {
    if {[[$load getMTerm] getName] eq "D" && [[[$load getInst] getMaster] isSequential]} {
      set read_register [$load getInst]
    }
  }
  if {$read_register eq ""} {
    utl::error FLW 972 "lane $lane: no register takes A_DOUT\[31\]"
  }

  # dead-crystal flop on the window flop's clock leaf
  set dead [new_cell sg13g2_sdfrbpq_1 [string map {in_window dead_4} [$in_window getName]] {*}[$in_window getLocation]]
  set clock_net [net_with_room [[$in_window findITerm CLK] getNet] $near 1]
  [$dead findITerm CLK] connect $clock_net
  touch $clock_net
  foreach pin {RESET_B SCE} {
    set net [net_with_room [[$in_window findITerm $pin] getNet] $near]
    [$dead findITerm $pin] connect $net
    touch $net
  }
  set dead_net [new_net "${prefix}dead_4"]
  [$dead findITerm Q] connect $dead_net

  # mask gate
  # The gate's output takes every functional load of the window flag.
  # Scan loads move behind the new flop, which joins the chain right after
  # the window flop.
  touch $window_net
  set open_net [new_net "${prefix}open_window"]
  set functional {}
  foreach load [loads $window_net] {
    if {[scan_only $load]} {
      $load disconnect
      $load connect $dead_net
      continue
    }
    if {[is_buffer [$load getInst]]} {
      foreach net [tree_nets [[[$load getInst] findITerm X] getNet]] {
        foreach sink [loads $net] {
          if {[[$sink getMTerm] getName] eq "SCD"} {
            utl::error FLW 977 "lane $lane: a buffer of the window flag feeds both logic and the scan chain"
          }
        }
      }
    }
    lappend functional $load
  }
  if {[llength $functional] == 0} {
    utl::error FLW 973 "lane $lane: the window flag has no functional load"
  }
  set x 0
  set y 0
  foreach load $functional {
    lassign [center [$load getInst]] load_x load_y
    incr x $load_x
    incr y $load_y
    $load disconnect
    $load connect $open_net
  }
  set count [llength $functional]
  set gate [new_cell sg13g2_nor2b_1 "${prefix}open_window_gate" [expr {$x / $count}] [expr {$y / $count}]]
  [$gate findITerm A] connect $dead_net
  [$gate findITerm B_N] connect $window_net
  [$gate findITerm Y] connect $open_net
  [$dead findITerm SCD] connect $window_net

  dict set chain_inserts [$in_window getName] [$dead getName]
  lappend lanes [list $lane $dead $read_register]
  utl::info FLW 974 [format "lane %d: %s on %s (%d loads), mask gate before %d loads" \
    $lane [$dead getName] [$clock_net getName] [llength [loads $clock_net]] $count]
}

# placement
# Each new cell goes to the nearest run of fillers that is wide enough, and
# only the fillers under it are removed. Every start cell is then locked, so
# that the legalizer can move nothing but the new cells.
set fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lassign [$inst getLocation] x y
    lappend fillers [list $y $x $inst]
  }
}
set fillers [lsort -integer -index 0 [lsort -integer -index 1 $fillers]]

proc run_of {fillers} {
  set last [lindex $fillers end]
  return [list [lindex [[lindex $fillers 0] getLocation] 0] \
    [expr {[lindex [$last getLocation] 0] + [[$last getMaster] getWidth]}] $fillers]
}

set runs [dict create]
set run {}
set run_y ""
set run_end ""
foreach filler $fillers {
  lassign $filler y x inst
  if {$y ne $run_y || $x != $run_end} {
    if {[llength $run]} {
      dict lappend runs $run_y [run_of $run]
    }
    set run {}
  }
  lappend run $inst
  set run_y $y
  set run_end [expr {$x + [[$inst getMaster] getWidth]}]
}
dict lappend runs $run_y [run_of $run]

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_orients [dict create]
foreach row [$block getRows] {
  dict set row_orients [lindex [$row getOrigin] 1] [$row getOrient]
}

set removed_fillers 0
proc place_on_fillers {cell} {
  set width [[$cell getMaster] getWidth]
  lassign [center $cell] target_x target_y
  set target_x [expr {$target_x - $width / 2}]
  set best ""
  dict for {y row_runs} $::runs {
    foreach run $row_runs {
      lassign $run left right
      if {$right - $left < $width} continue
      set x [expr {min(max($target_x, $left), $right - $width)}]
      set x [expr {$left + ($x - $left) / $::site_width * $::site_width}]
      set cost [expr {abs($x - $target_x) + abs($y - $target_y)}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $x $y]
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 978 "no room for [$cell getName]"
  }
  lassign $best cost x y
  set right [expr {$x + $width}]
  set row_runs {}
  foreach run [dict get $::runs $y] {
    lassign $run run_left run_right run_fillers
    if {$run_right <= $x || $run_left >= $right} {
      lappend row_runs $run
      continue
    }
    set before {}
    set after {}
    foreach filler $run_fillers {
      lassign [$filler getLocation] filler_x
      if {$filler_x + [[$filler getMaster] getWidth] <= $x} {
        lappend before $filler
      } elseif {$filler_x >= $right} {
        lappend after $filler
      } else {
        odb::dbInst_destroy $filler
        incr ::removed_fillers
      }
    }
    foreach part [list $before $after] {
      if {[llength $part]} {
        lappend row_runs [run_of $part]
      }
    }
  }
  dict set ::runs $y $row_runs
  $cell setOrient [dict get $::row_orients $y]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  utl::info FLW 979 [format "%s placed %.1f um from its target" [$cell getName] [ord::dbu_to_microns $cost]]
}

foreach cell $new_cells {
  place_on_fillers $cell
}

# repeaters
# A window flop sits among the clustering logic, up to 1.7 mm from its
# bank, so the spare bit is carried from the read register by a chain of
# buffers, the first beside the register. A plain branch of the read
# register's net broke the slew limit on five lanes.
set repeater_span [ord::microns_to_dbu 300]
foreach entry $lanes {
  lassign $entry lane dead read_register
  set read_net [[$read_register findITerm Q] getNet]
  lassign [center $read_register] from_x from_y
  lassign [center $dead] to_x to_y
  set length [distance [list $from_x $from_y] [list $to_x $to_y]]
  set stages [expr {$length > $repeater_span / 2 ? ($length + $repeater_span - 1) / $repeater_span : 0}]
  set previous $read_net
  touch $read_net
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set fraction [expr {($stage - 1.0) / $stages}]
    set x [expr {int($from_x + ($to_x - $from_x) * $fraction)}]
    set y [expr {int($from_y + ($to_y - $from_y) * $fraction)}]
    set name "[string range [$dead getName] 0 [string first dead_4 [$dead getName]]-1]spare_repeater_$stage"
    set repeater [new_cell sg13g2_buf_4 $name $x $y]
    place_on_fillers $repeater
    [$repeater findITerm A] connect $previous
    set previous [new_net "${name}_out"]
    [$repeater findITerm X] connect $previous
  }
  [$dead findITerm D] connect $previous
  utl::info FLW 980 [format "lane %d: spare bit over %.0f um with %d repeaters" $lane [ord::dbu_to_microns $length] $stages]
}

# antenna diodes for any new load of a macro output or an input port
# (flow/antenna_diodes.tcl), on fillers like the other new cells
source flow/antenna_diodes.tcl
set added_diodes [add_diodes eco_antenna_diode]
foreach entry $added_diodes {
  lassign $entry kind diode iterm
  lappend new_cells $diode
  place_on_fillers $diode
  touch [$iterm getNet]
}
global_connect

foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && [$inst isPlaced]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name]} {
    $inst setPlacementStatus [lindex [dict get $start_cells $name] 2]
  }
}
check_placement -verbose
report_diodes "ECO" $added_diodes
check_diodes "ECO"

# global route of the changed nets
dict for {name net} $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
estimate_parasitics -global_routing

# timing of the new paths
proc report_new_paths {title} {
  foreach delay {max min} {
    set worst ""
    foreach cell $::new_cells {
      foreach pin [get_pins -of_objects [get_cells [$cell getName]] -filter "direction == output"] {
        set slack [get_property $pin slack_$delay]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
    }
    utl::info FLW 975 [format "%s: worst %s slack through the new cells %.3f ns" \
      $title [expr {$delay eq "max" ? "setup" : "hold"}] $worst]
  }
}
report_new_paths "global route"
report_check_types -max_slew -max_capacitance -max_fanout -violators

# detailed route
set route_args [list -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1 \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)]
detailed_route {*}$route_args
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < 3} {
  repair_antennas
  detailed_route {*}$route_args
  incr antenna_rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_antennas.log
check_diodes "ECO after detailed route"

# fill
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# counts
set added 0
set added_fillers 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      incr added_fillers
    } else {
      incr added
    }
  } elseif {[$inst getLocation] ne [lrange [dict get $start_cells $name] 0 1]} {
    incr moved
  }
}
utl::info FLW 976 [format "ECO: %d cells added, %d start cells moved, %d nets reconnected and routed again, %d fillers removed and %d placed" \
  $added $moved [dict size $changed_nets] $removed_fillers $added_fillers]

# scan chains
# The chain order of revision A gains each new flop right after its
# window flop.
set order [open $::env(ECO_START_CHAINS)]
set lines [split [string trim [read $order]] "\n"]
close $order
set chains [dict create]
foreach line $lines {
  lassign [split $line " "] chain root name
  dict lappend chains $chain [list $root $name]
  if {[dict exists $chain_inserts $name]} {
    dict lappend chains $chain [list $root [dict get $chain_inserts $name]]
  }
}
set order [open $::env(RESULTS_DIR)/scan_chains.txt w]
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
set total 0
set lockups 0
dict for {chain members} $chains {
  set flops [lsearch -all -inline -not -index 0 $members lockup]
  set roots [lsort -unique [lmap member $flops {lindex $member 0}]]
  foreach member $members {
    puts $order "$chain [lindex $member 0] [lindex $member 1]"
  }
  puts $report [format "chain %d  flops %5d  clocks %-10s  first %s  last %s" $chain [llength $flops] \
    [join $roots ,] [lindex $flops 0 1] [lindex $flops end 1]]
  incr total [llength $flops]
  incr lockups [expr {[llength $members] - [llength $flops]}]
}
puts $report "scan flops $total, lockup latches $lockups"
close $report
close $order

# result
# The database is written ahead of the extraction, which drops the
# router's minimum-area patches from the wires.
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(ECO_START_SDC) $::env(RESULTS_DIR)/6_1_fill.sdc

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/6_0_eco.spef
read_spef $::env(OBJECTS_DIR)/6_0_eco.spef
report_new_paths "extracted"
foreach corner {slow fast} {
  utl::info FLW 981 [format "extracted: %s corner, design setup slack %.3f ns, hold slack %.3f ns" $corner \
    [sta::worst_slack -corner $corner -max] [sta::worst_slack -corner $corner -min]]
}
