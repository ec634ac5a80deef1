module seed_queue_stream #(
  parameter [3:0] CHECK = 4'b1111,
  parameter [3:0] ASSUME = 4'b0000
) (
  input wire       clk,
  input wire       core_rst_n,
  input wire       result_valid,
  input wire       result_end,
  input wire [7:0] result_pairs,
  input wire [3:0] result_count
);

  reg [1:0] valid_history;
  reg [7:0] pairs_history;
  reg       end_history;

  always @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      valid_history <= 2'd0;
      pairs_history <= 8'd0;
      end_history <= 1'b0;
    end else begin
      valid_history <= {valid_history[0], result_valid};
      pairs_history <= result_pairs;
      end_history <= result_end;
    end
  end

  reg [3:0] pair_count;
  integer   p;

  always @(*) begin
    pair_count = 4'd0;
    for (p = 0; p < 8; p = p + 1) begin
      pair_count = pair_count + {3'd0, result_pairs[p]};
    end
  end

  // stream rules of the cluster results
  wire count_matches = result_count == pair_count;
  wire no_third_row = ~(result_valid & (valid_history == 2'b11));
  wire rows_apart = ~(result_valid & valid_history[0] & ((result_pairs & pairs_history) != 8'd0));
  wire end_before_row = ~(result_valid & end_history);

  // one bit for each rule, in the order above
  always @(*) begin
    if (CHECK[0]) assert (count_matches);
    if (CHECK[1]) assert (no_third_row);
    if (CHECK[2]) assert (rows_apart);
    if (CHECK[3]) assert (end_before_row);
    if (ASSUME[0]) assume (count_matches);
    if (ASSUME[1]) assume (no_third_row);
    if (ASSUME[2]) assume (rows_apart);
    if (ASSUME[3]) assume (end_before_row);
  end

endmodule

// Slang reads only the declarations below. The bodies are in
// seed_queue_models.v, which read_verilog -formal reads afterwards, because
// they need $global_clock, anyseq and anyconst.
(* blackbox *)
module seed_queue_clock (
  output wire clk
);
endmodule

(* blackbox *)
module seed_queue_reset (
  input wire core_rst_n
);
endmodule

(* blackbox *)
module seed_queue_settings (
  output wire        run,
  output wire [15:0] crystal_thr,
  output wire [15:0] seed_thr
);
endmodule

(* blackbox *)
module RM_IHPSG13_1P_256x32_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [7:0]  A_ADDR,
  input  wire [31:0] A_DIN,
  input  wire        A_DLY,
  output wire [31:0] A_DOUT,
  input  wire [31:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [7:0]  A_BIST_ADDR,
  input  wire [31:0] A_BIST_DIN,
  input  wire [31:0] A_BIST_BM
);
endmodule

module seed_queue_lane (
  input wire        core_rst_n,
  input wire [4:0]  crystal_index,
  input wire [2:0]  frame_phase,
  input wire [23:0] crystal,
  input wire        crystal_live,
  input wire        frame_sel,
  input wire [15:0] crystal_thr_0,
  input wire [15:0] crystal_thr_1,
  input wire [15:0] seed_thr_0,
  input wire [15:0] seed_thr_1,
  input wire        banks_idle,
  input wire [7:0]  mem_addr,
  input wire [31:0] mem_din,
  input wire [31:0] mem_bm,
  input wire        mem_men,
  input wire        mem_wen,
  input wire        mem_ren
);

  wire        clk;
  wire [31:0] bank_dout;
  wire [15:0] calibrated_energy;
  wire [9:0]  corrected_time;
  wire        seed_candidate;
  wire        energy_nonzero;

  seed_queue_clock clock (
    .clk (clk)
  );

  seed_queue_reset reset (
    .core_rst_n (core_rst_n)
  );

  clf_lane lane (
    .clk               (clk),
    .core_rst_n        (core_rst_n),
    .scan_en           (1'b0),
    .crystal_index     (crystal_index),
    .frame_phase       (frame_phase),
    .crystal           (crystal),
    .crystal_live      (crystal_live),
    .frame_sel         (frame_sel),
    .crystal_thr_0     (crystal_thr_0),
    .crystal_thr_1     (crystal_thr_1),
    .seed_thr_0        (seed_thr_0),
    .seed_thr_1        (seed_thr_1),
    .banks_idle        (banks_idle),
    .mem_addr          (mem_addr),
    .mem_din           (mem_din),
    .mem_bm            (mem_bm),
    .mem_men           (mem_men),
    .mem_wen           (mem_wen),
    .mem_ren           (mem_ren),
    .bank_dout         (bank_dout),
    .calibrated_energy (calibrated_energy),
    .corrected_time    (corrected_time),
    .seed_candidate    (seed_candidate),
    .energy_nonzero    (energy_nonzero)
  );

  // non-zero flag of the lane output
  always @(*) begin
    assert (energy_nonzero == (calibrated_energy != 16'd0));
  end

endmodule

// PART 1 proves the control rules with PDR. PART 2 assumes them and proves
// the data rules by induction. PART 0 asks for every stream rule without
// the helpers.
module seed_queue_cluster #(
  parameter PART = 0
) (
  input wire         core_rst_n,
  input wire [191:0] xtal_data,
  input wire         xtal_valid,
  input wire         xtal_frame_start,
  input wire [2:0]   inj_phase,
  input wire [3:0]   inj_turn,
  input wire         run,
  input wire         settings_sel,
  input wire [127:0] lane_energy,
  input wire [79:0]  lane_time,
  input wire [7:0]   lane_candidate,
  input wire [7:0]   lane_nonzero
);

  wire clk;

  seed_queue_clock clock (
    .clk (clk)
  );

  seed_queue_reset reset (
    .core_rst_n (core_rst_n)
  );

  // lanes as their own proof gives them
  genvar lane;

  generate
    for (lane = 0; lane < 8; lane = lane + 1) begin : lanes
      always @(*) begin
        assume (lane_nonzero[lane] == (lane_energy[16*lane +: 16] != 16'd0));
      end
    end
  endgenerate

  wire         frame_accepted;
  wire         abort_event;
  wire [7:0]   next_frame_number;
  wire [191:0] crystal_data;
  wire [7:0]   crystal_live;
  wire         crystal_valid;
  wire [4:0]   crystal_index;
  wire [2:0]   frame_phase;
  wire [3:0]   frame_turn;
  wire [7:0]   frame_number;
  wire         frame_abort;
  wire         frame_sel;

  clf_input input_stage (
    .clk               (clk),
    .core_rst_n        (core_rst_n),
    .xtal_data         (xtal_data),
    .xtal_valid        (xtal_valid),
    .xtal_frame_start  (xtal_frame_start),
    .inj_phase         (inj_phase),
    .inj_turn          (inj_turn),
    .run               (run),
    .settings_sel      (settings_sel),
    .frame_accepted    (frame_accepted),
    .abort_event       (abort_event),
    .next_frame_number (next_frame_number),
    .crystal_data      (crystal_data),
    .crystal_live      (crystal_live),
    .crystal_valid     (crystal_valid),
    .crystal_index     (crystal_index),
    .frame_phase       (frame_phase),
    .frame_turn        (frame_turn),
    .frame_number      (frame_number),
    .frame_abort       (frame_abort),
    .frame_sel         (frame_sel)
  );

  wire         read_request;
  wire [7:0]   read_address;
  wire         result_valid;
  wire         result_end;
  wire         result_aborted;
  wire [3:0]   result_row;
  wire [7:0]   result_frame;
  wire         result_sel;
  wire [7:0]   result_pairs;
  wire [3:0]   result_count;
  wire [7:0]   result_odd;
  wire [159:0] result_sums;
  wire [127:0] result_energy;
  wire [79:0]  result_time;

  clf_cluster cluster (
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .scan_en        (1'b0),
    .crystal_valid  (crystal_valid),
    .crystal_live   (crystal_live),
    .frame_accepted (frame_accepted),
    .frame_turn     (frame_turn),
    .frame_number   (frame_number),
    .frame_abort    (frame_abort),
    .frame_sel      (frame_sel),
    .lane_energy    (lane_energy),
    .lane_time      (lane_time),
    .lane_candidate (lane_candidate),
    .lane_nonzero   (lane_nonzero),
    .read_request   (read_request),
    .read_address   (read_address),
    .result_valid   (result_valid),
    .result_end     (result_end),
    .result_aborted (result_aborted),
    .result_row     (result_row),
    .result_frame   (result_frame),
    .result_sel     (result_sel),
    .result_pairs   (result_pairs),
    .result_count   (result_count),
    .result_odd     (result_odd),
    .result_sums    (result_sums),
    .result_energy  (result_energy),
    .result_time    (result_time)
  );

  seed_queue_stream #(
    .CHECK ((PART == 0) ? 4'b1111 : (PART == 1) ? 4'b1011 : 4'b0101)
  ) stream (
    .clk          (clk),
    .core_rst_n   (core_rst_n),
    .result_valid (result_valid),
    .result_end   (result_end),
    .result_pairs (result_pairs),
    .result_count (result_count)
  );

  // previous cycle of the window stage
  reg         eval_previous;
  reg         end_previous;
  reg [7:0]   found_previous;
  reg [7:0]   sum_previous;
  reg [255:0] center_previous;
  reg [255:0] row_previous;

  always @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      eval_previous <= 1'b0;
      end_previous <= 1'b0;
      found_previous <= 8'd0;
      sum_previous <= 8'd0;
      center_previous <= 256'd0;
      row_previous <= 256'd0;
    end else begin
      eval_previous <= cluster.window_eval;
      end_previous <= cluster.window_end;
      found_previous <= cluster.pair_found;
      sum_previous <= cluster.sum_found;
      center_previous <= cluster.center_energy;
      row_previous <= cluster.row_energy;
    end
  end

  wire back_to_back = cluster.window_eval & eval_previous;

  // buffers hold zero behind a clear flag
  always @(*) begin
    if (PART == 2) begin
      assert (cluster.left_nonzero | (cluster.row_energy[127:0] == 128'd0));
      assert (cluster.right_nonzero | (cluster.row_energy[255:128] == 128'd0));
      assert (cluster.center_nonzero | (cluster.center_energy == 256'd0));
      assert (cluster.above_nonzero | (cluster.above_energy == 256'd0));
      assert (cluster.window_end | (cluster.window_zero == 16'd0));
    end
  end

  // a row evaluated right after the row above
  wire shift_rule = !(cluster.window_eval & cluster.evaluate) | (cluster.shift & !cluster.first_row & !cluster.window_end);

  always @(*) begin
    if (PART == 1) assert (shift_rule);
    if (PART == 2) assume (shift_rule);
  end

  always @(*) begin
    if (PART == 2) begin
      assert (!back_to_back | (cluster.above_energy == center_previous));
      assert (!back_to_back | (cluster.center_energy == row_previous));
      assert (!back_to_back | !end_previous);
      assert (!back_to_back | ((cluster.pair_found & found_previous) == 8'd0));
    end
  end

  // result pipeline
  always @(*) begin
    if (PART == 2) begin
      assert (!cluster.sum_eval | (cluster.sum_found == found_previous));
      assert (!result_valid | (result_pairs == sum_previous));
    end
  end

  // two rows in a row
  always @(*) begin
    cover (back_to_back);
    cover (result_valid & stream.valid_history[0] & (result_count > 4'd4));
  end

endmodule

module seed_queue_compact (
  input wire         core_rst_n,
  input wire         result_valid,
  input wire         result_end,
  input wire         result_aborted,
  input wire [3:0]   result_row,
  input wire [7:0]   result_frame,
  input wire         result_sel,
  input wire [7:0]   result_pairs,
  input wire [3:0]   result_count,
  input wire [7:0]   result_odd,
  input wire [159:0] result_sums,
  input wire [127:0] result_energy,
  input wire [79:0]  result_time,
  input wire [31:0]  background_word
);

  wire clk;

  seed_queue_clock clock (
    .clk (clk)
  );

  seed_queue_reset reset (
    .core_rst_n (core_rst_n)
  );

  seed_queue_stream #(
    .CHECK  (4'b0000),
    .ASSUME (4'b1111)
  ) stream (
    .clk          (clk),
    .core_rst_n   (core_rst_n),
    .result_valid (result_valid),
    .result_end   (result_end),
    .result_pairs (result_pairs),
    .result_count (result_count)
  );

  wire [3:0]  issue_valid;
  wire [79:0] issue_sum;
  wire [63:0] issue_energy;
  wire [39:0] issue_time;
  wire [15:0] issue_column;
  wire [3:0]  issue_row;
  wire [7:0]  issue_frame;
  wire [31:0] issue_word;
  wire        issue_possible;
  wire        end_valid;
  wire        end_after;
  wire        end_sel;
  wire        end_aborted;
  wire        end_dropped;
  wire [3:0]  drop_count;

  clf_compact #(
    .N_CLASSIFIERS (4)
  ) compact (
    .clk             (clk),
    .core_rst_n      (core_rst_n),
    .scan_en         (1'b0),
    .result_valid    (result_valid),
    .result_end      (result_end),
    .result_aborted  (result_aborted),
    .result_row      (result_row),
    .result_frame    (result_frame),
    .result_sel      (result_sel),
    .result_pairs    (result_pairs),
    .result_count    (result_count),
    .result_odd      (result_odd),
    .result_sums     (result_sums),
    .result_energy   (result_energy),
    .result_time     (result_time),
    .background_word (background_word),
    .issue_valid     (issue_valid),
    .issue_sum       (issue_sum),
    .issue_energy    (issue_energy),
    .issue_time      (issue_time),
    .issue_column    (issue_column),
    .issue_row       (issue_row),
    .issue_frame     (issue_frame),
    .issue_word      (issue_word),
    .issue_possible  (issue_possible),
    .end_valid       (end_valid),
    .end_after       (end_after),
    .end_sel         (end_sel),
    .end_aborted     (end_aborted),
    .end_dropped     (end_dropped),
    .drop_count      (drop_count)
  );

  // seed queue and frame ends
  always @(*) begin
    assert (!compact.drop_now);
    assert (compact.end_count < 4'd2);
    assert (compact.queue_count[0] <= 4'd4);
    assert (!(result_valid & !compact.queue_busy & (compact.end_count != 4'd0)));
    assert (!compact.frame_dropped);
    assert (drop_count == 4'd0);
    cover (compact.queue_busy);
    cover (compact.end_count == 4'd1);
  end

endmodule

module seed_queue_reach (
  input wire         core_rst_n,
  input wire [191:0] xtal_data,
  input wire         xtal_valid,
  input wire         xtal_frame_start,
  input wire [2:0]   inj_phase,
  input wire [3:0]   inj_turn
);

  wire        clk;
  wire        run;
  wire [15:0] crystal_thr;
  wire [15:0] seed_thr;

  seed_queue_clock clock (
    .clk (clk)
  );

  seed_queue_reset reset (
    .core_rst_n (core_rst_n)
  );

  seed_queue_settings settings (
    .run         (run),
    .crystal_thr (crystal_thr),
    .seed_thr    (seed_thr)
  );

  wire         frame_accepted;
  wire         abort_event;
  wire [7:0]   next_frame_number;
  wire [191:0] crystal_data;
  wire [7:0]   crystal_live;
  wire         crystal_valid;
  wire [4:0]   crystal_index;
  wire [2:0]   frame_phase;
  wire [3:0]   frame_turn;
  wire [7:0]   frame_number;
  wire         frame_abort;
  wire         frame_sel;

  clf_input input_stage (
    .clk               (clk),
    .core_rst_n        (core_rst_n),
    .xtal_data         (xtal_data),
    .xtal_valid        (xtal_valid),
    .xtal_frame_start  (xtal_frame_start),
    .inj_phase         (inj_phase),
    .inj_turn          (inj_turn),
    .run               (run),
    .settings_sel      (1'b0),
    .frame_accepted    (frame_accepted),
    .abort_event       (abort_event),
    .next_frame_number (next_frame_number),
    .crystal_data      (crystal_data),
    .crystal_live      (crystal_live),
    .crystal_valid     (crystal_valid),
    .crystal_index     (crystal_index),
    .frame_phase       (frame_phase),
    .frame_turn        (frame_turn),
    .frame_number      (frame_number),
    .frame_abort       (frame_abort),
    .frame_sel         (frame_sel)
  );

  wire [127:0] lane_energy;
  wire [79:0]  lane_time;
  wire [7:0]   lane_candidate;
  wire [7:0]   lane_nonzero;
  wire [255:0] bank_dout;

  genvar lane;

  generate
    for (lane = 0; lane < 8; lane = lane + 1) begin : lanes
      clf_lane calibration (
        .clk               (clk),
        .core_rst_n        (core_rst_n),
        .scan_en           (1'b0),
        .crystal_index     (crystal_index),
        .frame_phase       (frame_phase),
        .crystal           (crystal_data[24*lane +: 24]),
        .crystal_live      (crystal_live[lane]),
        .frame_sel         (frame_sel),
        .crystal_thr_0     (crystal_thr),
        .crystal_thr_1     (crystal_thr),
        .seed_thr_0        (seed_thr),
        .seed_thr_1        (seed_thr),
        .banks_idle        (1'b0),
        .mem_addr          (8'd0),
        .mem_din           (32'd0),
        .mem_bm            (32'd0),
        .mem_men           (1'b0),
        .mem_wen           (1'b0),
        .mem_ren           (1'b0),
        .bank_dout         (bank_dout[32*lane +: 32]),
        .calibrated_energy (lane_energy[16*lane +: 16]),
        .corrected_time    (lane_time[10*lane +: 10]),
        .seed_candidate    (lane_candidate[lane]),
        .energy_nonzero    (lane_nonzero[lane])
      );
    end
  endgenerate

  wire         read_request;
  wire [7:0]   read_address;
  wire         result_valid;
  wire         result_end;
  wire         result_aborted;
  wire [3:0]   result_row;
  wire [7:0]   result_frame;
  wire         result_sel;
  wire [7:0]   result_pairs;
  wire [3:0]   result_count;
  wire [7:0]   result_odd;
  wire [159:0] result_sums;
  wire [127:0] result_energy;
  wire [79:0]  result_time;

  clf_cluster cluster (
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .scan_en        (1'b0),
    .crystal_valid  (crystal_valid),
    .crystal_live   (crystal_live),
    .frame_accepted (frame_accepted),
    .frame_turn     (frame_turn),
    .frame_number   (frame_number),
    .frame_abort    (frame_abort),
    .frame_sel      (frame_sel),
    .lane_energy    (lane_energy),
    .lane_time      (lane_time),
    .lane_candidate (lane_candidate),
    .lane_nonzero   (lane_nonzero),
    .read_request   (read_request),
    .read_address   (read_address),
    .result_valid   (result_valid),
    .result_end     (result_end),
    .result_aborted (result_aborted),
    .result_row     (result_row),
    .result_frame   (result_frame),
    .result_sel     (result_sel),
    .result_pairs   (result_pairs),
    .result_count   (result_count),
    .result_odd     (result_odd),
    .result_sums    (result_sums),
    .result_energy  (result_energy),
    .result_time    (result_time)
  );

  wire [3:0]  issue_valid;
  wire [79:0] issue_sum;
  wire [63:0] issue_energy;
  wire [39:0] issue_time;
  wire [15:0] issue_column;
  wire [3:0]  issue_row;
  wire [7:0]  issue_frame;
  wire [31:0] issue_word;
  wire        issue_possible;
  wire        end_valid;
  wire        end_after;
  wire        end_sel;
  wire        end_aborted;
  wire        end_dropped;
  wire [3:0]  drop_count;

  clf_compact #(
    .N_CLASSIFIERS (4)
  ) compact (
    .clk             (clk),
    .core_rst_n      (core_rst_n),
    .scan_en         (1'b0),
    .result_valid    (result_valid),
    .result_end      (result_end),
    .result_aborted  (result_aborted),
    .result_row      (result_row),
    .result_frame    (result_frame),
    .result_sel      (result_sel),
    .result_pairs    (result_pairs),
    .result_count    (result_count),
    .result_odd      (result_odd),
    .result_sums     (result_sums),
    .result_energy   (result_energy),
    .result_time     (result_time),
    .background_word (32'd0),
    .issue_valid     (issue_valid),
    .issue_sum       (issue_sum),
    .issue_energy    (issue_energy),
    .issue_time      (issue_time),
    .issue_column    (issue_column),
    .issue_row       (issue_row),
    .issue_frame     (issue_frame),
    .issue_word      (issue_word),
    .issue_possible  (issue_possible),
    .end_valid       (end_valid),
    .end_after       (end_after),
    .end_sel         (end_sel),
    .end_aborted     (end_aborted),
    .end_dropped     (end_dropped),
    .drop_count      (drop_count)
  );

  // a row waiting in the seed queue
  always @(*) begin
    cover (compact.queue_busy);
  end

endmodule
