`timescale 1ns / 1ps

module xcheck_tb;

  // clocks in phase, aclk at half rate

  reg clk = 1'b0;
  reg aclk = 1'b0;

  always #3.571 clk = ~clk;

  initial begin
    #3.571 aclk = 1'b1;
    forever #7.142 aclk = ~aclk;
  end

  // design

  reg rst_n = 1'b0;
  reg aresetn = 1'b0;
  reg [191:0] xtal_data = 192'd0;
  reg xtal_valid = 1'b0;
  reg xtal_frame_start = 1'b0;
  reg [2:0] inj_phase = 3'd0;
  reg [3:0] inj_turn = 4'd0;
  reg [13:0] s_axi_awaddr = 14'd0;
  reg s_axi_awvalid = 1'b0;
  wire s_axi_awready;
  reg [31:0] s_axi_wdata = 32'd0;
  reg [3:0] s_axi_wstrb = 4'd0;
  reg s_axi_wvalid = 1'b0;
  wire s_axi_wready;
  wire [1:0] s_axi_bresp;
  wire s_axi_bvalid;
  reg s_axi_bready = 1'b0;
  reg [13:0] s_axi_araddr = 14'd0;
  reg s_axi_arvalid = 1'b0;
  wire s_axi_arready;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  wire s_axi_rvalid;
  reg s_axi_rready = 1'b0;
  wire [1:0] link_rec_valid;
  wire [31:0] link_rec0;
  wire [31:0] link_rec1;
  wire [7:0] link_rec_frame0;
  wire [7:0] link_rec_frame1;
  wire link_esum_valid;
  wire [25:0] link_esum;
  wire [1:0] link_esum_flags;
  wire [7:0] link_frame;
  reg scan_en = 1'b0;
  reg test_mode = 1'b0;
  reg [7:0] scan_in = 8'd0;
  wire [7:0] scan_out;

  clf dut (
    .clk(clk),
    .aclk(aclk),
    .rst_n(rst_n),
    .aresetn(aresetn),
    .xtal_data(xtal_data),
    .xtal_valid(xtal_valid),
    .xtal_frame_start(xtal_frame_start),
    .inj_phase(inj_phase),
    .inj_turn(inj_turn),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .link_rec_valid(link_rec_valid),
    .link_rec0(link_rec0),
    .link_rec1(link_rec1),
    .link_rec_frame0(link_rec_frame0),
    .link_rec_frame1(link_rec_frame1),
    .link_esum_valid(link_esum_valid),
    .link_esum(link_esum),
    .link_esum_flags(link_esum_flags),
    .link_frame(link_frame),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // control outputs

  wire [15:0] control = {s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid,
                         link_rec_valid, link_esum_valid, scan_out};

  function [8*16-1:0] control_name;
    input integer bit_index;
    begin
      case (bit_index)
        15: control_name = "s_axi_awready";
        14: control_name = "s_axi_wready";
        13: control_name = "s_axi_arready";
        12: control_name = "s_axi_bvalid";
        11: control_name = "s_axi_rvalid";
        10: control_name = "link_rec_valid[1]";
        9: control_name = "link_rec_valid[0]";
        default: control_name = "link_esum_valid";
      endcase
    end
  endfunction

  // Sampling starts once both resets have been low for their minimum
  // length of 4 cycles of their own clock, and is done on the falling edge
  // of clk, where every output has settled.
  reg checking = 1'b0;
  integer samples = 0;
  integer unknown = 0;
  integer errors = 0;
  integer esum_count = 0;
  integer i;

  always @(negedge clk) begin
    if (checking) begin
      samples = samples + 1;
      if (^control === 1'bx) begin
        for (i = 15; i >= 0; i = i - 1) begin
          if (control[i] !== 1'b0 && control[i] !== 1'b1) begin
            unknown = unknown + 1;
            if (unknown <= 20 && i < 8) $display("%0.3f ns: scan_out[%0d] is %b", $realtime, i, control[i]);
            else if (unknown <= 20) $display("%0.3f ns: %0s is %b", $realtime, control_name(i), control[i]);
          end
        end
      end
      if (link_esum_valid === 1'b1) esum_count = esum_count + 1;
    end
  end

  // stimulus

  integer wait_cycles;

  task fail;
    input [8*48-1:0] text;
    begin
      $display("xcheck: %0s", text);
      errors = errors + 1;
    end
  endtask

  task axi_write;
    input [13:0] address;
    input [31:0] data;
    begin
      @(negedge aclk);
      s_axi_awaddr = address;
      s_axi_awvalid = 1'b1;
      s_axi_wdata = data;
      s_axi_wstrb = 4'hF;
      s_axi_wvalid = 1'b1;
      s_axi_bready = 1'b1;
      wait_cycles = 0;
      while ((s_axi_awvalid || s_axi_wvalid) && wait_cycles < 32) begin
        @(posedge aclk);
        if (s_axi_awready === 1'b1) s_axi_awvalid <= 1'b0;
        if (s_axi_wready === 1'b1) s_axi_wvalid <= 1'b0;
        wait_cycles = wait_cycles + 1;
        #0.1;
      end
      wait_cycles = 0;
      while (s_axi_bvalid !== 1'b1 && wait_cycles < 32) begin
        @(posedge aclk);
        #0.1;
        wait_cycles = wait_cycles + 1;
      end
      if (wait_cycles >= 32) fail("no write response");
      @(posedge aclk);
      #0.1;
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      s_axi_bready = 1'b0;
    end
  endtask

  task axi_read;
    input [13:0] address;
    begin
      @(negedge aclk);
      s_axi_araddr = address;
      s_axi_arvalid = 1'b1;
      s_axi_rready = 1'b1;
      wait_cycles = 0;
      while (s_axi_arvalid && wait_cycles < 32) begin
        @(posedge aclk);
        if (s_axi_arready === 1'b1) s_axi_arvalid <= 1'b0;
        wait_cycles = wait_cycles + 1;
        #0.1;
      end
      wait_cycles = 0;
      while (s_axi_rvalid !== 1'b1 && wait_cycles < 32) begin
        @(posedge aclk);
        #0.1;
        wait_cycles = wait_cycles + 1;
      end
      if (wait_cycles >= 32) fail("no read response");
      @(posedge aclk);
      #0.1;
      s_axi_arvalid = 1'b0;
      s_axi_rready = 1'b0;
    end
  endtask

  task null_frame;
    integer k;
    begin
      for (k = 0; k < 32; k = k + 1) begin
        @(negedge clk);
        xtal_valid = 1'b1;
        xtal_frame_start = (k == 0);
      end
      @(negedge clk);
      xtal_valid = 1'b0;
      xtal_frame_start = 1'b0;
    end
  endtask

  initial begin
    repeat (4) @(posedge aclk);
    checking = 1'b1;
    repeat (4) @(posedge aclk);
    @(negedge aclk);
    rst_n = 1'b1;
    aresetn = 1'b1;

    wait_cycles = 0;
    while (s_axi_awready !== 1'b1 && wait_cycles < 16) begin
      @(posedge aclk);
      #0.1;
      wait_cycles = wait_cycles + 1;
    end
    if (wait_cycles >= 16) fail("awready stays low after reset");

    axi_write(14'h3000, 32'h1);
    axi_read(14'h3004);
    null_frame;
    null_frame;
    repeat (64) @(posedge clk);
    axi_write(14'h3000, 32'h0);
    axi_read(14'h3010);
    repeat (16) @(posedge clk);

    if (esum_count != 2) begin
      $display("xcheck: %0d frame sums for 2 null frames", esum_count);
      errors = errors + 1;
    end
    $display("samples %0d", samples);
    $display("unknown control outputs %0d", unknown);
    if (unknown == 0 && errors == 0) $display("XCHECK PASS");
    else $display("XCHECK FAIL");
    $finish;
  end

  initial begin
    #100000;
    $display("xcheck: watchdog");
    $display("XCHECK FAIL");
    $finish;
  end

endmodule
