# usage: OUT=... ODB=... MODE=func|shift CORNER=slow|fast [SPEF=...] \
#        openroad -no_init -no_splash -exit scripts/clock_insertion.tcl
# scripts/clock_insertion.sh runs every mode and corner.
set limit_ns 2.7

proc fail {text} {
  puts "clock_insertion: $text"
  puts "FAIL"
  exit 1
}

foreach name {OUT ODB MODE CORNER} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set mode $::env(MODE)
set corner $::env(CORNER)

# libraries
# The SRAM has no -40 C view, so its -55 C view stands in at the fast corner.
set cells $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
switch $corner {
  slow {
    read_liberty $cells/sg13g2_stdcell_slow_1p08V_125C.lib
    read_liberty $sram/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
  }
  fast {
    read_liberty $cells/sg13g2_stdcell_fast_1p32V_m40C.lib
    read_liberty $sram/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib
  }
  default {
    fail "unknown corner $corner"
  }
}

# design and constraints
if {![file exists $::env(ODB)]} {
  fail "missing database $::env(ODB)"
}
read_db $::env(ODB)
set block [ord::get_db_block]
set sdc constraints/clf_$mode.sdc
if {[info exists ::env(SDC)]} {
  set sdc $::env(SDC)
}
if {![file exists $sdc]} {
  fail "missing constraints $sdc"
}
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# parasitics
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
  set parasitics "read from $::env(SPEF)"
} elseif {$routed} {
  set rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules
  set spef $::env(OUT)/$mode-$corner.spef
  file mkdir [file dirname $spef]
  write_spef $spef
  read_spef $spef
  set parasitics "extracted from the routing with the platform's rules (one RC set for every corner)"
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement, because the database holds no routing"
}

# regions by the top-level instance in the RTL
proc region_of {cell} {
  set name [get_full_name $cell]
  if {[string match RM_IHPSG13_* [get_property $cell ref_name]]} {
    return banks
  }
  if {[regexp {^lanes\[([0-9]+)\]\.} $name -> lane]} {
    return "lane $lane"
  }
  if {[regexp {^classifiers\[[0-9]+\]\.} $name]} {
    return classifiers
  }
  if {[regexp {^([A-Za-z_][A-Za-z0-9_]*(\[[0-9]+\])?)\.} $name -> top]} {
    return $top
  }
  if {[string match scan_lockup* $name]} {
    return "scan lockups"
  }
  return top
}

# late arrival of the rising clock edge
# The mean of the early and the late arrival is kept as well, because it
# takes out the constraints' symmetric 5% derates.
set sinks {}
set nominal {}
foreach pin [all_registers -clock_pins] {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    fail "[get_full_name $pin] is reached by [llength $clocks] clocks"
  }
  set latency [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $latency] || ![string is double -strict $early]} {
    fail "no clock arrival at [get_full_name $pin]"
  }
  set region [region_of [get_cells -of_objects $pin]]
  dict lappend sinks [get_name $clocks] [list $region $latency]
  dict lappend nominal [get_name $clocks] [expr {($latency + $early) / 2}]
}
if {[dict size $sinks] == 0} {
  fail "no clocked sinks"
}

# clock gates as intermediate points
# Gates from the RTL wrapper keep their instance path; those that synthesis
# adds on register enables are counted together as fine gates.
set gates {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ sg13g2_slgcp*" *] {
  set pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    fail "clock gate [get_full_name $cell] is reached by [llength $clocks] clocks"
  }
  if {[string match *.gate [get_full_name $cell]]} {
    set region "[region_of $cell] gate"
  } else {
    set region "fine gates"
  }
  dict lappend gates [get_name $clocks] [list $region [get_property $pin arrival_max_rise]]
}

proc row {clock region values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts [format "%-6s %-20s %6d %7.3f %7.3f %7.3f" $clock $region [llength $values] $low $mean $high]
}

puts "mode $mode, corner $corner"
puts "database $::env(ODB)"
puts "parasitics $parasitics"
puts "latency is the late arrival of the rising edge, with the constraints' 5% derate, in ns"
puts [format "%-6s %-20s %6s %7s %7s %7s" clock region count min mean max]
set worst 0.0
set summary {}
dict for {clock entries} $sinks {
  set regions {}
  foreach entry $entries {
    dict lappend regions {*}$entry
  }
  foreach region [lsort [dict keys $regions]] {
    row $clock $region [dict get $regions $region]
  }
  if {[dict exists $gates $clock]} {
    set regions {}
    foreach entry [dict get $gates $clock] {
      dict lappend regions {*}$entry
    }
    foreach region [lsort [dict keys $regions]] {
      row $clock $region [dict get $regions $region]
    }
  }
  set all [lmap entry $entries {lindex $entry 1}]
  set low [tcl::mathfunc::min {*}$all]
  set high [tcl::mathfunc::max {*}$all]
  lappend summary [format "%-6s %-5s %-4s sinks %5d insertion %6.3f to %6.3f ns, skew %6.3f ns, mean of early and late %6.3f ns" \
    $clock $mode $corner [llength $all] $low $high [expr {$high - $low}] \
    [tcl::mathfunc::max {*}[dict get $nominal $clock]]]
  set worst [expr {max($worst, $high)}]
}
foreach line $summary {
  puts "summary $line"
}

if {$corner ne "slow"} {
  puts [format "insertion %.3f ns (the %.1f ns limit holds at the slow corner)" $worst $limit_ns]
  puts "PASS"
  exit 0
}
if {$worst > $limit_ns} {
  puts [format "insertion %.3f ns, over the %.1f ns limit" $worst $limit_ns]
  puts "FAIL"
  exit 1
}
puts [format "insertion %.3f ns, limit %.1f ns" $worst $limit_ns]
puts "PASS"
