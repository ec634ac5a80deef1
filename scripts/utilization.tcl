# usage: ODB=placed.odb openroad -no_init -no_splash -exit scripts/utilization.tcl
# The outline is sized for 50 percent with the cells after scan insertion,
# and placement repair adds a few points, so 45 to 55 percent passes.
set low_pct 45.0
set high_pct 55.0

if {![info exists ::env(ODB)] || ![file exists $::env(ODB)]} {
  puts "utilization: no placed database (set ODB)"
  puts "FAIL"
  exit 1
}
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# core
set core [$block getCoreArea]
set core_um2 [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

# cells and macros
set cell_um2 0.0
set cells 0
set macro_um2 0.0
set macros 0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {![$inst isPlaced]} {
    incr unplaced
  }
  if {$type eq "BLOCK"} {
    set macro_um2 [expr {$macro_um2 + $area}]
    incr macros
  } elseif {[string match CORE* $type] && $type ne "CORE_SPACER" && $type ne "CORE_WELLTAP"} {
    set cell_um2 [expr {$cell_um2 + $area}]
    incr cells
  }
}

set utilization [expr {100.0 * ($cell_um2 + $macro_um2) / $core_um2}]
puts [format "database %s" $::env(ODB)]
puts [format "core area %.0f um2" $core_um2]
puts [format "standard cells %d, %.0f um2" $cells $cell_um2]
puts [format "macros %d, %.0f um2" $macros $macro_um2]
puts [format "utilization %.2f %%" $utilization]

if {$cells == 0 || $core_um2 <= 0} {
  puts "utilization: no cells or no core in the database"
  puts "FAIL"
  exit 1
}
if {$unplaced > 0} {
  puts "utilization: $unplaced instances are not placed"
  puts "FAIL"
  exit 1
}
puts [format "limits %.0f to %.0f %%" $low_pct $high_pct]
if {$utilization < $low_pct || $utilization > $high_pct} {
  puts "FAIL"
  exit 1
}
puts "PASS"
