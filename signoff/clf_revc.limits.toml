kind = "block"
kit = "ihp-sg13g2"
cells = 64000

[limits]
# the block's share of the 3% static drop per rail; the chip grid above
# it takes the other half
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 7.142

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.142
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "aclk"
modes = ["func"]
period_ns = 14.284
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

[[timing.port]]
name = "xtal_*"
modes = ["func"]
input_ns = [0.0, 3.6]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "inj_*"
modes = ["func"]
input_ns = [0.0, 2.9]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 5.7]
output_ns = [0.0, 5.7]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "link_*"
modes = ["func"]
output_ns = [0.0, 3.2]
driver = "sg13g2_buf_4"
load_ff = 20

[[goal]]
figure = "bench_latency_cycles"
max = 15

[[goal]]
figure = "bench_frame_cycles"
max = 32

# outline fixed at RTL freeze: 1886.88 x 1247.40 um, 50% utilization at the
# floorplan, ratio 1.51
[[goal]]
figure = "die_area_um2"
max = 2353695
