source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_cts.odb
read_sdc $::env(RESULTS_DIR)/4_cts.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set block [ord::get_db_block]
set cap $::env(CLOCK_LATENCY_CAP)

# region gates
set gate_scopes {}
set scopes [open $::env(RESULTS_DIR)/clf_scopes.txt]
foreach line [split [read $scopes] "\n"] {
  if {[lindex $line 1] eq "clf_clock_gate"} {
    lappend gate_scopes [lindex $line 0]
  }
}
close $scopes

# region of a sink: the instance that owns the first region gate above it
proc region_of {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set output [$net getFirstOutput]
    if {$output eq "NULL"} {
      utl::error FLW 951 "clock net [$net getName] has no driver"
    }
    set driver [$output getInst]
    set name [string map {\\ {}} [$driver getName]]
    if {[string match sg13g2_slgcp_* [[$driver getMaster] getName]]} {
      foreach scope $::gate_scopes {
        if {[string first "$scope." $name] == 0} {
          return [join [lrange [split $scope .] 0 end-1] .]
        }
      }
      set net [[$driver findITerm CLK] getNet]
    } else {
      set input [lindex [lmap iterm [$driver getITerms] {
        expr {[$iterm isInputSignal] ? $iterm : [continue]}
      }] 0]
      set net [$input getNet]
    }
  }
  return ungated
}

# latency of every sink
# Late arrival at the slow corner with its derate, from the clock port.
set sinks {}
foreach pin [all_registers -clock_pins] {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set clock [get_name [lindex [get_property $pin clocks] 0]]
  set latency [get_property $pin arrival_max_rise]
  if {[[$inst getMaster] isBlock]} {
    set group "bank [$inst getName]"
  } else {
    set group [region_of [sta::sta_to_db_pin $pin]]
  }
  dict lappend sinks $clock [list $group $latency]
}

set report [open $::env(REPORTS_DIR)/clock_report.txt w]
proc line {text} {
  puts $text
  puts $::report $text
}
line [format "%-6s %-40s %6s %7s %7s %7s" clock region sinks min mean max]
set over 0
dict for {clock entries} $sinks {
  set groups {}
  foreach entry $entries {
    dict lappend groups [lindex $entry 0] [lindex $entry 1]
  }
  foreach group [lsort [dict keys $groups]] {
    set values [dict get $groups $group]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    line [format "%-6s %-40s %6d %7.3f %7.3f %7.3f" $clock $group [llength $values] $low $mean $high]
    if {$high > $cap} {
      incr over
    }
  }
  set all [lmap entry $entries {lindex $entry 1}]
  line [format "%-6s skew over %d sinks, macros included: %.3f ns (latency %.3f to %.3f ns)" $clock \
    [llength $all] [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}] \
    [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all]]
  # spread between the registers alone, with its 1st and 99th percentiles
  set registers [lsort -real [lmap entry $entries {
    expr {[string match "bank *" [lindex $entry 0]] ? [continue] : [lindex $entry 1]}
  }]]
  set count [llength $registers]
  line [format "%-6s spread over %d registers: %.3f ns (latency %.3f to %.3f ns; 1st to 99th percentile %.3f to %.3f ns)" \
    $clock $count [expr {[lindex $registers end] - [lindex $registers 0]}] [lindex $registers 0] [lindex $registers end] \
    [lindex $registers [expr {$count / 100}]] [lindex $registers [expr {$count - 1 - $count / 100}]]]
}
line [format "groups over the %.1f ns insertion cap: %d" $cap $over]
close $report
