source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(REPORT_STAGE).odb
source $::env(PLATFORM_DIR)/setRC.tcl
if {$::env(REPORT_STAGE) ne "3_place"} {
  set ::clock_tree_built 1
}

# parasitics of the stage
# The final layout takes sign-off's parasitics of each corner where a
# sign-off run has left them. The flow's own extraction is nominal, so its
# figures are a guide only. They are read ahead of the constraints, as in
# sign-off, because the constraints pick the ports' reference register by
# its clock arrival when they are read.
set signoff_spef [expr {[info exists ::env(SIGNOFF_DIR)] ? "$::env(SIGNOFF_DIR)/parasitics" : ""}]
switch -glob $::env(REPORT_STAGE) {
  6_* {
    if {$signoff_spef ne "" && [file exists $signoff_spef/fast_1p32V_m40C.spef]} {
      read_spef -corner slow $signoff_spef/slow_1p08V_125C.spef
      read_spef -corner fast $signoff_spef/fast_1p32V_m40C.spef
    } else {
      read_spef $::env(RESULTS_DIR)/6_final.spef
    }
  }
  default {
    estimate_parasitics -placement
  }
}
read_sdc $::env(REPORT_SDC)

set report $::env(REPORTS_DIR)/timing_$::env(REPORT_STAGE)_[file rootname [file tail $::env(REPORT_SDC)]].txt
report_worst_slack -max > $report
report_tns -max >> $report
report_worst_slack -min >> $report
report_tns -min >> $report
report_checks -path_delay max -corner slow -group_path_count 30 -endpoint_path_count 1 -sort_by_slack \
  -fields {fanout cap slew} -format full_clock_expanded -digits 3 >> $report
report_checks -path_delay min -corner fast -group_path_count 5 -sort_by_slack -digits 3 >> $report

# banks
# Hold into the banks is budgeted at 1.2 ns at the slow corner, so both
# corners are reported.
set bank_inputs [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*" *] -filter "direction == input"]
foreach corner {slow fast} {
  report_checks -path_delay min -corner $corner -to $bank_inputs -group_path_count 5 -endpoint_path_count 1 \
    -format full_clock_expanded -digits 3 >> $report
}
report_checks -path_delay max -corner slow -to $bank_inputs -group_path_count 3 -endpoint_path_count 1 -digits 3 >> $report
report_checks -path_delay max -corner slow -through [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*" *] -filter "direction == output"] \
  -group_path_count 3 -endpoint_path_count 1 -digits 3 >> $report
puts "timing report in $report"
