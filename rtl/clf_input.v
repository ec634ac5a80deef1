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
  output reg          crystal_valid,
  output reg  [4:0]   crystal_index,
  output reg  [2:0]   frame_phase,
  output reg  [3:0]   frame_turn,
  output reg  [7:0]   frame_number,
  output reg          frame_abort,
  output reg          frame_sel
);

  reg       in_progress;
  reg [4:0] received;
  reg [6:0] quiet_cycles;
  reg [7:0] frame_counter;

  // frame control at the pins
  wire start = xtal_valid & xtal_frame_start & run;
  wire timeout = in_progress & ~run & quiet_cycles[6];
  wire take = xtal_valid & in_progress & ~start & ~timeout;
  wire last = take & (received == 5'd31);

  always @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      in_progress <= 1'b0;
      received <= 5'd0;
      quiet_cycles <= 7'd0;
      frame_counter <= 8'd0;
    end else begin
      if (start) begin
        in_progress <= 1'b1;
      end else if (last | timeout) begin
        in_progress <= 1'b0;
      end

      if (start) begin
        received <= 5'd1;
      end else if (take) begin
        received <= received + 5'd1;
      end

      if (start | take | ~in_progress) begin
        quiet_cycles <= 7'd0;
      end else if (~quiet_cycles[6]) begin
        quiet_cycles <= quiet_cycles + 7'd1;
      end

      if (start) begin
        frame_counter <= frame_counter + 8'd1;
      end
    end
  end

  assign next_frame_number = frame_counter;

  // input registers
  // they load on the valid pin alone, which keeps the frame control out of
  // the 3.6 ns input budget
  always @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      crystal_data <= 192'd0;
    end else if (xtal_valid) begin
      crystal_data <= xtal_data;
    end
  end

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
      crystal_valid <= start | take;
      if (start) begin
        crystal_index <= 5'd0;
        frame_phase <= inj_phase;
        frame_turn <= inj_turn;
        frame_number <= frame_counter;
      end else if (take) begin
        crystal_index <= received;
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
