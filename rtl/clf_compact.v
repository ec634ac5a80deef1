module clf_compact #(
  parameter N_CLASSIFIERS = 4
) (
  input  wire                        clk,
  input  wire                        core_rst_n,
  input  wire                        scan_en,

  input  wire                        result_valid,
  input  wire                        result_end,
  input  wire                        result_aborted,
  input  wire [3:0]                  result_row,
  input  wire [7:0]                  result_frame,
  input  wire                        result_sel,
  input  wire [7:0]                  result_pairs,
  input  wire [3:0]                  result_count,
  input  wire [7:0]                  result_odd,
  input  wire [159:0]                result_sums,
  input  wire [127:0]                result_energy,
  input  wire [79:0]                 result_time,
  input  wire [31:0]                 background_word,

  output reg  [N_CLASSIFIERS-1:0]    issue_valid,
  output reg  [20*N_CLASSIFIERS-1:0] issue_sum,
  output reg  [16*N_CLASSIFIERS-1:0] issue_energy,
  output reg  [10*N_CLASSIFIERS-1:0] issue_time,
  output reg  [4*N_CLASSIFIERS-1:0]  issue_column,
  output wire [3:0]                  issue_row,
  output wire [7:0]                  issue_frame,
  output wire [31:0]                 issue_word,
  output wire                        issue_possible,

  output wire                        end_valid,
  output wire                        end_after,
  output wire                        end_sel,
  output wire                        end_aborted,
  output wire                        end_dropped,

  output reg  [3:0]                  drop_count
);

  // the worst legal stream of complete frames leaves two rows waiting at
  // N = 3 and one at N = 4 to 6, and a pending frame end waits for at most
  // that much issue work
  localparam QUEUE_ROWS = (N_CLASSIFIERS < 4) ? 2 : 1;
  localparam ROW_CYCLES = (8 + N_CLASSIFIERS - 1) / N_CLASSIFIERS;
  localparam END_DEPTH = QUEUE_ROWS * ROW_CYCLES + 1;
  localparam ENTRY = 8 + 160 + 128 + 80 + 4 + 8 + 32;
  localparam [3:0] UNITS = N_CLASSIFIERS[3:0];

  integer p;
  integer u;
  integer q;
  genvar  entry;
  genvar  pair;

  reg [7:0]       queue_valid [0:QUEUE_ROWS-1];
  reg [3:0]       queue_count [0:QUEUE_ROWS-1];
  reg [ENTRY-1:0] queue_data [0:QUEUE_ROWS-1];
  reg [2:0]       end_entry [0:END_DEPTH-1];
  reg [3:0]       end_count;
  reg             frame_dropped;

  // queue decisions
  // Every decision below is taken from registered seed counts rather than
  // from the issue ranking, which keeps the frame-end and drop logic a few
  // gates deep.
  wire       queue_busy = queue_count[0] != 4'd0;
  wire       head_fits = queue_count[0] <= UNITS;
  wire       pop = queue_busy & head_fits;
  wire       arriving_any = result_valid & (result_count != 4'd0);
  wire       arriving_fits = result_count <= UNITS;
  wire       bypass = ~queue_busy & (end_count < 4'd2);
  wire       bypass_rest = bypass & arriving_any & ~arriving_fits;

  reg [1:0] occupancy;

  always @(*) begin
    occupancy = 2'd0;
    for (q = 0; q < QUEUE_ROWS; q = q + 1) begin
      if (queue_count[q] != 4'd0) begin
        occupancy = occupancy + 2'd1;
      end
    end
  end

  wire [1:0] kept = occupancy - {1'b0, pop};

  // frame ends leave with the last seeds of their frame, or alone
  wire fifo_emit = (end_count != 4'd0) & (~queue_busy | (pop & (occupancy == 2'd1)));
  wire [3:0] end_base = end_count - {3'd0, fifo_emit};
  wire ends_after = end_base == 4'd0;

  // a row joins the queue only when no earlier frame end is still pending,
  // which bounds the end queue when short frames arrive every cycle
  wire queue_join = queue_busy & arriving_any & ends_after & (kept < QUEUE_ROWS);
  wire enqueue = bypass_rest | queue_join;
  wire drop_now = arriving_any & ~bypass & ~queue_join;
  wire direct_emit = result_end & (end_count == 4'd0) & (kept == 2'd0) & ~enqueue;
  wire push = result_end & ~direct_emit;

  assign end_valid = fifo_emit | direct_emit;
  assign end_after = fifo_emit ? queue_busy : 1'b1;
  assign end_sel = fifo_emit ? end_entry[0][2] : result_sel;
  assign end_aborted = fifo_emit ? end_entry[0][1] : result_aborted;
  assign end_dropped = fifo_emit ? end_entry[0][0] : (frame_dropped | drop_now);

  // the classifiers may take a seed only when a row waits or arrives
  assign issue_possible = queue_busy | result_valid;

  // control region gate
  // the queue and end state hold still unless a row or frame end arrives or
  // waits, or a drop is being reported
  wire control_clk;
  wire control_active = ~core_rst_n | result_valid | result_end | queue_busy | (end_count != 4'd0) | frame_dropped | (drop_count != 4'd0);

  clf_clock_gate control_gate (
    .clk         (clk),
    .enable      (control_active),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  // issue source: the queue head, else the arriving row
  wire [ENTRY-1:0] arriving_data = {result_odd, result_sums, result_energy, result_time, result_row, result_frame, background_word};
  wire [7:0]       arriving_seeds = result_valid ? result_pairs : 8'd0;
  wire [7:0]       source_valid = queue_busy ? queue_valid[0] : (bypass ? arriving_seeds : 8'd0);
  wire [ENTRY-1:0] head_data = queue_data[0];

  assign issue_row = queue_busy ? head_data[43:40] : result_row;
  assign issue_frame = queue_busy ? head_data[39:32] : result_frame;
  assign issue_word = queue_busy ? head_data[31:0] : background_word;

  // A pair comes from the queue head when the head holds it, and the head
  // holds no pair while the queue is empty. Each pair is therefore selected
  // by its own valid flop, which spreads the fan-out of queue_busy.
  wire [7:0]   source_odd;
  wire [159:0] source_sums;
  wire [127:0] source_energy;
  wire [79:0]  source_time;

  generate
    for (pair = 0; pair < 8; pair = pair + 1) begin : pairs
      wire from_head = queue_valid[0][pair];

      assign source_odd[pair] = from_head ? head_data[412 + pair] : result_odd[pair];
      assign source_sums[20*pair +: 20] = from_head ? head_data[252 + 20*pair +: 20] : result_sums[20*pair +: 20];
      assign source_energy[16*pair +: 16] = from_head ? head_data[124 + 16*pair +: 16] : result_energy[16*pair +: 16];
      assign source_time[10*pair +: 10] = from_head ? head_data[44 + 10*pair +: 10] : result_time[10*pair +: 10];
    end
  endgenerate

  // first N seeds in column order
  // Both candidate rows are ranked from their registers and the source is
  // chosen after the ranking, which keeps the queue state off the ranking.
  reg [3:0]                head_seen;
  reg [3:0]                arriving_seen;
  reg [8*N_CLASSIFIERS-1:0] head_takes;
  reg [8*N_CLASSIFIERS-1:0] arriving_takes;

  always @(*) begin
    head_seen = 4'd0;
    arriving_seen = 4'd0;
    head_takes = {8*N_CLASSIFIERS{1'b0}};
    arriving_takes = {8*N_CLASSIFIERS{1'b0}};
    for (p = 0; p < 8; p = p + 1) begin
      for (u = 0; u < N_CLASSIFIERS; u = u + 1) begin
        head_takes[8*u+p] = queue_valid[0][p] && head_seen == u[3:0];
        arriving_takes[8*u+p] = result_pairs[p] && arriving_seen == u[3:0];
      end
      head_seen = head_seen + {3'd0, queue_valid[0][p]};
      arriving_seen = arriving_seen + {3'd0, result_pairs[p]};
    end
  end

  wire [8*N_CLASSIFIERS-1:0] takes = queue_busy ? head_takes : ((bypass & result_valid) ? arriving_takes : {8*N_CLASSIFIERS{1'b0}});

  reg [7:0] issued;

  always @(*) begin
    issued = 8'd0;
    issue_valid = {N_CLASSIFIERS{1'b0}};
    issue_sum = {20*N_CLASSIFIERS{1'b0}};
    issue_energy = {16*N_CLASSIFIERS{1'b0}};
    issue_time = {10*N_CLASSIFIERS{1'b0}};
    issue_column = {4*N_CLASSIFIERS{1'b0}};
    for (u = 0; u < N_CLASSIFIERS; u = u + 1) begin
      for (p = 0; p < 8; p = p + 1) begin
        if (takes[8*u+p]) begin
          issued[p] = 1'b1;
          issue_valid[u] = 1'b1;
          issue_sum[20*u +: 20] = issue_sum[20*u +: 20] | source_sums[20*p +: 20];
          issue_energy[16*u +: 16] = issue_energy[16*u +: 16] | source_energy[16*p +: 16];
          issue_time[10*u +: 10] = issue_time[10*u +: 10] | source_time[10*p +: 10];
          issue_column[4*u +: 4] = issue_column[4*u +: 4] | {p[2:0], source_odd[p]};
        end
      end
    end
  end

  wire [7:0] remaining = source_valid & ~issued;

  // queue entry on a join: the rest of a bypassed row, or a whole row
  wire [7:0] entry_valid = bypass ? remaining : arriving_seeds;
  wire [3:0] entry_count = bypass ? result_count - UNITS : result_count;

  // seed queue, head at entry 0
  wire queue_clk;
  wire queue_load = ~core_rst_n | enqueue | (pop & (occupancy > 2'd1));

  clf_clock_gate queue_gate (
    .clk         (clk),
    .enable      (queue_load),
    .test_enable (scan_en),
    .gated_clk   (queue_clk)
  );

  generate
    for (entry = 0; entry < QUEUE_ROWS; entry = entry + 1) begin : queue
      wire       join_here = enqueue & (kept == entry);
      wire [7:0] next_valid = (entry + 1 < QUEUE_ROWS) ? queue_valid[(entry + 1) % QUEUE_ROWS] : 8'd0;
      wire [3:0] next_count = (entry + 1 < QUEUE_ROWS) ? queue_count[(entry + 1) % QUEUE_ROWS] : 4'd0;

      // the head keeps what it could not issue, which is its count less N
      // when it stays, or nothing when the queue was empty
      wire [3:0] head_rest = queue_busy ? queue_count[0] - UNITS : 4'd0;

      always @(posedge control_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
          queue_valid[entry] <= 8'd0;
          queue_count[entry] <= 4'd0;
        end else if (join_here) begin
          queue_valid[entry] <= entry_valid;
          queue_count[entry] <= entry_count;
        end else if (pop) begin
          queue_valid[entry] <= next_valid;
          queue_count[entry] <= next_count;
        end else if (entry == 0) begin
          queue_valid[entry] <= remaining;
          queue_count[entry] <= head_rest;
        end
      end

      always @(posedge queue_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
          queue_data[entry] <= {ENTRY{1'b0}};
        end else if (join_here) begin
          queue_data[entry] <= arriving_data;
        end else if (pop && entry + 1 < QUEUE_ROWS) begin
          queue_data[entry] <= queue_data[(entry + 1) % QUEUE_ROWS];
        end
      end
    end
  endgenerate

  // pending frame ends: settings copy, aborted, dropped
  always @(posedge control_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      end_count <= 4'd0;
    end else begin
      end_count <= end_base + {3'd0, push};
    end
  end

  generate
    for (entry = 0; entry < END_DEPTH; entry = entry + 1) begin : ends
      wire [2:0] next_entry = (entry + 1 < END_DEPTH) ? end_entry[(entry + 1) % END_DEPTH] : 3'd0;

      always @(posedge control_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
          end_entry[entry] <= 3'd0;
        end else if (push && end_base == entry) begin
          end_entry[entry] <= {result_sel, result_aborted, frame_dropped | drop_now};
        end else if (fifo_emit) begin
          end_entry[entry] <= next_entry;
        end
      end
    end
  endgenerate

  // a dropped row counts all of its seeds
  always @(posedge control_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      frame_dropped <= 1'b0;
      drop_count <= 4'd0;
    end else begin
      frame_dropped <= ~result_end & (frame_dropped | drop_now);
      drop_count <= drop_now ? result_count : 4'd0;
    end
  end

endmodule
