read_db $::env(CHECK_DATABASE)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set failures 0

proc result {ok text} {
  puts "[expr {$ok ? {PASS} : {FAIL}}]  $text"
  if {!$ok} {
    incr ::failures
  }
}

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# flow settings
set settings {}
foreach file $::env(CHECK_CONFIG) {
  set stream [open $file]
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^\s*(?:override\s+)?export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
      dict set settings $name $value
    }
  }
  close $stream
}

# utilization
# Cells after scan and the nine macros over the core, about 50 percent.
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  }
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set utilization [expr {$cell_area / $core_area}]
result [expr {$utilization >= 0.45 && $utilization <= 0.55}] \
  [format "utilization %.3f (cells and macros %.0f um2 over a core of %.0f um2)" $utilization $cell_area $core_area]

# macros
# Lane banks are flush with the north or south core edge with their pin
# edge (the bottom edge in R0) facing the core. Bank 8 is mirrored so that
# its pins face north.
result [expr {[llength $macros] == 9}] "[llength $macros] macros"
foreach macro $macros {
  set box [$macro getBBox]
  set orientation [$macro getOrient]
  set name [$macro getName]
  set lane_bank [regexp {lane\D{0,2}\d+} [string map {\\ {}} $name]]
  if {$orientation eq "R0"} {
    set pin_edge_inside [expr {[$box yMin] > [$core yMin]}]
    set flush [expr {[$core yMax] - [$box yMax] < [ord::microns_to_dbu 0.5]}]
  } else {
    set pin_edge_inside [expr {[$box yMax] < [$core yMax]}]
    set flush [expr {[$box yMin] - [$core yMin] < [ord::microns_to_dbu 0.5]}]
  }
  if {!$lane_bank} {
    set flush [expr {[$core xMax] - [$box xMax] < [ord::microns_to_dbu 0.5]}]
  }
  set legal [expr {$orientation in {R0 MX} && ($lane_bank || $orientation eq "MX")}]
  result [expr {$legal && $pin_edge_inside && $flush}] \
    "macro $name $orientation at ([microns [$box xMin]], [microns [$box yMin]]), pins facing the core, flush with its edge"
}

# halos and the gaps between strips
set halo_x [ord::microns_to_dbu [dict get $settings MACRO_HALO_X]]
set halo_y [ord::microns_to_dbu [dict get $settings MACRO_HALO_Y]]
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set keepout [$macro getBBox]
    if {[$box xMin] < [$keepout xMax] + $halo_x && [$keepout xMin] - $halo_x < [$box xMax] &&
        [$box yMin] < [$keepout yMax] + $halo_y && [$keepout yMin] - $halo_y < [$box yMax]} {
      incr intruders
      break
    }
  }
}
result [expr {$intruders == 0}] "$intruders cells inside a macro halo of [dict get $settings MACRO_HALO_X] x [dict get $settings MACRO_HALO_Y] um"

set gaps 0
set blocked 0
foreach left $macros {
  foreach right $macros {
    set a [$left getBBox]
    set b [$right getBBox]
    if {[$a yMin] != [$b yMin] || [$b xMin] <= [$a xMax]} continue
    if {[$b xMin] - [$a xMax] > [ord::microns_to_dbu 20]} continue
    incr gaps
    foreach blockage [$block getBlockages] {
      set area [$blockage getBBox]
      if {[$area xMin] <= [$a xMax] && [$area xMax] >= [$b xMin] && [$area yMin] <= [$a yMin] && [$area yMax] >= [$a yMax]} {
        incr blocked
        break
      }
    }
  }
}
result [expr {$gaps == 4 && $blocked == $gaps}] "$blocked of $gaps gaps between paired strips under a placement blockage"

# centre gap between the pairs
set north [lsort -integer [lmap macro $macros {
  expr {[[$macro getBBox] yMax] >= [$core yMax] - [ord::microns_to_dbu 0.5] ? [[$macro getBBox] xMin] : [continue]}
}]]
set sram_width [[[lindex $macros 0] getMaster] getWidth]
if {[llength $north] == 4} {
  set centre [microns [expr {[lindex $north 2] - [lindex $north 1] - $sram_width}]]
  result [expr {$centre >= 200}] "centre gap $centre um"
} else {
  result 0 "[llength $north] macros along the north edge"
}

