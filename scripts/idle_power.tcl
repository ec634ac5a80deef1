# usage: ODB=... [SPEF=...] VCD=... SCOPE=... openroad -no_init -no_splash -exit scripts/idle_power.tcl
# scripts/idle_power.sh runs it on the idle and the workload activity.
foreach name {ODB VCD SCOPE} {
  if {![info exists ::env($name)]} {
    puts "idle_power: $name is not set"
    exit 1
  }
}
foreach name {ODB VCD SPEF} {
  if {[info exists ::env($name)] && ![file exists $::env($name)]} {
    puts "idle_power: missing $::env($name)"
    exit 1
  }
}

# typical corner
set cells $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty $cells/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $sram/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib

read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc constraints/clf_func.sdc
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
  puts "parasitics read from $::env(SPEF)"
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
  puts "parasitics estimated from placement, because no SPEF was given"
}
read_vcd -scope $::env(SCOPE) $::env(VCD)

report_activity_annotation
report_power

# groups: total, sequential, combinational, clock, macro, pad
# values: internal, switching, leakage, total
set power [sta::design_power [sta::cmd_scene]]
if {[llength $power] != 24} {
  puts "idle_power: unexpected power list of [llength $power] values"
  exit 1
}
foreach group {total sequential combinational clock macro pad} index {0 4 8 12 16 20} {
  lassign [lrange $power $index [expr {$index + 3}]] internal switching leakage sum
  puts [format "power_mw %-13s %10.4f %10.4f %10.4f %10.4f" $group \
    [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$sum * 1e3}]]
}
