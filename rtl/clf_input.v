module clf_input (
  input  wire         clk,
  input  wire         core_rst_n,

  input  wire [191:0] xtal_data,
  input  wire         xtal_valid,
  input  wire         xtal_frame_start,
  input  wire [2:0]   inj_phase,
  input  wire [3:0]   inj_turn,

  input  wire         run,
  input  wire         settings_sel,
  output reg          frame_accepted,
  output wire         abort_event,
  output wire [7:0]   next_frame_number,

  output reg  [191:0] crystal_data,
  output reg  [7:0]   crystal_live,
  output reg          crystal_valid,
  output reg  [4:0]   crystal_index,
  output reg  [2:0]   frame_phase,
  output reg  [3:0]   frame_turn,
  output reg  [7:0]   frame_number,
  output reg          frame_abort,
  output reg          frame_sel
);

  reg       in_progress;
  reg [6:0] quiet_cycles;
  reg [7:0] frame_counter;

  // frame control at the pins
  // Every term that does not depend on the pins is formed from registers
  // first, because the pins arrive 3.6 ns into the cycle.
  wire timeout = in_progress & ~run & quiet_cycles[6];
  wire continuing = in_progress & ~timeout;
  wire start = xtal_valid & xtal_frame_start & run;
  wire accept = xtal_valid & ((xtal_frame_start & run) | continuing);
  wire take = accept & ~start;

  // the take that carries crystal 31 ends the frame
  wire last = take & (crystal_index == 5'd30);

  always @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      in_progress <= 1'b0;
      frame_counter <= 8'd0;
    end else begin
      if (start) begin
        in_progress <= 1'b1;
      end else if (last | timeout) begin
        in_progress <= 1'b0;
      end

      if (start) begin
        frame_counter <= frame_counter + 8'd1;
      end
    end
  end

  // quiet cycles of a running frame
  // the count is clocked only when it changes, which keeps it still during a
  // stream of frames
  wire quiet_clear = ~in_progress | (xtal_valid & ~timeout);

  always @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      quiet_cycles <= 7'd0;
    end else if (quiet_clear) begin
      if (quiet_cycles != 7'd0) begin
        quiet_cycles <= 7'd0;
      end
    end else if (~quiet_cycles[6]) begin
      quiet_cycles <= quiet_cycles + 7'd1;
    end
  end

  assign next_frame_number = frame_counter;

  // input registers
  // A lane loads only a crystal with non-zero energy, which leaves the
  // registers still during null frames. The load depends on the pins alone,
  // to keep the frame control out of the 3.6 ns input budget. The lane tests
  // the registered live flag rather than the stale register, and takes it
  // straight into its region gate.
  genvar lane;

  generate
    for (lane = 0; lane < 8; lane = lane + 1) begin : lanes
      wire nonzero = xtal_data[24*lane +: 14] != 14'd0;

      always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
          crystal_live[lane] <= 1'b0;
        end else begin
          crystal_live[lane] <= accept & nonzero;
        end
      end

      always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
          crystal_data[24*lane +: 24] <= 24'd0;
        end else if (xtal_valid & nonzero) begin
          crystal_data[24*lane +: 24] <= xtal_data[24*lane +: 24];
        end
      end
    end
  endgenerate

  always @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      crystal_valid <= 1'b0;
      crystal_index <= 5'd0;
      frame_phase <= 3'd0;
      frame_turn <= 4'd0;
      frame_number <= 8'd0;
      frame_abort <= 1'b0;
      frame_accepted <= 1'b0;
    end else begin
      crystal_valid <= accept;
      if (start) begin
        crystal_index <= 5'd0;
        frame_phase <= inj_phase;
        frame_turn <= inj_turn;
        frame_number <= frame_counter;
      end else if (take) begin
        crystal_index <= crystal_index + 5'd1;
      end
      frame_abort <= (start & in_progress) | timeout;
      frame_accepted <= start;
    end
  end

  assign abort_event = frame_abort;

  // the settings copy is taken in the cycle that frame_accepted is high, so
  // frame_sel lines up with the second stage of the frame's first crystals
  always @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      frame_sel <= 1'b0;
    end else if (frame_accepted) begin
      frame_sel <= settings_sel;
    end
  end

endmodule
