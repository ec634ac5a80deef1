# core period of the grade, for the reset bound
if {![info exists ::clf_period] && [info exists ::env(CLF_GRADE_SDC)]} {
  source $::env(CLF_GRADE_SDC)
}
if {![info exists ::clf_period]} {
  set ::clf_period 7.142
}

# clocks
# Scan test runs both trees at 25 MHz in phase, for shift and capture alike.
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name aclk -period 40.0 [get_ports aclk]
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

source constraints/clf_electrical.sdc

# test pins
# scan_en is left free, so that its paths to the scan flops, the clock gates
# and the scan_out gates are timed together with shift and capture.
# test_mode routes both resets around their synchronizers.
set_case_analysis 1 [get_ports test_mode]

source /opt/signoff/sdc.tcl

# scan chains
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 10.0 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 10.0 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[*]}]

# functional ports at tester speed
set_input_delay {*}$core -max 10.0 [get_ports {xtal_* inj_* scan_en test_mode}]
set_input_delay {*}$core -min 0.0 [get_ports {xtal_* inj_* scan_en test_mode}]
set_output_delay {*}$core -max 10.0 [get_ports link_*]
set_output_delay {*}$core -min 0.0 [get_ports link_*]

set axi [at_mean_arrival aclk]
set_input_delay {*}$axi -max 10.0 [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready}]
set_input_delay {*}$axi -min 0.0 [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready}]
set_output_delay {*}$axi -max 10.0 [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid}]
set_output_delay {*}$axi -min 0.0 [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid}]

# resets
# test_mode routes rst_n and aresetn around their synchronizers. The tester
# changes them only while the clocks are stopped, so they keep the
# functional bound and no hold check.
set_max_delay $::clf_period -ignore_clock_latency -from [get_ports {rst_n aresetn}]
set_false_path -hold -from [get_ports {rst_n aresetn}]
