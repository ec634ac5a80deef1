`timescale 1ns / 1ps

module bank_check;
  import clf_model_pkg::*;

  clf_tb bench ();

  // bank pins

  logic [8:0] men;
  logic [8:0] wen;
  logic [8:0] ren;
  logic [7:0] addr[BANKS];

  for (genvar lane = 0; lane < LANES; lane++) begin : lane_pins
    assign men[lane] = bench.dut.lanes[lane].calibration.bank.memory_enable;
    assign wen[lane] = bench.dut.lanes[lane].calibration.bank.write_enable;
    assign ren[lane] = bench.dut.lanes[lane].calibration.bank.read_enable;
    assign addr[lane] = bench.dut.lanes[lane].calibration.bank.address;
  end
  assign men[BACKGROUND_BANK] = bench.dut.background.bank.memory_enable;
  assign wen[BACKGROUND_BANK] = bench.dut.background.bank.write_enable;
  assign ren[BACKGROUND_BANK] = bench.dut.background.bank.read_enable;
  assign addr[BACKGROUND_BANK] = bench.dut.background.bank.address;

  // findings

  int violations = 0;
  longint crystal_reads = 0;
  longint background_reads = 0;
  longint access_cycles = 0;
  longint accesses = 0;

  function automatic void violation(string text);
    violations++;
    if (violations <= 20) $display("bank_check: cycle %0d: %s", bench.clk_cycle, text);
  endfunction

  // AXI accesses seen at the ports
  // An access is open from the aclk edge of its last channel handshake to
  // the aclk edge after which its response valid rose. An access cut off by
  // aresetn stays open until the next access of its direction.

  class access;
    bit write;
    int bank;
    int word;
    logic [13:0] address;
    realtime handshake;
    bit dropped;
    logic [1:0] resp;
    int cycles;
  endclass

  typedef struct {
    realtime time_ns;
    longint cycle;
    int bank;
    logic [7:0] address;
  } enable_t;

  access write_open;
  access read_open;
  enable_t write_enables[$];
  enable_t read_enables[$];
  realtime reset_low_time = -1.0;

  bit aw_taken = 0;
  bit w_taken = 0;
  logic [13:0] aw_address;
  realtime previous_aclk = 0.0;

  function automatic access new_access(bit write, logic [13:0] address);
    access transfer = new();
    transfer.write = write;
    transfer.address = address;
    transfer.bank = address < 14'h2400 ? int'(address[13:10]) : -1;
    transfer.word = int'(address[9:2]);
    transfer.handshake = $realtime;
    transfer.dropped = 0;
    transfer.resp = 2'd0;
    transfer.cycles = 0;
    return transfer;
  endfunction

  // Enables of the access's direction up to the end of its window are its
  // own when they lie inside the window and orphans before it.
  function automatic void close(access transfer, realtime window_end, ref enable_t enables[$]);
    string kind = transfer.write ? "write" : "read";
    bit reset_seen = reset_low_time >= transfer.handshake;
    while (enables.size() > 0 && enables[0].time_ns <= window_end) begin
      enable_t enable = enables.pop_front();
      if (enable.time_ns <= transfer.handshake) begin
        violation($sformatf("bank %0d %s enable at cycle %0d with no AXI %s open", enable.bank, kind,
                            enable.cycle, kind));
        continue;
      end
      transfer.cycles++;
      access_cycles++;
      if (enable.bank != transfer.bank || enable.address != 8'(transfer.word))
        violation($sformatf("bank %0d word %0d %s enable at cycle %0d during an AXI %s of address %h", enable.bank,
                            enable.address, kind, enable.cycle, kind, transfer.address));
    end
    accesses++;
    if (transfer.dropped || reset_seen) begin
      if (transfer.cycles > 1)
        violation($sformatf("AXI %s of address %h across a reset enabled its bank in %0d cycles", kind,
                            transfer.address, transfer.cycles));
    end else if (transfer.cycles != (transfer.bank >= 0 && transfer.resp == 2'd0 ? 1 : 0))
      violation($sformatf("AXI %s of address %h answered %0d enabled a bank in %0d cycles", kind, transfer.address,
                          transfer.resp, transfer.cycles));
  endfunction

  function automatic void orphans(ref enable_t enables[$], input string kind);
    foreach (enables[i])
      violation($sformatf("bank %0d %s enable at cycle %0d with no AXI %s open", enables[i].bank, kind,
                          enables[i].cycle, kind));
    enables.delete();
  endfunction

  always @(posedge bench.aclk) begin
    // responses
    if (bench.s_axi_bvalid && write_open != null)
      if (!write_open.dropped) begin
        write_open.resp = bench.s_axi_bresp;
        close(write_open, previous_aclk, write_enables);
        write_open = null;
      end
    if (bench.s_axi_rvalid && read_open != null)
      if (!read_open.dropped) begin
        read_open.resp = bench.s_axi_rresp;
        close(read_open, previous_aclk, read_enables);
        read_open = null;
      end

    if (!bench.aresetn) begin
      if (write_open != null) write_open.dropped = 1;
      if (read_open != null) read_open.dropped = 1;
      aw_taken = 0;
      w_taken = 0;
    end else begin
      // requests
      if (bench.s_axi_awvalid && bench.s_axi_awready) begin
        aw_taken = 1;
        aw_address = bench.s_axi_awaddr;
      end
      if (bench.s_axi_wvalid && bench.s_axi_wready) w_taken = 1;
      if (aw_taken && w_taken) begin
        if (write_open != null) close(write_open, $realtime, write_enables);
        write_open = new_access(1, aw_address);
        aw_taken = 0;
        w_taken = 0;
      end
      if (bench.s_axi_arvalid && bench.s_axi_arready) begin
        if (read_open != null) close(read_open, $realtime, read_enables);
        read_open = new_access(0, bench.s_axi_araddr);
      end
    end
    previous_aclk = $realtime;
  end

  // frames
  // Each frame of the reference model is followed from its start. When it
  // closes, the rows that hold a seed candidate are found for each settings
  // version that the frame may use. Once the model has judged the frame, the
  // versions that give its records and sum decide which rows bank 8 must
  // read and which it may read.

  class frame_rows;
    clf_frame frame;
    bit measured;
    logic [15:0] any_version;
    logic [15:0] every_version;
    logic [15:0] candidates[$];
  endclass

  typedef struct {
    longint cycle;
    logic [7:0] address;
  } background_read_t;

  frame_rows frames[$];
  background_read_t reads[$];
  int next_serial = 0;

  function automatic logic [15:0] candidate_rows(clf_frame frame, int version);
    settings_t settings = bench.model.versions[version];
    logic [15:0] rows = '0;
    for (int r = 0; r < frame.valid_cycles / 2; r++)
      for (int k = 2 * r; k <= 2 * r + 1; k++)
        for (int lane = 0; lane < LANES; lane++) begin
          logic [15:0] energy = calibrated_energy(frame.crystal[k][lane],
                                                  bench.model.bank[lane][32 * int'(frame.phase) + k],
                                                  settings.crystal_thr);
          if (energy != 0 && energy >= settings.seed_thr) rows[r] = 1'b1;
        end
    return rows;
  endfunction

  function automatic void follow_frames();
    foreach (bench.model.flight[i]) begin
      clf_frame frame = bench.model.flight[i];
      if (frame.serial >= next_serial) begin
        frame_rows entry = new();
        entry.frame = frame;
        entry.measured = 0;
        frames.push_back(entry);
        next_serial = frame.serial + 1;
      end
    end
    foreach (frames[i])
      if (!frames[i].measured && frames[i].frame.closed) begin
        frames[i].measured = 1;
        for (int version = frames[i].frame.version_low; version <= frames[i].frame.version_high; version++)
          frames[i].candidates.push_back(candidate_rows(frames[i].frame, version));
      end
  endfunction

  // rows of the versions that fit the frame's output, or of all its
  // versions where none fits and the bench has already reported it
  function automatic void decide_rows(frame_rows entry);
    bit any_fit = 0;
    int missing;
    entry.any_version = '0;
    entry.every_version = '1;
    foreach (entry.frame.outcomes[i])
      if (!entry.frame.lost && bench.model.fits(entry.frame, entry.frame.outcomes[i], missing)) begin
        any_fit = 1;
        entry.any_version |= entry.candidates[i];
        entry.every_version &= entry.candidates[i];
      end
    if (!any_fit) begin
      entry.any_version = '0;
      entry.every_version = '1;
      foreach (entry.candidates[i]) begin
        entry.any_version |= entry.candidates[i];
        entry.every_version &= entry.candidates[i];
      end
    end
    if (entry.frame.lost || entry.candidates.size() == 0) entry.every_version = '0;
  endfunction

  // Reads come in row order, frame after frame. A read that the oldest
  // frame cannot own is left for the next frame if that one had started by
  // then, and is a violation otherwise.
  function automatic void judge(frame_rows entry, frame_rows next);
    clf_frame frame = entry.frame;
    logic [15:0] read_rows = '0;
    int last_row = -1;
    decide_rows(entry);
    while (reads.size() > 0) begin
      background_read_t read = reads[0];
      int row = int'(read.address[3:0]);
      if (frame.sum_seen && read.cycle > frame.sum_cycle) break;
      if (read.cycle >= frame.start_cycle && read.address[7:4] == frame.turn && row > last_row &&
          entry.any_version[row]) begin
        read_rows[row] = 1'b1;
        last_row = row;
        background_reads++;
        void'(reads.pop_front());
        continue;
      end
      if (next != null && read.cycle >= next.frame.start_cycle) break;
      violation($sformatf("bank 8 read of word %0d (turn bin %0d, row %0d) at cycle %0d belongs to no row of a seed candidate",
                          read.address, read.address[7:4], row, read.cycle));
      void'(reads.pop_front());
    end
    for (int r = 0; r < ROWS; r++)
      if (entry.every_version[r] && !read_rows[r])
        violation($sformatf("frame %0d row %0d holds a seed candidate but bank 8 word %0d was not read",
                            frame.number, r, 16 * int'(frame.turn) + r));
  endfunction

  function automatic void judge_done(bit all);
    while (frames.size() > 0 && (all || frames[0].frame.finished || frames[0].frame.lost)) begin
      frame_rows entry = frames.pop_front();
      if (!entry.measured) begin
        entry.measured = 1;
        for (int version = entry.frame.version_low; version <= entry.frame.version_high; version++)
          entry.candidates.push_back(candidate_rows(entry.frame, version));
      end
      judge(entry, frames.size() > 0 ? frames[0] : null);
    end
  endfunction

  // bank pins at each clk edge
  // A lane's crystal is on the pins at its S1 edge and enables the bank at
  // the next one. The core runs on after rst_n falls until its reset acts,
  // at an edge that the bench sets from the aclk phase, so edges up to one
  // after that are not judged.

  bit [7:0] crystal_due = '0;
  logic [7:0] crystal_address;
  int reset_edges = 0;
  longint judged_edges = 0;

  // crystals that the model's frame control took in this cycle
  function automatic void take_crystals();
    clf_frame frame;
    int k;
    crystal_due = '0;
    if (bench.model.flight.size() == 0) return;
    frame = bench.model.flight[bench.model.flight.size() - 1];
    if (frame.lost || frame.valid_cycles == 0 || frame.last_cycle != bench.clk_cycle) return;
    k = frame.valid_cycles - 1;
    crystal_address = 8'(32 * int'(frame.phase) + k);
    for (int lane = 0; lane < LANES; lane++) crystal_due[lane] = frame.crystal[k][lane][13:0] != 0;
  endfunction

  always @(posedge bench.clk) begin
    bit settling;
    if (!bench.rst_n || !bench.aresetn) reset_low_time = $realtime;
    reset_edges = bench.rst_n ? 0 : reset_edges + 1;
    settling = (!bench.rst_n && reset_edges <= 4)
            || (bench.core_act_cycle > 0 && bench.clk_cycle <= bench.core_act_cycle + 1);
    follow_frames();

    if (!settling) begin
      judged_edges++;
      for (int b = 0; b < BANKS; b++) begin
        enable_t enable;
        enable.time_ns = $realtime;
        enable.cycle = bench.clk_cycle;
        enable.bank = b;
        enable.address = addr[b];
        if (b < LANES && crystal_due[b]) begin
          crystal_reads++;
          if (!men[b] || !ren[b] || wen[b])
            violation($sformatf("bank %0d A_MEN %b A_REN %b A_WEN %b at the S2 edge of a crystal with energy", b,
                                men[b], ren[b], wen[b]));
          else if (addr[b] != crystal_address)
            violation($sformatf("bank %0d read at word %0d for a crystal of word %0d", b, addr[b], crystal_address));
          continue;
        end
        if (!men[b]) continue;
        if (wen[b] == ren[b])
          violation($sformatf("bank %0d enabled with A_REN %b and A_WEN %b", b, ren[b], wen[b]));
        else if (wen[b]) write_enables.push_back(enable);
        else if (b == BACKGROUND_BANK && bench.model.in_flight()) reads.push_back('{bench.clk_cycle, addr[b]});
        else read_enables.push_back(enable);
      end
    end

    take_crystals();
    if (settling) crystal_due = '0;

    judge_done(0);
  end

  final begin
    judge_done(1);
    foreach (reads[i])
      violation($sformatf("bank 8 read of word %0d at cycle %0d belongs to no frame", reads[i].address,
                          reads[i].cycle));
    if (write_open != null) close(write_open, $realtime, write_enables);
    if (read_open != null) close(read_open, $realtime, read_enables);
    orphans(write_enables, "write");
    orphans(read_enables, "read");
    $display("bank check: %0d edges, %0d lane reads for crystals, %0d bank 8 reads for rows, %0d AXI accesses with %0d bank cycles, %0d violations",
             judged_edges, crystal_reads, background_reads, accesses, access_cycles, violations);
    if (violations == 0 && judged_edges > 0) $display("BANK CHECK PASS");
    else $display("BANK CHECK FAIL");
  end

endmodule
