# Each bank's read word is captured at its pins: the flop that takes an
# A_DOUT bit is held in front of that pin during global placement, so that
# the lane logic is placed around it. The access time leaves about 1 ns for
# wire and setup, which a flop placed among its loads would spend. The
# flops sit in two rows, alternately, because they are wider than the pin
# pitch.
set block [ord::get_db_block]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set halo [ord::microns_to_dbu $::env(MACRO_HALO_Y)]
set held 0
foreach memory [$block getInsts] {
  if {[[$memory getMaster] getName] ne $::env(SRAM_MASTER)} continue
  set box [$memory getBBox]
  set pins {}
  foreach iterm [$memory getITerms] {
    if {[string match A_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      set pin [$iterm getBBox]
      lappend pins [list [expr {([$pin xMin] + [$pin xMax]) / 2}] $iterm]
    }
  }
  set row 0
  foreach entry [lsort -integer -index 0 $pins] {
    lassign $entry x iterm
    if {[$memory getOrient] eq "R0"} {
      set y [expr {[$box yMin] - $halo - ($row + 1) * $row_height}]
    } else {
      set y [expr {[$box yMax] + $halo + $row * $row_height}]
    }
    foreach load [[$iterm getNet] getITerms] {
      set flop [$load getInst]
      if {[[$load getMTerm] getName] ne "D" || ![[$flop getMaster] isSequential]} continue
      $flop setLocation [expr {$x - [[$flop getMaster] getWidth] / 2}] $y
      $flop setPlacementStatus FIRM
      incr held
    }
    set row [expr {1 - $row}]
  }
}
utl::info FLW 914 "$held read registers held at their bank pins"
