set block [ord::get_db_block]
set db [ord::get_db]
set chain_count $::env(SCAN_CHAINS)
set scan_enable [$block findNet $::env(SCAN_ENABLE_PORT)]

# Ports were buffered before the chains existed, so scan_out gates take the
# buffered scan enable, and the chains' own ports get buffers here.
set port_loads [$scan_enable getITerms]
if {[llength $port_loads] == 1 && [string match sg13g2_buf_* [[[[lindex $port_loads 0] getInst] getMaster] getName]]} {
  set scan_enable [[[[lindex $port_loads 0] getInst] findITerm X] getNet]
}

# clock root of a pin, through gates and buffers
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_slgcp_* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  utl::error FLW 931 "no clock port reaches [[$iterm getInst] getName]"
}

# synchronizer scopes
set ::clf_sync_scopes {}
set scopes [open $::env(RESULTS_DIR)/clf_scopes.txt]
foreach line [split [read $scopes] "\n"] {
  if {[string match clf_sync* [lindex $line 1]]} {
    lappend ::clf_sync_scopes "[lindex $line 0]."
  }
}
close $scopes

proc in_synchronizer {name} {
  set name [string map {\\ {}} $name]
  foreach scope $::clf_sync_scopes {
    if {[string first $scope $name] == 0} {
      return 1
    }
  }
  return 0
}

# scan flops by clock root and position
# Rows of flops are taken in horizontal bands, alternately west to east and
# east to west, so that each chain is a compact run of neighbours.
set band_height [ord::microns_to_dbu $::env(SCAN_BAND_HEIGHT)]
set flops {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  set band [expr {$y / $band_height}]
  set sweep [expr {$band % 2 ? -$x : $x}]
  lappend flops [list [clock_root [$inst findITerm CLK]] $band $sweep $inst]
}
set flops [lsort -integer -index 2 $flops]
set flops [lsort -integer -index 1 $flops]
set flops [lsort -index 0 -command {apply {{a b} {
  expr {$a eq $b ? 0 : ($a eq $::env(SCAN_FIRST_CLOCK) ? -1 : 1)}
}}} $flops]

# chains of equal length
set total [llength $flops]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $total / $chain_count}]
  set last [expr {($chain + 1) * $total / $chain_count - 1}]
  set members [lrange $flops $first $last]

  # A chain never ends on a synchronizer, whose first stage must feed
  # nothing but the second.
  set end [expr {[llength $members] - 1}]
  while {$end > 0 && [in_synchronizer [[lindex $members $end 3] getName]]} {
    incr end -1
  }
  if {$end < [llength $members] - 1} {
    set moved [lindex $members $end]
    set members [concat [lreplace $members $end $end] [list $moved]]
  }
  lappend chains $members
}

# new cell next to a reference instance
proc add_cell {master name near} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation {*}[$near getLocation]
  $inst setPlacementStatus PLACED
  return $inst
}

# buffer at a port, moved into the core by legalization
proc add_port_buffer {bterm name} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_buf_2] $name]
  lassign [$bterm getFirstPinLocation] found x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc add_net {name} {
  return [odb::dbNet_create [ord::get_db_block] $name]
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [add_net "[$inst getName]_$pin"]
  }
  return [$iterm getNet]
}

# stitching
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
set order [open $::env(RESULTS_DIR)/scan_chains.txt w]
set lockups 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lindex $chains $chain]

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  if {[$scan_in getNet] eq "NULL"} {
    $scan_in connect [add_net "scan_in\[$chain\]"]
  }
  set buffer [add_port_buffer $scan_in "scan_in_buffer_$chain"]
  [$buffer findITerm A] connect [$scan_in getNet]
  set previous [output_net $buffer X]
  set previous_root ""
  set previous_flop ""
  foreach entry $members {
    lassign $entry root band sweep flop

    # A lockup latch, open while the launching clock is low, holds the
    # bit for half a cycle where the chain passes to the other clock tree.
    if {$previous_root ne "" && $root ne $previous_root} {
      set latch [add_cell sg13g2_dllrq_1 "scan_lockup_$chain" $previous_flop]
      set tie [add_cell sg13g2_tiehi "scan_lockup_tie_$chain" $previous_flop]
      [$latch findITerm D] connect $previous
      [$latch findITerm GATE_N] connect [[$previous_flop findITerm CLK] getNet]
      [$latch findITerm RESET_B] connect [output_net $tie L_HI]
      set previous [output_net $latch Q]
      puts $order "$chain lockup [$latch getName]"
      incr lockups
    }

    [$flop findITerm SCD] connect $previous
    set previous [output_net $flop Q]
    set previous_root $root
    set previous_flop $flop
    puts $order "$chain $root [$flop getName]"
  }

  # scan_out is held low outside shift, so it only shows the chain while
  # scan_en is high.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$scan_out getNet]
  if {$port_net ne "NULL"} {
    set driver [$port_net getFirstOutput]
    if {$driver ne "NULL" && [llength [$port_net getITerms]] == 1} {
      odb::dbInst_destroy [$driver getInst]
    } else {
      $scan_out disconnect
      set port_net [add_net "scan_out\[$chain\]_port"]
      $scan_out connect $port_net
    }
  } else {
    set port_net [add_net "scan_out\[$chain\]"]
    $scan_out connect $port_net
  }
  set gate [add_cell sg13g2_and2_1 "scan_out_gate_$chain" $previous_flop]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $scan_enable
  set buffer [add_port_buffer $scan_out "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect [output_net $gate X]
  [$buffer findITerm X] connect $port_net

  set roots [lsort -unique [lmap entry $members {lindex $entry 0}]]
  puts $report [format "chain %d  flops %5d  clocks %-10s  first %s  last %s" $chain [llength $members] \
    [join $roots ,] [[lindex $members 0 3] getName] [[lindex $members end 3] getName]]
}
puts $report "scan flops $total, lockup latches $lockups"
close $report
close $order
utl::info FLW 930 "$total scan flops stitched into $chain_count chains with $lockups lockup latches"
global_connect
