# Times the final layout with the flow platform's older copy of the
# standard-cell Liberty in place of the kit's, at one corner and in one
# mode, with sign-off's parasitics.
set mode $::env(MODE)
set corner $::env(CORNER)
set cells $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist
switch $corner {
  slow_1p08V_125C {
    read_liberty $cells/sg13g2_stdcell_slow_1p08V_125C.lib
    read_liberty ${sram}_slow_1p08V_125C.lib
  }
  fast_1p32V_m40C {
    read_liberty $cells/sg13g2_stdcell_fast_1p32V_m40C.lib
    read_liberty ${sram}_fast_1p32V_m55C.lib
  }
}
read_db $::env(ODB)
set ::clock_tree_built 1
read_spef $::env(SIGNOFF_DIR)/parasitics/$corner.spef
read_sdc constraints/clf_$mode.sdc
sta::set_analysis_type_cmd on_chip_variation

report_worst_slack -max -digits 4
report_worst_slack -min -digits 4
foreach path [find_timing_paths -path_delay min -group_path_count 1000 -slack_max 0.010] {
  puts [format "hold under 10 ps: %s %.4f" \
    [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
