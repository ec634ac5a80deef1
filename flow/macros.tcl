set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]

set sram [[ord::get_db] findMaster $::env(SRAM_MASTER)]
set sram_width [ord::dbu_to_microns [$sram getWidth]]
set sram_height [ord::dbu_to_microns [$sram getHeight]]

# banks by lane
# A lane bank's instance path names its lane. The one bank without a lane
# holds the background table and becomes bank 8.
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(SRAM_MASTER)} continue
  if {[regexp {lane\D{0,2}(\d+)} [string map {\\ {}} [$inst getName]] -> lane]} {
    set bank $lane
  } else {
    set bank 8
  }
  if {[dict exists $banks $bank]} {
    utl::error FLW 911 "bank $bank found twice: [$inst getName] and [dict get $banks $bank]"
  }
  dict set banks $bank [$inst getName]
}
if {[lsort -integer [dict keys $banks]] ne {0 1 2 3 4 5 6 7 8}} {
  utl::error FLW 912 "expected banks 0 to 8, found [lsort -integer [dict keys $banks]]"
}

# strip columns, snapped to the cell grid
proc down {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}
proc up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}
set column_1 $core_left
set column_2 [up [expr {$core_left + $sram_width + $::env(SRAM_PAIR_GAP)}] 0.48]
set column_4 [down [expr {$core_right - $sram_width}] 0.48]
set column_3 [down [expr {$column_4 - $::env(SRAM_PAIR_GAP) - $sram_width}] 0.48]
set north_row [down [expr {$core_top - $sram_height}] 0.42]
set south_row $core_bottom
set middle_row [down [expr {($core_bottom + $core_top - $sram_height) / 2}] 0.42]

# placement round the ring
# Banks 0 to 3 run west to east along the north edge with their pins facing
# south, banks 7 to 4 along the south edge mirrored so that their pins face
# north. Bank 8 sits on the east edge at mid-height, pins facing north.
set places [dict create \
  0 [list $column_1 $north_row R0] \
  1 [list $column_2 $north_row R0] \
  2 [list $column_3 $north_row R0] \
  3 [list $column_4 $north_row R0] \
  4 [list $column_4 $south_row MX] \
  5 [list $column_3 $south_row MX] \
  6 [list $column_2 $south_row MX] \
  7 [list $column_1 $south_row MX] \
  8 [list $column_4 $middle_row MX]]
dict for {bank place} $places {
  lassign $place x y orientation
  place_macro -macro_name [dict get $banks $bank] -location [list $x $y] -orientation $orientation -exact
}

# gaps between the strips of a pair
# Cells there could reach neither neighbour's pins, so placement is kept out.
foreach row [list $north_row $south_row] {
  foreach {left right} [list $column_1 $column_2 $column_3 $column_4] {
    set gap_left [ord::microns_to_dbu [expr {$left + $sram_width}]]
    set gap_right [ord::microns_to_dbu $right]
    set blockage [odb::dbBlockage_create $block $gap_left [ord::microns_to_dbu $row] $gap_right [ord::microns_to_dbu [expr {$row + $sram_height}]]]
    $blockage setSoft
  }
}
