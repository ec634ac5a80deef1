source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(REPORT_STAGE).odb
source $::env(PLATFORM_DIR)/setRC.tcl
if {$::env(REPORT_STAGE) ne "3_place"} {
  set ::clock_tree_built 1
}
read_sdc $::env(REPORT_SDC)
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/timing_$::env(REPORT_STAGE)_[file rootname [file tail $::env(REPORT_SDC)]].txt
report_worst_slack -max > $report
report_tns -max >> $report
report_worst_slack -min >> $report
report_tns -min >> $report
report_checks -path_delay max -corner slow -group_path_count 30 -endpoint_path_count 1 -sort_by_slack \
  -fields {fanout cap slew} -format full_clock_expanded -digits 3 >> $report
report_checks -path_delay min -corner fast -group_path_count 5 -sort_by_slack -digits 3 >> $report
puts "timing report in $report"
