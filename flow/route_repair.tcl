# second round of setup repair
# The flow's own round at global routing is followed by legalization,
# rerouting and antenna diodes, which move the slack by up to 0.2 ns, so
# the routes are repaired once more before detailed routing.
global_route -start_incremental
repair_timing_helper -setup -setup_margin $::env(ROUTE_SETUP_MARGIN)
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_second_repair.rpt
estimate_parasitics -global_routing
report_metrics 5 "global route, second repair"