# pins by side
set die [$block getDieArea]
set sides {
  west {xtal_*}
  north {inj_* s_axi_* clk aclk rst_n aresetn}
  east {link_*}
  south {scan_* test_mode}
}
set misplaced {}
set layers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set pin [lindex [$bterm getBPins] 0]
  if {$pin eq ""} {
    lappend misplaced $name
    continue
  }
  set box [lindex [$pin getBoxes] 0]
  dict set layers [[$box getTechLayer] getName] 1
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set side [lindex [lsort -integer -index 1 [list \
    [list west [expr {$x - [$die xMin]}]] [list east [expr {[$die xMax] - $x}]] \
    [list south [expr {$y - [$die yMin]}]] [list north [expr {[$die yMax] - $y}]]]] 0 0]
  set expected ""
  dict for {edge patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern [string map {\\ {}} $name]]} {
        set expected $edge
      }
    }
  }
  if {$side ne $expected} {
    lappend misplaced "$name ($side)"
  }
}
result [expr {![llength $misplaced]}] "pins on their sides[expr {[llength $misplaced] ? ": misplaced [lrange $misplaced 0 9]" : ""}]"

# routing layers
# Signals stay on Metal1 to Metal5, supplies use Metal5 and TopMetal1, and
# nothing at all is drawn on TopMetal2.
set order {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
set top [dict get $settings MAX_ROUTING_LAYER]
result [expr {[lsearch $order $top] >= 0 && [lsearch $order $top] <= 4}] "MAX_ROUTING_LAYER $top"
set pin_layers [dict keys $layers]
result [expr {[llength [lmap layer $pin_layers {expr {[lsearch $order $layer] <= 4 ? [continue] : $layer}}]] == 0}] \
  "signal pins on [join [lsort $pin_layers] {, }]"
set wrong 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {[lsearch $order [[$shape getTechLayer] getName]] > 4} {
        incr wrong
      }
    }
  }
}
result [expr {$wrong == 0}] "$wrong signal wire shapes above Metal5"
set supply_layers {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia]} {
        dict set supply_layers [[$shape getTechLayer] getName] 1
      }
    }
  }
}
result [expr {"TopMetal2" ni [dict keys $supply_layers]}] "supply straps on [join [lsort [dict keys $supply_layers]] {, }]"

# scan chains
# Each chain is traced from its scan_in port through buffers to the SCD
# pins and lockup latches, and must reach its scan_out port.
proc next_link {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {([string match sg13g2_sdf* $master] && $pin eq "SCD") ||
        ([string match sg13g2_dll* $master] && $pin eq "D") ||
        ([string match scan_out_gate_* [$inst getName]] && $pin eq "A")} {
      return $iterm
    }
    if {[regexp {^sg13g2_(buf_\d+|dlygate\w+)$} $master]} {
      set found [next_link [[$inst findITerm X] getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

proc drives_port {net port} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[$iterm isInputSignal] && [regexp {^sg13g2_buf_\d+$} $master]} {
      if {[drives_port [[[$iterm getInst] findITerm X] getNet] $port]} {
        return 1
      }
    }
  }
  return 0
}

set sync_scopes {}
set stream [open $::env(CHECK_SCOPES)]
foreach line [split [read $stream] "\n"] {
  if {[string match clf_sync* [lindex $line 1]]} {
    lappend sync_scopes "[lindex $line 0]."
  }
}
close $stream

set chain_count [dict get $settings SCAN_CHAINS]
set lengths {}
set chained 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set link [expr {$port eq "NULL" || [$port getNet] eq "NULL" ? "" : [next_link [$port getNet]]}]
  set length 0
  set last ""
  while {$link ne "" && ![string match scan_out_gate_* [[$link getInst] getName]]} {
    set inst [$link getInst]
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      incr length
      set last [string map {\\ {}} [$inst getName]]
    }
    set link [next_link [[$inst findITerm Q] getNet]]
  }
  set reaches_port 0
  if {$link ne ""} {
    set reaches_port [drives_port [[[$link getInst] findITerm X] getNet] "scan_out\[$chain\]"]
  }
  set on_synchronizer 0
  foreach scope $sync_scopes {
    if {[string first $scope $last] == 0} {
      set on_synchronizer 1
    }
  }
  lappend lengths $length
  incr chained $length
  result [expr {$reaches_port && !$on_synchronizer}] "chain $chain: $length flops from scan_in to scan_out, last $last"
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
result [expr {$chained == $scan_flops && $spread <= 2}] \
  "$chained of $scan_flops scan flops in $chain_count chains, lengths within $spread"

if {$failures} {
  utl::error FLW 960 "$failures floorplan checks failed"
}
puts "all floorplan checks pass"
