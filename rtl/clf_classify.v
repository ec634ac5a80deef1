module clf_classify (
  input  wire        clk,
  input  wire        core_rst_n,
  input  wire        scan_en,

  input  wire        issue_possible,
  input  wire        seed_valid,
  input  wire [19:0] cluster_sum,
  input  wire [15:0] seed_energy,
  input  wire [9:0]  seed_time,
  input  wire [3:0]  seed_row,
  input  wire [3:0]  seed_column,
  input  wire [31:0] background_word,

  output reg         record_valid,
  output reg  [31:0] record,
  output reg  [19:0] record_sum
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
  reg [12:0] product_3;
  reg [12:0] product_2;
  reg [12:0] product_1;
  reg [12:0] product_0;
  reg [15:0] energy_10;
  reg [30:0] fields_10;
  reg [19:0] sum_10;

  // unit region gate
  // issue_possible stands in for seed_valid, which comes through the whole
  // issue ranking and would be too late for the gate
  wire unit_clk;
  wire activity = ~core_rst_n | issue_possible | valid_9 | valid_10 | record_valid;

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

  // record energy, limits and the ratio product in four slices of the sum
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
      product_3 <= 13'd0;
      product_2 <= 13'd0;
      product_1 <= 13'd0;
      product_0 <= 13'd0;
      energy_10 <= 16'd0;
      fields_10 <= 31'd0;
      sum_10 <= 20'd0;
    end else begin
      valid_10 <= valid_9;
      if (valid_9) begin
        limits_met <= enable & energy_below & time_after;
        product_3 <= ratio_min * sum_9[19:15];
        product_2 <= ratio_min * sum_9[14:10];
        product_1 <= ratio_min * sum_9[9:5];
        product_0 <= ratio_min * sum_9[4:0];
        energy_10 <= energy_9;
        fields_10 <= {row_9, column_9, time_9, record_energy};
        sum_10 <= sum_9;
      end
    end
  end

  // seed fraction, flag and record
  // The slices are summed inside the compare, so that only its sign is
  // resolved. The cluster sum leaves unmasked and the output stage drops it for
  // a background cluster, which keeps the flag's fan-out off this path.
  wire [28:0] ratio_margin = {5'd0, energy_10, 8'd0} - {1'b0, product_3, 15'd0} - {6'd0, product_2, 10'd0}
                           - {11'd0, product_1, 5'd0} - {16'd0, product_0};
  wire        background = limits_met & ~ratio_margin[28];

  always @(posedge unit_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      record_valid <= 1'b0;
      record <= 32'd0;
      record_sum <= 20'd0;
    end else begin
      record_valid <= valid_10;
      if (valid_10) begin
        record <= {background, fields_10};
        record_sum <= sum_10;
      end
    end
  end

endmodule
