module clf_axi (
  input  wire        aclk,
  input  wire        aresetn,
  input  wire        axi_rst_sync_n,
  input  wire        scan_en,
  input  wire [13:0] s_axi_awaddr,
  input  wire        s_axi_awvalid,
  output reg         s_axi_awready,
  input  wire [31:0] s_axi_wdata,
  input  wire [3:0]  s_axi_wstrb,
  input  wire        s_axi_wvalid,
  output reg         s_axi_wready,
  output wire [1:0]  s_axi_bresp,
  output reg         s_axi_bvalid,
  input  wire        s_axi_bready,
  input  wire [13:0] s_axi_araddr,
  input  wire        s_axi_arvalid,
  output reg         s_axi_arready,
  output reg  [31:0] s_axi_rdata,
  output wire [1:0]  s_axi_rresp,
  output reg         s_axi_rvalid,
  input  wire        s_axi_rready,
  output reg         req_toggle,
  output reg         req_write,
  output reg  [11:0] req_addr,
  output reg  [31:0] req_wdata,
  output reg  [3:0]  req_wstrb,
  input  wire        ack_toggle,
  input  wire        ack_error,
  input  wire [31:0] ack_rdata,
  input  wire        core_link_reset,
  input  wire        core_link_cleared,
  output reg         axi_link_reset,
  output reg         axi_link_cleared
);

  reg        aw_taken;
  reg        w_taken;
  reg        ar_taken;
  reg [11:0] aw_address;
  reg [11:0] ar_address;
  reg        write_newer;
  reg        in_flight;
  reg        write_error;
  reg        read_error;
  reg        write_answered;
  reg        read_answered;

  assign s_axi_bresp = {write_error, 1'b0};
  assign s_axi_rresp = {read_error, 1'b0};

  // link state
  wire link_run = !axi_link_reset && !axi_link_cleared;
  wire link_held = axi_link_reset && !axi_link_cleared;
  wire link_clearing = axi_link_reset && axi_link_cleared;
  wire link_done = !axi_link_reset && axi_link_cleared;
  wire core_requesting = core_link_reset && !core_link_cleared;

  wire enter_cleared = ((link_run || link_held) && core_link_reset)
                    || (link_done && core_requesting);
  wire leave_clearing = link_clearing && core_link_cleared;
  wire enter_run = link_done && !core_link_reset;
  wire link_up = link_run && !core_link_reset;
  wire link_up_next = link_up || enter_run;

  // clock gate
  wire gated_aclk;
  wire active = s_axi_awvalid
             || s_axi_wvalid
             || s_axi_arvalid
             || aw_taken
             || w_taken
             || ar_taken
             || !link_run
             || core_link_reset;

  clf_clock_gate axi_clock_gate (
    .clk         (aclk),
    .enable      (active),
    .test_enable (scan_en),
    .gated_clk   (gated_aclk)
  );

  always @(posedge gated_aclk or negedge axi_rst_sync_n) begin
    if (!axi_rst_sync_n) begin
      axi_link_reset <= 1'b1;
      axi_link_cleared <= 1'b0;
    end else if (leave_clearing) begin
      axi_link_reset <= 1'b0;
    end else if (enter_cleared) begin
      axi_link_reset <= 1'b1;
      axi_link_cleared <= 1'b1;
    end else if (enter_run) begin
      axi_link_cleared <= 1'b0;
    end
  end

  // channel handshakes
  wire aw_handshake = s_axi_awvalid && s_axi_awready;
  wire w_handshake = s_axi_wvalid && s_axi_wready;
  wire ar_handshake = s_axi_arvalid && s_axi_arready;
  wire b_handshake = s_axi_bvalid && s_axi_bready;
  wire r_handshake = s_axi_rvalid && s_axi_rready;

  wire aw_taken_next = (aw_taken || aw_handshake) && !b_handshake;
  wire w_taken_next = (w_taken || w_handshake) && !b_handshake;
  wire ar_taken_next = (ar_taken || ar_handshake) && !r_handshake;
  wire write_complete = aw_taken && w_taken;
  wire write_completes = aw_taken_next && w_taken_next && !write_complete;

  always @(posedge gated_aclk or negedge axi_rst_sync_n) begin
    if (!axi_rst_sync_n) begin
      aw_taken <= 1'b0;
      w_taken <= 1'b0;
      ar_taken <= 1'b0;
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_arready <= 1'b0;
    end else begin
      aw_taken <= aw_taken_next;
      w_taken <= w_taken_next;
      ar_taken <= ar_taken_next;
      s_axi_awready <= link_up_next && !aw_taken_next;
      s_axi_wready <= link_up_next && !w_taken_next;
      s_axi_arready <= link_up_next && !ar_taken_next;
    end
  end

  always @(posedge gated_aclk or negedge axi_rst_sync_n) begin
    if (!axi_rst_sync_n) begin
      aw_address <= 12'd0;
      ar_address <= 12'd0;
    end else begin
      if (aw_handshake) begin
        aw_address <= s_axi_awaddr[13:2];
      end
      if (ar_handshake) begin
        ar_address <= s_axi_araddr[13:2];
      end
    end
  end

  // write data, also the payload
  // not reset, because a bank write that the core has taken may still read it
  always @(posedge gated_aclk) begin
    if (w_handshake) begin
      req_wdata <= s_axi_wdata;
      req_wstrb <= s_axi_wstrb;
    end
  end

  // execution order
  always @(posedge gated_aclk or negedge axi_rst_sync_n) begin
    if (!axi_rst_sync_n) begin
      write_newer <= 1'b0;
    end else if (write_completes) begin
      write_newer <= ar_taken;
    end else if (ar_handshake) begin
      write_newer <= 1'b0;
    end
  end

  wire write_waiting = write_complete && !write_answered && !(in_flight && req_write);
  wire read_waiting = ar_taken && !read_answered && !(in_flight && !req_write);
  wire issue = link_up && !in_flight && (write_waiting || read_waiting);
  wire issue_write = write_waiting && !(read_waiting && write_newer);
  wire answered = link_up && in_flight && ack_toggle == req_toggle;

  // request to the core
  // held through an AXI reset and cleared only once the core is in link reset
  // too, so that a request the core has taken completes there
  always @(posedge gated_aclk) begin
    if (enter_cleared) begin
      req_toggle <= 1'b0;
      req_write <= 1'b0;
      req_addr <= 12'd0;
    end else if (issue) begin
      req_toggle <= !req_toggle;
      req_write <= issue_write;
      req_addr <= issue_write ? aw_address : ar_address;
    end
  end

  always @(posedge gated_aclk or negedge axi_rst_sync_n) begin
    if (!axi_rst_sync_n) begin
      in_flight <= 1'b0;
    end else if (!link_up || answered) begin
      in_flight <= 1'b0;
    end else if (issue) begin
      in_flight <= 1'b1;
    end
  end

  // responses, SLVERR while the core is in link reset
  wire write_failed = !link_up && write_complete && !write_answered;
  wire read_failed = !link_up && ar_taken && !read_answered;
  wire write_answers = answered && req_write;
  wire read_answers = answered && !req_write;

  // answered requests
  // Kept on the synchronized reset with the rest of the request state, so
  // that a write whose BVALID the pin has already cleared is not issued to
  // the core a second time.
  always @(posedge gated_aclk or negedge axi_rst_sync_n) begin
    if (!axi_rst_sync_n) begin
      write_answered <= 1'b0;
      read_answered <= 1'b0;
    end else begin
      if (b_handshake) begin
        write_answered <= 1'b0;
      end else if (write_failed || write_answers) begin
        write_answered <= 1'b1;
      end
      if (r_handshake) begin
        read_answered <= 1'b0;
      end else if (read_failed || read_answers) begin
        read_answered <= 1'b1;
      end
    end
  end

  // response ports
  // Cleared by aresetn itself, because AXI requires BVALID and RVALID low
  // during reset. Their next value is 0 until the synchronized reset ends,
  // so the release needs no synchronizer.
  always @(posedge gated_aclk or negedge aresetn) begin
    if (!aresetn) begin
      s_axi_bvalid <= 1'b0;
      write_error <= 1'b0;
    end else if (b_handshake) begin
      s_axi_bvalid <= 1'b0;
      write_error <= 1'b0;
    end else if (write_failed) begin
      s_axi_bvalid <= 1'b1;
      write_error <= 1'b1;
    end else if (write_answers) begin
      s_axi_bvalid <= 1'b1;
      write_error <= ack_error;
    end
  end

  always @(posedge gated_aclk or negedge aresetn) begin
    if (!aresetn) begin
      s_axi_rvalid <= 1'b0;
      read_error <= 1'b0;
      s_axi_rdata <= 32'd0;
    end else if (r_handshake) begin
      s_axi_rvalid <= 1'b0;
      read_error <= 1'b0;
      s_axi_rdata <= 32'd0;
    end else if (read_failed) begin
      s_axi_rvalid <= 1'b1;
      read_error <= 1'b1;
      s_axi_rdata <= 32'd0;
    end else if (read_answers) begin
      s_axi_rvalid <= 1'b1;
      read_error <= ack_error;
      s_axi_rdata <= ack_rdata;
    end
  end

endmodule
