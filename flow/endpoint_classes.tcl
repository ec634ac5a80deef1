# usage: ODB=... [SPEF=...] OUT=... \
#        openroad -no_init -no_splash -exit flow/endpoint_classes.tcl
# Functional setup at the slow corner with sign-off's constraints, the
# failing endpoints counted by class. With CLF_GRADE_SDC the grade's period
# is used.
proc fail {text} {
  puts "endpoint_classes: $text"
  puts "FAIL"
  exit 1
}

foreach name {ODB OUT} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
if {![file exists $::env(ODB)]} {
  fail "missing database $::env(ODB)"
}

# slow corner
set cells $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty $cells/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_db $::env(ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built [expr {[llength [get_cells -quiet -filter "ref_name == sg13g2_buf_16"]] > 0}]

# The parasitics come first, because the constraints pick the register
# nearest the mean clock arrival as the ports' reference when they are read.
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  if {![file exists $::env(SPEF)]} {
    fail "missing parasitics $::env(SPEF)"
  }
  read_spef $::env(SPEF)
  set parasitics $::env(SPEF)
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
read_sdc constraints/clf_func.sdc

# classes
# A clock gate is a region copy where the trunk clocks it, and a fine copy
# where a branch buffer below a region copy does.
proc gate_class {inst} {
  set clock_pin [get_pins -of_objects $inst -filter "lib_pin_name == CLK"]
  foreach driver [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"] {
    if {[string match "clkbuf_*" [get_full_name [get_cells -of_objects $driver]]]} {
      return region_gate
    }
  }
  return fine_gate
}

# Endpoints are read from the end-format reports, once for all paths and
# once for paths from the input ports, so that a port path is classed by
# its port.
proc failing_ends {file args} {
  report_checks -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0.0 \
    -format end -digits 3 {*}$args > $file
  set ends {}
  set stream [open $file]
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^(\S+)(?:\s+\(\S+\))?\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\(VIOLATED\)} $line -> name required arrival slack]} {
      dict set ends $name $slack
    }
  }
  close $stream
  return $ends
}

file mkdir $::env(OUT)
set all_ends [failing_ends $::env(OUT)/ends_all.txt]
set axi_ends [failing_ends $::env(OUT)/ends_axi.txt -from [get_ports s_axi_*]]
set port_ends [failing_ends $::env(OUT)/ends_port.txt -from [get_ports {xtal_* inj_*}]]

proc endpoint_class {name slack} {
  if {[dict exists $::axi_ends $name] && [dict get $::axi_ends $name] == $slack} {
    return axi
  }
  if {[dict exists $::port_ends $name] && [dict get $::port_ends $name] == $slack} {
    return port
  }
  if {[llength [get_ports -quiet $name]]} {
    return [expr {[string match "s_axi_*" $name] ? "axi" : "port"}]
  }
  set pin [get_pins $name]
  set inst [get_cells -of_objects $pin]
  if {[get_property $inst ref_name] eq "sg13g2_slgcp_1"} {
    return [gate_class $inst]
  }
  switch -glob [get_full_name $inst] {
    cluster* - *window* {return clustering}
    classifiers* - background* {return classifiers}
    axi* - regs* {return axi}
    lanes* {return lane_gain}
  }
  return other
}

set classes {region_gate fine_gate clustering lane_gain classifiers port axi other}
foreach class $classes {
  set count($class) 0
  set worst($class) 0.0
  set tns($class) 0.0
  set end($class) ""
}
dict for {name slack} $all_ends {
  set class [endpoint_class $name $slack]
  incr count($class)
  set tns($class) [expr {$tns($class) + $slack}]
  if {$end($class) eq "" || $slack < $worst($class)} {
    set worst($class) $slack
    set end($class) $name
  }
}

set summary [open $::env(OUT)/endpoint_classes.txt w]
puts $summary "period [get_property [get_clocks clk] period] ns, parasitics: $parasitics"
puts $summary [format "%-12s %8s %9s %10s" class failing worst tns]
set total 0
foreach class $classes {
  puts $summary [format "%-12s %8d %9.3f %10.3f" $class $count($class) $worst($class) $tns($class)]
  incr total $count($class)
}
puts $summary [format "%-12s %8d" total $total]
close $summary

set detail $::env(OUT)/endpoint_classes_paths.txt
file delete $detail
foreach class $classes {
  if {$end($class) eq ""} continue
  set out [open $detail a]
  puts $out "==== $class"
  close $out
  set target [expr {[llength [get_ports -quiet $end($class)]] ? [get_ports $end($class)] : [get_pins $end($class)]}]
  report_checks -path_delay max -to $target -format full_clock_expanded -fields {fanout cap slew} -digits 3 >> $detail
}
report_worst_slack -max
puts [read [open $::env(OUT)/endpoint_classes.txt]]
