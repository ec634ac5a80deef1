// While the synchronized AXI reset is low the response outputs must be 0.
// The first aclk edge after aresetn rises comes before the synchronizer
// releases, so the flops that aresetn clears directly take 0 there whether
// they see the release at that edge or not.
module axi_reset_harness #(
  parameter integer MIN_LOW = 4
) (
  input  wire        aclk,
  input  wire        aresetn,
  input  wire        scan_en,
  input  wire [13:0] s_axi_awaddr,
  input  wire        s_axi_awvalid,
  input  wire [31:0] s_axi_wdata,
  input  wire [3:0]  s_axi_wstrb,
  input  wire        s_axi_wvalid,
  input  wire        s_axi_bready,
  input  wire [13:0] s_axi_araddr,
  input  wire        s_axi_arvalid,
  input  wire        s_axi_rready,
  input  wire        ack_toggle,
  input  wire        ack_error,
  input  wire [31:0] ack_rdata,
  input  wire        core_link_reset,
  input  wire        core_link_cleared
);

  wire        axi_rst_sync_n;
  wire        core_rst_sync_n;
  wire        s_axi_awready;
  wire        s_axi_wready;
  wire [1:0]  s_axi_bresp;
  wire        s_axi_bvalid;
  wire        s_axi_arready;
  wire [31:0] s_axi_rdata;
  wire [1:0]  s_axi_rresp;
  wire        s_axi_rvalid;
  wire        req_toggle;
  wire        req_write;
  wire [11:0] req_addr;
  wire [31:0] req_wdata;
  wire [3:0]  req_wstrb;
  wire        axi_link_reset;
  wire        axi_link_cleared;

  clf_reset reset (
    .clk             (aclk),
    .aclk            (aclk),
    .rst_n           (1'b1),
    .aresetn         (aresetn),
    .test_mode       (1'b0),
    .core_rst_sync_n (core_rst_sync_n),
    .axi_rst_sync_n  (axi_rst_sync_n)
  );

  clf_axi axi (
    .aclk              (aclk),
    .aresetn           (aresetn),
    .axi_rst_sync_n    (axi_rst_sync_n),
    .scan_en           (scan_en),
    .s_axi_awaddr      (s_axi_awaddr),
    .s_axi_awvalid     (s_axi_awvalid),
    .s_axi_awready     (s_axi_awready),
    .s_axi_wdata       (s_axi_wdata),
    .s_axi_wstrb       (s_axi_wstrb),
    .s_axi_wvalid      (s_axi_wvalid),
    .s_axi_wready      (s_axi_wready),
    .s_axi_bresp       (s_axi_bresp),
    .s_axi_bvalid      (s_axi_bvalid),
    .s_axi_bready      (s_axi_bready),
    .s_axi_araddr      (s_axi_araddr),
    .s_axi_arvalid     (s_axi_arvalid),
    .s_axi_arready     (s_axi_arready),
    .s_axi_rdata       (s_axi_rdata),
    .s_axi_rresp       (s_axi_rresp),
    .s_axi_rvalid      (s_axi_rvalid),
    .s_axi_rready      (s_axi_rready),
    .req_toggle        (req_toggle),
    .req_write         (req_write),
    .req_addr          (req_addr),
    .req_wdata         (req_wdata),
    .req_wstrb         (req_wstrb),
    .ack_toggle        (ack_toggle),
    .ack_error         (ack_error),
    .ack_rdata         (ack_rdata),
    .core_link_reset   (core_link_reset),
    .core_link_cleared (core_link_cleared),
    .axi_link_reset    (axi_link_reset),
    .axi_link_cleared  (axi_link_cleared)
  );

  // rising aclk edges seen while aresetn is low, up to the previous step
  reg       started = 1'b0;
  reg       aclk_past;
  reg       aresetn_past;
  reg       response_past;
  reg [2:0] low_edges = 3'd0;
  // a reset has ended with a response pending when it fell
  reg       pending_at_fall = 1'b0;
  reg       reset_done = 1'b0;

  always @($global_clock) begin
    started <= 1'b1;
    aclk_past <= aclk;
    aresetn_past <= aresetn;
    response_past <= s_axi_bvalid || s_axi_rvalid;
    if (aresetn) begin
      low_edges <= 3'd0;
    end else if (started && aclk && !aclk_past && low_edges != 3'd7) begin
      low_edges <= low_edges + 3'd1;
    end
    if (started && aresetn_past && !aresetn && response_past) begin
      pending_at_fall <= 1'b1;
    end
    if (pending_at_fall && axi_rst_sync_n && !aresetn_past) begin
      reset_done <= 1'b1;
    end
  end

  always @(*) begin
    if (!started) begin
      assume (!aresetn);
    end
    if (started && !aresetn_past && aresetn) begin
      assume (low_edges >= MIN_LOW);
    end
    if (!axi_rst_sync_n) begin
      assert (!s_axi_bvalid && s_axi_bresp == 2'd0
              && !s_axi_rvalid && s_axi_rresp == 2'd0
              && s_axi_rdata == 32'd0);
    end
    // not vacuous: a reset that fell on a pending response has ended, and
    // the port answers again
    cover (reset_done && s_axi_bvalid);
  end

endmodule
