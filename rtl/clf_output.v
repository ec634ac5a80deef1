module clf_output #(
  parameter N_CLASSIFIERS = 4
) (
  input  wire                        clk,
  input  wire                        core_rst_n,
  input  wire                        scan_en,

  input  wire [7:0]                  issue_frame,
  input  wire                        issue_possible,
  input  wire                        end_valid,
  input  wire                        end_after,
  input  wire                        end_sel,
  input  wire                        end_aborted,
  input  wire                        end_dropped,
  input  wire [3:0]                  seed_drops,

  input  wire [N_CLASSIFIERS-1:0]    record_valid,
  input  wire [32*N_CLASSIFIERS-1:0] records,
  input  wire [20*N_CLASSIFIERS-1:0] record_sums,

  output reg  [1:0]                  link_rec_valid,
  output reg  [31:0]                 link_rec0,
  output reg  [31:0]                 link_rec1,
  output reg  [7:0]                  link_rec_frame0,
  output reg  [7:0]                  link_rec_frame1,
  output reg                         link_esum_valid,
  output reg  [25:0]                 link_esum,
  output reg  [1:0]                  link_esum_flags,
  output reg  [7:0]                  link_frame,

  output wire                        sum_sent,
  output wire                        sum_sent_sel,
  output reg  [3:0]                  drop_events
);

  integer j;
  integer a;
  integer w;
  integer m;
  genvar  slot;

  // frame context beside the classifier pipeline
  // A stage moves only while a possible issue or a frame end enters it, or
  // while its own marks clear.
  reg [12:0] context_10;
  reg [12:0] context_11;
  reg [12:0] context_12;
  reg        issued_10;
  reg        issued_11;

  wire moving_10 = issue_possible | end_valid | issued_10 | context_10[4];
  wire moving_11 = issued_10 | context_10[4] | issued_11 | context_11[4];
  wire moving_12 = issued_11 | context_11[4] | context_12[4];

  always @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      context_10 <= 13'd0;
      issued_10 <= 1'b0;
    end else if (moving_10) begin
      context_10 <= {issue_frame, end_valid, end_valid & end_after, end_sel, end_aborted, end_dropped};
      issued_10 <= issue_possible;
    end
  end

  always @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      context_11 <= 13'd0;
      issued_11 <= 1'b0;
    end else if (moving_11) begin
      context_11 <= context_10;
      issued_11 <= issued_10;
    end
  end

  always @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      context_12 <= 13'd0;
    end else if (moving_12) begin
      context_12 <= context_11;
    end
  end

  wire [7:0] record_frame = context_12[12:5];
  wire       frame_end = context_12[4];
  wire       end_includes = context_12[3];
  wire       frame_sel = context_12[2];
  wire       frame_aborted = context_12[1];
  wire       frame_dropped = context_12[0];

  // record FIFO
  localparam BANKS = (N_CLASSIFIERS > 4) ? 8 : 4;
  localparam BANK_BITS = (N_CLASSIFIERS > 4) ? 3 : 2;

  reg [31:0] fifo_record [0:15];
  reg [7:0]  fifo_frame [0:15];
  reg [3:0]  head;
  reg [3:0]  tail;
  reg [4:0]  count;

  wire [4:0] reads = (count > 5'd1) ? 5'd2 : count;

  // room for each record slot in this cycle, registered from the count
  reg  [N_CLASSIFIERS-1:0] room;
  wire [N_CLASSIFIERS-1:0] accepted = record_valid & room;

  reg [4:0]  writes;
  reg [4:0]  arrivals;

  always @(*) begin
    writes = 5'd0;
    arrivals = 5'd0;
    for (j = 0; j < N_CLASSIFIERS; j = j + 1) begin
      writes = writes + {4'd0, accepted[j]};
      arrivals = arrivals + {4'd0, record_valid[j]};
    end
  end

  wire [4:0] next_count = count + writes - reads;
  wire [N_CLASSIFIERS-1:0] next_room;

  generate
    for (slot = 0; slot < N_CLASSIFIERS; slot = slot + 1) begin : slots
      assign next_room[slot] = {1'b0, next_count} + slot < 6'd16;
    end
  endgenerate

  // the accepted sums of unmarked clusters form one adder tree with the
  // running frame sum
  wire       end_before = frame_end & ~end_includes;
  reg [25:0] frame_sum;
  reg [25:0] accumulated;

  always @(*) begin
    accumulated = end_before ? 26'd0 : frame_sum;
    for (a = 0; a < N_CLASSIFIERS; a = a + 1) begin
      accumulated = accumulated + {6'd0, (accepted[a] & ~records[32*a+31]) ? record_sums[20*a +: 20] : 20'd0};
    end
  end

  wire [4:0] record_drops = arrivals - writes;
  wire       record_drop_now = record_drops != 5'd0;

  // output region gate
  reg        output_dropped;
  reg [7:0]  sum_counter;
  wire       output_clk;
  wire       activity = ~core_rst_n | (record_valid != {N_CLASSIFIERS{1'b0}}) | frame_end | (count != 5'd0)
                      | (link_rec_valid != 2'b00) | link_esum_valid | (seed_drops != 4'd0) | (drop_events != 4'd0);

  clf_clock_gate output_gate (
    .clk         (clk),
    .enable      (activity),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  // consecutive records land in different banks, so each bank takes its
  // record through one rotation instead of a multiplexer per entry
  reg [31:0]          rotated [0:BANKS-1];
  reg [BANK_BITS-1:0] offset;
  reg [15:0]          write_enable;
  reg [3:0]           distance;

  always @(*) begin
    for (m = 0; m < BANKS; m = m + 1) begin
      rotated[m] = 32'd0;
      offset = m[BANK_BITS-1:0] - tail[BANK_BITS-1:0];
      for (w = 0; w < N_CLASSIFIERS; w = w + 1) begin
        if (offset == w[BANK_BITS-1:0]) begin
          rotated[m] = records[32*w +: 32];
        end
      end
    end
  end

  always @(*) begin
    for (w = 0; w < 16; w = w + 1) begin
      distance = w[3:0] - tail;
      write_enable[w] = {1'b0, distance} < writes;
    end
  end

  generate
    for (slot = 0; slot < 16; slot = slot + 1) begin : fifo
      always @(posedge output_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
          fifo_record[slot] <= 32'd0;
          fifo_frame[slot] <= 8'd0;
        end else if (write_enable[slot]) begin
          fifo_record[slot] <= rotated[slot % BANKS];
          fifo_frame[slot] <= record_frame;
        end
      end
    end
  endgenerate

  always @(posedge output_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      room <= {N_CLASSIFIERS{1'b1}};
    end else begin
      room <= next_room;
    end
  end

  always @(posedge output_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      head <= 4'd0;
      tail <= 4'd0;
      count <= 5'd0;
    end else begin
      head <= head + reads[3:0];
      tail <= tail + writes[3:0];
      count <= next_count;
    end
  end

  // two records a cycle to the link, zero when not valid
  // the head and the entry after it always sit in opposite halves
  wire [2:0] odd_row = head[3:1];
  wire [2:0] even_row = head[3:1] + {2'd0, head[0]};
  wire [31:0] even_record = fifo_record[{even_row, 1'b0}];
  wire [31:0] odd_record = fifo_record[{odd_row, 1'b1}];
  wire [7:0]  even_frame = fifo_frame[{even_row, 1'b0}];
  wire [7:0]  odd_frame = fifo_frame[{odd_row, 1'b1}];

  always @(posedge output_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      link_rec_valid <= 2'b00;
      link_rec0 <= 32'd0;
      link_rec1 <= 32'd0;
      link_rec_frame0 <= 8'd0;
      link_rec_frame1 <= 8'd0;
    end else begin
      link_rec_valid <= {reads[1], reads != 5'd0};
      link_rec0 <= (reads != 5'd0) ? (head[0] ? odd_record : even_record) : 32'd0;
      link_rec_frame0 <= (reads != 5'd0) ? (head[0] ? odd_frame : even_frame) : 8'd0;
      link_rec1 <= reads[1] ? (head[0] ? even_record : odd_record) : 32'd0;
      link_rec_frame1 <= reads[1] ? (head[0] ? even_frame : odd_frame) : 8'd0;
    end
  end

  // frame sum
  // the sum register takes the frame's last contributions in the same cycle,
  // so the sum leaves one edge after its last records are classified
  always @(posedge output_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      frame_sum <= 26'd0;
      output_dropped <= 1'b0;
      sum_counter <= 8'd0;
      link_esum_valid <= 1'b0;
      link_esum <= 26'd0;
      link_esum_flags <= 2'b00;
      link_frame <= 8'd0;
      drop_events <= 4'd0;
    end else begin
      link_esum_valid <= frame_end;
      if (frame_end) begin
        sum_counter <= sum_counter + 8'd1;
        link_frame <= sum_counter;
      end else begin
        link_frame <= 8'd0;
      end

      if (frame_end & end_includes) begin
        link_esum <= accumulated;
        link_esum_flags <= {frame_dropped | output_dropped | record_drop_now, frame_aborted};
        frame_sum <= 26'd0;
        output_dropped <= 1'b0;
      end else if (frame_end) begin
        link_esum <= frame_sum;
        link_esum_flags <= {frame_dropped | output_dropped, frame_aborted};
        frame_sum <= accumulated;
        output_dropped <= record_drop_now;
      end else begin
        link_esum <= 26'd0;
        link_esum_flags <= 2'b00;
        frame_sum <= accumulated;
        output_dropped <= output_dropped | record_drop_now;
      end

      drop_events <= seed_drops + record_drops[3:0];
    end
  end

  reg sent_sel;

  always @(posedge output_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      sent_sel <= 1'b0;
    end else if (frame_end) begin
      sent_sel <= frame_sel;
    end
  end

  assign sum_sent = link_esum_valid;
  assign sum_sent_sel = sent_sel;

endmodule
