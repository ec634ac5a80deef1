module clf_lane (
  input  wire        clk,
  input  wire        core_rst_n,
  input  wire        scan_en,

  input  wire [4:0]  crystal_index,
  input  wire [2:0]  frame_phase,
  input  wire [23:0] crystal,
  input  wire        crystal_live,
  input  wire        frame_sel,

  input  wire [15:0] crystal_thr_0,
  input  wire [15:0] crystal_thr_1,
  input  wire [15:0] seed_thr_0,
  input  wire [15:0] seed_thr_1,

  input  wire        banks_idle,
  input  wire [7:0]  mem_addr,
  input  wire [31:0] mem_din,
  input  wire [31:0] mem_bm,
  input  wire        mem_men,
  input  wire        mem_wen,
  input  wire        mem_ren,
  output wire [31:0] bank_dout,

  output wire [15:0] calibrated_energy,
  output reg  [9:0]  corrected_time,
  output reg         seed_candidate,
  output reg         energy_nonzero
);

  wire        lane_clk;
  wire [31:0] memory_word;

  reg         live_2;
  reg         live_3;
  reg         live_4;
  reg         live_5;
  reg         read_pending;
  reg  [23:0] crystal_2;
  reg  [23:0] crystal_3;
  reg         sel_3;
  reg         sel_4;
  reg  [31:0] read_word;
  reg  [17:0] product_high;
  reg  [17:0] product_middle;
  reg  [17:0] product_low;
  reg         in_window;
  reg  [9:0]  time_4;
  reg  [15:0] energy_5;

  // bank access, owner multiplexer after the shared memctl register
  wire live_1 = crystal_live;
  wire memory_enable = live_1 | mem_men;
  wire read_enable = live_1 | mem_ren;
  wire [7:0] address = banks_idle ? mem_addr : {frame_phase, crystal_index};

  clf_sram_256x32 bank (
    .clk           (clk),
    .memory_enable (memory_enable),
    .write_enable  (mem_wen),
    .read_enable   (read_enable),
    .address       (address),
    .write_data    (mem_din),
    .write_mask    (mem_bm),
    .read_data     (memory_word)
  );

  // lane region gate
  // The gates stay open while the core reset is held, so that every flop
  // behind them sees a clock edge in reset, also in a simulation that starts
  // with core_rst_n already low. The live flag comes from the input registers
  // at the west edge and joins the enable after the lane's own terms.
  wire lane_busy = ~core_rst_n | live_2 | live_3 | live_4 | live_5 | read_pending | (mem_men & mem_ren);
  wire activity = live_1 | lane_busy;

  clf_clock_gate lane_gate (
    .clk         (clk),
    .enable      (activity),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  // read register at the bank pins
  // the word is taken through its own clock gate rather than an enable, so
  // that nothing sits between A_DOUT and the flop
  wire read_clk;

  clf_clock_gate read_gate (
    .clk         (clk),
    .enable      (read_pending | ~core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always @(posedge lane_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= memory_enable & read_enable;
    end
  end

  always @(posedge read_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_word <= 32'd0;
    end else begin
      read_word <= memory_word;
    end
  end

  assign bank_dout = read_word;

  // crystal beside the bank access
  always @(posedge lane_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      live_2 <= 1'b0;
      live_3 <= 1'b0;
      crystal_2 <= 24'd0;
      crystal_3 <= 24'd0;
      sel_3 <= 1'b0;
    end else begin
      live_2 <= live_1;
      live_3 <= live_2;
      crystal_2 <= crystal;
      crystal_3 <= crystal_2;
      sel_3 <= frame_sel;
    end
  end

  // time correction, window and the gain multiply in three slices
  wire [13:0] energy_3 = crystal_3[13:0];
  wire [9:0]  time_3 = crystal_3[23:14];
  wire [11:0] gain = read_word[11:0];
  wire [9:0]  offset = read_word[21:12];
  wire [8:0]  window = read_word[30:22];
  wire [10:0] difference = {1'b0, time_3} - {1'b0, offset};
  wire [10:0] magnitude = difference[10] ? (11'd0 - difference) : difference;

  // The gain is taken in radix-4 digits, each selecting 0, E, 2E or 3E, which
  // halves the rows behind the read word. 3E is formed while the read word
  // travels from the bank pins.
  wire [15:0] single = {2'b00, energy_3};
  wire [15:0] triple = single + {1'b0, energy_3, 1'b0};
  wire [17:0] partial_high = {2'b00, multiple(gain[9:8], single, triple)} + {multiple(gain[11:10], single, triple), 2'b00};
  wire [17:0] partial_middle = {2'b00, multiple(gain[5:4], single, triple)} + {multiple(gain[7:6], single, triple), 2'b00};
  wire [17:0] partial_low = {2'b00, multiple(gain[1:0], single, triple)} + {multiple(gain[3:2], single, triple), 2'b00};

  function [15:0] multiple;
    input [1:0]  digit;
    input [15:0] once;
    input [15:0] thrice;
    case (digit)
      2'd0: multiple = 16'd0;
      2'd1: multiple = once;
      2'd2: multiple = {once[14:0], 1'b0};
      default: multiple = thrice;
    endcase
  endfunction

  always @(posedge lane_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      live_4 <= 1'b0;
      sel_4 <= 1'b0;
      product_high <= 18'd0;
      product_middle <= 18'd0;
      product_low <= 18'd0;
      in_window <= 1'b0;
      time_4 <= 10'd0;
    end else begin
      live_4 <= live_3;
      sel_4 <= sel_3;
      product_high <= partial_high;
      product_middle <= partial_middle;
      product_low <= partial_low;
      in_window <= magnitude <= {2'b00, window};
      time_4 <= difference[9:0];
    end
  end

  // sum of the slices and the thresholds
  // The energy is registered unmasked and zeroed on its way to the cluster by
  // energy_nonzero, which takes the threshold compare and its fan-out off the
  // adder path.
  wire [25:0] product = {product_high, 8'd0} + {4'd0, product_middle, 4'd0} + {8'd0, product_low};
  wire [15:0] energy = product[25:10];
  wire [15:0] crystal_thr = sel_4 ? crystal_thr_1 : crystal_thr_0;
  wire [15:0] seed_thr = sel_4 ? seed_thr_1 : seed_thr_0;
  wire keep = live_4 & in_window & (energy >= crystal_thr);

  always @(posedge lane_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      live_5 <= 1'b0;
      energy_5 <= 16'd0;
      corrected_time <= 10'd0;
      seed_candidate <= 1'b0;
      energy_nonzero <= 1'b0;
    end else begin
      live_5 <= live_4;
      energy_5 <= energy;
      corrected_time <= time_4;
      seed_candidate <= keep & (energy >= seed_thr) & (energy != 16'd0);
      energy_nonzero <= keep & (energy != 16'd0);
    end
  end

  assign calibrated_energy = energy_nonzero ? energy_5 : 16'd0;

endmodule
