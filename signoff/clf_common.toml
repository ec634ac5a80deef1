related_clocks = [["clk", "aclk"]]

# corners
# The standard cells are timed with the kit's own Liberty, as in the flow.
[[corner]]
name = "slow_1p08V_125C"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"

[[corner]]
name = "fast_1p32V_m40C"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# test pins in functional mode, held by case analysis or unused
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "sg13g2_buf_4"
load_ff = 10

# functional ports at tester speed in shift mode
[[timing.port]]
name = "link_*"
modes = ["shift"]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and the scan_out gates are added by the flow after synthesis; functional mode holds scan_en and test_mode low"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where a scan chain passes from the clk tree to the aclk tree"

[[crossing]]
scheme = "other"
from = ["aresetn"]
to = ["axi.s_axi_bvalid*", "axi.s_axi_rvalid*", "axi.write_error*", "axi.read_error*", "axi.s_axi_rdata*"]
modes = ["func"]
reason = "AXI requires BVALID and RVALID low during reset, so aresetn clears the response flops directly; their next value stays 0 until the synchronized AXI reset releases, so the release cannot change them; an own proof on the RTL checks this at the interface's minimum pulse (runs, AXI reset release proof)"

[[crossing]]
scheme = "reset"
from = ["rst_n", "aresetn"]
modes = ["func"]
reason = "otherwise each reset pin feeds only a two-flop synchronizer in its own clock domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "aresetn"]
modes = ["shift"]
reason = "test_mode routes both resets around their synchronizers; the tester changes them only with the clocks stopped"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers only OKAY (0) or SLVERR (2), so bit 0 of each response is always 0"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "every register and bank word is 32 bits wide, so the byte offset within a word is ignored"
