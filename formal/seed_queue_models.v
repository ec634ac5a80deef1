module seed_queue_clock (
  output reg clk
);

  initial clk = 1'b0;

  always @($global_clock) begin
    clk <= ~clk;
  end

endmodule

module seed_queue_reset (
  input wire core_rst_n
);

  initial assume (!core_rst_n);

endmodule

module seed_queue_settings (
  output wire        run,
  output wire [15:0] crystal_thr,
  output wire [15:0] seed_thr
);

  (* anyconst *) reg        run_value;
  (* anyconst *) reg [15:0] crystal_value;
  (* anyconst *) reg [15:0] seed_value;

  assign run = run_value;
  assign crystal_thr = crystal_value;
  assign seed_thr = seed_value;

endmodule

// bank with any contents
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

  (* anyseq *) reg [31:0] word;

  assign A_DOUT = word;

endmodule
