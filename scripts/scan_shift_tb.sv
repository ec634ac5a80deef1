`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MAX_CYCLES = 8192;

  // both trees at 25 MHz, in phase

  logic clk = 1'b0;
  logic aclk = 1'b0;

  always #20 clk = ~clk;
  always #20 aclk = ~aclk;

  // design in shift mode

  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;
  logic s_axi_awready;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic [1:0] link_rec_valid;
  logic [31:0] link_rec0;
  logic [31:0] link_rec1;
  logic [7:0] link_rec_frame0;
  logic [7:0] link_rec_frame1;
  logic link_esum_valid;
  logic [25:0] link_esum;
  logic [1:0] link_esum_flags;
  logic [7:0] link_frame;

  clf dut (
    .clk(clk),
    .aclk(aclk),
    .rst_n(1'b1),
    .aresetn(1'b1),
    .xtal_data(192'd0),
    .xtal_valid(1'b0),
    .xtal_frame_start(1'b0),
    .inj_phase(3'd0),
    .inj_turn(4'd0),
    .s_axi_awaddr(14'd0),
    .s_axi_awvalid(1'b0),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(32'd0),
    .s_axi_wstrb(4'd0),
    .s_axi_wvalid(1'b0),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(1'b0),
    .s_axi_araddr(14'd0),
    .s_axi_arvalid(1'b0),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(1'b0),
    .link_rec_valid(link_rec_valid),
    .link_rec0(link_rec0),
    .link_rec1(link_rec1),
    .link_rec_frame0(link_rec_frame0),
    .link_rec_frame1(link_rec_frame1),
    .link_esum_valid(link_esum_valid),
    .link_esum(link_esum),
    .link_esum_flags(link_esum_flags),
    .link_frame(link_frame),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // shift
  // A bit set on scan_in at falling edge k is taken at the next rising
  // edge, so a chain of L flops shows it at falling edge k + L.
  int cycles = 4096;
  bit shifted_in[CHAINS][MAX_CYCLES];
  bit shifted_out[CHAINS][MAX_CYCLES];
  logic [31:0] pattern[CHAINS];

  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    if (cycles > MAX_CYCLES) begin
      $display("%0d cycles asked, at most %0d", cycles, MAX_CYCLES);
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = 32'hACE1_2468 ^ (32'(chain + 1) * 32'h9E37_79B9);
    end

    for (int k = 0; k < cycles; k++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        shifted_out[chain][k] = scan_out[chain];
        pattern[chain] = pattern[chain] ^ (pattern[chain] << 13);
        pattern[chain] = pattern[chain] ^ (pattern[chain] >> 17);
        pattern[chain] = pattern[chain] ^ (pattern[chain] << 5);
        shifted_in[chain][k] = pattern[chain][0];
        scan_in[chain] = pattern[chain][0];
      end
    end

    // every delay at which the output repeats the input
    for (int chain = 0; chain < CHAINS; chain++) begin
      int found;
      found = 0;
      for (int length = 1; length <= cycles - 64; length++) begin
        bit same;
        same = 1'b1;
        for (int k = length; k < cycles && same; k++) begin
          if (shifted_out[chain][k] != shifted_in[chain][k - length]) same = 1'b0;
        end
        if (same) begin
          $display("chain %0d length %0d", chain, length);
          found++;
        end
      end
      if (found == 0) $display("chain %0d length none", chain);
    end
    $display("shifted %0d cycles", cycles);
    $finish;
  end

endmodule
