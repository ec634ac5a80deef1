module clf_classify (
  input  wire        clk,
  input  wire        core_rst_n,
  input  wire        scan_en,

  input  wire        seed_valid,
  input  wire [19:0] cluster_sum,
  input  wire [15:0] seed_energy,
  input  wire [9:0]  seed_time,
  input  wire [3:0]  seed_row,
  input  wire [3:0]  seed_column,
  input  wire [31:0] background_word,

  output reg         record_valid,
  output reg  [31:0] record,
  output reg  [19:0] clean_sum
);

  reg        valid_9;
  reg [19:0] sum_9;
  reg [15:0] energy_9;
  reg [9:0]  time_9;
  reg [3:0]  row_9;
  reg [3:0]  column_9;
  reg [31:0] word;
  reg        valid_10;
  reg        limits_met;
  reg [17:0] product_high;
  reg [17:0] product_low;
  reg [15:0] energy_10;
  reg [30:0] fields_10;
  reg [19:0] sum_10;

  // unit region gate
  wire unit_clk;
  wire activity = ~core_rst_n | seed_valid | valid_9 | valid_10 | record_valid;

  clf_clock_gate unit_gate (
    .clk         (clk),
    .enable      (activity),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // seed and its background word
  always @(posedge unit_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      valid_9 <= 1'b0;
      sum_9 <= 20'd0;
      energy_9 <= 16'd0;
      time_9 <= 10'd0;
      row_9 <= 4'd0;
      column_9 <= 4'd0;
      word <= 32'd0;
    end else begin
      valid_9 <= seed_valid;
      if (seed_valid) begin
        sum_9 <= cluster_sum;
        energy_9 <= seed_energy;
        time_9 <= seed_time;
        row_9 <= seed_row;
        column_9 <= seed_column;
        word <= background_word;
      end
    end
  end

  // record energy, limits and the first half of the ratio product
  wire [12:0] energy_limit = word[12:0];
  wire [7:0]  ratio_min = word[20:13];
  wire [9:0]  time_min = word[30:21];
  wire        enable = word[31];
  wire [12:0] record_energy = sum_9[19] ? 13'h1fff : sum_9[18:6];
  wire        energy_below = record_energy < energy_limit;

  // signed compare with the sign bits inverted
  wire        time_after = {~time_9[9], time_9[8:0]} >= {~time_min[9], time_min[8:0]};

  always @(posedge unit_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      valid_10 <= 1'b0;
      limits_met <= 1'b0;
      product_high <= 18'd0;
      product_low <= 18'd0;
      energy_10 <= 16'd0;
      fields_10 <= 31'd0;
      sum_10 <= 20'd0;
    end else begin
      valid_10 <= valid_9;
      if (valid_9) begin
        limits_met <= enable & energy_below & time_after;
        product_high <= ratio_min * sum_9[19:10];
        product_low <= ratio_min * sum_9[9:0];
        energy_10 <= energy_9;
        fields_10 <= {row_9, column_9, time_9, record_energy};
        sum_10 <= sum_9;
      end
    end
  end

  // seed fraction, flag, record and clean sum
  wire [27:0] ratio_product = {product_high, 10'd0} + {10'd0, product_low};
  wire        background = limits_met & ({4'd0, energy_10, 8'd0} >= ratio_product);

  always @(posedge unit_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      record_valid <= 1'b0;
      record <= 32'd0;
      clean_sum <= 20'd0;
    end else begin
      record_valid <= valid_10;
      if (valid_10) begin
        record <= {background, fields_10};
        clean_sum <= background ? 20'd0 : sum_10;
      end
    end
  end

endmodule
