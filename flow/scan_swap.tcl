# Every flop becomes a scan flop of the same name. scan_replace is not
# used because it crashes on this kit once the power grid exists, and the
# chains are stitched later from placement.
set block [ord::get_db_block]
set scan_master [[ord::get_db] findMaster sg13g2_sdfrbpq_1]
set scan_enable [$block findNet $::env(SCAN_ENABLE_PORT)]

set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in {sg13g2_dfrbpq_1 sg13g2_dfrbpq_2 sg13g2_dfrbp_1 sg13g2_dfrbp_2}} {
    lappend flops $inst
  }
}

foreach flop $flops {
  set name [$flop getName]
  set scan_flop [odb::dbInst_create $block $scan_master "${name}__scan"]
  foreach pin {D CLK RESET_B Q} {
    set net [[$flop findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  if {[[$flop getMaster] findMTerm Q_N] ne "NULL" && [[$flop findITerm Q_N] getNet] ne "NULL"} {
    utl::error FLW 921 "$name uses Q_N, which the scan flop lacks"
  }
  [$scan_flop findITerm SCE] connect $scan_enable
  odb::dbInst_destroy $flop
  $scan_flop rename $name
}
utl::info FLW 920 "[llength $flops] flops replaced by sg13g2_sdfrbpq_1"
