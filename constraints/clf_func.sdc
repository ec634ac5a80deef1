# core period
# A speed grade names its period in a file of its own, read ahead of this
# one (by sign-off) or through CLF_GRADE_SDC (by the flow and the scripts).
if {![info exists ::clf_period] && [info exists ::env(CLF_GRADE_SDC)]} {
  source $::env(CLF_GRADE_SDC)
}
if {![info exists ::clf_period]} {
  set ::clf_period 7.142
}

# clocks
# aclk is divided from clk at the chip top and keeps its phase, so the two
# clocks are timed together and the handshakes between them are ordinary
# synchronous paths.
create_clock -name clk -period $::clf_period [get_ports clk]
create_clock -name aclk -period [expr {2 * $::clf_period}] -waveform [list 0 $::clf_period] [get_ports aclk]
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

source constraints/clf_electrical.sdc

# test pins
# The flow sets clf_test_pins_free so that scan shift paths are also timed
# and get hold repair. Sign-off reads this file without it.
if {![info exists ::clf_test_pins_free] || !$::clf_test_pins_free} {
  # scan_en is low in functional operation, so every flop takes D.
  set_case_analysis 0 [get_ports scan_en]
  # test_mode is low, so the resets pass through their synchronizers.
  set_case_analysis 0 [get_ports test_mode]
}

source /opt/signoff/sdc.tcl

# crystal stream and injection timing
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 3.6 [get_ports {xtal_data[*] xtal_valid xtal_frame_start}]
set_input_delay {*}$core -min 0.0 [get_ports {xtal_data[*] xtal_valid xtal_frame_start}]
set_input_delay {*}$core -max 2.9 [get_ports {inj_phase[*] inj_turn[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {inj_phase[*] inj_turn[*]}]

# link
set_output_delay {*}$core -max 3.2 [get_ports link_*]
set_output_delay {*}$core -min 0.0 [get_ports link_*]

# test access
# scan_en and test_mode are held in this mode. Where the flow times them,
# their fan-out trees get the whole core period.
set_input_delay {*}$core 0.0 [get_ports {scan_en test_mode}]
set_input_delay {*}$core -max 2.0 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 2.0 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[*]}]

# axi4-lite slave
set axi [at_mean_arrival aclk]
set_input_delay {*}$axi -max 5.7 [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready}]
set_input_delay {*}$axi -min 0.0 [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready}]
set_output_delay {*}$axi -max 5.7 [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid}]
set_output_delay {*}$axi -min 0.0 [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid}]

# resets
# rst_n and aresetn are asynchronous. Each feeds a two-flop reset
# synchronizer, whose first stage may go metastable by design, and aresetn
# also clears the AXI response flops, whose next value stays 0 until its
# synchronizer releases. The wires are bounded to one core period, and hold
# is not checked because a capture in either cycle gives the same result.
set_max_delay $::clf_period -ignore_clock_latency -from [get_ports {rst_n aresetn}]
set_false_path -hold -from [get_ports {rst_n aresetn}]
