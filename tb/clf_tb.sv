`timescale 1ns / 1ps

module clf_tb;
  import clf_model_pkg::*;

  localparam logic [13:0] CTRL = 14'h3000;
  localparam logic [13:0] STATUS = 14'h3004;
  localparam logic [13:0] CRYSTAL_THR = 14'h3008;
  localparam logic [13:0] SEED_THR = 14'h300C;
  localparam logic [13:0] FRAME_COUNT = 14'h3010;
  localparam logic [13:0] ABORT_COUNT = 14'h3014;
  localparam logic [13:0] DROP_COUNT = 14'h3018;
  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;
  localparam longint NEVER = 64'h7FFF_FFFF_FFFF;

  // clocks

  logic clk = 1'b0;
  logic aclk = 1'b0;
  int aclk_phase = 0;

  initial begin
    real period = 7.142;
    real half;
    void'($value$plusargs("period_ns=%f", period));
    half = real'(int'(period * 1000.0) / 2) / 1000.0;
    forever begin
      #(half) clk = 1'b1;
      #(half) clk = 1'b0;
    end
  end

  initial begin
    real period = 7.142;
    real half;
    int phase = 0;
    void'($value$plusargs("period_ns=%f", period));
    void'($value$plusargs("aclk_phase=%d", phase));
    half = real'(int'(period * 1000.0) / 2) / 1000.0;
    #(half + 2.0 * half * phase) aclk = 1'b1;
    forever begin
      #(2.0 * half) aclk = 1'b0;
      #(2.0 * half) aclk = 1'b1;
    end
  end

  // design

  logic rst_n = 1'b0;
  logic aresetn = 1'b0;
  logic [191:0] xtal_data = '0;
  logic xtal_valid = 1'b0;
  logic xtal_frame_start = 1'b0;
  logic [2:0] inj_phase = '0;
  logic [3:0] inj_turn = '0;
  logic [13:0] s_axi_awaddr = '0;
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [13:0] s_axi_araddr = '0;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  logic [1:0] link_rec_valid;
  logic [31:0] link_rec0;
  logic [31:0] link_rec1;
  logic [7:0] link_rec_frame0;
  logic [7:0] link_rec_frame1;
  logic link_esum_valid;
  logic [25:0] link_esum;
  logic [1:0] link_esum_flags;
  logic [7:0] link_frame;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  clf dut (
    .clk(clk),
    .aclk(aclk),
    .rst_n(rst_n),
    .aresetn(aresetn),
    .xtal_data(xtal_data),
    .xtal_valid(xtal_valid),
    .xtal_frame_start(xtal_frame_start),
    .inj_phase(inj_phase),
    .inj_turn(inj_turn),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .link_rec_valid(link_rec_valid),
    .link_rec0(link_rec0),
    .link_rec1(link_rec1),
    .link_rec_frame0(link_rec_frame0),
    .link_rec_frame1(link_rec_frame1),
    .link_esum_valid(link_esum_valid),
    .link_esum(link_esum),
    .link_esum_flags(link_esum_flags),
    .link_frame(link_frame),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // reference model

  clf_reference model = new();
  function automatic void miss(string text);
    model.error($sformatf("cycle %0d: %s", clk_cycle, text));
  endfunction

  // cycle bookkeeping

  longint clk_cycle = 0;
  longint acycle = 0;
  bit drive_point = 1'b0;

  longint rst_fall_cycle = 0;
  longint rst_rise_cycle = 0;
  longint arst_fall_cycle = 0;
  bit arst_fell = 1'b0;
  bit release_open = 1'b1;
  longint release_acycle = 0;
  longint release_cycle = 0;

  // clk edges at which the latest core reset acts and at which it is last
  // in force
  longint core_act_cycle = 0;
  longint core_end_cycle = NEVER;

  // set by a test that has the port idle when rst_n falls
  bit ready_fall_check = 1'b0;

  // aclk edges, and the count at each reset pin change
  longint aclk_edges = 0;
  longint rst_fall_edge = 0;
  longint rst_rise_edge = 0;
  longint arst_fall_edge = 0;
  longint arst_rise_edge = 0;
  longint release_edge = 0;
  bit release_check = 1'b0;
  bit [2:0] ready_seen = '0;
  longint ready_rise_max = 0;

  realtime aclk_rise_time = 0;

  always @(posedge aclk) begin
    aclk_edges++;
    aclk_rise_time = $realtime;
  end

  // crystal stream

  typedef struct {
    bit valid;
    bit start;
    logic [191:0] data;
    logic [2:0] phase;
    logic [3:0] turn;
  } beat_t;

  // axi master

  class axi_transfer;
    bit write;
    logic [13:0] address;
    logic [31:0] data;
    logic [3:0] strobe;
    int aw_delay;
    int w_delay;
    int ready_delay;
    int state;
    bit aw_done;
    bit w_done;
    longint start_acycle;
    longint post_cycle;
    longint aw_cycle;
    longint w_cycle;
    longint done_cycle;
    longint done_acycle;
    longint done_edge;
    longint valid_cycle;
    longint valid_edge;
    longint response_cycle;
    logic [1:0] resp;
    logic [31:0] rdata;
    int version;

    function new();
      write = 0;
      address = '0;
      data = '0;
      strobe = '0;
      aw_delay = 0;
      w_delay = 0;
      ready_delay = 0;
      state = 0;
      aw_done = 0;
      w_done = 0;
      start_acycle = 0;
      post_cycle = 0;
      aw_cycle = 0;
      w_cycle = 0;
      done_cycle = 0;
      done_acycle = 0;
      done_edge = 0;
      valid_cycle = 0;
      valid_edge = 0;
      response_cycle = 0;
      resp = '0;
      rdata = '0;
      version = -1;
    endfunction
  endclass

  bit last_bvalid = 1'b0;
  logic [1:0] last_bresp = '0;
  bit last_rvalid = 1'b0;
  logic [1:0] last_rresp = '0;
  logic [31:0] last_rdata = '0;
  bit stray_b_reported = 1'b0;
  bit stray_r_reported = 1'b0;
  int response_limit = 16;

  // stimulus, requests and tests

  class bench_control;
    clf_reference model;
    event tick;
    longint clk_cycle;
    bit drive_point;
    beat_t stream[$];
    axi_transfer write_queue[$];
    axi_transfer read_queue[$];
    axi_transfer write_active;
    axi_transfer read_active;
    int ctrl_pending;
    logic [15:0] ctrl_shadow;
    logic [15:0] crystal_thr_shadow;
    logic [15:0] seed_thr_shadow;

    // reset requests, applied by the clk loop at its next negedge
    bit core_reset_request = 1;
    bit axi_reset_request = 1;
    longint rst_rise_cycle = 0;
    longint fall_cycle = 0;
    axi_transfer read_after;
    axi_transfer write_after;
    logic [13:0] after_read_address;
    logic [13:0] after_write_address;
    logic [31:0] after_write_data;
    int first_reads = 0;
    int first_writes = 0;

    // frames whose sum is due before the core reset acts
    clf_frame due[$];
    longint due_cycles[$];

    // stimulus
    logic [31:0] prng = 32'h2545_F491;
    beat_t staged[$];
    bit idle_noise = 0;
    bit feeding = 0;
    longint stream_start_ns = 0;
    longint stream_end_ns = 0;
    logic [31:0] cal[LANES][WORDS];
    bit cal_needed[LANES][WORDS];
    bit cal_loaded[LANES][WORDS];
    logic [31:0] background[WORDS];
    bit background_needed[WORDS];
    bit background_loaded[WORDS];
    logic [23:0] map[ROWS][COLUMNS];

    // complete frames whose sum edge is checked
    bit timing = 0;
    clf_frame timed[$];

    function new(clf_reference reference);
      model = reference;
      clk_cycle = 0;
      drive_point = 0;
      write_active = null;
      read_active = null;
      ctrl_pending = 0;
      ctrl_shadow = '0;
      crystal_thr_shadow = '0;
      seed_thr_shadow = '0;
    endfunction

    function automatic void miss(string text);
      model.error($sformatf("cycle %0d: %s", clk_cycle, text));
    endfunction

    function automatic bit is_address(logic [13:0] address, logic [13:0] target);
      return address[13:2] == target[13:2];
    endfunction

    function automatic bit ctrl_busy();
      return ctrl_pending > 0;
    endfunction

    function automatic void write_done(axi_transfer transfer);
      if (is_address(transfer.address, CRYSTAL_THR) || is_address(transfer.address, SEED_THR)) begin
        model.settings_write(is_address(transfer.address, SEED_THR), transfer.data, transfer.strobe,
                             transfer.done_cycle, NEVER, 0);
        transfer.version = model.versions.size() - 1;
      end
    endfunction

    function automatic logic [15:0] apply_strobe(logic [15:0] value, logic [31:0] data, logic [3:0] strobe);
      if (strobe[0]) value[7:0] = data[7:0];
      if (strobe[1]) value[15:8] = data[15:8];
      return value;
    endfunction

    function automatic void write_response(axi_transfer transfer);
      if (is_address(transfer.address, CTRL)) ctrl_pending--;
      if (transfer.resp != OKAY) return;
      if (transfer.address < 14'h2400) begin
        model.bank_write(int'(transfer.address[13:10]), int'(transfer.address[9:2]), transfer.data, transfer.strobe);
      end else if (is_address(transfer.address, CTRL)) begin
        if (transfer.strobe[0]) begin
          ctrl_shadow[0] = transfer.data[0];
          model.run = transfer.data[0];
        end
      end else if (is_address(transfer.address, CRYSTAL_THR) || is_address(transfer.address, SEED_THR)) begin
        foreach (model.writes[i])
          if (model.writes[i].version == transfer.version) begin
            model.writes[i].response_cycle = transfer.valid_cycle;
            model.writes[i].idle_at_response = !model.in_flight();
          end
        if (is_address(transfer.address, SEED_THR))
          seed_thr_shadow = apply_strobe(seed_thr_shadow, transfer.data, transfer.strobe);
        else crystal_thr_shadow = apply_strobe(crystal_thr_shadow, transfer.data, transfer.strobe);
      end
    endfunction

    function automatic void axi_kill();
      if (write_active != null && is_address(write_active.address, CTRL)) ctrl_pending--;
      if (write_active != null) write_active.state = 3;
      if (read_active != null) read_active.state = 3;
      write_active = null;
      read_active = null;
      s_axi_awvalid = 0;
      s_axi_wvalid = 0;
      s_axi_bready = 0;
      s_axi_arvalid = 0;
      s_axi_rready = 0;
      last_bvalid = 0;
      last_rvalid = 0;
    endfunction

    // aresetn falls, and the master drops its requests with it
    function automatic void axi_reset_fall();
      aresetn = 0;
      arst_fell = 1;
      arst_fall_cycle = clk_cycle;
      arst_fall_edge = aclk_edges;
      fall_cycle = clk_cycle;
      release_open = 1;
      release_check = 0;
      axi_kill();
    endfunction

    // aresetn falls after the given delay, which may end between clock edges
    task automatic timed_axi_reset(real delay);
      #(delay);
      axi_reset_request = 1;
      axi_reset_fall();
    endtask

    function automatic void responses_cleared(string when);
      if (s_axi_bvalid || s_axi_rvalid || s_axi_bresp != 0 || s_axi_rresp != 0 || s_axi_rdata != 0)
        miss($sformatf("%s, aresetn low: s_axi_bvalid %b s_axi_rvalid %b s_axi_bresp %0d s_axi_rresp %0d s_axi_rdata %h",
                       when, s_axi_bvalid, s_axi_rvalid, s_axi_bresp, s_axi_rresp, s_axi_rdata));
    endfunction

    // Edge at which the sum of a closed complete frame is due, the latest
    // over its settings versions, or 0 when the frame is not timed.
    function automatic longint sum_due(clf_frame frame);
      longint latest = 0;
      if (!frame.closed || frame.aborted || frame.lost || frame.sum_seen || frame.valid_cycles != FRAME_CYCLES ||
          frame.last_cycle - frame.start_cycle != FRAME_CYCLES - 1)
        return 0;
      foreach (frame.outcomes[i])
        if (frame.last_cycle + expected_latency(frame.outcomes[i]) > latest)
          latest = frame.last_cycle + expected_latency(frame.outcomes[i]);
      return latest;
    endfunction

    // At a fall of rst_n, the sums due before the core reset acts. An AXI
    // reset in force or only just over can make the core reset act earlier,
    // so such falls are left out, as is test_mode.
    function automatic void note_due_sums();
      due.delete();
      due_cycles.delete();
      if (test_mode || !aresetn || axi_reset_request || release_open || clk_cycle < release_cycle + 32) return;
      foreach (model.flight[i]) begin
        longint cycle = sum_due(model.flight[i]);
        if (cycle != 0 && cycle < core_act_cycle) begin
          due.push_back(model.flight[i]);
          due_cycles.push_back(cycle);
        end
      end
    endfunction

    function automatic void check_due_sums();
      foreach (due[i])
        if (!due[i].sum_seen)
          miss($sformatf("frame %0d sent no sum at clk edge %0d after rst_n fell, before the core reset acts at edge %0d",
                         due[i].number, due_cycles[i] - rst_fall_cycle, core_act_cycle - rst_fall_cycle));
      due.delete();
      due_cycles.delete();
    endfunction

    function automatic axi_transfer post_write(logic [13:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF,
                                              int aw_delay = 0, int w_delay = 0, int ready_delay = 0);
      axi_transfer transfer = new();
      transfer.write = 1;
      transfer.address = address;
      transfer.data = data;
      transfer.strobe = strobe;
      transfer.aw_delay = aw_delay;
      transfer.w_delay = w_delay;
      transfer.ready_delay = ready_delay;
      transfer.post_cycle = clk_cycle;
      if (is_address(address, CTRL)) ctrl_pending++;
      write_queue.push_back(transfer);
      return transfer;
    endfunction

    function automatic axi_transfer post_read(logic [13:0] address, int ar_delay = 0, int ready_delay = 0);
      axi_transfer transfer = new();
      transfer.address = address;
      transfer.aw_delay = ar_delay;
      transfer.ready_delay = ready_delay;
      transfer.post_cycle = clk_cycle;
      read_queue.push_back(transfer);
      return transfer;
    endfunction

    task automatic wait_transfer(axi_transfer transfer);
      int guard = 0;
      while (transfer.state < 2) begin
        @(tick);
        guard++;
        if (guard == 4000) begin
          miss($sformatf("AXI transfer to %h never ended", transfer.address));
          transfer.state = 3;
        end
      end
    endtask

    // until the response valid is seen, which a held ready keeps up
    task automatic wait_valid(axi_transfer transfer);
      int guard = 0;
      while (transfer.valid_cycle == 0 && transfer.state < 3) begin
        @(tick);
        guard++;
        if (guard == 4000) begin
          miss($sformatf("AXI transfer to %h never answered", transfer.address));
          break;
        end
      end
    endtask

    task automatic write_expect(logic [13:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF,
                                logic [1:0] expected = OKAY);
      axi_transfer transfer = post_write(address, data, strobe);
      wait_transfer(transfer);
      if (transfer.state == 2 && transfer.resp != expected)
        miss($sformatf("write %h to %h: response %0d, expected %0d", data, address, transfer.resp, expected));
    endtask

    task automatic read_register(logic [13:0] address, output logic [31:0] data, output logic [1:0] resp);
      axi_transfer transfer = post_read(address);
      wait_transfer(transfer);
      data = transfer.rdata;
      resp = transfer.resp;
    endtask

    task automatic read_expect(logic [13:0] address, logic [31:0] expected, logic [1:0] expected_resp = OKAY,
                               string what = "");
      logic [31:0] data;
      logic [1:0] resp;
      read_register(address, data, resp);
      if (resp != expected_resp || data != expected)
        miss($sformatf("read %s at %h: %h response %0d, expected %h response %0d", what, address, data, resp,
                       expected, expected_resp));
    endtask

    task automatic cycles(int count);
      repeat (count) @(tick);
    endtask

    task automatic wait_aclk_drive();
      @(tick);
      while (!drive_point) @(tick);
    endtask

    task automatic wait_quiet(int limit = 3000);
      int guard = 0;
      while (stream.size() > 0 || model.in_flight() || model.flight.size() > 0) begin
        @(tick);
        guard++;
        if (guard == limit) begin
          miss("frames still in flight at the end of a step");
          break;
        end
      end
    endtask

    task automatic set_run(bit run);
      write_expect(CTRL, {31'd0, run});
    endtask

    task automatic check_counters(string what);
      read_expect(FRAME_COUNT, 32'(model.next_number), OKAY, {what, " FRAME_COUNT"});
      read_expect(ABORT_COUNT, 32'(model.abort_count), OKAY, {what, " ABORT_COUNT"});
      read_expect(DROP_COUNT, 32'(model.drop_count), OKAY, {what, " DROP_COUNT"});
    endtask

    task automatic check_idle_status(string what);
      cycles(8);
      read_expect(STATUS, 32'h1, OKAY, {what, " STATUS"});
    endtask

    task automatic wait_transfers(ref axi_transfer transfers[$], input string what);
      foreach (transfers[i]) begin
        wait_transfer(transfers[i]);
        if (transfers[i].resp != OKAY)
          miss($sformatf("%s: write to %h answered %0d", what, transfers[i].address, transfers[i].resp));
      end
    endtask

    // every bank word written so far reads back as the model holds it
    task automatic verify_banks();
      axi_transfer transfers[$];
      int index = 0;
      for (int b = 0; b < BANKS; b++)
        for (int address = 0; address < WORDS; address++)
          if (model.written[b][address]) transfers.push_back(post_read(14'(1024 * b + 4 * address)));
      for (int b = 0; b < BANKS; b++)
        for (int address = 0; address < WORDS; address++)
          if (model.written[b][address]) begin
            wait_transfer(transfers[index]);
            if (transfers[index].resp != OKAY || transfers[index].rdata != model.bank[b][address])
              miss($sformatf("bank %0d word %0d reads %h response %0d, expected %h", b, address,
                             transfers[index].rdata, transfers[index].resp, model.bank[b][address]));
            index++;
          end
    endtask

    task automatic verify_registers(string what);
      read_expect(CTRL, 32'(ctrl_shadow), OKAY, {what, " CTRL"});
      read_expect(CRYSTAL_THR, 32'(crystal_thr_shadow), OKAY, {what, " CRYSTAL_THR"});
      read_expect(SEED_THR, 32'(seed_thr_shadow), OKAY, {what, " SEED_THR"});
    endtask

    task automatic write_settings(int crystal_thr, int seed_thr);
      write_expect(CRYSTAL_THR, 32'(crystal_thr));
      write_expect(SEED_THR, 32'(seed_thr));
    endtask

    function automatic logic [31:0] random32();
      prng = prng ^ (prng << 13);
      prng = prng ^ (prng >> 17);
      prng = prng ^ (prng << 5);
      return prng;
    endfunction

    function automatic int below(int limit);
      return int'(random32() % 32'(limit));
    endfunction

    function automatic int between(int low, int high);
      return low + below(high - low + 1);
    endfunction

    // resets held for the given clk cycles; with access set, a read and a
    // write are posted so that their valid rises in the first aclk cycle
    // after the last pin rises
    task automatic pulse_resets(bit core, bit axi, int core_cycles, int axi_cycles, bit access = 0);
      int elapsed = 0;
      read_after = null;
      write_after = null;
      if (core) core_reset_request = 1;
      if (axi) axi_reset_request = 1;
      while (core_reset_request || axi_reset_request) begin
        @(tick);
        elapsed++;
        if (elapsed >= core_cycles) core_reset_request = 0;
        if (elapsed >= axi_cycles) axi_reset_request = 0;
      end
      if (access) begin
        read_after = post_read(after_read_address);
        write_after = post_write(after_write_address, after_write_data);
      end
      @(tick);
    endtask

    // stimulus contents

    function automatic logic [31:0] calibration_word(int gain_low, int gain_high);
      logic [31:0] word;
      word[11:0] = 12'(between(gain_low, gain_high));
      word[21:12] = 10'(between(300, 700));
      word[30:22] = 9'(between(24, 200));
      word[31] = random32() % 2 == 0;
      return word;
    endfunction

    function automatic void fill_calibration(int gain_low, int gain_high);
      for (int lane = 0; lane < LANES; lane++)
        for (int address = 0; address < WORDS; address++) begin
          cal[lane][address] = calibration_word(gain_low, gain_high);
          cal_needed[lane][address] = 0;
          cal_loaded[lane][address] = 0;
        end
    endfunction

    function automatic logic [31:0] background_word(int energy_low, int energy_high);
      logic [31:0] word;
      word[12:0] = 13'(between(energy_low, energy_high));
      word[20:13] = 8'(between(0, 180));
      word[30:21] = 10'(between(-200, 40));
      word[31] = below(4) != 0;
      return word;
    endfunction

    function automatic void fill_background(int energy_low, int energy_high);
      for (int address = 0; address < WORDS; address++) begin
        background[address] = background_word(energy_low, energy_high);
        background_needed[address] = 0;
        background_loaded[address] = 0;
      end
    endfunction

    function automatic void clear_map();
      for (int r = 0; r < ROWS; r++)
        for (int c = 0; c < COLUMNS; c++)
          map[r][c] = '0;
    endfunction

    function automatic int window_of(int r, int c, int phase);
      return int'(cal[c % 8][32 * phase + 2 * r + c / 8][30:22]);
    endfunction

    // crystal at (r, c) whose corrected time is delta
    function automatic void put(int r, int c, int energy, int phase, int delta);
      int lane = c % 8;
      int address = 32 * phase + 2 * r + c / 8;
      int t = int'(cal[lane][address][21:12]) + delta;
      if (t < 0) t = 0;
      if (t > 1023) t = 1023;
      map[r][c] = {10'(t), 14'(energy)};
      if (energy != 0) cal_needed[lane][address] = 1;
    endfunction

    function automatic void put_inside(int r, int c, int energy, int phase);
      int window = window_of(r, c, phase);
      put(r, c, energy, phase, between(-window, window));
    endfunction

    function automatic void need_turn(int turn);
      for (int r = 0; r < ROWS; r++) background_needed[16 * turn + r] = 1;
    endfunction

    function automatic void stage_frame(int phase, int turn, int valid_cycles = 32, int gap_percent = 0);
      beat_t beat;
      for (int k = 0; k < valid_cycles; k++) begin
        if (k > 0 && gap_percent > 0)
          while (below(100) < gap_percent) begin
            beat.valid = 0;
            beat.start = random32() % 4 == 0;
            beat.data = idle_noise ? {random32(), random32(), random32(), random32(), random32(), random32()} : '0;
            beat.phase = 3'(random32());
            beat.turn = 4'(random32());
            staged.push_back(beat);
          end
        beat.valid = 1;
        beat.start = k == 0;
        for (int lane = 0; lane < LANES; lane++) beat.data[24*lane+:24] = map[k/2][8*(k%2)+lane];
        beat.phase = k == 0 ? 3'(phase) : 3'(random32());
        beat.turn = k == 0 ? 4'(turn) : 4'(random32());
        staged.push_back(beat);
      end
    endfunction

    // valid cycles from the given one on come after a fixed gap
    function automatic void stage_sparse_frame(int phase, int turn, int dense_cycles, int gap);
      int first = staged.size();
      stage_frame(phase, turn);
      for (int k = FRAME_CYCLES - 1; k >= dense_cycles; k--)
        for (int i = 0; i < gap; i++) staged.insert(first + k, idle_beat());
    endfunction

    function automatic beat_t idle_beat();
      beat_t beat;
      beat.valid = 0;
      beat.start = 0;
      beat.data = '0;
      beat.phase = '0;
      beat.turn = '0;
      return beat;
    endfunction

    function automatic void release_staged();
      while (staged.size() > 0) stream.push_back(staged.pop_front());
    endfunction

    task automatic load_needed();
      axi_transfer transfers[$];
      for (int lane = 0; lane < LANES; lane++)
        for (int address = 0; address < WORDS; address++)
          if (cal_needed[lane][address] && !cal_loaded[lane][address]) begin
            transfers.push_back(post_write(14'(1024 * lane + 4 * address), cal[lane][address]));
            cal_loaded[lane][address] = 1;
          end
      for (int address = 0; address < WORDS; address++)
        if (background_needed[address] && !background_loaded[address]) begin
          transfers.push_back(post_write(14'(1024 * BACKGROUND_BANK + 4 * address), background[address]));
          background_loaded[address] = 1;
        end
      wait_transfers(transfers, "bank load");
    endtask

    // realistic cluster frame
    function automatic void workload_map(int phase, int clusters);
      clear_map();
      for (int i = 0; i < 12; i++) put_inside(below(16), below(16), between(1, 60), phase);
      for (int i = 0; i < clusters; i++) begin
        int r = below(16);
        int c = below(16);
        int peak = between(700, 16383);
        for (int dr = -1; dr <= 1; dr++)
          for (int dc = -1; dc <= 1; dc++) begin
            int rr = r + dr;
            int cc = c + dc;
            int energy;
            if (rr < 0 || rr > 15 || cc < 0 || cc > 15) continue;
            energy = (dr == 0 && dc == 0) ? peak : peak * between(5, 65) / 100;
            if (below(10) == 0) energy = 0;
            if (below(12) == 0) put(rr, cc, energy, phase, window_of(rr, cc, phase) + between(1, 30));
            else put_inside(rr, cc, energy, phase);
          end
      end
    endfunction

    function automatic void report_latency(bit figures);
      longint count = model.sum_cycles.size();
      string prefix = figures ? "FIGURE " : "";
      if (count >= 2) begin
        longint span = model.sum_cycles[count-1] - model.sum_cycles[0];
        if (span % (count - 1) == 0) $display("%sframe_cycles %0d", prefix, span / (count - 1));
        else $display("%sframe_cycles %0.2f", prefix, real'(span) / real'(count - 1));
      end
      if (model.latency_frames > 0) $display("%slatency_cycles %0d", prefix, model.latency_max);
    endfunction

    function automatic void note_frame();
      if (timing && model.current != null && (timed.size() == 0 || timed[timed.size()-1] != model.current))
        timed.push_back(model.current);
    endfunction

    // Sum edge of a complete frame from its seeds, counted from its last
    // crystal. Row r reaches the compaction at edge 2r - 19 and row 15 at
    // edge 10, the rows take the classifiers in order for ceil(a/N) cycles
    // each, and the sum leaves three edges after the last classification.
    function automatic int expected_latency(clf_outcome outcome);
      int seeds[ROWS];
      int free = -100;
      int last = 10;
      foreach (seeds[r]) seeds[r] = 0;
      foreach (outcome.clusters[i]) seeds[outcome.clusters[i].record[30:27]]++;
      for (int r = 0; r < ROWS; r++) begin
        int start = r == ROWS - 1 ? 10 : 2 * r - 19;
        if (seeds[r] == 0) continue;
        if (start < free) start = free;
        free = start + (seeds[r] + CLASSIFIERS - 1) / CLASSIFIERS;
        if (free - 1 > last) last = free - 1;
      end
      return last + 3;
    endfunction

    // every complete frame without gaps or drops leaves its sum at that edge
    function automatic void check_timing(string what);
      int checked = 0;
      int queued = 0;
      foreach (timed[i]) begin
        clf_frame frame = timed[i];
        int expected;
        if (frame.lost || !frame.sum_seen || frame.aborted || frame.chosen == null || frame.sum_flags[1] ||
            frame.valid_cycles != FRAME_CYCLES || frame.last_cycle - frame.start_cycle != FRAME_CYCLES - 1)
          continue;
        expected = expected_latency(frame.chosen);
        checked++;
        if (expected > 13) queued++;
        if (frame.sum_cycle - frame.last_cycle != longint'(expected))
          miss($sformatf("%s: frame %0d sum %0d cycles after its last crystal, expected %0d", what, frame.number,
                         frame.sum_cycle - frame.last_cycle, expected));
      end
      if (checked == 0) miss($sformatf("%s: no complete frame to time", what));
      $display("note: %s: %0d complete frames timed, %0d of them with seeds queued", what, checked, queued);
      timed.delete();
    endfunction

    // 1: back-to-back realistic frames over every phase and turn bin
    task automatic run_workload();
      int frames = 96;
      fill_calibration(12'h380, 12'h480);
      fill_background(0, 600);
      for (int lane = 0; lane < LANES; lane++)
        for (int address = 0; address < WORDS; address++)
          cal_needed[lane][address] = 1;
      for (int turn = 0; turn < 16; turn++) need_turn(turn);
      load_needed();
      write_settings(64, 400);
      set_run(1);
      timing = 1;
      stream_start_ns = longint'($realtime);
      for (int i = 0; i < frames; i++) begin
        workload_map(i % 8, between(2, 9));
        stage_frame(i % 8, (i * 7 + i / 16) % 16);
      end
      release_staged();
      wait_quiet(frames * 40 + 400);
      stream_end_ns = longint'($realtime);
      set_run(0);
      check_idle_status("after the workload");
      check_counters("after the workload");
      verify_registers("after the workload");
      verify_banks();
      check_timing("workload");
      report_latency(1);
      $display("FIGURE stream_start_ns %0d", stream_start_ns);
      $display("FIGURE stream_end_ns %0d", stream_end_ns);
    endtask

    // 2: null frames back to back
    task automatic run_idle();
      int frames = 48;
      set_run(1);
      read_expect(STATUS, 32'h0, OKAY, "running STATUS");
      clear_map();
      stream_start_ns = longint'($realtime);
      for (int i = 0; i < frames; i++) stage_frame(i % 8, i % 16);
      release_staged();
      wait_quiet(frames * 40 + 400);
      stream_end_ns = longint'($realtime);
      if (model.records_checked != 0) miss("records from null frames");
      set_run(0);
      check_idle_status("after null frames");
      check_counters("after null frames");
      report_latency(0);
      $display("FIGURE stream_start_ns %0d", stream_start_ns);
      $display("FIGURE stream_end_ns %0d", stream_end_ns);
    endtask

    // seeds next to the last crystal, then a frame back to back
    task automatic frame_end_case();
      fill_calibration(12'h3C0, 12'h440);
      fill_background(0, 400);
      need_turn(3);
      need_turn(9);

      clear_map();
      put_inside(14, 7, 9000, 0);
      put_inside(14, 6, 3000, 0);
      put_inside(13, 7, 2000, 0);
      put_inside(15, 8, 4000, 0);
      put_inside(15, 15, 7000, 0);
      put_inside(15, 14, 2500, 0);
      put_inside(14, 15, 1500, 0);
      stage_frame(0, 3);

      clear_map();
      put_inside(0, 0, 5000, 1);
      put_inside(0, 8, 6000, 1);
      put_inside(1, 9, 1000, 1);
      put_inside(15, 15, 3000, 1);
      stage_frame(1, 9);

      clear_map();
      put_inside(15, 0, 8000, 0);
      put_inside(15, 7, 8000, 0);
      put_inside(15, 8, 8100, 0);
      put_inside(14, 8, 2000, 0);
      put_inside(15, 15, 12000, 0);
      stage_frame(0, 3);

      clear_map();
      stage_frame(1, 9);

      load_needed();
      write_settings(100, 800);
      set_run(1);
      release_staged();
      wait_quiet();
      set_run(0);
      check_idle_status("after the frame-end frames");
      check_counters("after the frame-end frames");
      verify_banks();
      report_latency(1);
      if (model.latency_frames == 0) miss("no frame qualified for the latency figure");
      if (model.latency_max > 15) miss($sformatf("latency %0d cycles, limit 15", model.latency_max));
    endtask

    // frame with seeds of several heights in rows 11 to 15 and a few above
    function automatic void context_map(int phase);
      clear_map();
      for (int r = 11; r < 16; r++)
        for (int c = r % 4; c < 16; c += 4) begin
          int peak = 500 + 100 * ((r + c) % 6);
          put_inside(r, c, peak, phase);
          if (c + 1 < 16) put_inside(r, c + 1, 200 + 20 * ((c + r) % 5), phase);
          if (c > 0 && map[r][c-1] == 0) put_inside(r, c - 1, 90 + 40 * ((c + 2 * r) % 5), phase);
        end
      put_inside(2, 3, 950, phase);
      put_inside(2, 4, 260, phase);
      put_inside(7, 12, 640, phase);
    endfunction

    // 3: frame context and settings copies
    task automatic run_context();
      axi_transfer first;
      axi_transfer second;
      axi_transfer status;
      int frame_a;
      fill_calibration(12'h400, 12'h400);
      for (int address = 0; address < WORDS; address++) begin
        int turn = address / 16;
        logic [31:0] word = '0;
        case (turn % 4)
          0: word = {1'b1, 10'h200, 8'd0, 13'd8191};
          1: word = {1'b0, 10'h200, 8'd0, 13'd8191};
          2: word = {1'b1, 10'h200, 8'd0, 13'd14};
          default: word = {1'b1, 10'd0, 8'd0, 13'd8191};
        endcase
        background[address] = word;
        background_needed[address] = turn < 4;
        background_loaded[address] = 0;
      end
      for (int phase = 0; phase < 2; phase++) begin
        context_map(phase);
        for (int r = 0; r < ROWS; r++)
          for (int c = 0; c < COLUMNS; c++)
            cal_needed[c % 8][32 * phase + 2 * r + c / 8] = 1;
      end
      load_needed();
      write_settings(100, 600);
      cycles(10);
      set_run(1);

      // back to back, turn changing every frame
      model.switch_rule = 1;
      for (int i = 0; i < 12; i++) begin
        context_map(i % 2);
        stage_frame(i % 2, i % 4);
      end
      release_staged();

      // writes landing close to frame starts
      for (int i = 0; i < 3; i++) begin
        int advance = 2 + 2 * i;
        int target = 32 * (2 + 2 * i);
        while (stream.size() > 12 * 32 - target + advance) @(tick);
        if (i == 1) void'(post_write(CRYSTAL_THR, 32'd250));
        else void'(post_write(SEED_THR, i == 0 ? 32'd900 : 32'd700));
      end

      // an update that must wait for the frame still using the idle copy
      while (model.current == null || model.current.number != 8) @(tick);
      first = post_write(SEED_THR, 32'd800);
      wait_transfer(first);
      while (model.flight.size() > 0 && model.flight[0].number < 7) @(tick);
      while (!model.flight[0].sum_seen) @(tick);
      cycles(6);
      second = post_write(CRYSTAL_THR, 32'd120);
      wait_transfer(second);
      status = post_read(STATUS);
      wait_transfer(status);
      begin
        bit frame_open = 0;
        foreach (model.flight[i])
          if (model.flight[i].number == 8 && !model.flight[i].sum_seen) frame_open = 1;
        if (frame_open && status.rdata != 32'h2)
          miss($sformatf("STATUS %h while an update waits for frame 8, expected PENDING set (2)", status.rdata));
        if (!frame_open) $display("note: frame 8 left before STATUS was read, PENDING not judged");
      end
      wait_quiet();
      model.switch_rule = 0;

      // frame A complete, B aborted after four valid cycles by C, a write during B
      frame_a = model.next_number;
      context_map(0);
      stage_frame(0, 2);
      context_map(1);
      put_inside(0, 5, 900, 1);
      put_inside(1, 9, 1200, 1);
      stage_frame(1, 3, 4);
      context_map(0);
      stage_frame(0, 1);
      context_map(1);
      stage_frame(1, 0);
      release_staged();
      while (model.current == null || model.current.number != frame_a || model.current.valid_cycles < 30)
        @(tick);
      void'(post_write(SEED_THR, 32'd560));
      wait_quiet();
      set_run(0);
      check_idle_status("after the context frames");
      check_counters("after the context frames");
      verify_registers("after the context frames");
      verify_banks();
    endtask

    // frame that reads the words the hand-over test rewrites
    function automatic void handover_map();
      clear_map();
      put_inside(1, 4, 3000, 0);
      put_inside(6, 10, 2500, 0);
      for (int c = 0; c < 16; c += 3) put_inside(12 + c % 4, c, 1000 + 300 * c, 0);
      for (int c = 0; c < 16; c++) if (map[15][c] == 0 && c % 2 == 1) put_inside(15, c, 400, 0);
    endfunction

    // try one word of every bank until it is accepted
    task automatic handover_writes(clf_frame last_frame, int round);
      bit done[BANKS];
      int attempts = 0;
      for (int b = 0; b < BANKS; b++) done[b] = 0;
      while (attempts < 400) begin
        bit all = 1;
        for (int b = 0; b < BANKS; b++) begin
          axi_transfer transfer;
          int address = b == BACKGROUND_BANK ? 16 * 5 + 15 : 30 + b % 2;
          logic [31:0] data = {8'(round), 8'(b), random32() & 32'hFFFF};
          longint sum_cycle = NEVER;
          if (done[b]) continue;
          all = 0;
          transfer = post_write(14'(1024 * b + 4 * address), data);
          wait_transfer(transfer);
          attempts++;
          if (last_frame.sum_seen) sum_cycle = last_frame.sum_cycle;
          if (transfer.resp == OKAY) begin
            done[b] = 1;
            if (transfer.response_cycle < sum_cycle)
              miss($sformatf("bank %0d write accepted at cycle %0d before the last frame's sum", b,
                             transfer.response_cycle));
          end else if (transfer.done_cycle > sum_cycle + 16) begin
            miss($sformatf("bank %0d write answered %0d at cycle %0d, %0d cycles after the last sum", b,
                           transfer.resp, transfer.response_cycle, transfer.done_cycle - sum_cycle));
            done[b] = 1;
          end
          if (!done[b] && b == 0) begin
            axi_transfer read = post_read(14'(4 * address));
            wait_transfer(read);
            if (read.resp == OKAY && read.done_cycle < sum_cycle)
              miss("bank read accepted before the last frame's sum");
          end
        end
        if (all) break;
      end
    endtask

    // 4: bank hand-over after RUN is cleared
    task automatic run_bank();
      axi_transfer clear;
      clf_frame last_frame;
      fill_calibration(12'h400, 12'h480);
      fill_background(0, 500);
      need_turn(5);
      handover_map();
      for (int lane = 0; lane < LANES; lane++)
        for (int address = 0; address < 32; address++)
          cal_needed[lane][address] = 1;
      load_needed();
      write_settings(50, 300);

      for (int round = 0; round < 2; round++) begin
        set_run(1);
        handover_map();
        for (int i = 0; i < (round == 0 ? 10 : 3); i++) stage_frame(0, 5);
        release_staged();
        while (model.current == null || model.current.number != 2 + 3 * round || model.current.valid_cycles < 4)
          @(tick);
        last_frame = model.current;
        clear = post_write(CTRL, 32'h0);
        wait_transfer(clear);
        read_expect(STATUS, 32'h0, OKAY, "STATUS with the last frame in flight");
        handover_writes(last_frame, round);
        stream.delete();
        wait_quiet();
        check_idle_status("after the hand-over");
        verify_banks();
        for (int lane = 0; lane < LANES; lane++) begin
          cal[lane][30] = model.bank[lane][30];
          cal[lane][31] = model.bank[lane][31];
        end
      end

      // stream stopping in mid-frame after RUN is cleared
      set_run(1);
      handover_map();
      stage_frame(0, 5, 10);
      release_staged();
      while (model.current == null || model.current.valid_cycles < 4) @(tick);
      clear = post_write(CTRL, 32'h0);
      wait_transfer(clear);
      begin
        clf_frame frame = model.current;
        longint last_valid;
        while (frame != null && !frame.closed) @(tick);
        last_valid = frame.last_cycle;
        while (!frame.sum_seen) begin
          @(tick);
          if (clk_cycle > last_valid + 200) begin
            miss("no sum for the frame stopped in mid-frame");
            break;
          end
        end
        if (frame.sum_seen && frame.sum_cycle < last_valid + IDLE_ABORT_CYCLES)
          miss($sformatf("stopped frame ended %0d cycles after its last valid cycle, before 64 idle cycles",
                         frame.sum_cycle - last_valid));
        if (frame.sum_seen && frame.sum_cycle > last_valid + IDLE_ABORT_CYCLES + 40)
          miss($sformatf("stopped frame ended %0d cycles after its last valid cycle", frame.sum_cycle - last_valid));
      end
      wait_quiet();
      check_idle_status("after the stopped frame");

      // RUN cleared in mid-frame, the rest of the frame after gaps shorter than 64 cycles
      set_run(1);
      handover_map();
      stage_sparse_frame(0, 5, 6, 56);
      release_staged();
      while (model.current == null || model.current.valid_cycles < 4) @(tick);
      set_run(0);
      wait_quiet(3000);
      check_idle_status("after the frame with gaps");
      write_expect(14'(4 * 7), 32'h1234_5678);
      read_expect(14'(4 * 7), 32'h1234_5678, OKAY, "bank 0 after the stopped frame");
      check_counters("after the hand-over");
      verify_registers("after the hand-over");
      verify_banks();
    endtask

    // reset runs: frames whose energies are all above any threshold the sweeps write
    function automatic void reset_map(int phase);
      clear_map();
      for (int i = 0; i < 10; i++) begin
        int r = below(16);
        int c = below(16);
        put_inside(r, c, between(6000, 16383), phase);
        if (c < 15) put_inside(r, c + 1, between(1100, 5000), phase);
        if (r < 15) put_inside(r + 1, c, between(1100, 5000), phase);
      end
    endfunction

    // keeps the stream fed with frames while a test runs
    function automatic void feed();
      if (feeding && stream.size() < 40) begin
        reset_map(0);
        stage_frame(0, below(16), 32, below(4) == 0 ? 10 : 0);
        release_staged();
      end
    endfunction

    // Response to a request that rst_n alone catches. One that rises before
    // the readies fall may be OKAY or SLVERR. A request complete by the edge
    // at which they fall is answered SLVERR at that edge, or at the next
    // aclk edge when it completes there.
    function automatic void check_caught_response(axi_transfer transfer, bit taken_after, string where);
      longint ready_fall_edge = rst_fall_edge + 2;
      longint expected_edge = transfer.done_edge < ready_fall_edge ? ready_fall_edge : ready_fall_edge + 1;
      if (transfer.state != 2)
        miss($sformatf("%s: no response to the request caught by the reset", where));
      else if (transfer.valid_edge <= rst_fall_edge || taken_after) begin
        if (transfer.resp != OKAY) miss($sformatf("%s: request outside the reset answered %0d", where, transfer.resp));
      end else if (transfer.valid_edge >= ready_fall_edge &&
                   (transfer.valid_edge != expected_edge || transfer.resp != SLVERR))
        miss($sformatf("%s: request complete at aclk edge %0d after rst_n fell answered %0d at edge %0d, expected SLVERR at edge %0d",
                       where, transfer.done_edge - rst_fall_edge, transfer.resp, transfer.valid_edge - rst_fall_edge,
                       expected_edge - rst_fall_edge));
    endfunction

    // one reset in the course of a transfer to SEED_THR; a negative lag
    // holds back AW, a positive one W, and a read holds its response for
    // three cycles before taking it
    task automatic reset_point(bit core, bit axi, bit read_transfer, int lag, int offset,
                               ref logic [15:0] seed_value);
      axi_transfer transfer;
      logic [15:0] old_value = seed_value;
      logic [15:0] new_value = 16'(16'h0100 + offset * 5 + (lag + 8) * 128 + (read_transfer ? 3 : 0) +
                                   (core ? 1 : 0));
      logic [15:0] final_value;
      logic [15:0] seen_value;
      bit either = 0;
      bit taken_after;
      logic [31:0] value;
      logic [1:0] resp;
      string where = $sformatf("%s%s, lag %0d, offset %0d", core ? "rst_n" : "",
                               axi ? (core ? " and aresetn" : "aresetn") : "", lag, offset);

      wait_aclk_drive();
      if (read_transfer) transfer = post_read(SEED_THR, 0, 3);
      else transfer = post_write(SEED_THR, 32'(new_value), 4'hF, lag < 0 ? -lag : 0, lag > 0 ? lag : 0);
      wait_aclk_drive();
      cycles(offset);
      after_read_address = SEED_THR;
      after_write_address = CRYSTAL_THR;
      after_write_data = 32'h0155;
      pulse_resets(core, axi, 4, 8, 1);
      if (!axi) wait_transfer(transfer);
      wait_transfer(read_after);
      wait_transfer(write_after);
      count_first_accesses();
      taken_after = transfer.done_edge > (axi ? arst_rise_edge : rst_rise_edge);

      // the response to the transfer caught by rst_n
      if (core && !axi) begin
        check_caught_response(transfer, taken_after, where);
        if (read_transfer && transfer.state == 2 && transfer.resp == OKAY &&
            transfer.rdata != 32'(taken_after ? 16'h0 : old_value))
          miss($sformatf("%s: read caught by the reset returned %h", where, transfer.rdata));
      end

      // the register keeps only what the reset rules allow
      if (read_transfer) final_value = core ? 16'h0 : old_value;
      else if (core && !axi) final_value = taken_after ? new_value : 16'h0;
      else if (core) final_value = 16'h0;
      else if (transfer.state == 2 && transfer.resp == OKAY) final_value = new_value;
      else if (transfer.done_edge == 0) final_value = old_value;
      else begin
        final_value = old_value;
        either = 1;
      end
      seen_value = final_value;
      if (core && !axi && !read_transfer && taken_after && read_after.done_cycle < transfer.done_cycle)
        seen_value = 16'h0;
      if (read_after.resp != OKAY)
        miss($sformatf("%s: first read after the reset answered %0d", where, read_after.resp));
      else if (either ? !(read_after.rdata == 32'(old_value) || read_after.rdata == 32'(new_value))
                      : read_after.rdata != 32'(seen_value))
        miss($sformatf("%s: SEED_THR %h after the reset, expected %h%s", where, read_after.rdata, seen_value,
                       either ? $sformatf(" or %h", new_value) : ""));
      if (write_after.resp != OKAY)
        miss($sformatf("%s: first write after the reset answered %0d", where, write_after.resp));
      if (either) final_value = read_after.rdata[15:0];
      if (seen_value != final_value) read_expect(SEED_THR, 32'(final_value), OKAY, {where, " SEED_THR"});
      seed_value = final_value;
      seed_thr_shadow = final_value;

      read_register(CTRL, value, resp);
      if (value != (core ? 32'h0 : 32'h1))
        miss($sformatf("%s: CTRL %h after the reset", where, value));
      read_register(CRYSTAL_THR, value, resp);
      if (value != 32'h0155)
        miss($sformatf("%s: CRYSTAL_THR %h after the first write, expected 0155", where, value));
      if (core) set_run(1);
    endtask

    // first accesses after a reset whose valid rose in the first aclk cycle
    function automatic void count_first_accesses();
      if (read_after.start_acycle == release_acycle + 1) first_reads++;
      if (write_after.start_acycle == release_acycle + 1) first_writes++;
    endfunction

    task automatic reset_sweep(bit core, bit axi, bit read_transfer, int lag = 0);
      axi_transfer probe;
      logic [15:0] seed_value;
      int length;
      logic [31:0] data;
      logic [1:0] resp;
      read_register(SEED_THR, data, resp);
      seed_value = data[15:0];
      wait_aclk_drive();
      if (read_transfer) probe = post_read(SEED_THR, 0, 3);
      else probe = post_write(SEED_THR, 32'h0180, 4'hF, lag < 0 ? -lag : 0, lag > 0 ? lag : 0);
      wait_transfer(probe);
      if (!read_transfer) seed_value = 16'h0180;
      length = int'(probe.response_cycle - probe.post_cycle) + 2;
      for (int offset = 0; offset <= length; offset++)
        reset_point(core, axi, read_transfer, lag, offset, seed_value);
    endtask

    // a reset in each cycle of a bank access, with the stream stopped
    task automatic bank_reset_sweep(bit core, bit axi, bit read_transfer);
      axi_transfer probe;
      int length;
      int bank = core ? 3 : 6;
      int address = axi ? 77 : 140;
      logic [13:0] location = 14'(1024 * bank + 4 * address);
      wait_aclk_drive();
      probe = read_transfer ? post_read(location) : post_write(location, random32());
      wait_transfer(probe);
      length = int'(probe.response_cycle - probe.post_cycle) + 2;
      for (int offset = 0; offset <= length; offset++) begin
        axi_transfer transfer;
        logic [31:0] old_value = model.bank[bank][address];
        logic [31:0] new_value = random32();
        logic [31:0] final_value;
        logic [31:0] seen_value;
        bit either = 0;
        bit taken_after;
        string where = $sformatf("bank %0d word %0d, %s%s, offset %0d", bank, address, core ? "rst_n" : "",
                                 axi ? (core ? " and aresetn" : "aresetn") : "", offset);
        wait_aclk_drive();
        transfer = read_transfer ? post_read(location) : post_write(location, new_value);
        wait_aclk_drive();
        cycles(offset);
        after_read_address = location;
        after_write_address = location + 14'd4;
        after_write_data = random32();
        pulse_resets(core, axi, 4, 8, 1);
        if (!axi) wait_transfer(transfer);
        wait_transfer(read_after);
        wait_transfer(write_after);
        count_first_accesses();
        taken_after = transfer.done_edge > (axi ? arst_rise_edge : rst_rise_edge);

        if (core && !axi) check_caught_response(transfer, taken_after, where);
        if (read_transfer && transfer.state == 2 && transfer.resp == OKAY && transfer.rdata != old_value)
          miss($sformatf("%s: bank read caught by the reset returned %h, expected %h", where, transfer.rdata,
                         old_value));

        // a bank write answered SLVERR may or may not have been done
        if (read_transfer) final_value = old_value;
        else if (transfer.state == 2 && transfer.resp == OKAY) final_value = new_value;
        else if (transfer.done_edge == 0 && axi) final_value = old_value;
        else begin
          final_value = old_value;
          either = 1;
        end
        seen_value = final_value;
        if (core && !axi && !read_transfer && taken_after && read_after.done_cycle < transfer.done_cycle)
          seen_value = old_value;
        if (read_after.resp != OKAY)
          miss($sformatf("%s: first read after the reset answered %0d", where, read_after.resp));
        else if (either ? !(read_after.rdata == old_value || read_after.rdata == new_value)
                        : read_after.rdata != seen_value)
          miss($sformatf("%s: word reads %h after the reset, expected %h%s", where, read_after.rdata, seen_value,
                         either ? $sformatf(" or %h", new_value) : ""));
        if (write_after.resp != OKAY)
          miss($sformatf("%s: first write after the reset answered %0d", where, write_after.resp));
        if (either) final_value = read_after.rdata;
        if (seen_value != final_value) read_expect(location, final_value, OKAY, {where, " word"});
        model.bank[bank][address] = final_value;
      end
    endtask

    // both resets, one starting up to a few cycles after the other, a write in flight
    task automatic staggered_resets();
      for (int advance = -10; advance <= 12; advance++) begin
        axi_transfer transfer;
        logic [31:0] value;
        logic [1:0] resp;
        int elapsed = 0;
        int core_start = advance < 0 ? 0 : advance;
        int axi_start = advance < 0 ? -advance : 0;
        logic [15:0] written = 16'(16'h0100 + advance + 10);
        wait_aclk_drive();
        transfer = post_write(SEED_THR, 32'(written));
        cycles(2);
        while (elapsed < core_start + 4 || elapsed < axi_start + 8) begin
          if (elapsed == core_start) core_reset_request = 1;
          if (elapsed == core_start + 4) core_reset_request = 0;
          if (elapsed == axi_start) axi_reset_request = 1;
          if (elapsed == axi_start + 8) axi_reset_request = 0;
          @(tick);
          elapsed++;
        end
        core_reset_request = 0;
        axi_reset_request = 0;
        read_after = post_read(SEED_THR);
        write_after = post_write(CRYSTAL_THR, 32'h0155);
        @(tick);
        wait_transfer(read_after);
        wait_transfer(write_after);
        count_first_accesses();
        if (read_after.resp != OKAY || !(read_after.rdata == 0 || read_after.rdata == 32'(written)))
          miss($sformatf("resets %0d cycles apart: SEED_THR %h response %0d, expected 0 or %h", advance,
                         read_after.rdata, read_after.resp, written));
        if (write_after.resp != OKAY)
          miss($sformatf("resets %0d cycles apart: first write answered %0d", advance, write_after.resp));
        seed_thr_shadow = read_after.rdata[15:0];
        read_register(CTRL, value, resp);
        if (value != 0 || resp != OKAY) miss($sformatf("resets %0d cycles apart: CTRL %h", advance, value));
        set_run(1);
      end
    endtask

    // a second reset while the link recovers from the first one
    task automatic reset_pairs(bit core);
      for (int second = 0; second < 2; second++)
        for (int gap = 0; gap <= 24; gap++) begin
          bit second_core = second == 0 ? core : !core;
          bit any_core = core || second_core;
          logic [31:0] value;
          logic [1:0] resp;
          logic [15:0] seed_value;
          string where = $sformatf("%s then %s, %0d cycles apart", core ? "rst_n" : "aresetn",
                                   second_core ? "rst_n" : "aresetn", gap);
          pulse_resets(core, !core, 4, 8);
          cycles(gap);
          after_read_address = SEED_THR;
          after_write_address = CRYSTAL_THR;
          after_write_data = 32'h0155;
          seed_value = any_core ? 16'h0 : seed_thr_shadow;
          pulse_resets(second_core, !second_core, 4, 8, 1);
          wait_transfer(read_after);
          wait_transfer(write_after);
          count_first_accesses();
          if (read_after.resp != OKAY || read_after.rdata != 32'(seed_value))
            miss($sformatf("%s: SEED_THR %h response %0d, expected %h", where, read_after.rdata, read_after.resp,
                           seed_value));
          if (write_after.resp != OKAY)
            miss($sformatf("%s: first write answered %0d", where, write_after.resp));
          seed_thr_shadow = seed_value;
          read_register(CTRL, value, resp);
          if (value != (any_core ? 32'h0 : 32'h1)) miss($sformatf("%s: CTRL %h", where, value));
          if (any_core) set_run(1);
        end
    endtask

    // Answered requests whose BREADY and RREADY are held low when aresetn
    // falls, at points spread over the aclk period, some a few ps from a
    // clock edge.
    task automatic held_response_resets();
      real delays[12] = '{0.25, 1.5, 3.575, 4.4, 6.1, 7.3, 9.0, 10.708, 10.716, 12.2, 13.6, 14.28};
      int ready_hold = 1000000;
      for (int point = 0; point < 24; point++) begin
        axi_transfer write;
        axi_transfer read;
        logic [15:0] value = 16'(16'h0300 + 7 * point);
        int length = 4 + point % 5;
        real delay = delays[point % 12];
        string where;
        write = post_write(SEED_THR, 32'(value), 4'hF, 0, 0, ready_hold);
        read = post_read(CTRL, 0, ready_hold);
        wait_valid(write);
        wait_valid(read);
        cycles(2 * (point % 4));
        wait_aclk_drive();
        timed_axi_reset(delay);
        where = $sformatf("aresetn %0.3f ns after an aclk edge, %0d aclk cycles low", $realtime - aclk_rise_time,
                          length);
        cycles(2 * length);
        axi_reset_request = 0;
        read_expect(SEED_THR, 32'(value), OKAY, {where, ", SEED_THR written before"});
        read_expect(CTRL, 32'(ctrl_shadow), OKAY, {where, ", CTRL"});
        seed_thr_shadow = value;
      end
    endtask

    // An answered write waiting for BREADY is not issued to the core again
    // once aresetn has cleared its BVALID. The write clears ABORT_COUNT, an
    // abort is counted after it, and the count must outlast the reset.
    task automatic answered_clear_resets();
      real delays[6] = '{0.25, 3.575, 6.1, 10.708, 10.716, 14.28};
      int ready_hold = 1000000;
      for (int point = 0; point < 12; point++) begin
        axi_transfer clear;
        axi_transfer read;
        int length = 4 + point % 5;
        real delay = delays[point % 6];
        string where = "a clear of ABORT_COUNT unanswered";
        clear = post_write(ABORT_COUNT, 32'h0, 4'hF, 0, 0, ready_hold);
        wait_valid(clear);
        model.abort_count = 0;
        clear_map();
        stage_frame(0, 0, 2);
        stage_frame(0, 0);
        release_staged();
        wait_quiet();
        read_expect(ABORT_COUNT, 32'(model.abort_count), OKAY, {where, ", before the reset"});
        read = post_read(CTRL, 0, ready_hold);
        wait_valid(read);
        cycles(2 * (point % 3));
        wait_aclk_drive();
        timed_axi_reset(delay);
        where = $sformatf("aresetn %0.3f ns after an aclk edge, %s", $realtime - aclk_rise_time, where);
        cycles(2 * length);
        axi_reset_request = 0;
        cycles(40);
        read_expect(ABORT_COUNT, 32'(model.abort_count), OKAY, {where, ", after the reset"});
      end
    endtask

    // A write (AW and W together) or a read offered in each clk cycle from
    // six before the fall of rst_n to fourteen after, with aresetn high and
    // every ready up beforehand.
    task automatic core_reset_requests();
      int post_tick = 14;
      for (int kind = 0; kind < 2; kind++)
        for (int lead = -6; lead <= 14; lead++) begin
          axi_transfer transfer;
          bit read_transfer = kind == 1;
          int fall_tick = post_tick + 1 - lead;
          int length = 4 + (lead + 6 + 2 * kind) % 5;
          logic [15:0] old_value = 16'(16'h0200 + 32 * kind + lead + 6);
          logic [15:0] new_value = old_value + 16'h0100;
          logic [15:0] final_value;
          bit taken_after;
          string where;

          if (read_transfer) where = "read";
          else where = "write";
          where = $sformatf("%s offered at clk cycle %0d from the fall of rst_n, %0d cycles low", where, lead, length);
          write_expect(SEED_THR, 32'(old_value));
          while (!(s_axi_awready && s_axi_wready && s_axi_arready)) @(tick);
          wait_aclk_drive();
          ready_fall_check = 1;
          for (int t = 0; t <= fall_tick + length || t <= post_tick; t++) begin
            if (t == post_tick) transfer = read_transfer ? post_read(SEED_THR) : post_write(SEED_THR, 32'(new_value));
            if (t == fall_tick) core_reset_request = 1;
            if (t == fall_tick + length) core_reset_request = 0;
            @(tick);
          end
          ready_fall_check = 0;
          wait_transfer(transfer);
          taken_after = transfer.done_cycle > core_end_cycle;
          if (model.verbose)
            $display("note: %s: taken at clk edge %0d, core reset acting at %0d, answered %0d at aclk edge %0d",
                     where, transfer.done_cycle - rst_fall_cycle, core_act_cycle - rst_fall_cycle, transfer.resp,
                     transfer.valid_edge - rst_fall_edge);

          check_caught_response(transfer, taken_after, where);
          if (read_transfer && transfer.state == 2 && transfer.resp == OKAY &&
              transfer.rdata != 32'(taken_after ? 16'h0 : old_value))
            miss($sformatf("%s: read returned %h", where, transfer.rdata));

          final_value = !read_transfer && taken_after && transfer.resp == OKAY ? new_value : 16'h0;
          read_expect(SEED_THR, 32'(final_value), OKAY, {where, ", SEED_THR after the reset"});
          seed_thr_shadow = final_value;
          set_run(1);
        end
    endtask

    // rst_n falling one to six clk edges before a frame's sum is due, so that
    // the sum falls on each side of the edge at which the core reset acts
    // for both alignments of aclk; the link monitor and the due sums judge.
    // A write offered after the first aclk edge of the reset is taken at the
    // second, where the readies fall, and must find the core still running.
    task automatic core_reset_sums();
      bit covered[2][7];
      int left = 0;
      int last_serial = -1;
      // sums due up to the edge after the one at which the reset acts
      for (int alignment = 0; alignment < 2; alignment++)
        for (int k = 1; k <= 6; k++) begin
          covered[alignment][k] = k > RESET_ACTS_FIRST + alignment + 1;
          if (!covered[alignment][k]) left++;
        end
      for (int trial = 0; trial < 200 && left > 0; trial++) begin
        clf_frame frame = null;
        axi_transfer write;
        longint due_cycle = 0;
        longint fall = 0;
        int alignment = 0;
        int ahead = 0;
        string where;
        while (frame == null) begin
          @(tick);
          foreach (model.flight[i])
            if (model.flight[i].serial > last_serial && sum_due(model.flight[i]) > clk_cycle + 8) begin
              frame = model.flight[i];
              due_cycle = sum_due(frame);
            end
        end
        last_serial = frame.serial;
        for (int k = 1; k <= 6 && ahead == 0; k++) begin
          fall = due_cycle - k;
          alignment = core_act(fall) - fall - RESET_ACTS_FIRST;
          if (!covered[alignment][k]) ahead = k;
        end
        if (ahead == 0) continue;
        covered[alignment][ahead] = 1;
        left--;
        while (clk_cycle < fall - 1) @(tick);
        core_reset_request = 1;
        @(tick);
        write = post_write(SEED_THR, 32'h0250);
        cycles(3 + trial % 5);
        core_reset_request = 0;
        wait_transfer(write);
        where = $sformatf("rst_n %0d clk edges before a sum is due, core reset acting at edge %0d", ahead,
                          core_act_cycle - rst_fall_cycle);
        if (model.verbose)
          $display("note: %s: frame %0d %s, write taken at edge %0d", where, frame.number,
                   frame.sum_seen ? "sent" : "lost", write.done_cycle - rst_fall_cycle);
        if (write.done_cycle != core_act_cycle - 1)
          miss($sformatf("%s: write taken at edge %0d, expected %0d where the readies fall", where,
                         write.done_cycle - rst_fall_cycle, core_act_cycle - 1 - rst_fall_cycle));
        check_caught_response(write, 0, where);
        if (!frame.sum_seen && due_cycle < core_act_cycle && write.done_cycle >= due_cycle)
          miss($sformatf("%s: write taken at edge %0d with the core in reset, its sum due at edge %0d not sent",
                         where, write.done_cycle - rst_fall_cycle, ahead));
        read_expect(SEED_THR, 32'h0, OKAY, {where, ", SEED_THR after a write answered SLVERR"});
        write_expect(CRYSTAL_THR, 32'h0155);
        set_run(1);
      end
      if (left > 0) miss($sformatf("bench: %0d placements of rst_n against a due sum not reached", left));
    endtask

    // each reset alone and both with test_mode high, which takes the pins
    // past their synchronizers, then the first accesses after the reset
    task automatic test_mode_resets();
      logic [31:0] value;
      logic [1:0] resp;
      test_mode = 1'b1;
      cycles(4);
      for (int step = 0; step < 3; step++) begin
        bit core = step != 1;
        bit axi = step != 0;
        logic [15:0] seed_value = core ? 16'h0 : seed_thr_shadow;
        logic [31:0] ctrl_value = core ? 32'h0 : 32'(ctrl_shadow);
        string where = $sformatf("test_mode, %s", core ? (axi ? "both resets" : "rst_n") : "aresetn");
        read_expect(SEED_THR, 32'(seed_thr_shadow), OKAY, {where, ", SEED_THR before the reset"});
        after_read_address = SEED_THR;
        after_write_address = CRYSTAL_THR;
        after_write_data = 32'h0155;
        pulse_resets(core, axi, 4, 8, 1);
        wait_transfer(read_after);
        wait_transfer(write_after);
        if (read_after.resp != OKAY || read_after.rdata != 32'(seed_value))
          miss($sformatf("%s: SEED_THR %h response %0d after the reset, expected %h", where, read_after.rdata,
                         read_after.resp, seed_value));
        if (write_after.resp != OKAY)
          miss($sformatf("%s: first write after the reset answered %0d", where, write_after.resp));
        read_register(CTRL, value, resp);
        if (value != ctrl_value || resp != OKAY)
          miss($sformatf("%s: CTRL %h response %0d after the reset, expected %h", where, value, resp, ctrl_value));
      end
      test_mode = 1'b0;
      cycles(4);
    endtask

    // 5 to 8: resets in mid-traffic, one reset alone at its minimum length,
    // then both together
    task automatic run_reset(bit core);
      bit axi = !core;
      fill_calibration(12'h400, 12'h500);
      fill_background(0, 1200);
      for (int turn = 0; turn < 16; turn++) need_turn(turn);
      for (int lane = 0; lane < LANES; lane++)
        for (int address = 0; address < 32; address++)
          cal_needed[lane][address] = 1;
      load_needed();
      write_settings(32'h0155, 32'h0120);
      set_run(1);
      feeding = 1;
      cycles(100);

      // the reset alone on a write, a read and writes with one channel late
      reset_sweep(core, axi, 0);
      reset_sweep(core, axi, 1);
      reset_sweep(core, axi, 0, 6);
      reset_sweep(core, axi, 0, -6);

      // both together, and the other one alone on a write
      reset_sweep(1, 1, 0);
      reset_sweep(1, 1, 1);
      reset_sweep(!core, !axi, 0);

      // a longer reset in the middle of a frame
      cycles(37);
      pulse_resets(core, axi, 20, 20);
      if (core) begin
        write_expect(CRYSTAL_THR, 32'h0155);
        set_run(1);
      end
      cycles(150);
      staggered_resets();
      reset_pairs(core);
      if (core) begin
        core_reset_requests();
        core_reset_sums();
      end
      cycles(100);
      feeding = 0;
      wait_quiet(4000);
      if (!core) begin
        held_response_resets();
        answered_clear_resets();
      end
      set_run(0);
      wait_quiet();

      // bank accesses while idle
      bank_reset_sweep(core, axi, 0);
      bank_reset_sweep(core, axi, 1);
      bank_reset_sweep(1, 1, 0);
      bank_reset_sweep(1, 1, 1);
      if (first_reads == 0 || first_writes == 0)
        miss($sformatf("%0d reads and %0d writes in the first aclk cycle after a reset", first_reads, first_writes));
      $display("note: %0d reads and %0d writes in the first aclk cycle after a reset", first_reads, first_writes);
      $display("note: readies up at most %0d aclk edges after both reset pins are high", ready_rise_max);
      test_mode_resets();
      check_idle_status("after the bank access resets");
      check_counters("after the resets");
      verify_registers("after the resets");
      verify_banks();
    endtask

    // row 0 of alternating seeds in short frames
    function automatic void alternating_row(int base);
      clear_map();
      for (int c = 0; c < 16; c += 2) put_inside(0, c, base + 137 * c + 11 * below(50), 0);
      for (int c = 1; c < 16; c += 2) begin
        int lower = int'(map[0][c-1][13:0]);
        if (c < 15 && int'(map[0][c+1][13:0]) < lower) lower = int'(map[0][c+1][13:0]);
        put_inside(0, c, lower - 1 - below(400), 0);
        put_inside(1, c, base / 8, 0);
      end
    endfunction

    // 9: aborted frames and drops
    task automatic run_abort();
      fill_calibration(12'h400, 12'h480);
      fill_background(0, 3000);
      need_turn(1);
      need_turn(2);
      for (int lane = 0; lane < LANES; lane++) begin
        cal[lane][0][11:0] = 12'hFFF;
        cal[lane][1][11:0] = 12'hFFF;
        for (int address = 0; address < 6; address++)
          cal_needed[lane][address] = 1;
      end
      load_needed();
      write_settings(40, 200);
      set_run(1);
      model.drops_allowed = 1;

      for (int i = 0; i < 10; i++) begin
        alternating_row(i % 2 == 0 ? 6000 + 500 * i : 1000 + 300 * i);
        stage_frame(0, 1 + i % 2, 2);
      end
      clear_map();
      put_inside(0, 3, 5000, 0);
      stage_frame(0, 1);
      release_staged();
      wait_quiet();
      check_counters("after ten two-cycle frames");

      // frames of one and three valid cycles, then a run of null frames past number 255
      for (int i = 0; i < 6; i++) begin
        alternating_row(3000);
        stage_frame(0, 2, 1 + 2 * (i % 2), i % 3 == 2 ? 30 : 0);
      end
      // short frames of one to three rows, some with gaps
      for (int i = 0; i < 40; i++) begin
        alternating_row(between(1000, 11000));
        if (below(2) == 0)
          for (int c = 1; c < 16; c += 2) put_inside(2, c, between(800, 9000), 0);
        stage_frame(0, 1 + below(2), between(1, 6), below(4) == 0 ? 25 : 0);
      end
      // a row of one seed, a row of seven, then rows of eight every two cycles: the seed queue backs up
      for (int i = 0; i < 24; i++) begin
        if (i % 4 == 0) begin
          clear_map();
          put_inside(0, 0, between(3000, 9000), 0);
          for (int c = 2; c < 16; c += 2) put_inside(1, c, between(3000, 12000), 0);
          stage_frame(0, 2, 4);
        end else begin
          alternating_row(between(2000, 11000));
          stage_frame(0, 1, 2);
        end
      end
      clear_map();
      for (int i = 0; i < 250; i++) stage_frame(0, 1, 2);
      stage_frame(0, 1);
      release_staged();
      wait_quiet(4000);
      set_run(0);
      check_idle_status("after the aborted frames");
      check_counters("after the aborted frames");

      // both counters into saturation: drops from rows of eight seeds every
      // two cycles, then aborts from a frame start in every cycle
      set_run(1);
      for (int i = 0; i < 16500; i++) begin
        alternating_row(between(2000, 11000));
        stage_frame(0, 1 + i % 2, 2);
      end
      clear_map();
      for (int i = 0; i < 49500; i++) stage_frame(0, 1, 1);
      stage_frame(0, 1);
      release_staged();
      wait_quiet(90000);
      set_run(0);
      if (model.abort_count != 16'hFFFF || model.drop_count != 16'hFFFF)
        miss($sformatf("bench: %0d aborts and %0d drops, short of saturation", model.abort_count, model.drop_count));
      check_idle_status("after the saturating frames");
      check_counters("after the saturating frames");
      write_expect(ABORT_COUNT, 32'h0, 4'h0);
      write_expect(DROP_COUNT, 32'hFFFF_FFFF);
      model.abort_count = 0;
      model.drop_count = 0;
      check_counters("after the counters are cleared");
      verify_registers("after the aborted frames");
      verify_banks();
    endtask

    // 10: frame end, the worst legal seed pattern at N = 4, then rows of four seeds
    task automatic run_pattern();
      int first_sum;
      timing = 1;
      frame_end_case();
      fill_calibration(12'h400, 12'hFFF);
      fill_background(0, 3000);
      need_turn(6);
      for (int lane = 0; lane < LANES; lane++)
        for (int address = 0; address < 32; address++)
          cal_needed[lane][address] = 1;
      load_needed();
      write_settings(0, 0);
      set_run(1);
      first_sum = model.sum_cycles.size();
      for (int i = 0; i < 16; i++) begin
        clear_map();
        // every crystal next to a seed, each below the smallest seed energy
        if (i % 2 == 1)
          for (int r = 0; r < ROWS; r++)
            for (int c = 0; c < COLUMNS; c++)
              put_inside(r, c, below(16383 * 1024 / int'(cal[c % 8][2 * r + c / 8][11:0])), 0);
        for (int r = 0; r < ROWS; r++) begin
          int big = i % 2 == 1 ? 16383 : 0;
          if (i < 10) begin
            if (r % 2 == 0) begin
              put_inside(r, 0, big != 0 ? big : 1000 + 10 * r, 0);
              put_inside(r, 4, big != 0 ? big : 2000 + i, 0);
              put_inside(r, 8, big != 0 ? big : 3000, 0);
              put_inside(r, 12, big != 0 ? big : 4000, 0);
              put_inside(r, 14, big != 0 ? big : 5000 + 7 * i, 0);
            end else begin
              put_inside(r, 2, big != 0 ? big : 1500, 0);
              put_inside(r, 6, big != 0 ? big : 2500 + r, 0);
              put_inside(r, 10, big != 0 ? big : 3500, 0);
            end
          end else begin
            for (int c = (r % 2) * 2; c < 16; c += 4) put_inside(r, c, big != 0 ? big : 1200 + 100 * c + r, 0);
          end
        end
        stage_frame(0, 6);
      end
      release_staged();
      wait_quiet();
      set_run(0);
      begin
        longint count = model.sum_cycles.size() - first_sum;
        longint span = model.sum_cycles[first_sum+count-1] - model.sum_cycles[first_sum];
        if (count < 16 || span > FRAME_CYCLES * (count - 1))
          miss($sformatf("%0d sums over %0d cycles, more than 32 cycles a frame", count, span));
      end

      // eight seeds over two rows that leave the window one cycle apart, at
      // the end of complete frames and of frames cut short after them
      set_run(1);
      for (int i = 0; i < 12; i++) begin
        int r = i % 2 == 0 ? 14 : below(14);
        clear_map();
        for (int k = 0; k < 6 && r > 2; k++) put_inside(below(r - 1), below(16), between(1, 2000), 0);
        seed_strip(r, 0, 5 + i / 2 % 4);
        stage_frame(0, 6, i % 2 == 0 ? FRAME_CYCLES : 2 * r + 4);
      end
      clear_map();
      stage_frame(0, 6);
      release_staged();
      wait_quiet();
      set_run(0);

      // seeds of rows 13, 14 and 15 in counts that make a row find the
      // classifiers free or still busy with the row before
      set_run(1);
      for (int middle = 0; middle <= 8; middle++) begin
        int room = 8 - middle;
        int firsts[5] = '{0, room, 0, room, room / 2};
        int lasts[5] = '{0, room, room, 0, room - room / 2};
        for (int i = 0; i < 5; i++) begin
          if (room == 0 && i > 0) break;
          clear_map();
          end_rows(firsts[i], middle, lasts[i]);
          stage_frame(0, 6);
        end
      end
      release_staged();
      wait_quiet();
      set_run(0);
      check_timing("seed patterns");
      report_latency(0);
      check_idle_status("after the seed patterns");
      check_counters("after the seed patterns");
      if (model.drop_count != 0) miss("drops in the legal seed patterns");
    endtask

    // a seed in every column pair of rows r and r + 1, count of them in row
    // r, so that row r + 1 finds the seed queue still busy with row r
    function automatic void seed_strip(int r, int phase, int count);
      int odd_from = below(9);
      bit upper[8];
      int placed = 0;
      int lowest = 16383;
      for (int p = 0; p < 8; p++) upper[p] = 0;
      while (placed < count) begin
        int p = below(8);
        if (!upper[p]) begin
          upper[p] = 1;
          placed++;
        end
      end
      for (int p = 0; p < 8; p++) begin
        int energy = between(3000, 16383);
        put_inside(upper[p] ? r : r + 1, 2 * p + (p >= odd_from ? 1 : 0), energy, phase);
        if (energy < lowest) lowest = energy;
      end

      // crystals above the strip, each below a fifth of the smallest seed
      for (int c = 0; c < COLUMNS; c++)
        if (r > 0 && below(2) == 0) put_inside(r - 1, c, between(1, lowest / 5), phase);
      for (int c = 0; c < COLUMNS; c++)
        if (map[r][c] == 0 && map[r+1][c] == 0 && below(3) == 0) put_inside(r, c, between(1, lowest / 5), phase);
    endfunction

    // Seeds in rows 13, 14 and 15 in the given counts: each column pair
    // holds a seed of row 14, or seeds of rows 13 and 15, which are not
    // neighbours.
    function automatic void end_rows(int first, int middle, int last);
      int odd_from = below(9);
      int order[8];
      for (int p = 0; p < 8; p++) order[p] = p;
      for (int p = 7; p > 0; p--) begin
        int q = below(p + 1);
        int swap = order[p];
        order[p] = order[q];
        order[q] = swap;
      end
      for (int i = 0; i < 8; i++) begin
        int p = order[i];
        int c = 2 * p + (p >= odd_from ? 1 : 0);
        if (i < middle) put_inside(14, c, between(3000, 16383), 0);
        if (i >= middle && i < middle + first) put_inside(13, c, between(3000, 16383), 0);
        if (i >= 8 - last) put_inside(15, c, between(3000, 16383), 0);
      end
    endfunction

    // 11: arithmetic and map edges
    function automatic void full_gain(int r, int c);
      cal[c % 8][2 * r + c / 8][11:0] = 12'hFFF;
      cal[c % 8][2 * r + c / 8][30:22] = 9'd511;
    endfunction

    // 3x3 around (r, c) at the largest gain: centre 16383, neighbours given
    function automatic void saturated_cluster(int r, int c, int neighbour, int last_neighbour);
      for (int dr = -1; dr <= 1; dr++)
        for (int dc = -1; dc <= 1; dc++) begin
          full_gain(r + dr, c + dc);
          put(r + dr, c + dc, dr == 0 && dc == 0 ? 16383 : (dr == 1 && dc == 1 ? last_neighbour : neighbour), 0, 0);
        end
    endfunction

    // seed at (r, c) whose 3x3 sum is the given one, each neighbour below
    // the seed; the seed's word gets the widest time window
    function automatic void sized_cluster(int r, int c, int energy, int sum, int phase, int delta);
      int rest = sum - energy;
      cal[c % 8][32 * phase + 2 * r + c / 8][30:22] = 9'd511;
      put(r, c, energy, phase, delta);
      for (int dr = -1; dr <= 1; dr++)
        for (int dc = -1; dc <= 1; dc++) begin
          int share = rest < energy - 1 ? rest : energy - 1;
          if ((dr == 0 && dc == 0) || share == 0) continue;
          put(r + dr, c + dc, share, phase, 0);
          rest -= share;
        end
      if (energy == 0 || rest != 0) miss($sformatf("bench: no cluster of sum %0d around a seed of %0d", sum, energy));
    endfunction

    // the sum from low to high that brings ratio_min * S nearest to
    // 256 * e_seed, from the passing side or from the failing one, with a
    // seed that its neighbours can make up to the sum
    function automatic void ratio_case(int ratio, int low, int high, bit fail, output int energy, output int sum);
      int best = 256;
      energy = 0;
      sum = 0;
      for (int s = low; s <= high && best > (fail ? 1 : 0); s++) begin
        int product = ratio * s;
        int e = fail ? product / 256 : (product + 255) / 256;
        int distance = fail ? product % 256 : (256 - product % 256) % 256;
        if ((fail && distance == 0) || e < 2 || e > 16383 || s < e || s - e > 8 * (e - 1)) continue;
        if (distance < best) begin
          best = distance;
          energy = e;
          sum = s;
        end
      end
    endfunction

    task automatic run_edges();
      fill_calibration(12'h400, 12'h400);
      for (int address = 0; address < WORDS; address++) begin
        background[address] = {1'b1, 10'h3F0, 8'd0, 13'd8191};
        background_needed[address] = 0;
        background_loaded[address] = 0;
      end
      need_turn(0);
      need_turn(4);

      // record energy beyond 13 bits, and S >> 6 of exactly 8191 and 8192
      clear_map();
      for (int r = 4; r < 7; r++)
        for (int c = 6; c < 9; c++) begin
          full_gain(r, c);
          put(r, c, (r == 4 || (r == 5 && c == 6)) ? 16382 : 16383, 0, 0);
        end
      saturated_cluster(10, 2, 14340, 14340);
      saturated_cluster(10, 12, 14341, 14341);
      // plateaus: the first crystal in raster order wins
      for (int r = 13; r < 15; r++)
        for (int c = 10; c < 13; c++)
          put_inside(r, c, 3333, 0);
      put_inside(0, 10, 2222, 0);
      put_inside(0, 11, 2222, 0);
      put_inside(0, 12, 2222, 0);
      // corners, and no wrap between column 15 and column 0
      put_inside(0, 0, 4100, 0);
      put_inside(0, 15, 4200, 0);
      put_inside(1, 0, 4300, 0);
      put_inside(15, 0, 4400, 0);
      put_inside(15, 15, 4500, 0);
      put_inside(14, 15, 4400, 0);
      // across the half-row boundary
      put_inside(8, 7, 2600, 0);
      put_inside(8, 8, 2700, 0);
      put_inside(9, 8, 2650, 0);
      stage_frame(0, 0);

      // time window at its boundaries, gains 0 and 0xFFF, threshold edges
      clear_map();
      for (int c = 0; c < 16; c += 2) begin
        int window = window_of(2, c, 1);
        put(2, c, 3000 + c, 1, (c % 4 == 0 ? 1 : -1) * (window + (c % 8 < 4 ? 0 : 1)));
        window = window_of(5, c, 1);
        put(5, c, 2000 + c, 1, (c % 4 == 0 ? -1 : 1) * (window + (c % 8 < 4 ? 1 : 0)));
      end
      cal[3][32 + 2 * 7 + 1] = {1'b0, 9'd0, 10'd512, 12'h400};
      put(7, 11, 5000, 1, 0);
      put(7, 13, 5000, 1, 0);
      cal[1][32 + 2 * 9] = {1'b1, 9'd511, 10'd0, 12'h000};
      cal[2][32 + 2 * 9] = {1'b0, 9'd511, 10'd0, 12'hFFF};
      put(9, 1, 16383, 1, 0);
      put(9, 2, 16383, 1, 0);
      put(9, 3, 9000, 1, 0);
      cal[5][32 + 2 * 9 + 1] = {1'b0, 9'd511, 10'd1023, 12'h400};
      put(9, 13, 6000, 1, -511);
      cal[6][32 + 2 * 11 + 1] = {1'b0, 9'd300, 10'd0, 12'h400};
      put(11, 14, 6100, 1, 300);
      // crystal threshold 600 and seed threshold 1500, at and below
      put_inside(11, 1, 2000, 1);
      put_inside(12, 0, 600, 1);
      put_inside(12, 2, 599, 1);
      put_inside(12, 4, 1500, 1);
      put_inside(12, 6, 1499, 1);
      put_inside(13, 5, 600, 1);
      put_inside(12, 9, 1500, 1);
      put_inside(12, 10, 1500, 1);
      stage_frame(1, 4, 32, 20);
      load_needed();
      idle_noise = 1;
      write_settings(600, 1500);
      set_run(1);
      release_staged();
      wait_quiet();
      set_run(0);

      // classification at its boundaries: turn 7 on the edge, turn 8 one step past it
      for (int r = 0; r < 16; r++) begin
        background[16 * 7 + r] = {1'b1, 10'h200, 8'd0, 13'd8191};
        background[16 * 8 + r] = {1'b1, 10'h200, 8'd0, 13'd8191};
      end
      background[16 * 7 + 3] = {1'b1, 10'h200, 8'd128, 13'd8191};
      background[16 * 8 + 3] = {1'b1, 10'h200, 8'd129, 13'd8191};
      background[16 * 7 + 7] = {1'b1, 10'h200, 8'd0, 13'd80};
      background[16 * 8 + 7] = {1'b1, 10'h200, 8'd0, 13'd81};
      background[16 * 7 + 9] = {1'b1, 10'(-40), 8'd0, 13'd8191};
      background[16 * 8 + 9] = {1'b1, 10'(-39), 8'd0, 13'd8191};
      background[16 * 7 + 12] = {1'b0, 10'h200, 8'd0, 13'd8191};
      background[16 * 8 + 12] = {1'b1, 10'd3, 8'd0, 13'd8191};
      need_turn(7);
      need_turn(8);
      clear_map();
      put(3, 3, 2000, 0, 0);
      put(3, 4, 2000, 0, 0);
      put(7, 5, 2560, 0, -5);
      put(7, 6, 1280, 0, 0);
      put(7, 4, 1280, 0, 0);
      put(9, 9, 4000, 0, -40);
      put(12, 12, 6400, 0, 3);
      stage_frame(0, 7);
      stage_frame(0, 8);

      // the same boundaries at each position of a row of four seeds, so that
      // every classifier unit meets them: ratio ties and nearest misses with
      // sums that reach each 5-bit slice (turns 11 and 12), then record
      // energy and seed time on either side of their limits (turns 13 and 14)
      begin
        int ratios[4] = '{101, 77, 45, 123};
        int lows[4] = '{4, 32, 1024, 32768};
        int highs[4] = '{31, 1023, 32767, 147000};
        for (int turn = 11; turn < 15; turn++) need_turn(turn);
        for (int fail = 0; fail < 2; fail++) begin
          clear_map();
          for (int i = 0; i < 4; i++) begin
            background[16 * (11 + fail) + 3 * i + 1] = {1'b1, 10'h200, 8'(ratios[i]), 13'd8191};
            for (int u = 0; u < 4; u++) begin
              int size = (u + i) % 4;
              int energy;
              int sum;
              ratio_case(ratios[i], lows[size], highs[size], fail != 0, energy, sum);
              sized_cluster(3 * i + 1, 4 * u + 1, energy, sum, 4, 0);
            end
          end
          stage_frame(4, 11 + fail);
        end
        for (int late = 0; late < 2; late++) begin
          clear_map();
          background[16 * (13 + late) + 1] = {1'b1, 10'h200, 8'd0, 13'd1000};
          background[16 * (13 + late) + 4] = {1'b1, 10'h200, 8'd0, 13'd1000};
          background[16 * (13 + late) + 7] = {1'b1, 10'(-37), 8'd0, 13'd8191};
          background[16 * (13 + late) + 10] = {1'b1, 10'(-37), 8'd0, 13'd8191};
          background[16 * (13 + late) + 13] = {1'b1, 10'd45, 8'd0, 13'd8191};
          for (int u = 0; u < 4; u++) begin
            sized_cluster(1, 4 * u + 1, 12800 + 100 * u, 63936 + 21 * u, 4, 0);
            sized_cluster(4, 4 * u + 1, 12800 + 100 * u, 64000 + 21 * u, 4, 0);
            sized_cluster(7, 4 * u + 1, 3000 + 500 * u, 4000 + 500 * u, 4, -37);
            sized_cluster(10, 4 * u + 1, 3000 + 500 * u, 4000 + 500 * u, 4, -38);
            sized_cluster(13, 4 * u + 1, 3000 + 500 * u, 4000 + 500 * u, 4, late != 0 ? 44 : 45);
          end
          stage_frame(4, 13 + late);
        end
      end
      load_needed();
      write_settings(0, 0);
      set_run(1);
      release_staged();
      wait_quiet();
      idle_noise = 0;
      set_run(0);
      check_idle_status("after the edge frames");
      check_counters("after the edge frames");
      verify_registers("after the edge frames");
      verify_banks();
      neighbour_compares();
      single_bit_energies();
      check_idle_status("after the compare and single-bit frames");
      check_counters("after the compare and single-bit frames");
      verify_banks();
    endtask

    // crystal (r, c) whose calibrated energy is exactly the given value,
    // with the gain of its word chosen for it and the widest time window
    function automatic void put_exact(int r, int c, int value, int phase);
      int lane = c % 8;
      int address = 32 * phase + 2 * r + c / 8;
      int energy = value;
      int gain = 12'h400;
      if (value > 16383) begin
        gain = 0;
        for (int e = 16383; e > 0 && gain == 0; e--) begin
          int step = (1024 * value + e - 1) / e;
          if (step <= 4095 && e * step < 1024 * (value + 1)) begin
            energy = e;
            gain = step;
          end
        end
      end
      if (gain == 0) miss($sformatf("bench: no crystal word gives the energy %0d", value));
      cal[lane][address] = {1'b0, 9'd511, 10'd512, 12'(gain)};
      cal_loaded[lane][address] = 0;
      put(r, c, energy, phase, 0);
    endfunction

    // Frames of phase bins 5 to 7 are sent three at a time, because the
    // words of one crystal differ from frame to frame.
    task automatic stage_batch(ref int phase);
      stage_frame(phase, 15);
      phase++;
      if (phase == 8) send_batch(phase);
    endtask

    task automatic send_batch(ref int phase);
      if (phase == 5) return;
      load_needed();
      set_run(1);
      release_staged();
      wait_quiet();
      set_run(0);
      phase = 5;
    endtask

    function automatic void clear_turn(int turn);
      for (int r = 0; r < ROWS; r++) background[16 * turn + r] = {1'b0, 10'h200, 8'd0, 13'd8191};
      need_turn(turn);
    endfunction

    // Pairs of neighbours, equal or one apart, in each direction of the seed
    // rule and across every column, so that the pair's seed is decided by
    // one compare. The values 0xAAAA and 0x5555 and one below each give
    // every bit of that compare a pair in which it alone decides.
    task automatic neighbour_compares();
      int values[2] = '{32'hAAAA, 32'h5555};
      int rows[4] = '{0, 1, 1, 1};
      int columns[4] = '{1, 0, 1, -1};
      int phase = 5;
      int band = 0;
      clear_turn(15);
      write_settings(0, 0);
      clear_map();
      for (int d = 0; d < 4; d++) begin
        int spacing = columns[d] == 0 ? 2 : 3;
        int bands = rows[d] == 0 ? 8 : 5;
        for (int offset = 0; offset < spacing; offset++)
          for (int v = 0; v < 2; v++)
            for (int order = 0; order < 3; order++) begin
              int r = rows[d] == 0 ? 2 * band : 3 * band;
              int first = order == 1 ? values[v] - 1 : values[v];
              int second = order == 2 ? values[v] - 1 : values[v];
              for (int c = offset + (columns[d] < 0 ? 1 : 0); c + (columns[d] > 0 ? 1 : 0) < COLUMNS; c += spacing) begin
                put_exact(r, c, first, phase);
                put_exact(r + rows[d], c + columns[d], second, phase);
              end
              band++;
              if (band == bands) begin
                stage_batch(phase);
                clear_map();
                band = 0;
              end
            end
        if (band > 0) begin
          stage_batch(phase);
          clear_map();
          band = 0;
        end
      end
      send_batch(phase);
    endtask

    // A seed beside a crystal of each single-bit energy, 1 to 32768, in every
    // lane, so that each bit alone makes an energy non-zero and adds it to a
    // cluster sum. Seed rows 0, 3, 6, 9 and 12 have the crystal below, row 15
    // above.
    task automatic single_bit_energies();
      int phase = 5;
      clear_turn(15);
      write_settings(0, 0);
      for (int f = 0; f < 3; f++) begin
        clear_map();
        for (int i = 0; i < 6; i++)
          for (int j = 0; j < 8; j++) begin
            int r = 3 * i;
            int c = 2 * j + i % 2;
            int slot = 6 * f + 2 * (i / 2) + c / 8;
            put_exact(r, c, 65516, phase);
            put_exact(i < 5 ? r + 1 : r - 1, c, 1 << (slot % 16), phase);
          end
        stage_batch(phase);
      end
      send_batch(phase);
    endtask

    // 12: register map and AXI behaviour
    task automatic run_axi();
      axi_transfer write;
      axi_transfer read;
      axi_transfer transfers[$];
      logic [31:0] data;
      logic [1:0] resp;
      logic [31:0] expected;
      logic [13:0] unmapped[8] = '{14'h2400, 14'h2A00, 14'h2FFC, 14'h301C, 14'h3020, 14'h3800, 14'h3FFC, 14'h3FFF};

      // reset values, address bits 1:0 ignored
      read_expect(CTRL, 32'h0, OKAY, "reset CTRL");
      read_expect(STATUS, 32'h1, OKAY, "reset STATUS");
      read_expect(CRYSTAL_THR, 32'h0, OKAY, "reset CRYSTAL_THR");
      read_expect(SEED_THR, 32'h0, OKAY, "reset SEED_THR");
      read_expect(FRAME_COUNT, 32'h0, OKAY, "reset FRAME_COUNT");
      read_expect(ABORT_COUNT, 32'h0, OKAY, "reset ABORT_COUNT");
      read_expect(DROP_COUNT, 32'h0, OKAY, "reset DROP_COUNT");
      read_expect(STATUS | 14'h3, 32'h1, OKAY, "STATUS at 0x3007");

      // byte strobes on registers
      write_expect(CRYSTAL_THR, 32'hA5A5_1234, 4'b0001);
      read_expect(CRYSTAL_THR, 32'h0000_0034, OKAY, "CRYSTAL_THR after strobe 0001");
      write_expect(CRYSTAL_THR | 14'h2, 32'h0000_5600, 4'b0010);
      read_expect(CRYSTAL_THR, 32'h0000_5634, OKAY, "CRYSTAL_THR after strobe 0010");
      write_expect(CRYSTAL_THR, 32'hFFFF_FFFF, 4'b1100);
      write_expect(CRYSTAL_THR, 32'hFFFF_FFFF, 4'b0000);
      read_expect(CRYSTAL_THR, 32'h0000_5634, OKAY, "CRYSTAL_THR after strobes 1100 and 0000");
      write_expect(SEED_THR, 32'hFFFF_ABCD);
      read_expect(SEED_THR, 32'h0000_ABCD, OKAY, "SEED_THR after a full write");
      write_expect(SEED_THR, 32'h0000_0000, 4'b0010);
      read_expect(SEED_THR, 32'h0000_00CD, OKAY, "SEED_THR after strobe 0010");
      crystal_thr_shadow = 16'h5634;
      seed_thr_shadow = 16'h00CD;
      cycles(8);
      read_expect(STATUS, 32'h1, OKAY, "STATUS once the settings are loaded");
      write_expect(CTRL, 32'hFFFF_FFFE);
      read_expect(CTRL, 32'h0, OKAY, "CTRL after bit 0 cleared");
      write_expect(CTRL, 32'hFFFF_FFFF, 4'b1110);
      read_expect(CTRL, 32'h0, OKAY, "CTRL after strobe 1110");
      write_expect(CTRL, 32'hFFFF_FFFF, 4'b0001);
      read_expect(CTRL, 32'h1, OKAY, "CTRL with RUN set");
      read_expect(STATUS, 32'h0, OKAY, "STATUS with RUN set");

      // banks are busy while running
      write_expect(14'h0010, 32'hDEAD_BEEF, 4'hF, SLVERR);
      write_expect(14'h2000 + 14'h3FC, 32'hDEAD_BEEF, 4'hF, SLVERR);
      read_expect(14'h0010, 32'h0, SLVERR, "bank 0 while running");
      write_expect(CTRL, 32'h0);
      ctrl_shadow = 16'h0;
      check_idle_status("after RUN cleared");

      // every bank, first and last word, byte strobes, address bits 1:0
      for (int b = 0; b < BANKS; b++) begin
        transfers.push_back(post_write(14'(1024 * b), {8'(b), 24'h00A5C3}));
        transfers.push_back(post_write(14'(1024 * b + 1020), ~{8'(b), 24'h00A5C3}));
      end
      wait_transfers(transfers, "bank words");
      write_expect(14'h0404, 32'h1122_3344);
      write_expect(14'h0404, 32'hAABB_CCDD, 4'b0101);
      write_expect(14'h0407, 32'hFFFF_FFFF, 4'b0000);
      write_expect(14'h2004, 32'h1357_9BDF);
      write_expect(14'h2006, 32'h0F0F_0F0F, 4'b1010);
      read_expect(14'h0404, 32'h11BB_33DD, OKAY, "bank 1 word 1 after strobe 0101");
      read_expect(14'h0405, 32'h11BB_33DD, OKAY, "bank 1 word 1 at address bits 01");
      verify_banks();

      // unmapped addresses
      foreach (unmapped[i]) begin
        write_expect(unmapped[i], 32'hFFFF_FFFF, 4'hF, SLVERR);
        read_expect(unmapped[i], 32'h0, SLVERR, "unmapped");
      end

      // read-only registers
      write_expect(STATUS, 32'hFFFF_FFFF);
      write_expect(FRAME_COUNT, 32'hFFFF_FFFF);
      read_expect(STATUS, 32'h1, OKAY, "STATUS after a write");
      read_expect(FRAME_COUNT, 32'h0, OKAY, "FRAME_COUNT after a write");
      verify_registers("after the unmapped and read-only writes");
      verify_banks();

      // write and read waiting together, in all three orders
      for (int order = 0; order < 3; order++) begin
        logic [15:0] previous = crystal_thr_shadow;
        logic [15:0] value = 16'(16'h0200 + order);
        wait_aclk_drive();
        write = post_write(CRYSTAL_THR, 32'(value), 4'hF, order == 1 ? 1 : 0, order == 1 ? 1 : 0);
        read = post_read(CRYSTAL_THR, order == 2 ? 1 : 0);
        wait_transfer(write);
        wait_transfer(read);
        expected = write.done_cycle <= read.done_cycle ? 32'(value) : 32'(previous);
        if (read.rdata != expected)
          miss($sformatf("write completed at %0d, read at %0d: read %h, expected %h", write.done_cycle,
                         read.done_cycle, read.rdata, expected));
      end

      // back to back, channels in either order, held responses
      transfers.delete();
      for (int i = 0; i < 12; i++)
        transfers.push_back(post_write(14'(1024 * (i % 9) + 4 * (10 + i)), random32(), 4'hF, i % 3, (i + 1) % 3,
                                       i % 4 == 3 ? 5 : 0));
      for (int i = 0; i < 12; i++) void'(post_read(14'(1024 * (i % 9) + 4 * (10 + i)), i % 2, i % 5 == 4 ? 6 : 0));
      wait_transfers(transfers, "back-to-back writes");
      verify_banks();

      // counters from aborted frames and drops, cleared by any write
      fill_calibration(12'h400, 12'h400);
      fill_background(0, 100);
      need_turn(0);
      for (int lane = 0; lane < LANES; lane++)
        for (int address = 0; address < 4; address++)
          cal_needed[lane][address] = 1;
      load_needed();
      write_settings(10, 10);
      set_run(1);
      model.drops_allowed = 1;
      for (int i = 0; i < 8; i++) begin
        alternating_row(1000 + 100 * i);
        stage_frame(0, 0, 2);
      end
      clear_map();
      stage_frame(0, 0);
      release_staged();
      wait_quiet();
      check_counters("with aborts and drops");
      write_expect(DROP_COUNT, 32'h0, 4'h0);
      model.drop_count = 0;
      read_expect(DROP_COUNT, 32'h0, OKAY, "DROP_COUNT after a clear");

      // a clear while aborts are counted: only the count after the clear remains
      clear_map();
      for (int i = 0; i < 30; i++) stage_frame(0, 0, 2);
      stage_frame(0, 0);
      release_staged();
      cycles(24);
      write = post_write(ABORT_COUNT, 32'h0);
      wait_transfer(write);
      wait_quiet();
      begin
        int low = 0;
        int high = 0;
        read_register(ABORT_COUNT, data, resp);
        foreach (model.abort_cycles[i]) begin
          if (model.abort_cycles[i] > write.response_cycle) low++;
          if (model.abort_cycles[i] + 60 > write.done_cycle) high++;
        end
        if (int'(data) < low || int'(data) > high)
          miss($sformatf("ABORT_COUNT %0d after a clear during aborts, expected %0d to %0d", data, low, high));
        model.abort_count = int'(data);
      end
      set_run(0);
      write_expect(ABORT_COUNT, 32'h0);
      model.abort_count = 0;
      check_idle_status("after the counter tests");
      check_counters("after the counter tests");
      verify_registers("at the end");
      verify_banks();
    endtask

    task automatic run(string test_name);
      int seed = 1;
      void'($value$plusargs("seed=%d", seed));
      prng = 32'h2545_F491 ^ (32'(seed) * 32'h9E37_79B9);
      if (prng == 0) prng = 1;

      // both resets from the start, longer than either minimum
      cycles(12);
      core_reset_request = 0;
      axi_reset_request = 0;
      cycles(24);

      case (test_name)
        "workload": run_workload();
        "idle": run_idle();
        "context": run_context();
        "bank": run_bank();
        "reset_core": run_reset(1);
        "reset_axi": run_reset(0);
        "abort": run_abort();
        "pattern": run_pattern();
        "edges": run_edges();
        "axi": run_axi();
        default: miss({"unknown test ", test_name});
      endcase
    endtask
  endclass

  bench_control bench = new(model);

  function automatic bit is_address(logic [13:0] address, logic [13:0] target);
    return address[13:2] == target[13:2];
  endfunction

  // link monitor

  task automatic sample_link();
    bit in_reset;
    if (rst_fall_cycle == 0 && clk_cycle < core_act_cycle) return;
    if (link_rec_valid == 2'b10) miss("link_rec_valid is 2'b10");
    if (!link_rec_valid[0] && (link_rec0 != 0 || link_rec_frame0 != 0))
      miss($sformatf("slot 0 not valid but link_rec0 %h, link_rec_frame0 %0d", link_rec0, link_rec_frame0));
    if (!link_rec_valid[1] && (link_rec1 != 0 || link_rec_frame1 != 0))
      miss($sformatf("slot 1 not valid but link_rec1 %h, link_rec_frame1 %0d", link_rec1, link_rec_frame1));
    if (!link_esum_valid && (link_esum != 0 || link_esum_flags != 0 || link_frame != 0))
      miss($sformatf("no sum but link_esum %0d, flags %b, link_frame %0d", link_esum, link_esum_flags, link_frame));
    if (scan_out != 0) miss($sformatf("scan_out %h in functional mode", scan_out));
    in_reset = !rst_n && clk_cycle >= core_act_cycle;
    if (in_reset) begin
      if (link_rec_valid != 0 || link_esum_valid) miss("link output while rst_n is low");
      return;
    end
    if (link_rec_valid[0]) model.record_seen(clk_cycle, link_rec0, link_rec_frame0);
    if (link_rec_valid[1]) model.record_seen(clk_cycle, link_rec1, link_rec_frame1);
    if (link_esum_valid) model.sum_seen(clk_cycle, link_esum, link_esum_flags, link_frame);
  endtask

  task automatic drive_stream();
    beat_t beat;
    beat.valid = 0;
    beat.start = 0;
    beat.data = '0;
    beat.phase = '0;
    beat.turn = '0;
    if (bench.idle_noise) begin
      beat.data = {bench.random32(), bench.random32(), bench.random32(), bench.random32(), bench.random32(), bench.random32()};
      beat.start = bench.random32() % 2 == 0;
      beat.phase = 3'(bench.random32());
      beat.turn = 4'(bench.random32());
    end
    if (bench.stream.size() > 0 && !(bench.stream[0].valid && bench.stream[0].start && bench.ctrl_busy())) beat = bench.stream.pop_front();
    xtal_valid = beat.valid;
    xtal_frame_start = beat.start;
    xtal_data = beat.data;
    inj_phase = beat.phase;
    inj_turn = beat.turn;
    model.clock(clk_cycle, beat.valid, beat.start, beat.data, beat.phase, beat.turn);
  endtask

  // axi master, driven after each aclk edge

  task automatic axi_drive();
    acycle++;
    s_axi_awvalid = 0;
    s_axi_awaddr = '0;
    s_axi_wvalid = 0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 0;
    s_axi_arvalid = 0;
    s_axi_araddr = '0;
    s_axi_rready = 0;
    if (!aresetn) return;

    if (bench.write_active == null && bench.write_queue.size() > 0) begin
      bench.write_active = bench.write_queue.pop_front();
      bench.write_active.state = 1;
      bench.write_active.start_acycle = acycle;
    end
    if (bench.read_active == null && bench.read_queue.size() > 0) begin
      bench.read_active = bench.read_queue.pop_front();
      bench.read_active.state = 1;
      bench.read_active.start_acycle = acycle;
    end

    if (bench.write_active != null) begin
      if (!bench.write_active.aw_done && acycle >= bench.write_active.start_acycle + bench.write_active.aw_delay) begin
        s_axi_awvalid = 1;
        s_axi_awaddr = bench.write_active.address;
      end
      if (!bench.write_active.w_done && acycle >= bench.write_active.start_acycle + bench.write_active.w_delay) begin
        s_axi_wvalid = 1;
        s_axi_wdata = bench.write_active.data;
        s_axi_wstrb = bench.write_active.strobe;
      end
      if (bench.write_active.aw_done && bench.write_active.w_done &&
          acycle >= bench.write_active.done_acycle + bench.write_active.ready_delay)
        s_axi_bready = 1;
    end
    if (bench.read_active != null) begin
      if (!bench.read_active.aw_done && acycle >= bench.read_active.start_acycle + bench.read_active.aw_delay) begin
        s_axi_arvalid = 1;
        s_axi_araddr = bench.read_active.address;
      end
      if (bench.read_active.aw_done && acycle >= bench.read_active.done_acycle + bench.read_active.ready_delay) s_axi_rready = 1;
    end
  endtask

  // axi monitor, sampled half a clk cycle before each aclk edge

  task automatic axi_sample();
    longint edge_cycle = clk_cycle + 1;
    bit hold_ready;
    int settle = test_mode ? 1 : 2;
    if (acycle < 3) return;

    if (!s_axi_bvalid && s_axi_bresp != 0) miss($sformatf("s_axi_bresp %0d while s_axi_bvalid is low", s_axi_bresp));
    if (!s_axi_rvalid && (s_axi_rresp != 0 || s_axi_rdata != 0))
      miss($sformatf("s_axi_rresp %0d, s_axi_rdata %h while s_axi_rvalid is low", s_axi_rresp, s_axi_rdata));

    // readies low from the second aclk edge after a reset pin falls;
    // test_mode takes the pins past their synchronizers, which brings this
    // to the first edge
    hold_ready = (!rst_n && aclk_edges - rst_fall_edge >= settle) ||
                 (!aresetn && aclk_edges - arst_fall_edge >= settle);
    if (hold_ready && (s_axi_awready || s_axi_wready || s_axi_arready))
      miss($sformatf("ready high %0d aclk edges after rst_n fell, %0d after aresetn fell: aw %b w %b ar %b",
                     rst_n ? 0 : aclk_edges - rst_fall_edge, aresetn ? 0 : aclk_edges - arst_fall_edge,
                     s_axi_awready, s_axi_wready, s_axi_arready));

    // and not before, where a test has the port idle when rst_n falls
    if (ready_fall_check && !rst_n && aclk_edges - rst_fall_edge < 2) begin
      bit aw_held = bench.write_active != null && bench.write_active.aw_done;
      bit w_held = bench.write_active != null && bench.write_active.w_done;
      bit ar_held = bench.read_active != null && bench.read_active.aw_done;
      if ((!s_axi_awready && !aw_held) || (!s_axi_wready && !w_held) || (!s_axi_arready && !ar_held))
        miss($sformatf("ready low %0d aclk edges after rst_n fell: aw %b w %b ar %b", aclk_edges - rst_fall_edge,
                       s_axi_awready, s_axi_wready, s_axi_arready));
    end

    // no channel is taken from the edge at which the core reset acts until
    // it ends
    if (!test_mode && edge_cycle >= core_act_cycle && edge_cycle <= core_end_cycle &&
        ((s_axi_awvalid && s_axi_awready) || (s_axi_wvalid && s_axi_wready) || (s_axi_arvalid && s_axi_arready)))
      miss($sformatf("handshake aw %b w %b ar %b at clk edge %0d after rst_n fell, core reset acting from edge %0d",
                     s_axi_awvalid && s_axi_awready, s_axi_wvalid && s_axi_wready, s_axi_arvalid && s_axi_arready,
                     edge_cycle - rst_fall_cycle, core_act_cycle - rst_fall_cycle));
    if (!aresetn) begin
      last_bvalid = 0;
      last_rvalid = 0;
      return;
    end

    // readies up within 8 aclk cycles after both pins are high
    if (release_check) begin
      if ((s_axi_awready && !ready_seen[0]) || (s_axi_wready && !ready_seen[1]) || (s_axi_arready && !ready_seen[2]))
        if (aclk_edges - release_edge > ready_rise_max) ready_rise_max = aclk_edges - release_edge;
      if (s_axi_awready) ready_seen[0] = 1;
      if (s_axi_wready) ready_seen[1] = 1;
      if (s_axi_arready) ready_seen[2] = 1;
      if (aclk_edges - release_edge >= 8) begin
        bit aw_busy = bench.write_active != null && bench.write_active.aw_done;
        bit w_busy = bench.write_active != null && bench.write_active.w_done;
        bit ar_busy = bench.read_active != null && bench.read_active.aw_done;
        if ((!ready_seen[0] && !aw_busy) || (!ready_seen[1] && !w_busy) || (!ready_seen[2] && !ar_busy))
          miss($sformatf("readies not up 8 aclk cycles after reset: seen aw %b w %b ar %b", ready_seen[0],
                         ready_seen[1], ready_seen[2]));
        release_check = 0;
      end
    end

    // a channel whose beat the slave holds takes no other until the response
    if (bench.write_active != null && bench.write_active.aw_done && s_axi_awready)
      miss($sformatf("s_axi_awready high while the write to %h is held", bench.write_active.address));
    if (bench.write_active != null && bench.write_active.w_done && s_axi_wready)
      miss($sformatf("s_axi_wready high while the write to %h is held", bench.write_active.address));
    if (bench.read_active != null && bench.read_active.aw_done && s_axi_arready)
      miss($sformatf("s_axi_arready high while the read of %h is held", bench.read_active.address));

    // write channel
    if (last_bvalid && s_axi_bvalid && s_axi_bresp != last_bresp) miss("s_axi_bresp changed while s_axi_bvalid held");
    if (last_bvalid && !s_axi_bvalid) miss("s_axi_bvalid fell without a handshake");
    if (bench.write_active != null) begin
      if (s_axi_awvalid && s_axi_awready) begin
        bench.write_active.aw_done = 1;
        bench.write_active.aw_cycle = edge_cycle;
      end
      if (s_axi_wvalid && s_axi_wready) begin
        bench.write_active.w_done = 1;
        bench.write_active.w_cycle = edge_cycle;
      end
      if (bench.write_active.aw_done && bench.write_active.w_done && bench.write_active.done_cycle == 0) begin
        bench.write_active.done_cycle = edge_cycle;
        bench.write_active.done_acycle = acycle + 1;
        bench.write_active.done_edge = aclk_edges + 1;
        bench.write_done(bench.write_active);
      end
    end
    last_bvalid = 0;
    if (s_axi_bvalid) begin
      if (bench.write_active == null || bench.write_active.done_cycle == 0) begin
        if (!stray_b_reported) miss("s_axi_bvalid with no write waiting for its response");
        stray_b_reported = 1;
      end else begin
        if (bench.write_active.valid_cycle == 0) begin
          bench.write_active.valid_cycle = clk_cycle;
          bench.write_active.valid_edge = aclk_edges;
        end
        if (s_axi_bresp != OKAY && s_axi_bresp != SLVERR) miss($sformatf("s_axi_bresp %0d", s_axi_bresp));
        if (s_axi_bready) begin
          bench.write_active.resp = s_axi_bresp;
          bench.write_active.response_cycle = edge_cycle;
          bench.write_active.state = 2;
          bench.write_response(bench.write_active);
          bench.write_active = null;
        end else begin
          last_bvalid = 1;
          last_bresp = s_axi_bresp;
        end
      end
    end else begin
      stray_b_reported = 0;
    end
    if (bench.write_active != null && bench.write_active.done_cycle != 0 && bench.write_active.valid_cycle == 0) begin
      longint from = bench.write_active.done_acycle > release_acycle ? bench.write_active.done_acycle : release_acycle;
      if (acycle + 1 - from == longint'(response_limit + 1))
        miss($sformatf("no write response %0d aclk cycles after the handshake (address %h)", response_limit,
                       bench.write_active.address));
    end

    // read channel
    if (last_rvalid && s_axi_rvalid && (s_axi_rresp != last_rresp || s_axi_rdata != last_rdata))
      miss("read response changed while s_axi_rvalid held");
    if (last_rvalid && !s_axi_rvalid) miss("s_axi_rvalid fell without a handshake");
    if (bench.read_active != null && s_axi_arvalid && s_axi_arready) begin
      bench.read_active.aw_done = 1;
      bench.read_active.aw_cycle = edge_cycle;
      bench.read_active.done_cycle = edge_cycle;
      bench.read_active.done_acycle = acycle + 1;
      bench.read_active.done_edge = aclk_edges + 1;
    end
    last_rvalid = 0;
    if (s_axi_rvalid) begin
      if (bench.read_active == null || bench.read_active.done_cycle == 0) begin
        if (!stray_r_reported) miss("s_axi_rvalid with no read waiting for its response");
        stray_r_reported = 1;
      end else begin
        if (bench.read_active.valid_cycle == 0) begin
          bench.read_active.valid_cycle = clk_cycle;
          bench.read_active.valid_edge = aclk_edges;
        end
        if (s_axi_rresp != OKAY && s_axi_rresp != SLVERR) miss($sformatf("s_axi_rresp %0d", s_axi_rresp));
        if (s_axi_rresp == SLVERR && s_axi_rdata != 0)
          miss($sformatf("read answered SLVERR with data %h", s_axi_rdata));
        if (s_axi_rready) begin
          bench.read_active.resp = s_axi_rresp;
          bench.read_active.rdata = s_axi_rdata;
          bench.read_active.response_cycle = edge_cycle;
          bench.read_active.state = 2;
          bench.read_active = null;
        end else begin
          last_rvalid = 1;
          last_rresp = s_axi_rresp;
          last_rdata = s_axi_rdata;
        end
      end
    end else begin
      stray_r_reported = 0;
    end
    if (bench.read_active != null && bench.read_active.done_cycle != 0 && bench.read_active.valid_cycle == 0) begin
      longint from = bench.read_active.done_acycle > release_acycle ? bench.read_active.done_acycle : release_acycle;
      if (acycle + 1 - from == longint'(response_limit + 1))
        miss($sformatf("no read response %0d aclk cycles after the handshake (address %h)", response_limit,
                       bench.read_active.address));
    end
  endtask

  // resets, applied at a negedge as the tests request them

  // the core reset acts at the fourth clk edge after the fall when aclk
  // rises with the first edge after it, else at the fifth
  function automatic longint core_act(longint fall_cycle);
    return fall_cycle + ((fall_cycle + aclk_phase) % 2 == 0 ? RESET_ACTS_FIRST : RESET_ACTS_SECOND);
  endfunction

  function automatic void apply_resets();
    if (bench.core_reset_request && rst_n) begin
      if (model.verbose) $display("cycle %0d: rst_n low", clk_cycle);
      rst_n = 0;
      rst_fall_cycle = clk_cycle;
      rst_fall_edge = aclk_edges;
      core_act_cycle = core_act(clk_cycle);
      if (!aresetn && aclk_edges > arst_fall_edge) core_act_cycle = clk_cycle + RESET_ACTS_EARLY;
      core_end_cycle = NEVER;
      bench.note_due_sums();
      bench.fall_cycle = clk_cycle;
      release_open = 1;
      release_check = 0;
      model.core_reset(core_act_cycle);
      bench.ctrl_shadow = '0;
      bench.crystal_thr_shadow = '0;
      bench.seed_thr_shadow = '0;
    end
    if (bench.axi_reset_request && aresetn) bench.axi_reset_fall();
    if (!bench.core_reset_request && !rst_n) begin
      if (model.verbose) $display("cycle %0d: rst_n high", clk_cycle);
      rst_n = 1;
      rst_rise_cycle = clk_cycle;
      rst_rise_edge = aclk_edges;
      bench.rst_rise_cycle = clk_cycle;
      // the synchronizer releases at the second edge, the core two edges later
      core_end_cycle = clk_cycle + 3;
    end
    if (!bench.axi_reset_request && !aresetn) begin
      aresetn = 1;
      arst_rise_edge = aclk_edges;
      // a core reset still in force lasts to the third aclk edge from here
      if (rst_n && clk_cycle <= core_end_cycle) begin
        longint third = clk_cycle + ((clk_cycle + aclk_phase) % 2 == 0 ? 1 : 2) + 4;
        if (third > core_end_cycle) core_end_cycle = third;
      end
    end
    if (release_open && rst_n && aresetn) begin
      release_open = 0;
      release_acycle = acycle;
      release_cycle = clk_cycle;
      release_edge = aclk_edges;
      release_check = 1;
      ready_seen = '0;
    end
  endfunction

  // responses at 0 while aresetn is low, from just after its fall and after
  // every aclk edge
  always @(negedge aresetn) begin
    #(0.001);
    if (!aresetn && arst_fell) bench.responses_cleared("just after aresetn fell");
  end

  always @(posedge aclk) begin
    #(0.001);
    if (!aresetn && arst_fell) bench.responses_cleared($sformatf("at aclk edge %0d after aresetn fell",
                                                                 aclk_edges - arst_fall_edge));
  end

  // one negedge of clk: sample, then drive

  initial begin
    forever begin
      @(negedge clk);
      clk_cycle++;
      drive_point = ((clk_cycle - 1 - aclk_phase) % 2) == 0;
      bench.clk_cycle = clk_cycle;
      bench.drive_point = drive_point;
      sample_link();
      if (clk_cycle == core_act_cycle - 1) bench.check_due_sums();
      model.tick(clk_cycle);
      apply_resets();
      if (drive_point) axi_drive();
      else axi_sample();
      bench.feed();
      drive_stream();
      bench.note_frame();
      ->bench.tick;
    end
  end

  // run control

  initial begin
    string test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("aclk_phase=%d", aclk_phase));
    core_act_cycle = core_act(0);
    model.verbose = $test$plusargs("verbose");
    bench.run(test_name);
    bench.cycles(64);
    model.flush();
    $display("%0d frames, %0d records, %0d aborted frames, %0d dropped clusters, %0d clk cycles",
             model.frames_checked, model.records_checked, model.abort_cycles.size(), model.dropped_total, clk_cycle);
    if (model.errors != 0) $display("BENCH FAIL %0d misses", model.errors);
    else $display("BENCH PASS");
    $finish;
  end

  initial begin
    #(3ms);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
