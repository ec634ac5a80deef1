module clf_window (
  input  wire [15:0] above_left,
  input  wire [15:0] above,
  input  wire [15:0] above_right,
  input  wire [15:0] center_left,
  input  wire [15:0] center,
  input  wire [15:0] below_left,
  input  wire [15:0] below,
  input  wire [15:0] below_right,
  input  wire [15:0] below_masked,
  input  wire        below_zero,
  input  wire        candidate,
  input  wire        right_greater,

  output wire        greater_than_left,
  output wire        seed,
  output wire [17:0] column_sum
);

  // strictly greater than the earlier neighbours
  assign greater_than_left = center > center_left;
  wire above_clear = (center > above_left) & (center > above) & (center > above_right);

  // at least equal to the later ones, sharing the right neighbour's compare
  wire below_clear = below_zero | ((center >= below_left) & (center >= below) & (center >= below_right));

  assign seed = candidate & above_clear & greater_than_left & ~right_greater & below_clear;
  assign column_sum = {2'b00, above} + {2'b00, center} + {2'b00, below_masked};

endmodule
