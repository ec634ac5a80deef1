# antenna diodes beside the macros and on the input ports' loads
# A gate counts a driver's or a diode's diffusion only from the metal layer
# that joins it. The SRAM's input gates lie inside the macro, whose LEF
# gives its own metal on an address pin as up to 72 times the gate area,
# over a third of the kit's ratio of 200, before the route adds any, and
# OpenROAD's check_antennas does not see that metal. A gate
# on a net driven by a macro output or by an input port of the block meets
# its driver only through the macro's metal or the chip's. So each macro
# input gets a diode beside its pin, and each gate input on a net that a
# macro output or an input port drives gets a diode beside its cell, before
# the route joins them on low metal. repair_antennas still runs after the
# detailed route for the nets whose drivers and gates both lie in the
# block.
#
# diode_needs lists the pins that lack a diode on their net within
# DIODE_REACH of the pin. The flow calls add_diodes before global routing,
# again after the hold repair, and in the revision B ECO, so the rule
# holds for every net that a repair or the ECO has made. check_diodes
# fails a stage that leaves a pin without its diode.

set ::diode_master [[ord::get_db] findMaster sg13g2_antennanp]
if {$::diode_master eq "NULL"} {
  utl::error FLW 950 "sg13g2_antennanp not found"
}
set ::diode_reach [ord::microns_to_dbu 40]

proc diode_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_diode {inst} {
  return [expr {[[$inst getMaster] getName] eq [$::diode_master getName]}]
}

proc is_macro {inst} {
  return [expr {[[$inst getMaster] getType] eq "BLOCK"}]
}

proc signal_net {net} {
  return [expr {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK}}]
}

# Where a diode for a macro pin starts: one row out from the macro's halo,
# on the side of the macro that the pin is on.
proc macro_pin_target {iterm} {
  set box [[$iterm getInst] getBBox]
  lassign [pin_center $iterm] x y
  set halo_y [ord::microns_to_dbu [expr {[info exists ::env(MACRO_HALO_Y)] ? $::env(MACRO_HALO_Y) : 3.78}]]
  set height [$::diode_master getHeight]
  set x [expr {$x - [$::diode_master getWidth] / 2}]
  if {$y - [$box yMin] <= [$box yMax] - $y} {
    return [list $x [expr {[$box yMin] - $halo_y - $height}]]
  }
  return [list $x [expr {[$box yMax] + $halo_y}]]
}

# pins that need a diode: {kind iterm target_x target_y}
proc diode_pins {} {
  set block [ord::get_db_block]
  set pins {}
  set load_nets [dict create]
  foreach inst [$block getInsts] {
    if {![is_macro $inst]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![signal_net $net]} continue
      if {[$iterm isInputSignal]} {
        lappend pins [list macro_input $iterm {*}[macro_pin_target $iterm]]
      } elseif {[$iterm isOutputSignal]} {
        dict set load_nets [$net getName] [list macro_output $net]
      }
    }
  }
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] eq "INPUT" && [signal_net $net]} {
      dict set load_nets [$net getName] [list input_port $net]
    }
  }
  dict for {name entry} $load_nets {
    lassign $entry kind net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [is_diode $inst] || [is_macro $inst]} continue
      lassign [pin_center $iterm] x y
      lappend pins [list ${kind}_load $iterm [expr {$x - [$::diode_master getWidth] / 2}] \
        [expr {$y - [$::diode_master getHeight] / 2}]]
    }
  }
  return $pins
}

# distance from a pin to the nearest diode on its net, or -1
proc diode_distance {iterm} {
  lassign [pin_center $iterm] x y
  set best -1
  foreach other [[$iterm getNet] getITerms] {
    set inst [$other getInst]
    if {![is_diode $inst] || ![$inst isPlaced]} continue
    lassign [diode_center $inst] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$best < 0 || $distance < $best} {
      set best $distance
    }
  }
  return $best
}

proc diode_needs {} {
  set needs {}
  foreach pin [diode_pins] {
    set distance [diode_distance [lindex $pin 1]]
    if {$distance < 0 || $distance > $::diode_reach} {
      lappend needs $pin
    }
  }
  return $needs
}

# Adds a diode for each pin that lacks one and returns the new diodes. The
# caller places them: place_diodes below, or the ECO's own placement.
proc add_diodes {prefix} {
  set block [ord::get_db_block]
  set added {}
  set index 0
  foreach need [diode_needs] {
    lassign $need kind iterm x y
    while {[$block findInst "${prefix}_$index"] ne "NULL"} {
      incr index
    }
    set diode [odb::dbInst_create $block $::diode_master "${prefix}_$index"]
    $diode setLocation $x $y
    [$diode findITerm A] connect [$iterm getNet]
    lappend added [list $kind $diode $iterm]
  }
  return $added
}

# Places new diodes at their targets with the legalizer. With lock 1
# every other cell is locked meanwhile, so that only the diodes move; with
# lock 0 the cells beside a target make room, as the edge of a macro's halo
# has too few free sites near the pins.
proc place_diodes {added lock} {
  set block [ord::get_db_block]
  set saved {}
  foreach inst [$block getInsts] {
    if {$lock && [$inst isPlaced] && ![$inst isFixed]} {
      lappend saved [list $inst [$inst getPlacementStatus]]
      $inst setPlacementStatus LOCKED
    }
  }
  foreach entry $added {
    [lindex $entry 1] setPlacementStatus PLACED
  }
  global_connect
  detailed_placement
  foreach entry $saved {
    lassign $entry inst status
    $inst setPlacementStatus $status
  }
  check_placement -verbose
}

proc report_diodes {title added} {
  set counts [dict create]
  foreach entry $added {
    dict incr counts [lindex $entry 0]
  }
  set worst 0
  set total 0
  foreach pin [diode_pins] {
    set distance [diode_distance [lindex $pin 1]]
    set worst [expr {max($worst, $distance)}]
    incr total
  }
  utl::info FLW 951 [format "%s: %d diodes added (%s); %d pins with a diode, farthest %.1f um" $title \
    [llength $added] [join [lmap {kind count} $counts {format "%s %d" $kind $count}] ", "] \
    $total [ord::dbu_to_microns $worst]]
}

proc check_diodes {title} {
  set needs [diode_needs]
  foreach need [lrange $needs 0 19] {
    lassign $need kind iterm
    utl::warn FLW 952 "$title: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] ($kind) has no diode within [ord::dbu_to_microns $::diode_reach] um"
  }
  if {[llength $needs]} {
    utl::error FLW 953 "$title: [llength $needs] pins without a diode beside them"
  }
}
