proc read_kit_antenna {path} {
  set figures {}
  set stream [open $path]
  foreach line [split [read $stream] \n] {
    if {[regexp {^MACRO (\S+)} $line -> macro]} {
      continue
    }
    if {[regexp {^\s+PIN (\S+)} $line -> pin]} {
      continue
    }
    if {[regexp {^\s+ANTENNAMODEL (\S+)} $line -> model] && $model ne "OXIDE1"} {
      error "$path: $macro/$pin has antenna model $model"
    }
    if {[regexp {^\s+ANTENNA(GATE|DIFF)AREA (\S+) LAYER} $line -> kind value]} {
      dict lappend figures $macro/$pin/[string tolower $kind] $value
    }
  }
  close $stream
  return $figures
}

# drawn metal of a routed net, per routing layer, in square microns
proc wire_metal_area {wire} {
  set shapes {}
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set iterator [odb::dbWirePathItr]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {![$shape isVia]} {
        dict lappend shapes [[$shape getTechLayer] getName] \
          [odb::newSetFromRect [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        continue
      }
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set x [[$path_shape cget -point] getX]
      set y [[$path_shape cget -point] getY]
      foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getType] eq "ROUTING"} {
          dict lappend shapes [$layer getName] [odb::newSetFromRect \
            [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
      }
    }
  }

  # The path iterator skips the router's RECT patches, and the decoder cannot
  # return their offsets to Tcl. The offsets are read from the raw wire data
  # (opcode 14 and three operands) and placed at the point that the decoder
  # reports before each patch.
  set offsets {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    if {([$wire getOpcode $index] & 0x1f) == 14} {
      lappend offsets [lmap step {0 1 2 3} {$wire getData [expr {$index + $step}]}]
    }
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set patches 0
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint] x y
    }
    if {$opcode == $odb::dbWireDecoder_RECT} {
      lassign [lindex $offsets $patches] x1 y1 x2 y2
      dict lappend shapes [[$decoder getLayer] getName] [odb::newSetFromRect \
        [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
      incr patches
    }
  }
  if {$patches != [llength $offsets]} {
    error "[[$wire getNet] getName]: $patches patches decoded, [llength $offsets] in the wire data"
  }

  set dbu [[$wire getBlock] getDbUnitsPerMicron]
  set areas {}
  dict for {layer sets} $shapes {
    set area 0
    foreach rect [odb::getRectangles [odb::orSets $sets]] {
      incr area [$rect area]
    }
    dict set areas $layer [expr {double($area) / $dbu / $dbu}]
  }
  return $areas
}

proc lef_antenna {path} {
  set statements {}
  set stream [open $path]
  foreach line [split [read $stream] \n] {
    if {[regexp {^\s*PIN (\S+)} $line -> pin]} {
      continue
    }
    if {[regexp {^\s*USE SIGNAL} $line]} {
      dict lappend statements $pin
    }
    if {[regexp {^\s*(ANTENNA\S+AREA) (\S+) LAYER (\S+)} $line -> kind value layer]} {
      dict lappend statements $pin [format "%s %.4f %s" $kind $value $layer]
    }
  }
  close $stream
  return $statements
}

# kit figures
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set kit_figures [read_kit_antenna $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef]
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      set kit_figures [dict merge $kit_figures \
        [read_kit_antenna $kit/sg13g2_sram/lef/[$master getName].lef]]
    }
  }
}

