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

  integer p;
  integer u;
  integer b;
  integer q;
  genvar  entry;

  reg [7:0]       queue_valid [0:QUEUE_ROWS-1];
  reg [ENTRY-1:0] queue_data [0:QUEUE_ROWS-1];
  reg [2:0]       end_entry [0:END_DEPTH-1];
  reg [3:0]       end_count;
  reg             frame_dropped;

  // issue source: the queue head, else the arriving row
  wire [ENTRY-1:0] arriving_data = {result_odd, result_sums, result_energy, result_time, result_row, result_frame, background_word};
  wire [7:0]       arriving_seeds = result_valid ? result_pairs : 8'd0;
  wire             queue_busy = queue_valid[0] != 8'd0;
  wire             bypass = ~queue_busy & (end_count < 4'd2);
  wire [7:0]       source_valid = queue_busy ? queue_valid[0] : (bypass ? arriving_seeds : 8'd0);
  wire [ENTRY-1:0] source_data = queue_busy ? queue_data[0] : arriving_data;

  wire [7:0]   source_odd = source_data[419:412];
  wire [159:0] source_sums = source_data[411:252];
  wire [127:0] source_energy = source_data[251:124];
  wire [79:0]  source_time = source_data[123:44];

  assign issue_row = source_data[43:40];
  assign issue_frame = source_data[39:32];
  assign issue_word = source_data[31:0];

  // first N seeds of the source in column order
  reg [3:0] rank;
  reg [7:0] issued;

  always @(*) begin
    rank = 4'd0;
    issued = 8'd0;
    issue_valid = {N_CLASSIFIERS{1'b0}};
    issue_sum = {20*N_CLASSIFIERS{1'b0}};
    issue_energy = {16*N_CLASSIFIERS{1'b0}};
    issue_time = {10*N_CLASSIFIERS{1'b0}};
    issue_column = {4*N_CLASSIFIERS{1'b0}};
    for (p = 0; p < 8; p = p + 1) begin
      for (u = 0; u < N_CLASSIFIERS; u = u + 1) begin
        if (source_valid[p] && rank == u[3:0]) begin
          issued[p] = 1'b1;
          issue_valid[u] = 1'b1;
          issue_sum[20*u +: 20] = source_sums[20*p +: 20];
          issue_energy[16*u +: 16] = source_energy[16*p +: 16];
          issue_time[10*u +: 10] = source_time[10*p +: 10];
          issue_column[4*u +: 4] = {p[2:0], source_odd[p]};
        end
      end
      rank = rank + {3'd0, source_valid[p]};
    end
  end

  wire [7:0] remaining = source_valid & ~issued;

  // queue occupancy after this cycle's issue
  reg [1:0] occupancy;

  always @(*) begin
    occupancy = 2'd0;
    for (q = 0; q < QUEUE_ROWS; q = q + 1) begin
      if (queue_valid[q] != 8'd0) begin
        occupancy = occupancy + 2'd1;
      end
    end
  end

  wire pop = queue_busy & (remaining == 8'd0);
  wire [1:0] kept = occupancy - {1'b0, pop};

  // frame ends leave with the last seeds of their frame, or alone
  wire fifo_emit = (end_count != 4'd0) & (~queue_busy | (pop & (occupancy == 2'd1)));
  wire [3:0] end_base = end_count - {3'd0, fifo_emit};
  wire ends_after = end_base == 4'd0;

  // a row joins the queue only when no earlier frame end is still pending,
  // which bounds the end queue when short frames arrive every cycle
  wire bypass_rest = bypass & (remaining != 8'd0);
  wire queue_join = queue_busy & (arriving_seeds != 8'd0) & ends_after & (kept < QUEUE_ROWS);
  wire enqueue = bypass_rest | queue_join;
  wire [7:0] entry_valid = bypass ? remaining : arriving_seeds;

  wire [7:0] dropped = arriving_seeds & ~(bypass ? issued : 8'd0) & ~(enqueue ? entry_valid : 8'd0);
  wire drop_now = dropped != 8'd0;

  reg [3:0] dropped_total;

  always @(*) begin
    dropped_total = 4'd0;
    for (b = 0; b < 8; b = b + 1) begin
      dropped_total = dropped_total + {3'd0, dropped[b]};
    end
  end

  wire direct_emit = result_end & (end_count == 4'd0) & (kept == 2'd0) & ~enqueue;
  wire push = result_end & ~direct_emit;

  assign end_valid = fifo_emit | direct_emit;
  assign end_after = fifo_emit ? queue_busy : 1'b1;
  assign end_sel = fifo_emit ? end_entry[0][2] : result_sel;
  assign end_aborted = fifo_emit ? end_entry[0][1] : result_aborted;
  assign end_dropped = fifo_emit ? end_entry[0][0] : (frame_dropped | drop_now);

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

      always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
          queue_valid[entry] <= 8'd0;
        end else if (join_here) begin
          queue_valid[entry] <= entry_valid;
        end else if (pop) begin
          queue_valid[entry] <= next_valid;
        end else if (entry == 0) begin
          queue_valid[entry] <= remaining;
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
  always @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      end_count <= 4'd0;
    end else begin
      end_count <= end_base + {3'd0, push};
    end
  end

  generate
    for (entry = 0; entry < END_DEPTH; entry = entry + 1) begin : ends
      wire [2:0] next_entry = (entry + 1 < END_DEPTH) ? end_entry[(entry + 1) % END_DEPTH] : 3'd0;

      always @(posedge clk or negedge core_rst_n) begin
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

  always @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      frame_dropped <= 1'b0;
      drop_count <= 4'd0;
    end else begin
      frame_dropped <= ~result_end & (frame_dropped | drop_now);
      drop_count <= dropped_total;
    end
  end

endmodule
