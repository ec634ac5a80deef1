// Gate-level clf whose s_axi_bvalid comes from a flop that no reset
// reaches, so it stays unknown from an all-x start. Hand-written.
module clf (clk, aclk, rst_n, aresetn, xtal_data, xtal_valid, xtal_frame_start, inj_phase, inj_turn,
  s_axi_awaddr, s_axi_awvalid, s_axi_awready, s_axi_wdata, s_axi_wstrb, s_axi_wvalid, s_axi_wready,
  s_axi_bresp, s_axi_bvalid, s_axi_bready, s_axi_araddr, s_axi_arvalid, s_axi_arready, s_axi_rdata,
  s_axi_rresp, s_axi_rvalid, s_axi_rready, link_rec_valid, link_rec0, link_rec1, link_rec_frame0,
  link_rec_frame1, link_esum_valid, link_esum, link_esum_flags, link_frame, scan_en, test_mode,
  scan_in, scan_out);
  input clk;
  input aclk;
  input rst_n;
  input aresetn;
  input [191:0] xtal_data;
  input xtal_valid;
  input xtal_frame_start;
  input [2:0] inj_phase;
  input [3:0] inj_turn;
  input [13:0] s_axi_awaddr;
  input s_axi_awvalid;
  output s_axi_awready;
  input [31:0] s_axi_wdata;
  input [3:0] s_axi_wstrb;
  input s_axi_wvalid;
  output s_axi_wready;
  output [1:0] s_axi_bresp;
  output s_axi_bvalid;
  input s_axi_bready;
  input [13:0] s_axi_araddr;
  input s_axi_arvalid;
  output s_axi_arready;
  output [31:0] s_axi_rdata;
  output [1:0] s_axi_rresp;
  output s_axi_rvalid;
  input s_axi_rready;
  output [1:0] link_rec_valid;
  output [31:0] link_rec0;
  output [31:0] link_rec1;
  output [7:0] link_rec_frame0;
  output [7:0] link_rec_frame1;
  output link_esum_valid;
  output [25:0] link_esum;
  output [1:0] link_esum_flags;
  output [7:0] link_frame;
  input scan_en;
  input test_mode;
  input [7:0] scan_in;
  output [7:0] scan_out;

  wire high;
  wire low;

  sg13g2_tiehi tie_high (.L_HI(high));
  sg13g2_tielo tie_low (.L_LO(low));
  sg13g2_dfrbpq_1 bvalid_reg (.CLK(aclk), .D(s_axi_bvalid), .RESET_B(high), .Q(s_axi_bvalid));

  assign s_axi_awready = high;
  assign s_axi_wready = high;
  assign s_axi_arready = low;
  assign s_axi_bresp = {low, low};
  assign s_axi_rdata = {32{low}};
  assign s_axi_rresp = {low, low};
  assign s_axi_rvalid = low;
  assign link_rec_valid = {low, low};
  assign link_rec0 = {32{low}};
  assign link_rec1 = {32{low}};
  assign link_rec_frame0 = {8{low}};
  assign link_rec_frame1 = {8{low}};
  assign link_esum_valid = low;
  assign link_esum = {26{low}};
  assign link_esum_flags = {low, low};
  assign link_frame = {8{low}};
  assign scan_out = {8{low}};

endmodule