# pin figures
set block [ord::get_db_block]
set tech_layers [[[ord::get_db] getTech] getLayers]
set antenna {}
set totals {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pin [$bterm getName]

  set pin_layers {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend pin_layers [[$box getTechLayer] getName]
    }
  }
  set pin_layers [lsort -unique $pin_layers]
  if {[llength $pin_layers] != 1} {
    error "$pin: pin shapes on layers {$pin_layers}, expected one"
  }
  set pin_layer [lindex $pin_layers 0]

  set reached {gate 0.0 diff 0.0}
  foreach iterm [$net getITerms] {
    set cell_pin [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
    set known 0
    foreach kind {gate diff} {
      if {![dict exists $kit_figures $cell_pin/$kind]} {
        continue
      }
      # A macro pin can give its gate area by layer, which has no single sum.
      set values [lsort -unique -real [dict get $kit_figures $cell_pin/$kind]]
      if {[llength $values] != 1} {
        error "$pin: the kit gives $cell_pin $kind areas by layer ($values)"
      }
      dict set reached $kind [expr {[dict get $reached $kind] + $values}]
      incr known
    }
    if {!$known} {
      error "$pin: the kit gives no antenna area for $cell_pin"
    }
  }
  set gate [dict get $reached gate]
  set diff [dict get $reached diff]

  set cells [llength [$net getITerms]]
  switch [$bterm getIoType] {
    INPUT {
      if {$cells > 0 && $gate == 0} {
        error "$pin: net [$net getName] reaches no gate"
      }
    }
    OUTPUT {
      if {$diff == 0} {
        error "$pin: net [$net getName] has no driver diffusion"
      }
    }
    default {
      error "$pin: direction [$bterm getIoType] has no antenna rule here"
    }
  }

  set metal {}
  if {[$net getWire] ne "NULL"} {
    set metal [wire_metal_area [$net getWire]]
  }
  if {$cells > 0 && [dict size $metal] == 0} {
    error "$pin: net [$net getName] has cells but no routed wire"
  }

  set statements {}
  foreach layer $tech_layers {
    if {[dict exists $metal [$layer getName]]} {
      lappend statements [format "ANTENNAPARTIALMETALAREA %.4f LAYER %s" \
        [dict get $metal [$layer getName]] [$layer getName]]
    }
  }
  if {[dict size $metal] > 0} {
    dict lappend totals metal [tcl::mathop::+ {*}[dict values $metal]]
  }
  if {$diff > 0} {
    lappend statements [format "ANTENNADIFFAREA %.4f LAYER %s" $diff $pin_layer]
    dict lappend totals [string tolower [$bterm getIoType]]_diff $diff
  }
  if {$gate > 0 || [$bterm getIoType] eq "INPUT"} {
    lappend statements "ANTENNAMODEL OXIDE1"
    lappend statements [format "ANTENNAGATEAREA %.4f LAYER %s" $gate $pin_layer]
    dict lappend totals [string tolower [$bterm getIoType]]_gate $gate
  }
  if {$cells == 0} {
    puts "note: $pin reaches no cell, gate area 0"
  }
  dict set antenna $pin $statements
}

foreach {name values} $totals {
  puts [format "antenna %-12s pins %3d  min %10.4f  max %10.4f  total %12.4f" $name \
    [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
    [tcl::mathop::+ {*}$values]]
}

# annotated abstract
set stream [open $views/clf_bare.lef]
set lines [split [read -nonewline $stream] \n]
close $stream
set annotated {}
set unannotated {}
set stream [open $views/clf_antenna.lef w]
foreach line $lines {
  puts $stream $line
  if {[regexp {^  PIN (\S+)} $line -> pin]} {
    continue
  }
  if {[regexp {^    USE SIGNAL ;} $line]} {
    if {![dict exists $antenna $pin]} {
      lappend unannotated $pin
      continue
    }
    foreach statement [dict get $antenna $pin] {
      puts $stream "    $statement ;"
    }
    lappend annotated $pin
  }
}
close $stream
if {[llength $unannotated] > 0} {
  error "signal pins without antenna figures: $unannotated"
}
if {[lsort $annotated] ne [lsort [dict keys $antenna]]} {
  error "antenna figures for [dict size $antenna] pins, written into [llength $annotated] pins"
}

# read back in a fresh session
set readback $views/clf_readback.lef
set log [exec openroad -no_init -no_splash -threads 1 -exit /dev/stdin << "
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $views/clf_antenna.lef
odb::write_lef \[\[\[ord::get_db\] findMaster clf\] getLib\] $readback
" 2>@1]
puts $log
if {[regexp {\[(WARNING|ERROR) } $log]} {
  error "the annotated abstract does not read back cleanly"
}
set written [lef_antenna $views/clf_antenna.lef]
set found [lef_antenna $readback]
if {[lsort [dict keys $found]] ne [lsort [dict keys $antenna]]} {
  error "signal pins read back: [dict size $found], annotated: [dict size $antenna]"
}
# A figure may read back a few ten-thousandths of a um2 off (117.4280 for
# 117.4276 on one net), so the figures are compared to 0.001 um2.
proc same_statements {found written} {
  set found [lsort -index 0 [lsort -index 2 $found]]
  set written [lsort -index 0 [lsort -index 2 $written]]
  if {[llength $found] != [llength $written]} {
    return 0
  }
  foreach a $found b $written {
    lassign $a key_a value_a layer_a
    lassign $b key_b value_b layer_b
    if {$key_a ne $key_b || $layer_a ne $layer_b || abs($value_a - $value_b) > 0.001} {
      return 0
    }
  }
  return 1
}
dict for {pin statements} $written {
  if {![same_statements [dict get $found $pin] $statements]} {
    error "$pin reads back as {[dict get $found $pin]}, written as {$statements}"
  }
}
puts "antenna figures read back on [dict size $found] signal pins"

file rename -force $views/clf_antenna.lef $views/clf.lef
file delete $views/clf_bare.lef $readback
