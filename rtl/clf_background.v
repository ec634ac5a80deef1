module clf_background (
  input  wire        clk,
  input  wire        core_rst_n,
  input  wire        scan_en,

  input  wire        read_request,
  input  wire [7:0]  read_address,

  input  wire        banks_idle,
  input  wire [7:0]  mem_addr,
  input  wire [31:0] mem_din,
  input  wire [31:0] mem_bm,
  input  wire        mem_men,
  input  wire        mem_wen,
  input  wire        mem_ren,
  output reg  [31:0] bank_dout
);

  reg         request;
  reg  [7:0]  request_address;
  reg         read_pending;
  wire [31:0] memory_word;

  // request register beside the bank
  always @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      request <= 1'b0;
      request_address <= 8'd0;
    end else begin
      request <= read_request;
      if (read_request) begin
        request_address <= read_address;
      end
    end
  end

  // owner multiplexer after the shared memctl register
  wire memory_enable = request | mem_men;
  wire read_enable = request | mem_ren;
  wire [7:0] address = banks_idle ? mem_addr : request_address;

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

  // read register at the bank pins, clocked only after a read or in reset
  wire read_clk;

  clf_clock_gate read_gate (
    .clk         (clk),
    .enable      (read_pending | ~core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= memory_enable & read_enable;
    end
  end

  always @(posedge read_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      bank_dout <= 32'd0;
    end else begin
      bank_dout <= memory_word;
    end
  end

endmodule
