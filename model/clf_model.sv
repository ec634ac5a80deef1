package clf_model_pkg;

  localparam int ROWS = 16;
  localparam int COLUMNS = 16;
  localparam int LANES = 8;
  localparam int FRAME_CYCLES = 32;
  localparam int BANKS = 9;
  localparam int WORDS = 256;
  localparam int BACKGROUND_BANK = 8;
  localparam int IDLE_ABORT_CYCLES = 64;
  localparam int CLASSIFIERS = 4;

  // clk edges from a rst_n fall to the edge at which the core reset acts,
  // when aclk rises with the first edge after the fall, when with the
  // second, and when the AXI side is already in reset
  localparam int RESET_ACTS_FIRST = 4;
  localparam int RESET_ACTS_SECOND = 5;
  localparam int RESET_ACTS_EARLY = 3;

  // records of a frame may trail its sum while the record FIFO drains
  localparam int RECORD_TRAIL = 24;

  typedef struct {
    logic [15:0] crystal_thr;
    logic [15:0] seed_thr;
  } settings_t;

  typedef struct {
    logic [31:0] record;
    int unsigned sum;
    bit background;
  } cluster_t;

  // calibration

  function automatic int corrected_time(logic [23:0] crystal, logic [31:0] word);
    return int'(crystal[23:14]) - int'(word[21:12]);
  endfunction

  function automatic logic [15:0] calibrated_energy(logic [23:0] crystal, logic [31:0] word,
                                                    logic [15:0] crystal_thr);
    logic [25:0] product;
    int t;
    int window;
    logic [15:0] energy;
    t = corrected_time(crystal, word);
    window = int'(word[30:22]);
    product = 26'(crystal[13:0]) * 26'(word[11:0]);
    energy = (t <= window && t >= -window) ? product[25:10] : 16'd0;
    if (energy < crystal_thr) energy = 16'd0;
    return energy;
  endfunction

  // classification

  function automatic logic [12:0] record_energy(int unsigned sum);
    int unsigned scaled;
    scaled = sum >> 6;
    return (scaled > 8191) ? 13'd8191 : scaled[12:0];
  endfunction

  function automatic bit is_background(logic [31:0] word, int unsigned sum, logic [15:0] seed_energy,
                                       logic [9:0] seed_time);
    longint ratio_left;
    longint ratio_right;
    if (!word[31]) return 0;
    if (!(record_energy(sum) < word[12:0])) return 0;
    ratio_left = 256 * longint'(seed_energy);
    ratio_right = longint'(word[20:13]) * longint'(sum);
    if (!(ratio_left >= ratio_right)) return 0;
    if (!($signed(seed_time) >= $signed(word[30:21]))) return 0;
    return 1;
  endfunction

  function automatic logic [31:0] pack_record(bit background, int row, int column, logic [9:0] seed_time,
                                             logic [12:0] energy);
    return {background, 4'(row), 4'(column), seed_time, energy};
  endfunction

  function automatic string describe_record(logic [31:0] record);
    return $sformatf("(%0d,%0d) flag %0d time %0d energy %0d", record[30:27], record[26:23], record[31],
                     $signed(record[22:13]), record[12:0]);
  endfunction

  // one outcome of a frame for one settings version

  class clf_outcome;
    int version;
    cluster_t clusters[$];
    longint sum;
    int max_row_seeds;

    function new(int version_index);
      version = version_index;
      sum = 0;
      max_row_seeds = 0;
    endfunction
  endclass

  class clf_frame;
    int number;
    int serial;
    logic [2:0] phase;
    logic [3:0] turn;
    logic [23:0] crystal[FRAME_CYCLES][LANES];
    int valid_cycles;
    bit closed;
    bit aborted;
    bit lost;
    bit cut;
    bit finished;
    longint start_cycle;
    longint last_cycle;
    int version_low;
    int version_high;
    int version_floor;
    clf_outcome outcomes[$];
    clf_outcome chosen;
    int max_row_seeds;

    logic [31:0] received[$];
    bit sum_seen;
    logic [25:0] sum_value;
    logic [1:0] sum_flags;
    longint sum_cycle;

    function new(int frame_number, int frame_serial);
      number = frame_number;
      serial = frame_serial;
      phase = 3'd0;
      turn = 4'd0;
      valid_cycles = 0;
      closed = 0;
      aborted = 0;
      lost = 0;
      cut = 0;
      finished = 0;
      start_cycle = 0;
      last_cycle = 0;
      version_low = 0;
      version_high = 0;
      version_floor = 0;
      chosen = null;
      max_row_seeds = 0;
      sum_seen = 0;
      sum_value = '0;
      sum_flags = '0;
      sum_cycle = 0;
      for (int k = 0; k < FRAME_CYCLES; k++)
        for (int lane = 0; lane < LANES; lane++)
          crystal[k][lane] = '0;
    endfunction
  endclass

  // settings write as seen at the port

  typedef struct {
    int version;
    longint done_cycle;
    longint response_cycle;
    bit idle_at_response;
  } settings_write_t;

  class clf_reference;
    logic [31:0] bank[BANKS][WORDS];
    bit written[BANKS][WORDS];

    bit run;
    clf_frame current;
    int idle_cycles;
    int next_number;
    int serial;
    clf_frame flight[$];
    longint last_start_cycle;
    bit last_start_complete;
    bit last_closed_complete;

    settings_t staging;
    settings_t versions[$];
    settings_write_t writes[$];
    int version_floor;
    int last_version;
    int last_floor;
    bit switch_rule;

    int abort_count;
    int drop_count;
    int dropped_total;
    longint abort_cycles[$];
    bit drops_allowed;
    longint reset_cycle;
    bit reset_open;

    int errors;
    int frames_checked;
    int records_checked;
    int latency_max;
    int latency_frames;
    longint sum_cycles[$];
    int last_record_serial;
    int previous_max_row_seeds;
    bit verbose;

    function new();
      for (int b = 0; b < BANKS; b++)
        for (int a = 0; a < WORDS; a++) begin
          bank[b][a] = '0;
          written[b][a] = 0;
        end
      run = 0;
      current = null;
      idle_cycles = 0;
      next_number = 0;
      serial = 0;
      last_start_cycle = -1000;
      last_start_complete = 0;
      last_closed_complete = 0;
      staging = '{16'd0, 16'd0};
      versions.push_back(staging);
      version_floor = 0;
      last_version = 0;
      last_floor = 0;
      switch_rule = 0;
      abort_count = 0;
      drop_count = 0;
      dropped_total = 0;
      drops_allowed = 0;
      reset_cycle = 0;
      reset_open = 0;
      errors = 0;
      frames_checked = 0;
      records_checked = 0;
      latency_max = 0;
      latency_frames = 0;
      last_record_serial = -1;
      previous_max_row_seeds = 0;
      verbose = 0;
    endfunction

    function void error(string text);
      errors++;
      if (errors <= 40) $display("MISS %s", text);
    endfunction

    // bank image, updated only by writes that were answered OKAY

    function void bank_write(int index, int address, logic [31:0] data, logic [3:0] strobe);
      for (int byte_index = 0; byte_index < 4; byte_index++)
        if (strobe[byte_index]) bank[index][address][8*byte_index+:8] = data[8*byte_index+:8];
      written[index][address] = 1;
    endfunction

    // settings

    function void settings_write(bit seed, logic [31:0] data, logic [3:0] strobe, longint done_cycle,
                                 longint response_cycle, bit idle_now);
      settings_write_t entry;
      logic [15:0] value;
      value = seed ? staging.seed_thr : staging.crystal_thr;
      if (strobe[0]) value[7:0] = data[7:0];
      if (strobe[1]) value[15:8] = data[15:8];
      if (seed) staging.seed_thr = value;
      else staging.crystal_thr = value;
      versions.push_back(staging);
      entry.version = versions.size() - 1;
      entry.done_cycle = done_cycle;
      entry.response_cycle = response_cycle;
      entry.idle_at_response = idle_now;
      writes.push_back(entry);
    endfunction

    function bit in_flight();
      if (current != null) return 1;
      foreach (flight[i])
        if (!flight[i].lost && !flight[i].sum_seen) return 1;
      return 0;
    endfunction

    function void version_bounds(clf_frame frame, longint cycle);
      int low;
      int high;
      low = version_floor;
      high = version_floor;
      foreach (writes[i]) begin
        if (writes[i].version < version_floor) continue;
        // a write is visible to a frame start that it reached before
        if (writes[i].done_cycle <= cycle + 1) high = writes[i].version;
        // loaded at once when nothing was in flight
        if (writes[i].idle_at_response && writes[i].response_cycle + 8 <= cycle && writes[i].version > low)
          low = writes[i].version;
        // complete frames back to back: at the first or second start after the response
        if (switch_rule && last_start_complete && cycle - last_start_cycle == FRAME_CYCLES &&
            writes[i].response_cycle < last_start_cycle && writes[i].version > low)
          low = writes[i].version;
      end
      frame.version_low = low;
      frame.version_high = high;
      frame.version_floor = version_floor;
    endfunction

    // frame control, called once for each clk cycle with the values on the pins

    function void clock(longint cycle, bit valid, bit start, logic [191:0] data, logic [2:0] phase,
                        logic [3:0] turn);
      if (valid && start && run) begin
        last_start_complete = current == null && last_closed_complete;
        if (current != null) close(current, 1, cycle);
        current = new(next_number, serial);
        serial++;
        next_number = (next_number + 1) % 256;
        current.phase = phase;
        current.turn = turn;
        current.start_cycle = cycle;
        version_bounds(current, cycle);
        last_start_cycle = cycle;
        flight.push_back(current);
        take(current, data, cycle);
      end else if (valid && current != null) begin
        take(current, data, cycle);
      end else if (current != null) begin
        idle_cycles++;
        if (!run && idle_cycles >= IDLE_ABORT_CYCLES) close(current, 1, cycle);
      end
    endfunction

    function void take(clf_frame frame, logic [191:0] data, longint cycle);
      for (int lane = 0; lane < LANES; lane++) frame.crystal[frame.valid_cycles][lane] = data[24*lane+:24];
      frame.valid_cycles++;
      frame.last_cycle = cycle;
      idle_cycles = 0;
      if (frame.valid_cycles == FRAME_CYCLES) close(frame, 0, cycle);
    endfunction

    function void close(clf_frame frame, bit aborted, longint cycle);
      frame.closed = 1;
      frame.aborted = aborted;
      last_closed_complete = !aborted;
      if (aborted && abort_count < 16'hFFFF) abort_count++;
      if (aborted) abort_cycles.push_back(cycle);
      if (current == frame) current = null;
      frame.max_row_seeds = 0;
      for (int version = frame.version_low; version <= frame.version_high; version++) begin
        clf_outcome outcome = evaluate(frame, version);
        frame.outcomes.push_back(outcome);
        if (outcome.max_row_seeds > frame.max_row_seeds) frame.max_row_seeds = outcome.max_row_seeds;
      end
    endfunction

    // calibration, clustering, classification and sum of one frame

    function clf_outcome evaluate(clf_frame frame, int version);
      clf_outcome outcome;
      settings_t settings;
      logic [15:0] energy[ROWS+2][COLUMNS+2];
      logic [9:0] seed_time[ROWS][COLUMNS];
      int rows_complete;
      int row_seeds;

      outcome = new(version);
      settings = versions[version];
      rows_complete = frame.valid_cycles / 2;

      for (int r = 0; r < ROWS + 2; r++)
        for (int c = 0; c < COLUMNS + 2; c++)
          energy[r][c] = '0;

      for (int k = 0; k < 2 * rows_complete; k++)
        for (int lane = 0; lane < LANES; lane++) begin
          int r = k / 2;
          int c = 8 * (k % 2) + lane;
          int address = 32 * int'(frame.phase) + k;
          logic [23:0] crystal = frame.crystal[k][lane];
          logic [31:0] word = bank[lane][address];
          if (crystal[13:0] != 0 && !written[lane][address])
            error($sformatf("bench: frame %0d uses unwritten calibration word lane %0d address %0d",
                            frame.number, lane, address));
          energy[r+1][c+1] = calibrated_energy(crystal, word, settings.crystal_thr);
          seed_time[r][c] = 10'(corrected_time(crystal, word));
        end

      for (int r = 0; r < ROWS; r++) begin
        row_seeds = 0;
        for (int c = 0; c < COLUMNS; c++) begin
          logic [15:0] centre = energy[r+1][c+1];
          bit seed;
          seed = centre != 0 && centre >= settings.seed_thr &&
                 centre > energy[r][c] && centre > energy[r][c+1] && centre > energy[r][c+2] &&
                 centre > energy[r+1][c] &&
                 centre >= energy[r+1][c+2] &&
                 centre >= energy[r+2][c] && centre >= energy[r+2][c+1] && centre >= energy[r+2][c+2];
          if (seed) begin
            cluster_t cluster;
            int unsigned sum = 0;
            int address = 16 * int'(frame.turn) + r;
            for (int dr = 0; dr < 3; dr++)
              for (int dc = 0; dc < 3; dc++)
                sum += int'(energy[r+dr][c+dc]);
            if (!written[BACKGROUND_BANK][address])
              error($sformatf("bench: frame %0d uses unwritten background word %0d", frame.number, address));
            cluster.sum = sum;
            cluster.background = is_background(bank[BACKGROUND_BANK][address], sum, centre, seed_time[r][c]);
            cluster.record = pack_record(cluster.background, r, c, seed_time[r][c], record_energy(sum));
            outcome.clusters.push_back(cluster);
            if (!cluster.background) outcome.sum += sum;
            row_seeds++;
          end
        end
        if (row_seeds > outcome.max_row_seeds) outcome.max_row_seeds = row_seeds;
      end
      outcome.sum = outcome.sum % (longint'(1) << 26);
      return outcome;
    endfunction

    // link

    function void record_seen(longint cycle, logic [31:0] record, logic [7:0] number);
      clf_frame frame = null;
      foreach (flight[i])
        if (!flight[i].lost && !flight[i].finished && flight[i].number == int'(number)) begin
          frame = flight[i];
          break;
        end
      if (frame == null) begin
        error($sformatf("cycle %0d: record %s for frame %0d, which is not in flight", cycle,
                        describe_record(record), number));
        return;
      end
      if (frame.serial < last_record_serial)
        error($sformatf("cycle %0d: record of frame %0d after a record of a later frame", cycle, number));
      last_record_serial = frame.serial;
      frame.received.push_back(record);
      records_checked++;
    endfunction

    function void sum_seen(longint cycle, logic [25:0] value, logic [1:0] flags, logic [7:0] number);
      clf_frame frame = null;
      foreach (flight[i])
        if (!flight[i].lost && !flight[i].sum_seen) begin
          frame = flight[i];
          break;
        end
      if (frame == null) begin
        error($sformatf("cycle %0d: sum %0d of frame %0d with no frame in flight", cycle, value, number));
        return;
      end
      if (frame.number != int'(number)) begin
        error($sformatf("cycle %0d: sum of frame %0d, expected frame %0d", cycle, number, frame.number));
        return;
      end
      if (!frame.closed) begin
        error($sformatf("cycle %0d: sum of frame %0d before its last valid cycle", cycle, number));
        return;
      end
      frame.sum_seen = 1;
      frame.sum_value = value;
      frame.sum_flags = flags;
      frame.sum_cycle = cycle;
      sum_cycles.push_back(cycle);
      if (!frame.aborted && frame.max_row_seeds <= CLASSIFIERS && previous_max_row_seeds <= CLASSIFIERS) begin
        int latency = int'(cycle - frame.last_cycle);
        if (latency > latency_max) latency_max = latency;
        latency_frames++;
      end
      previous_max_row_seeds = frame.max_row_seeds;
    endfunction

    // a frame is judged once its trailing records have had time to leave

    function void tick(longint cycle);
      if (reset_open && cycle >= reset_cycle) begin
        reset_open = 0;
        foreach (flight[i])
          if (!flight[i].sum_seen) flight[i].lost = 1;
          else flight[i].cut = 1;
      end
      while (flight.size() > 0) begin
        clf_frame frame = flight[0];
        if (frame.lost) begin
          void'(flight.pop_front());
          continue;
        end
        if (!frame.sum_seen || cycle < frame.sum_cycle + RECORD_TRAIL) break;
        finish(frame);
        void'(flight.pop_front());
      end
    endfunction

    function void flush();
      while (flight.size() > 0) begin
        clf_frame frame = flight.pop_front();
        if (frame.lost) continue;
        if (frame.sum_seen) finish(frame);
        else if (frame.closed) error($sformatf("frame %0d sent no sum", frame.number));
      end
    endfunction

    function bit fits(clf_frame frame, clf_outcome outcome, output int missing);
      int position = 0;
      longint sum = 0;
      missing = 0;
      if (frame.sum_flags[0] != frame.aborted) return 0;
      // a core reset can cut the records that trail the sum
      if (frame.cut && !frame.sum_flags[1]) begin
        if (frame.received.size() > outcome.clusters.size()) return 0;
        foreach (frame.received[i])
          if (frame.received[i] != outcome.clusters[i].record) return 0;
        return longint'(frame.sum_value) == outcome.sum;
      end
      if (!frame.sum_flags[1]) begin
        if (frame.received.size() != outcome.clusters.size()) return 0;
        foreach (frame.received[i])
          if (frame.received[i] != outcome.clusters[i].record) return 0;
        return longint'(frame.sum_value) == outcome.sum;
      end
      foreach (frame.received[i]) begin
        while (position < outcome.clusters.size() && outcome.clusters[position].record != frame.received[i])
          position++;
        if (position == outcome.clusters.size()) return 0;
        if (!outcome.clusters[position].background) sum += outcome.clusters[position].sum;
        position++;
      end
      missing = outcome.clusters.size() - frame.received.size();
      if (missing == 0) return 0;
      return longint'(frame.sum_value) == sum % (longint'(1) << 26);
    endfunction

    function void finish(clf_frame frame);
      int missing;
      clf_outcome reference = null;
      frame.finished = 1;
      frames_checked++;
      // a core reset starts the settings over
      if (frame.version_floor != last_floor) begin
        last_floor = frame.version_floor;
        last_version = frame.version_floor;
      end
      foreach (frame.outcomes[i]) begin
        if (frame.outcomes[i].version < last_version) continue;
        if (reference == null) reference = frame.outcomes[i];
        if (fits(frame, frame.outcomes[i], missing)) begin
          frame.chosen = frame.outcomes[i];
          last_version = frame.outcomes[i].version;
          if (missing > 0) begin
            if (!drops_allowed) error($sformatf("frame %0d: %0d clusters dropped from a legal stream",
                                                frame.number, missing));
            dropped_total += missing;
            if (drop_count + missing > 16'hFFFF) drop_count = 16'hFFFF;
            else drop_count += missing;
          end
          if (verbose)
            $display("frame %0d: %0d records, sum %0d, flags %b, version %0d of %0d..%0d", frame.number,
                     frame.received.size(), frame.sum_value, frame.sum_flags, last_version,
                     frame.version_low, frame.version_high);
          return;
        end
      end
      if (reference == null) begin
        error($sformatf("frame %0d: settings versions %0d..%0d all older than the %0d used before",
                        frame.number, frame.version_low, frame.version_high, last_version));
        return;
      end
      report(frame, reference);
    endfunction

    function void report(clf_frame frame, clf_outcome outcome);
      int count;
      if (frame.sum_flags[0] != frame.aborted)
        error($sformatf("frame %0d field abort flag: expected %0d, got %0d", frame.number, frame.aborted,
                        frame.sum_flags[0]));
      if (frame.sum_flags[1] && !drops_allowed)
        error($sformatf("frame %0d field drop flag: set in a legal stream", frame.number));
      count = frame.received.size() > outcome.clusters.size() ? frame.received.size() : outcome.clusters.size();
      for (int i = 0; i < count; i++) begin
        if (i >= frame.received.size()) begin
          error($sformatf("frame %0d record %0d missing: expected %s", frame.number, i,
                          describe_record(outcome.clusters[i].record)));
          break;
        end
        if (i >= outcome.clusters.size()) begin
          error($sformatf("frame %0d record %0d extra: got %s", frame.number, i,
                          describe_record(frame.received[i])));
          break;
        end
        if (frame.received[i] != outcome.clusters[i].record) begin
          logic [31:0] want = outcome.clusters[i].record;
          logic [31:0] got = frame.received[i];
          if (want[30:23] != got[30:23])
            error($sformatf("frame %0d record %0d row, column: expected %s, got %s", frame.number, i,
                            describe_record(want), describe_record(got)));
          else begin
            if (want[31] != got[31])
              error($sformatf("frame %0d row %0d column %0d field flag: expected %0d, got %0d", frame.number,
                              want[30:27], want[26:23], want[31], got[31]));
            if (want[22:13] != got[22:13])
              error($sformatf("frame %0d row %0d column %0d field time: expected %0d, got %0d", frame.number,
                              want[30:27], want[26:23], $signed(want[22:13]), $signed(got[22:13])));
            if (want[12:0] != got[12:0])
              error($sformatf("frame %0d row %0d column %0d field energy: expected %0d, got %0d", frame.number,
                              want[30:27], want[26:23], want[12:0], got[12:0]));
          end
          break;
        end
      end
      if (frame.sum_flags[1]) begin
        if (drops_allowed)
          error($sformatf("frame %0d: drop flag set, but the records received are not a part of those expected",
                          frame.number));
        return;
      end
      if (longint'(frame.sum_value) != outcome.sum)
        error($sformatf("frame %0d field sum: expected %0d, got %0d (flags %b, settings version %0d)",
                        frame.number, outcome.sum, frame.sum_value, frame.sum_flags, outcome.version));
      else if (frame.received.size() == outcome.clusters.size() && frame.sum_flags[0] == frame.aborted)
        error($sformatf("frame %0d: no settings version in %0d..%0d at or after %0d gives its records and sum",
                        frame.number, frame.version_low, frame.version_high, last_version));
    endfunction

    // core reset: frames in flight are lost from the edge at which it acts

    function void core_reset(longint act_cycle);
      run = 0;
      current = null;
      idle_cycles = 0;
      next_number = 0;
      abort_count = 0;
      drop_count = 0;
      staging = '{16'd0, 16'd0};
      versions.push_back(staging);
      version_floor = versions.size() - 1;
      reset_cycle = act_cycle;
      reset_open = 1;
      last_record_serial = -1;
      previous_max_row_seeds = 0;
    endfunction
  endclass

endpackage
