module clf_cluster (
  input  wire         clk,
  input  wire         core_rst_n,
  input  wire         scan_en,

  input  wire         crystal_valid,
  input  wire [7:0]   crystal_live,
  input  wire         frame_accepted,
  input  wire [3:0]   frame_turn,
  input  wire [7:0]   frame_number,
  input  wire         frame_abort,
  input  wire         frame_sel,

  input  wire [127:0] lane_energy,
  input  wire [79:0]  lane_time,
  input  wire [7:0]   lane_candidate,
  input  wire [7:0]   lane_nonzero,

  output wire         read_request,
  output wire [7:0]   read_address,

  output reg          result_valid,
  output reg          result_end,
  output reg          result_aborted,
  output reg  [3:0]   result_row,
  output reg  [7:0]   result_frame,
  output reg          result_sel,
  output reg  [7:0]   result_pairs,
  output reg  [3:0]   result_count,
  output reg  [7:0]   result_odd,
  output reg  [159:0] result_sums,
  output reg  [127:0] result_energy,
  output reg  [79:0]  result_time
);

  genvar c;
  genvar p;

  // frame stream beside the lanes, stages 2 to 5
  // Only the valid, live, first and abort marks move with every crystal. The
  // frame number, turn bin and settings copy move with the first crystal of
  // their frame, and the crystal index is counted again at stage 5. A stream
  // of null frames then clocks only the marks and the count.
  reg  [3:0]  marks_2;
  reg  [3:0]  marks_3;
  reg  [3:0]  marks_4;
  reg  [3:0]  marks_5;
  reg  [11:0] frame_2;
  reg  [11:0] frame_3;
  reg  [11:0] frame_4;
  reg  [11:0] frame_5;
  reg         sel_3;
  reg         sel_4;
  reg         sel_5;
  reg  [4:0]  count_5;

  wire marks_moving = crystal_valid | frame_abort | (marks_2 != 4'd0) | (marks_3 != 4'd0) | (marks_4 != 4'd0) | (marks_5 != 4'd0);

  always @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      marks_2 <= 4'd0;
      marks_3 <= 4'd0;
      marks_4 <= 4'd0;
      marks_5 <= 4'd0;
    end else if (marks_moving) begin
      marks_2 <= {crystal_live != 8'd0, crystal_valid, frame_accepted, frame_abort};
      marks_3 <= marks_2;
      marks_4 <= marks_3;
      marks_5 <= marks_4;
    end
  end

  always @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      frame_2 <= 12'd0;
      frame_3 <= 12'd0;
      frame_4 <= 12'd0;
      frame_5 <= 12'd0;
      sel_3 <= 1'b0;
      sel_4 <= 1'b0;
      sel_5 <= 1'b0;
    end else begin
      if (frame_accepted) begin
        frame_2 <= {frame_number, frame_turn};
      end
      if (marks_2[1]) begin
        frame_3 <= frame_2;
        sel_3 <= frame_sel;
      end
      if (marks_3[1]) begin
        frame_4 <= frame_3;
        sel_4 <= sel_3;
      end
      if (marks_4[1]) begin
        frame_5 <= frame_4;
        sel_5 <= sel_4;
      end
    end
  end

  wire       live_5 = marks_5[3];
  wire       valid_5 = marks_5[2];
  wire       first_5 = marks_5[1];
  wire       abort_5 = marks_5[0];
  wire [4:0] index_5 = first_5 ? 5'd0 : count_5;

  always @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      count_5 <= 5'd0;
    end else if (valid_5) begin
      count_5 <= index_5 + 5'd1;
    end
  end

  // row assembly and buffer control
  reg [255:0] row_energy;
  reg [159:0] row_time;
  reg [15:0]  row_candidate;
  reg [255:0] center_energy;
  reg [159:0] center_time;
  reg [15:0]  center_candidate;
  reg [255:0] above_energy;
  reg         row_complete;
  reg [3:0]   row_index;
  reg [3:0]   center_index;
  reg         center_pending;
  reg         pending_end;
  reg         left_nonzero;
  reg         right_nonzero;
  reg         center_nonzero;
  reg         above_nonzero;
  reg         left_candidates;
  reg         right_candidates;
  reg         center_candidates;
  reg [7:0]   context_frame;
  reg [3:0]   context_turn;
  reg         context_sel;

  wire even_load = valid_5 & ~index_5[0];
  wire odd_load = valid_5 & index_5[0];
  wire end_now = pending_end | abort_5;
  wire shift = row_complete & (even_load | end_now);
  wire incoming_nonzero = |lane_nonzero;
  wire incoming_candidates = |lane_candidate;

  wire normal_trigger = odd_load & (index_5[4:1] != 4'd0) & center_pending;
  wire end_trigger = end_now & (row_complete | center_pending);
  wire next_candidates = shift ? (left_candidates | right_candidates) : center_candidates;
  wire [3:0] next_center = shift ? row_index : center_index;
  wire evaluate = (normal_trigger | end_trigger) & next_candidates;

  wire left_load = even_load & (incoming_nonzero | left_nonzero);
  wire right_load = odd_load & (incoming_nonzero | right_nonzero);
  wire center_load = shift & (left_nonzero | right_nonzero | center_nonzero);
  wire above_load = shift & (center_nonzero | above_nonzero);
  wire first_row = row_index == 4'd0;

  always @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      row_complete <= 1'b0;
      row_index <= 4'd0;
      center_index <= 4'd0;
      center_pending <= 1'b0;
      pending_end <= 1'b0;
      left_nonzero <= 1'b0;
      right_nonzero <= 1'b0;
      center_nonzero <= 1'b0;
      above_nonzero <= 1'b0;
      left_candidates <= 1'b0;
      right_candidates <= 1'b0;
      center_candidates <= 1'b0;
      context_frame <= 8'd0;
      context_turn <= 4'd0;
      context_sel <= 1'b0;
    end else begin
      if (odd_load) begin
        row_complete <= 1'b1;
      end else if (shift) begin
        row_complete <= 1'b0;
      end

      if (even_load) begin
        row_index <= index_5[4:1];
        left_nonzero <= incoming_nonzero;
        left_candidates <= incoming_candidates;
      end

      if (odd_load) begin
        right_nonzero <= incoming_nonzero;
        right_candidates <= incoming_candidates;
      end

      if (shift) begin
        center_index <= row_index;
        center_nonzero <= left_nonzero | right_nonzero;
        center_candidates <= left_candidates | right_candidates;
        above_nonzero <= center_nonzero & ~first_row;
      end

      if (end_now) begin
        center_pending <= 1'b0;
      end else if (shift) begin
        center_pending <= 1'b1;
      end else if (normal_trigger) begin
        center_pending <= 1'b0;
      end

      pending_end <= valid_5 & (index_5 == 5'd31);

      if (first_5) begin
        context_frame <= frame_5[11:4];
        context_turn <= frame_5[3:0];
        context_sel <= sel_5;
      end
    end
  end

  // background word for the row about to enter the window
  assign read_request = evaluate;
  assign read_address = {context_turn, next_center};

  // columns of the row register that hold data after this edge
  // The row below the last row of a frame is masked only in these columns,
  // which gives each column its own mask flop instead of one flop driving the
  // whole row.
  reg [15:0] column_nonzero;
  integer    k;

  always @(*) begin
    for (k = 0; k < 16; k = k + 1) begin
      if (k < 8 ? left_load : right_load) begin
        column_nonzero[k] = lane_nonzero[k % 8];
      end else begin
        column_nonzero[k] = row_energy[16*k +: 16] != 16'd0;
      end
    end
  end

  // window stage control
  reg        window_eval;
  reg        window_end;
  reg        window_aborted;
  reg [15:0] window_zero;
  reg [3:0]  window_row;
  reg [7:0]  window_frame;
  reg        window_sel;

  always @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      window_eval <= 1'b0;
      window_end <= 1'b0;
      window_aborted <= 1'b0;
      window_zero <= 16'd0;
      window_row <= 4'd0;
      window_frame <= 8'd0;
      window_sel <= 1'b0;
    end else if (evaluate | end_now | window_eval | window_end) begin
      window_eval <= evaluate;
      window_end <= end_now;
      window_aborted <= abort_5;
      window_zero <= end_now ? column_nonzero : 16'd0;
      window_row <= next_center;
      window_frame <= context_frame;
      window_sel <= context_sel;
    end
  end

  // clustering region gate
  // live_5 stands in for the lanes' non-zero flags, which come from around
  // the ring and would be too late for the gate. A row half loads only after
  // a live crystal or to clear earlier data.
  reg  sum_eval;
  wire cluster_clk;
  wire row_loading = valid_5 & (live_5 | left_nonzero | right_nonzero);
  wire activity = ~core_rst_n | row_loading | center_load | above_load | window_eval | sum_eval;

  clf_clock_gate cluster_gate (
    .clk         (clk),
    .enable      (activity),
    .test_enable (scan_en),
    .gated_clk   (cluster_clk)
  );

  // row register and the two row buffers
  always @(posedge cluster_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      row_energy <= 256'd0;
      row_time <= 160'd0;
      row_candidate <= 16'd0;
    end else begin
      if (left_load) begin
        row_energy[127:0] <= lane_energy;
        row_time[79:0] <= lane_time;
        row_candidate[7:0] <= lane_candidate;
      end
      if (right_load) begin
        row_energy[255:128] <= lane_energy;
        row_time[159:80] <= lane_time;
        row_candidate[15:8] <= lane_candidate;
      end
    end
  end

  always @(posedge cluster_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      center_energy <= 256'd0;
      center_time <= 160'd0;
      center_candidate <= 16'd0;
    end else if (center_load) begin
      center_energy <= row_energy;
      center_time <= row_time;
      center_candidate <= row_candidate;
    end
  end

  // the buffer is cleared as row 0 moves to the centre, since row 0 has no row
  // above it, rather than masked at the window
  always @(posedge cluster_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      above_energy <= 256'd0;
    end else if (above_load) begin
      above_energy <= first_row ? 256'd0 : center_energy;
    end
  end

  // sixteen window units on the whole row, zero outside the map
  // The row below the last row of a frame is zero. window_end forces its
  // compares, and only the column sums read the masked row, which keeps the
  // mask off the seed path.
  wire [287:0] above_padded = {16'd0, above_energy, 16'd0};
  wire [271:0] center_padded = {center_energy, 16'd0};
  wire [287:0] below_padded = {16'd0, row_energy, 16'd0};
  reg  [255:0] below_masked;

  always @(*) begin
    for (k = 0; k < 16; k = k + 1) begin
      below_masked[16*k +: 16] = window_zero[k] ? 16'd0 : row_energy[16*k +: 16];
    end
  end

  wire [16:0]  greater_than_left;
  wire [15:0]  seed;
  wire [287:0] column_sum;

  assign greater_than_left[16] = 1'b0;

  generate
    for (c = 0; c < 16; c = c + 1) begin : column
      clf_window unit (
        .above_left        (above_padded[16*c +: 16]),
        .above             (above_padded[16*c+16 +: 16]),
        .above_right       (above_padded[16*c+32 +: 16]),
        .center_left       (center_padded[16*c +: 16]),
        .center            (center_padded[16*c+16 +: 16]),
        .below_left        (below_padded[16*c +: 16]),
        .below             (below_padded[16*c+16 +: 16]),
        .below_right       (below_padded[16*c+32 +: 16]),
        .below_masked      (below_masked[16*c +: 16]),
        .below_zero        (window_end),
        .candidate         (center_candidate[c]),
        .right_greater     (greater_than_left[c+1]),
        .greater_than_left (greater_than_left[c]),
        .seed              (seed[c]),
        .column_sum        (column_sum[18*c +: 18])
      );
    end
  endgenerate

  // seeds are never adjacent, so each column pair holds at most one and the
  // second window stage works on eight pairs
  wire [7:0]   pair_found;
  wire [127:0] pair_energy;
  wire [79:0]  pair_time;

  generate
    for (p = 0; p < 8; p = p + 1) begin : seed_pair
      assign pair_found[p] = seed[2*p] | seed[2*p+1];
      assign pair_energy[16*p +: 16] = seed[2*p+1] ? center_energy[32*p+16 +: 16] : center_energy[32*p +: 16];
      assign pair_time[10*p +: 10] = seed[2*p+1] ? center_time[20*p+10 +: 10] : center_time[20*p +: 10];
    end
  endgenerate

  reg [287:0] sum_columns;
  reg [7:0]   sum_found;
  reg [7:0]   sum_odd;
  reg [127:0] sum_energy;
  reg [79:0]  sum_time;

  always @(posedge cluster_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      sum_columns <= 288'd0;
      sum_found <= 8'd0;
      sum_odd <= 8'd0;
      sum_energy <= 128'd0;
      sum_time <= 80'd0;
    end else if (window_eval) begin
      sum_columns <= column_sum;
      sum_found <= pair_found;
      sum_odd <= {seed[15], seed[13], seed[11], seed[9], seed[7], seed[5], seed[3], seed[1]};
      sum_energy <= pair_energy;
      sum_time <= pair_time;
    end
  end

  reg       sum_end;
  reg       sum_aborted;
  reg [3:0] sum_row;
  reg [7:0] sum_frame;
  reg       sum_sel;

  always @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      sum_eval <= 1'b0;
      sum_end <= 1'b0;
      sum_aborted <= 1'b0;
      sum_row <= 4'd0;
      sum_frame <= 8'd0;
      sum_sel <= 1'b0;
    end else if (window_eval | window_end | sum_eval | sum_end) begin
      sum_eval <= window_eval;
      sum_end <= window_end;
      sum_aborted <= window_aborted;
      sum_row <= window_row;
      sum_frame <= window_frame;
      sum_sel <= window_sel;
    end
  end

  // nine-crystal sums of the pair seeds
  wire [323:0] columns_padded = {18'd0, sum_columns, 18'd0};
  wire [159:0] pair_sum;

  generate
    for (p = 0; p < 8; p = p + 1) begin : pair
      wire [17:0] first = columns_padded[36*p+18 +: 18];
      wire [17:0] second = columns_padded[36*p+36 +: 18];
      wire [17:0] outer = sum_odd[p] ? columns_padded[36*p+54 +: 18] : columns_padded[36*p +: 18];
      assign pair_sum[20*p +: 20] = {2'b00, first} + {2'b00, second} + {2'b00, outer};
    end
  endgenerate

  // seed count for the compaction's queue decisions
  reg [3:0] found_count;

  always @(*) begin
    found_count = 4'd0;
    for (k = 0; k < 8; k = k + 1) begin
      found_count = found_count + {3'd0, sum_found[k]};
    end
  end

  always @(posedge cluster_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      result_pairs <= 8'd0;
      result_count <= 4'd0;
      result_odd <= 8'd0;
      result_sums <= 160'd0;
      result_energy <= 128'd0;
      result_time <= 80'd0;
    end else if (sum_eval) begin
      result_pairs <= sum_found;
      result_count <= found_count;
      result_odd <= sum_odd;
      result_sums <= pair_sum;
      result_energy <= sum_energy;
      result_time <= sum_time;
    end
  end

  always @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      result_valid <= 1'b0;
      result_end <= 1'b0;
      result_aborted <= 1'b0;
      result_row <= 4'd0;
      result_frame <= 8'd0;
      result_sel <= 1'b0;
    end else if (sum_eval | sum_end | result_valid | result_end) begin
      result_valid <= sum_eval;
      result_end <= sum_end;
      result_aborted <= sum_aborted;
      result_row <= sum_row;
      result_frame <= sum_frame;
      result_sel <= sum_sel;
    end
  end

endmodule
