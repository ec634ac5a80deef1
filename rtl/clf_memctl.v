module clf_memctl (
  input  wire         clk,
  input  wire         core_rst_n,
  input  wire         bank_req,
  input  wire         bank_write,
  input  wire [3:0]   bank_sel,
  input  wire [7:0]   bank_addr,
  input  wire [31:0]  bank_wdata,
  input  wire [3:0]   bank_wstrb,
  output reg          bank_done,
  output reg  [31:0]  bank_rdata,
  output reg  [7:0]   mem_addr,
  output reg  [31:0]  mem_din,
  output reg  [31:0]  mem_bm,
  output reg  [8:0]   mem_men,
  output reg  [8:0]   mem_wen,
  output reg  [8:0]   mem_ren,
  input  wire [287:0] bank_dout
);

  reg [3:0] access_bank;
  reg       access_sampled;
  reg       access_captured;

  wire [8:0] bank_select = 9'd1 << bank_sel;
  wire [8:0] bank_request = bank_req ? bank_select : 9'd0;
  wire [31:0] byte_mask = {{8{bank_wstrb[3]}}, {8{bank_wstrb[2]}}, {8{bank_wstrb[1]}}, {8{bank_wstrb[0]}}};
  wire [31:0] bank_word = bank_dout[32 * access_bank +: 32];

  // shared address, data and mask
  // one register set drives all nine banks, so that the bank input hold is
  // padded once, ahead of the fan-out
  always @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      mem_addr <= 8'd0;
      mem_din <= 32'd0;
      mem_bm <= 32'd0;
      access_bank <= 4'd0;
    end else if (bank_req) begin
      mem_addr <= bank_addr;
      mem_din <= bank_wdata;
      mem_bm <= byte_mask;
      access_bank <= bank_sel;
    end
  end

  // bank enables and the access sequence
  // they move only from a request until the acknowledge, and hold still
  // otherwise
  wire access_active = bank_req | (mem_men != 9'd0) | access_sampled | access_captured | bank_done;

  always @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      mem_men <= 9'd0;
      mem_wen <= 9'd0;
      mem_ren <= 9'd0;
      access_sampled <= 1'b0;
      access_captured <= 1'b0;
      bank_done <= 1'b0;
    end else if (access_active) begin
      mem_men <= bank_request;
      mem_wen <= bank_write ? bank_request : 9'd0;
      mem_ren <= bank_write ? 9'd0 : bank_request;
      access_sampled <= |mem_men;
      access_captured <= access_sampled;
      bank_done <= access_captured;
    end
  end

  // read word
  always @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      bank_rdata <= 32'd0;
    end else if (access_captured) begin
      bank_rdata <= bank_word;
    end
  end

endmodule
