module clf_regs (
  input  wire        clk,
  input  wire        core_rst_sync_n,
  input  wire        test_mode,
  output wire        core_rst_n,
  input  wire        req_toggle,
  input  wire        req_write,
  input  wire [11:0] req_addr,
  input  wire [31:0] req_wdata,
  input  wire [3:0]  req_wstrb,
  output reg         ack_toggle,
  output reg         ack_error,
  output reg  [31:0] ack_rdata,
  input  wire        axi_link_reset,
  input  wire        axi_link_cleared,
  output reg         core_link_reset,
  output reg         core_link_cleared,
  output reg         bank_req,
  output wire        bank_write,
  output wire [3:0]  bank_sel,
  output wire [7:0]  bank_addr,
  output wire [31:0] bank_wdata,
  output wire [3:0]  bank_wstrb,
  input  wire        bank_done,
  input  wire [31:0] bank_rdata,
  output reg         run,
  output reg  [15:0] crystal_thr_0,
  output reg  [15:0] crystal_thr_1,
  output reg  [15:0] seed_thr_0,
  output reg  [15:0] seed_thr_1,
  output reg         settings_sel,
  output reg         banks_idle,
  input  wire        frame_accepted,
  input  wire        sum_sent,
  input  wire        sum_sent_sel,
  input  wire        abort_event,
  input  wire [3:0]  drop_events,
  input  wire [7:0]  next_frame_number
);

  localparam CTRL = 3'd0;
  localparam STATUS = 3'd1;
  localparam CRYSTAL_THR = 3'd2;
  localparam SEED_THR = 3'd3;
  localparam FRAME_COUNT = 3'd4;
  localparam ABORT_COUNT = 3'd5;
  localparam DROP_COUNT = 3'd6;

  reg        core_released;
  reg        request_seen;
  reg        bank_busy;
  reg [15:0] crystal_staging;
  reg [15:0] seed_staging;
  reg        pending;
  reg [7:0]  frames_0;
  reg [7:0]  frames_1;
  reg [15:0] abort_count;
  reg [15:0] drop_count;

  // In test mode the core reset comes straight from rst_n, because
  // core_released is itself a scan flop and would otherwise reset the core
  // from the chain during capture.
  assign core_rst_n = test_mode ? core_rst_sync_n : core_released;

  // link state
  // reset by the synchronizer rather than core_rst_n, which it drives
  wire link_run = !core_link_reset && !core_link_cleared;
  wire link_held = core_link_reset && !core_link_cleared;
  wire link_clearing = core_link_reset && core_link_cleared;
  wire link_done = !core_link_reset && core_link_cleared;
  wire axi_requesting = axi_link_reset && !axi_link_cleared;

  // a bank access already started finishes before the link is cleared
  wire enter_cleared = (link_run && axi_link_reset && !bank_busy)
                    || (link_held && axi_link_reset)
                    || (link_done && axi_requesting && !bank_busy);
  wire leave_clearing = link_clearing && axi_link_cleared;
  wire enter_run = link_done && !axi_link_reset;

  always @(posedge clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      core_link_reset <= 1'b1;
      core_link_cleared <= 1'b0;
    end else if (leave_clearing) begin
      core_link_reset <= 1'b0;
    end else if (enter_cleared) begin
      core_link_reset <= 1'b1;
      core_link_cleared <= 1'b1;
    end else if (enter_run) begin
      core_link_cleared <= 1'b0;
    end
  end

  // core reset
  // The core is reset only once the AXI side has answered the link reset,
  // because the AXI side closes its port at that edge. Held is entered only
  // by a core reset, so an AXI reset alone leaves the core running.
  wire core_reset_enter = link_held && axi_link_reset;

  always @(posedge clk) begin
    if (core_reset_enter) begin
      core_released <= 1'b0;
    end else if (leave_clearing) begin
      core_released <= 1'b1;
    end
  end

  // request decode
  wire request_new = req_toggle ^ request_seen;
  wire start = request_new && !core_link_reset && !axi_link_reset && !bank_busy;
  wire bank_access = req_addr[11:8] <= 4'd8;
  wire [2:0] index = req_addr[2:0];
  wire register_access = req_addr[11:3] == 9'h180 && index != 3'd7;
  wire bank_start = start && bank_access && banks_idle;
  wire direct_ack = start && !bank_start;
  wire register_write = start && register_access && req_write;

  // handshake toggles
  // not reset, and cleared only while the AXI side is in link reset as well,
  // so that neither side sees a stray acknowledge or a phantom request
  always @(posedge clk) begin
    if (enter_cleared) begin
      request_seen <= 1'b0;
      ack_toggle <= 1'b0;
    end else begin
      if (start) begin
        request_seen <= req_toggle;
      end
      if (direct_ack || bank_done) begin
        ack_toggle <= !ack_toggle;
      end
    end
  end

  // register read
  reg [31:0] register_value;
  always @(*) begin
    case (index)
      CTRL: register_value = {31'd0, run};
      STATUS: register_value = {30'd0, pending, banks_idle};
      CRYSTAL_THR: register_value = {16'd0, crystal_staging};
      SEED_THR: register_value = {16'd0, seed_staging};
      FRAME_COUNT: register_value = {24'd0, next_frame_number};
      ABORT_COUNT: register_value = {16'd0, abort_count};
      DROP_COUNT: register_value = {16'd0, drop_count};
      default: register_value = 32'd0;
    endcase
  end

  // acknowledge payload
  always @(posedge clk) begin
    if (direct_ack) begin
      ack_error <= !register_access;
      ack_rdata <= register_access ? register_value : 32'd0;
    end else if (bank_done) begin
      ack_error <= 1'b0;
      ack_rdata <= bank_rdata;
    end
  end

  // bank access
  assign bank_write = req_write;
  assign bank_sel = req_addr[11:8];
  assign bank_addr = req_addr[7:0];
  assign bank_wdata = req_wdata;
  assign bank_wstrb = req_wstrb;

  always @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      bank_req <= 1'b0;
      bank_busy <= 1'b0;
    end else begin
      bank_req <= bank_start;
      if (bank_start) begin
        bank_busy <= 1'b1;
      end else if (bank_done) begin
        bank_busy <= 1'b0;
      end
    end
  end

  // control
  wire run_write = register_write && index == CTRL && req_wstrb[0];
  wire run_next = run_write ? req_wdata[0] : run;

  always @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      run <= 1'b0;
    end else if (run_write) begin
      run <= req_wdata[0];
    end
  end

  // settings staging copy
  wire crystal_write = register_write && index == CRYSTAL_THR;
  wire seed_write = register_write && index == SEED_THR;

  always @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      crystal_staging <= 16'd0;
      seed_staging <= 16'd0;
    end else begin
      if (crystal_write && req_wstrb[0]) begin
        crystal_staging[7:0] <= req_wdata[7:0];
      end
      if (crystal_write && req_wstrb[1]) begin
        crystal_staging[15:8] <= req_wdata[15:8];
      end
      if (seed_write && req_wstrb[0]) begin
        seed_staging[7:0] <= req_wdata[7:0];
      end
      if (seed_write && req_wstrb[1]) begin
        seed_staging[15:8] <= req_wdata[15:8];
      end
    end
  end

  // frames in flight per working copy
  wire accepted_0 = frame_accepted && !settings_sel;
  wire accepted_1 = frame_accepted && settings_sel;
  wire sent_0 = sum_sent && !sum_sent_sel;
  wire sent_1 = sum_sent && sum_sent_sel;

  always @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      frames_0 <= 8'd0;
      frames_1 <= 8'd0;
    end else begin
      if (accepted_0 != sent_0) begin
        frames_0 <= accepted_0 ? frames_0 + 8'd1 : frames_0 - 8'd1;
      end
      if (accepted_1 != sent_1) begin
        frames_1 <= accepted_1 ? frames_1 + 8'd1 : frames_1 - 8'd1;
      end
    end
  end

  // working copy load
  wire idle_copy_free = settings_sel ? frames_0 == 8'd0 : frames_1 == 8'd0;
  wire load = pending && idle_copy_free;

  always @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pending <= 1'b0;
      settings_sel <= 1'b0;
      crystal_thr_0 <= 16'd0;
      crystal_thr_1 <= 16'd0;
      seed_thr_0 <= 16'd0;
      seed_thr_1 <= 16'd0;
    end else begin
      pending <= crystal_write || seed_write || (pending && !load);
      if (load) begin
        settings_sel <= !settings_sel;
      end
      if (load && settings_sel) begin
        crystal_thr_0 <= crystal_staging;
        seed_thr_0 <= seed_staging;
      end
      if (load && !settings_sel) begin
        crystal_thr_1 <= crystal_staging;
        seed_thr_1 <= seed_staging;
      end
    end
  end

  // bank ownership
  // the input stage reports a frame one cycle after it sampled RUN, so that
  // report holds off STATUS.IDLE as well
  wire frames_none = frames_0 == 8'd0 && frames_1 == 8'd0;

  always @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      banks_idle <= 1'b1;
    end else if (run_next) begin
      banks_idle <= 1'b0;
    end else if (!run && frames_none && !frame_accepted) begin
      banks_idle <= 1'b1;
    end
  end

  // event counters, a clear wins over an event
  wire abort_clear = register_write && index == ABORT_COUNT;
  wire drop_clear = register_write && index == DROP_COUNT;
  wire [16:0] drop_sum = {1'b0, drop_count} + {13'd0, drop_events};

  always @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      abort_count <= 16'd0;
    end else if (abort_clear) begin
      abort_count <= 16'd0;
    end else if (abort_event && abort_count != 16'hFFFF) begin
      abort_count <= abort_count + 16'd1;
    end
  end

  always @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      drop_count <= 16'd0;
    end else if (drop_clear) begin
      drop_count <= 16'd0;
    end else if (drop_events != 4'd0) begin
      drop_count <= drop_sum[16] ? 16'hFFFF : drop_sum[15:0];
    end
  end

endmodule
