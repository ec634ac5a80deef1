// The reset pins change only between clk edges. A change close to an edge
// is covered by the synchronizer model, whose first stage may resolve late.
module reset_edges_harness (
  input  wire        rst_n,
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
  input  wire [287:0] bank_dout,
  input  wire        frame_accepted,
  input  wire        sum_sent,
  input  wire        sum_sent_sel,
  input  wire        abort_event,
  input  wire [3:0]  drop_events,
  input  wire [7:0]  next_frame_number
);

  // clocks
  reg  [1:0] phase = 2'd0;
  wire       clk = phase[0];
  wire       aclk = phase == 2'd1 || phase == 2'd2;

  always @($global_clock) begin
    phase <= phase + 2'd1;
  end

  // design
  wire        core_rst_sync_n;
  wire        axi_rst_sync_n;
  wire        core_rst_n;
  wire        req_toggle;
  wire        req_write;
  wire [11:0] req_addr;
  wire [31:0] req_wdata;
  wire [3:0]  req_wstrb;
  wire        ack_toggle;
  wire        ack_error;
  wire [31:0] ack_rdata;
  wire        axi_link_reset;
  wire        axi_link_cleared;
  wire        core_link_reset;
  wire        core_link_cleared;
  wire        s_axi_awready;
  wire        s_axi_wready;
  wire [1:0]  s_axi_bresp;
  wire        s_axi_bvalid;
  wire        s_axi_arready;
  wire [31:0] s_axi_rdata;
  wire [1:0]  s_axi_rresp;
  wire        s_axi_rvalid;
  wire        bank_req;
  wire        bank_write;
  wire [3:0]  bank_sel;
  wire [7:0]  bank_addr;
  wire [31:0] bank_wdata;
  wire [3:0]  bank_wstrb;
  wire        bank_done;
  wire [31:0] bank_rdata;

  clf_reset reset (
    .clk             (clk),
    .aclk            (aclk),
    .rst_n           (rst_n),
    .aresetn         (aresetn),
    .test_mode       (1'b0),
    .core_rst_sync_n (core_rst_sync_n),
    .axi_rst_sync_n  (axi_rst_sync_n)
  );

  clf_regs regs (
    .clk               (clk),
    .core_rst_sync_n   (core_rst_sync_n),
    .test_mode         (1'b0),
    .core_rst_n        (core_rst_n),
    .req_toggle        (req_toggle),
    .req_write         (req_write),
    .req_addr          (req_addr),
    .req_wdata         (req_wdata),
    .req_wstrb         (req_wstrb),
    .ack_toggle        (ack_toggle),
    .ack_error         (ack_error),
    .ack_rdata         (ack_rdata),
    .axi_link_reset    (axi_link_reset),
    .axi_link_cleared  (axi_link_cleared),
    .core_link_reset   (core_link_reset),
    .core_link_cleared (core_link_cleared),
    .bank_req          (bank_req),
    .bank_write        (bank_write),
    .bank_sel          (bank_sel),
    .bank_addr         (bank_addr),
    .bank_wdata        (bank_wdata),
    .bank_wstrb        (bank_wstrb),
    .bank_done         (bank_done),
    .bank_rdata        (bank_rdata),
    .run               (),
    .crystal_thr_0     (),
    .crystal_thr_1     (),
    .seed_thr_0        (),
    .seed_thr_1        (),
    .settings_sel      (),
    .banks_idle        (),
    .frame_accepted    (frame_accepted),
    .sum_sent          (sum_sent),
    .sum_sent_sel      (sum_sent_sel),
    .abort_event       (abort_event),
    .drop_events       (drop_events),
    .next_frame_number (next_frame_number)
  );

  clf_memctl memctl (
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .bank_req   (bank_req),
    .bank_write (bank_write),
    .bank_sel   (bank_sel),
    .bank_addr  (bank_addr),
    .bank_wdata (bank_wdata),
    .bank_wstrb (bank_wstrb),
    .bank_done  (bank_done),
    .bank_rdata (bank_rdata),
    .mem_addr   (),
    .mem_din    (),
    .mem_bm     (),
    .mem_men    (),
    .mem_wen    (),
    .mem_ren    (),
    .bank_dout  (bank_dout)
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

  // history
  reg  started = 1'b0;
  reg  clk_past;
  reg  aclk_past;
  reg  rst_n_past;
  reg  aresetn_past;
  reg  core_sync_past;
  reg  axi_sync_past;
  reg  released_past;
  reg  s_axi_awready_past;
  wire clk_rise = started && clk && !clk_past;
  wire aclk_rise = started && aclk && !aclk_past;
  wire readies = s_axi_awready || s_axi_wready || s_axi_arready;

  // counts of clk edges up to and including this step
  reg  [3:0] core_low_edges = 4'd0;
  reg  [3:0] axi_low_edges = 4'd0;
  wire [3:0] core_low_now = core_low_edges + {3'd0, clk_rise && core_low_edges != 4'd15};
  wire [3:0] axi_low_now = axi_low_edges + {3'd0, aclk_rise && axi_low_edges != 4'd15};

  // one core reset, from the fall of rst_n
  reg        falling = 1'b0;
  reg        running;
  reg        axi_down;
  reg        aresetn_kept;
  reg        first_with_aclk;
  reg  [3:0] core_sync_edge;
  reg  [3:0] fall_edges;
  wire [3:0] fall_now = fall_edges + {3'd0, clk_rise && fall_edges != 4'd15};
  wire       fall_starts = started && rst_n_past && !rst_n;

  // the same from the rise of rst_n
  reg        rising = 1'b0;
  reg        rise_clean;
  reg  [3:0] release_edge;
  reg  [3:0] rise_edges;
  wire [3:0] rise_now = rise_edges + {3'd0, clk_rise && rise_edges != 4'd15};

  // an AXI reset, from the fall of aresetn
  reg        axi_falling = 1'b0;
  reg  [3:0] axi_sync_edge;
  reg  [3:0] axi_fall_edges;
  wire [3:0] axi_fall_now = axi_fall_edges + {3'd0, aclk_rise && axi_fall_edges != 4'd15};

  // the core reset's end when aresetn rises after rst_n
  reg        axi_rising = 1'b0;
  reg        axi_rise_clean;
  reg  [3:0] axi_release_edge;
  reg  [3:0] axi_rise_edges;
  wire [3:0] axi_rise_now = axi_rise_edges + {3'd0, aclk_rise && axi_rise_edges != 4'd15};

  // readies after both pins are high, following an AXI reset
  reg        both_high = 1'b0;
  reg        axi_reset_seen = 1'b0;
  reg        both_clean;
  reg  [3:0] both_edges;
  wire [3:0] both_now = both_edges + {3'd0, aclk_rise && both_edges != 4'd15};
  wire       valids = s_axi_awvalid || s_axi_wvalid || s_axi_arvalid;

  reg        settled = 1'b0;

  always @($global_clock) begin
    started <= 1'b1;
    clk_past <= clk;
    aclk_past <= aclk;
    rst_n_past <= rst_n;
    aresetn_past <= aresetn;
    core_sync_past <= core_rst_sync_n;
    axi_sync_past <= axi_rst_sync_n;
    released_past <= core_rst_n;
    s_axi_awready_past <= s_axi_awready;
    core_low_edges <= rst_n ? 4'd0 : core_low_now;
    axi_low_edges <= aresetn ? 4'd0 : axi_low_now;

    if (fall_starts) begin
      falling <= 1'b1;
      running <= settled && core_rst_n && !core_link_reset && !core_link_cleared
                 && aresetn && axi_rst_sync_n && !axi_link_reset && !axi_link_cleared;
      axi_down <= settled && core_rst_n && !core_link_reset && !core_link_cleared
                  && !aresetn && !axi_rst_sync_n && axi_link_reset && !axi_link_cleared;
      aresetn_kept <= 1'b1;
      fall_edges <= 4'd0;
      core_sync_edge <= 4'd15;
    end else if (falling) begin
      fall_edges <= fall_now;
      if (aresetn != aresetn_past) aresetn_kept <= 1'b0;
      if (clk_rise && fall_edges == 4'd0) first_with_aclk <= aclk_rise;
      if (core_sync_past && !core_rst_sync_n) core_sync_edge <= fall_now;
      if (released_past && !core_rst_n) falling <= 1'b0;
    end

    if (started && !rst_n_past && rst_n) begin
      rising <= 1'b1;
      rise_clean <= settled && !core_rst_n && aresetn && axi_rst_sync_n;
      rise_edges <= 4'd0;
      release_edge <= 4'd15;
    end else if (rising) begin
      rise_edges <= rise_now;
      if (!aresetn || !rst_n) rise_clean <= 1'b0;
      if (!core_sync_past && core_rst_sync_n) release_edge <= rise_now;
      if (!released_past && core_rst_n) rising <= 1'b0;
    end

    if (started && aresetn_past && !aresetn) begin
      axi_falling <= 1'b1;
      axi_fall_edges <= 4'd0;
      axi_sync_edge <= 4'd15;
    end else if (axi_falling) begin
      axi_fall_edges <= axi_fall_now;
      if (aresetn) axi_falling <= 1'b0;
      if (axi_sync_past && !axi_rst_sync_n) axi_sync_edge <= axi_fall_now;
    end

    if (started && !aresetn_past && aresetn) begin
      axi_rising <= 1'b1;
      axi_rise_clean <= settled && rst_n && core_rst_sync_n && !core_rst_n;
      axi_rise_edges <= 4'd0;
      axi_release_edge <= 4'd15;
    end else if (axi_rising) begin
      axi_rise_edges <= axi_rise_now;
      if (!aresetn || !rst_n) axi_rise_clean <= 1'b0;
      if (!axi_sync_past && axi_rst_sync_n) axi_release_edge <= axi_rise_now;
      if (!released_past && core_rst_n) axi_rising <= 1'b0;
    end

    if (!aresetn) axi_reset_seen <= 1'b1;
    if (started && rst_n && aresetn && !(rst_n_past && aresetn_past)) begin
      both_high <= 1'b1;
      both_clean <= settled && (axi_reset_seen || !aresetn_past) && !valids;
      both_edges <= 4'd0;
    end else if (both_high) begin
      both_edges <= both_now;
      if (!rst_n || !aresetn || valids) both_clean <= 1'b0;
      if (both_now == 4'd15 || !rst_n || !aresetn) begin
        both_high <= 1'b0;
        axi_reset_seen <= !aresetn;
      end
    end

    if (started && !released_past && core_rst_n) settled <= 1'b1;
  end

  // readies fall at the aclk edge that sees the core's link reset
  wire [3:0] readies_edge = first_with_aclk ? core_sync_edge + 4'd1 : 4'd4;
  wire       phase_one_late = first_with_aclk && core_sync_edge == 4'd3;
  wire [3:0] readies_edge_running = phase_one_late ? 4'd5 : readies_edge;

  always @(*) begin
    // pins
    if (!started) begin
      assume (!rst_n && !aresetn);
    end
    if (started && clk) begin
      assume (rst_n == rst_n_past && aresetn == aresetn_past);
    end
    if (started && !rst_n_past && rst_n) begin
      assume (core_low_edges >= 4'd4);
    end
    if (started && !aresetn_past && aresetn) begin
      assume (axi_low_edges >= 4'd4);
    end

    // the core's synchronizer after the second edge, the third when late
    if (falling && core_sync_past && !core_rst_sync_n) begin
      assert (fall_now == 4'd2 || fall_now == 4'd3);
    end

    // AXI side running: readies low from the third edge (the fifth when
    // late) with aclk rising with the first edge, else from the fourth, and
    // the core reset one edge later
    if (falling && running && aresetn_kept && core_sync_edge != 4'd15 && fall_now >= readies_edge_running) begin
      assert (!readies);
    end
    if (falling && running && aresetn_kept && released_past && !core_rst_n) begin
      assert (fall_now == readies_edge_running + 4'd1);
    end

    // AXI side in reset: the core reset at the edge after the synchronizer
    if (falling && axi_down && !aresetn && released_past && !core_rst_n) begin
      assert (fall_now == core_sync_edge + 4'd1);
    end

    // no transfer while the core is in reset
    if (settled && !core_rst_n) begin
      assert (!readies);
    end

    // the core reset ends at the second edge after its synchronizer releases
    if (rising && rise_clean && !core_sync_past && core_rst_sync_n) begin
      assert (rise_now == 4'd2 || rise_now == 4'd3);
    end
    if (rising && rise_clean && !released_past && core_rst_n) begin
      assert (rise_now == release_edge + 4'd2);
    end

    // aresetn released later: the core reset ends at the first clk edge
    // after the third aclk edge after the rise, the fourth when late
    if (axi_rising && axi_rise_clean && !axi_sync_past && axi_rst_sync_n) begin
      assert (axi_rise_now == 4'd2 || axi_rise_now == 4'd3);
    end
    if (axi_rising && axi_rise_clean && !released_past && core_rst_n) begin
      assert (clk_rise && !aclk_rise && axi_rise_edges == axi_release_edge + 4'd1);
    end

    // readies high within 8 aclk cycles after both pins are high, 9 when
    // a synchronizer is late, with no request offered meanwhile
    if (both_high && both_clean && both_now >= 4'd9) begin
      assert (s_axi_awready && s_axi_wready && s_axi_arready);
    end

    // AXI reset: readies low from the second aclk edge, the third when late
    if (axi_falling && axi_sync_past && !axi_rst_sync_n) begin
      assert (axi_fall_now == 4'd2 || axi_fall_now == 4'd3);
    end
    if (axi_falling && axi_sync_edge != 4'd15 && axi_fall_now >= axi_sync_edge) begin
      assert (!readies);
    end

    // each case is reached, nominal and late
    cover (falling && running && aresetn_kept && released_past && !core_rst_n && first_with_aclk && core_sync_edge == 4'd2);
    cover (falling && running && aresetn_kept && released_past && !core_rst_n && first_with_aclk && core_sync_edge == 4'd3);
    cover (falling && running && aresetn_kept && released_past && !core_rst_n && !first_with_aclk && core_sync_edge == 4'd2);
    cover (falling && running && aresetn_kept && released_past && !core_rst_n && !first_with_aclk && core_sync_edge == 4'd3);
    cover (falling && axi_down && !aresetn && released_past && !core_rst_n && core_sync_edge == 4'd2);
    cover (falling && axi_down && !aresetn && released_past && !core_rst_n && core_sync_edge == 4'd3);
    cover (rising && rise_clean && !released_past && core_rst_n && release_edge == 4'd3);
    cover (axi_rising && axi_rise_clean && !released_past && core_rst_n && axi_release_edge == 4'd2);
    cover (axi_rising && axi_rise_clean && !released_past && core_rst_n && axi_release_edge == 4'd3);
    cover (both_high && both_clean && aclk_rise && both_now == 4'd6 && !s_axi_awready_past && s_axi_awready);
  end

endmodule
