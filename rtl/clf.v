module clf #(
  parameter N_CLASSIFIERS = 4
) (
  input  wire         clk,
  input  wire         aclk,
  input  wire         rst_n,
  input  wire         aresetn,

  input  wire [191:0] xtal_data,
  input  wire         xtal_valid,
  input  wire         xtal_frame_start,
  input  wire [2:0]   inj_phase,
  input  wire [3:0]   inj_turn,

  input  wire [13:0]  s_axi_awaddr,
  input  wire         s_axi_awvalid,
  output wire         s_axi_awready,
  input  wire [31:0]  s_axi_wdata,
  input  wire [3:0]   s_axi_wstrb,
  input  wire         s_axi_wvalid,
  output wire         s_axi_wready,
  output wire [1:0]   s_axi_bresp,
  output wire         s_axi_bvalid,
  input  wire         s_axi_bready,
  input  wire [13:0]  s_axi_araddr,
  input  wire         s_axi_arvalid,
  output wire         s_axi_arready,
  output wire [31:0]  s_axi_rdata,
  output wire [1:0]   s_axi_rresp,
  output wire         s_axi_rvalid,
  input  wire         s_axi_rready,

  output wire [1:0]   link_rec_valid,
  output wire [31:0]  link_rec0,
  output wire [31:0]  link_rec1,
  output wire [7:0]   link_rec_frame0,
  output wire [7:0]   link_rec_frame1,
  output wire         link_esum_valid,
  output wire [25:0]  link_esum,
  output wire [1:0]   link_esum_flags,
  output wire [7:0]   link_frame,

  input  wire         scan_en,
  input  wire         test_mode,
  input  wire [7:0]   scan_in,
  output wire [7:0]   scan_out
);

  genvar lane;
  genvar unit;

  // resets and the AXI side
  wire core_rst_sync_n;
  wire axi_rst_sync_n;
  wire core_rst_n;

  clf_reset reset (
    .clk             (clk),
    .aclk            (aclk),
    .rst_n           (rst_n),
    .aresetn         (aresetn),
    .test_mode       (test_mode),
    .core_rst_sync_n (core_rst_sync_n),
    .axi_rst_sync_n  (axi_rst_sync_n)
  );

  wire        req_toggle;
  wire        req_write;
  wire [11:0] req_addr;
  wire [31:0] req_wdata;
  wire [3:0]  req_wstrb;
  wire        ack_toggle;
  wire        ack_error;
  wire [31:0] ack_rdata;
  wire        core_link_reset;
  wire        core_link_cleared;
  wire        axi_link_reset;
  wire        axi_link_cleared;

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

  // registers and settings
  wire        bank_req;
  wire        bank_write;
  wire [3:0]  bank_sel;
  wire [7:0]  bank_addr;
  wire [31:0] bank_wdata;
  wire [3:0]  bank_wstrb;
  wire        bank_done;
  wire [31:0] bank_rdata;
  wire        run;
  wire [15:0] crystal_thr_0;
  wire [15:0] crystal_thr_1;
  wire [15:0] seed_thr_0;
  wire [15:0] seed_thr_1;
  wire        settings_sel;
  wire        banks_idle;
  wire        frame_accepted;
  wire        sum_sent;
  wire        sum_sent_sel;
  wire        abort_event;
  wire [3:0]  drop_events;
  wire [7:0]  next_frame_number;

  clf_regs regs (
    .clk               (clk),
    .core_rst_sync_n   (core_rst_sync_n),
    .test_mode         (test_mode),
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
    .run               (run),
    .crystal_thr_0     (crystal_thr_0),
    .crystal_thr_1     (crystal_thr_1),
    .seed_thr_0        (seed_thr_0),
    .seed_thr_1        (seed_thr_1),
    .settings_sel      (settings_sel),
    .banks_idle        (banks_idle),
    .frame_accepted    (frame_accepted),
    .sum_sent          (sum_sent),
    .sum_sent_sel      (sum_sent_sel),
    .abort_event       (abort_event),
    .drop_events       (drop_events),
    .next_frame_number (next_frame_number)
  );

  // memory access engine
  wire [7:0]   mem_addr;
  wire [31:0]  mem_din;
  wire [31:0]  mem_bm;
  wire [8:0]   mem_men;
  wire [8:0]   mem_wen;
  wire [8:0]   mem_ren;
  wire [287:0] bank_dout;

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
    .mem_addr   (mem_addr),
    .mem_din    (mem_din),
    .mem_bm     (mem_bm),
    .mem_men    (mem_men),
    .mem_wen    (mem_wen),
    .mem_ren    (mem_ren),
    .bank_dout  (bank_dout)
  );

  // input registers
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

  // calibration lanes
  wire [127:0] lane_energy;
  wire [79:0]  lane_time;
  wire [7:0]   lane_candidate;
  wire [7:0]   lane_nonzero;

  generate
    for (lane = 0; lane < 8; lane = lane + 1) begin : lanes
      clf_lane calibration (
        .clk               (clk),
        .core_rst_n        (core_rst_n),
        .scan_en           (scan_en),
        .crystal_index     (crystal_index),
        .frame_phase       (frame_phase),
        .crystal           (crystal_data[24*lane +: 24]),
        .crystal_live      (crystal_live[lane]),
        .frame_sel         (frame_sel),
        .crystal_thr_0     (crystal_thr_0),
        .crystal_thr_1     (crystal_thr_1),
        .seed_thr_0        (seed_thr_0),
        .seed_thr_1        (seed_thr_1),
        .banks_idle        (banks_idle),
        .mem_addr          (mem_addr),
        .mem_din           (mem_din),
        .mem_bm            (mem_bm),
        .mem_men           (mem_men[lane]),
        .mem_wen           (mem_wen[lane]),
        .mem_ren           (mem_ren[lane]),
        .bank_dout         (bank_dout[32*lane +: 32]),
        .calibrated_energy (lane_energy[16*lane +: 16]),
        .corrected_time    (lane_time[10*lane +: 10]),
        .seed_candidate    (lane_candidate[lane]),
        .energy_nonzero    (lane_nonzero[lane])
      );
    end
  endgenerate

  // clustering and the background table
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
    .scan_en        (scan_en),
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

  clf_background background (
    .clk          (clk),
    .core_rst_n   (core_rst_n),
    .scan_en      (scan_en),
    .read_request (read_request),
    .read_address (read_address),
    .banks_idle   (banks_idle),
    .mem_addr     (mem_addr),
    .mem_din      (mem_din),
    .mem_bm       (mem_bm),
    .mem_men      (mem_men[8]),
    .mem_wen      (mem_wen[8]),
    .mem_ren      (mem_ren[8]),
    .bank_dout    (bank_dout[287:256])
  );

  // compaction and seed queue
  wire [N_CLASSIFIERS-1:0]    issue_valid;
  wire [20*N_CLASSIFIERS-1:0] issue_sum;
  wire [16*N_CLASSIFIERS-1:0] issue_energy;
  wire [10*N_CLASSIFIERS-1:0] issue_time;
  wire [4*N_CLASSIFIERS-1:0]  issue_column;
  wire [3:0]                  issue_row;
  wire [7:0]                  issue_frame;
  wire [31:0]                 issue_word;
  wire                        issue_possible;
  wire                        end_valid;
  wire                        end_after;
  wire                        end_sel;
  wire                        end_aborted;
  wire                        end_dropped;
  wire [3:0]                  seed_drops;

  clf_compact #(
    .N_CLASSIFIERS (N_CLASSIFIERS)
  ) compact (
    .clk             (clk),
    .core_rst_n      (core_rst_n),
    .scan_en         (scan_en),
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
    .background_word (bank_dout[287:256]),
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
    .drop_count      (seed_drops)
  );

  // classifiers
  wire [N_CLASSIFIERS-1:0]    record_valid;
  wire [32*N_CLASSIFIERS-1:0] records;
  wire [20*N_CLASSIFIERS-1:0] record_sums;

  generate
    for (unit = 0; unit < N_CLASSIFIERS; unit = unit + 1) begin : classifiers
      clf_classify classifier (
        .clk             (clk),
        .core_rst_n      (core_rst_n),
        .scan_en         (scan_en),
        .issue_possible  (issue_possible),
        .seed_valid      (issue_valid[unit]),
        .cluster_sum     (issue_sum[20*unit +: 20]),
        .seed_energy     (issue_energy[16*unit +: 16]),
        .seed_time       (issue_time[10*unit +: 10]),
        .seed_row        (issue_row),
        .seed_column     (issue_column[4*unit +: 4]),
        .background_word (issue_word),
        .record_valid    (record_valid[unit]),
        .record          (records[32*unit +: 32]),
        .record_sum      (record_sums[20*unit +: 20])
      );
    end
  endgenerate

  // record FIFO, frame sum and the link
  clf_output #(
    .N_CLASSIFIERS (N_CLASSIFIERS)
  ) output_stage (
    .clk             (clk),
    .core_rst_n      (core_rst_n),
    .scan_en         (scan_en),
    .issue_frame     (issue_frame),
    .issue_possible  (issue_possible),
    .end_valid       (end_valid),
    .end_after       (end_after),
    .end_sel         (end_sel),
    .end_aborted     (end_aborted),
    .end_dropped     (end_dropped),
    .seed_drops      (seed_drops),
    .record_valid    (record_valid),
    .records         (records),
    .record_sums     (record_sums),
    .link_rec_valid  (link_rec_valid),
    .link_rec0       (link_rec0),
    .link_rec1       (link_rec1),
    .link_rec_frame0 (link_rec_frame0),
    .link_rec_frame1 (link_rec_frame1),
    .link_esum_valid (link_esum_valid),
    .link_esum       (link_esum),
    .link_esum_flags (link_esum_flags),
    .link_frame      (link_frame),
    .sum_sent        (sum_sent),
    .sum_sent_sel    (sum_sent_sel),
    .drop_events     (drop_events)
  );

  // scan chains are stitched after synthesis
  assign scan_out = 8'd0;

endmodule
