`timescale 1ns / 1ps

module port_compare;

  clf_tb bench ();

  // changed copy on the inputs of the bench's design

  wire        s_axi_awready;
  wire        s_axi_wready;
  wire [1:0]  s_axi_bresp;
  wire        s_axi_bvalid;
  wire        s_axi_arready;
  wire [31:0] s_axi_rdata;
  wire [1:0]  s_axi_rresp;
  wire        s_axi_rvalid;
  wire [1:0]  link_rec_valid;
  wire [31:0] link_rec0;
  wire [31:0] link_rec1;
  wire [7:0]  link_rec_frame0;
  wire [7:0]  link_rec_frame1;
  wire        link_esum_valid;
  wire [25:0] link_esum;
  wire [1:0]  link_esum_flags;
  wire [7:0]  link_frame;
  wire [7:0]  scan_out;

  mutant_clf mutant (
    .clk(bench.dut.clk),
    .aclk(bench.dut.aclk),
    .rst_n(bench.dut.rst_n),
    .aresetn(bench.dut.aresetn),
    .xtal_data(bench.dut.xtal_data),
    .xtal_valid(bench.dut.xtal_valid),
    .xtal_frame_start(bench.dut.xtal_frame_start),
    .inj_phase(bench.dut.inj_phase),
    .inj_turn(bench.dut.inj_turn),
    .s_axi_awaddr(bench.dut.s_axi_awaddr),
    .s_axi_awvalid(bench.dut.s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(bench.dut.s_axi_wdata),
    .s_axi_wstrb(bench.dut.s_axi_wstrb),
    .s_axi_wvalid(bench.dut.s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(bench.dut.s_axi_bready),
    .s_axi_araddr(bench.dut.s_axi_araddr),
    .s_axi_arvalid(bench.dut.s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(bench.dut.s_axi_rready),
    .link_rec_valid(link_rec_valid),
    .link_rec0(link_rec0),
    .link_rec1(link_rec1),
    .link_rec_frame0(link_rec_frame0),
    .link_rec_frame1(link_rec_frame1),
    .link_esum_valid(link_esum_valid),
    .link_esum(link_esum),
    .link_esum_flags(link_esum_flags),
    .link_frame(link_frame),
    .scan_en(bench.dut.scan_en),
    .test_mode(bench.dut.test_mode),
    .scan_in(bench.dut.scan_in),
    .scan_out(scan_out)
  );

  // every output port of both designs

  wire [167:0] design_ports = {
    bench.dut.s_axi_awready, bench.dut.s_axi_wready, bench.dut.s_axi_bresp, bench.dut.s_axi_bvalid,
    bench.dut.s_axi_arready, bench.dut.s_axi_rdata, bench.dut.s_axi_rresp, bench.dut.s_axi_rvalid,
    bench.dut.link_rec_valid, bench.dut.link_rec0, bench.dut.link_rec1, bench.dut.link_rec_frame0,
    bench.dut.link_rec_frame1, bench.dut.link_esum_valid, bench.dut.link_esum, bench.dut.link_esum_flags,
    bench.dut.link_frame, bench.dut.scan_out
  };
  wire [167:0] mutant_ports = {
    s_axi_awready, s_axi_wready, s_axi_bresp, s_axi_bvalid,
    s_axi_arready, s_axi_rdata, s_axi_rresp, s_axi_rvalid,
    link_rec_valid, link_rec0, link_rec1, link_rec_frame0,
    link_rec_frame1, link_esum_valid, link_esum, link_esum_flags,
    link_frame, scan_out
  };

  // comparison

  longint checks = 0;
  longint cycles = 0;
  longint differing_cycles = 0;
  bit differed = 0;
  string first_difference = "";

  function automatic void compare(string name, logic [31:0] design_value, logic [31:0] mutant_value);
    if (design_value === mutant_value) return;
    differed = 1;
    if (first_difference == "")
      first_difference = $sformatf("%0.3f ns (cycle %0d) %s design %h mutant %h", $realtime, bench.clk_cycle, name,
                                   design_value, mutant_value);
  endfunction

  function automatic void compare_ports();
    checks++;
    if (design_ports === mutant_ports) return;
    compare("s_axi_awready", 32'(bench.dut.s_axi_awready), 32'(s_axi_awready));
    compare("s_axi_wready", 32'(bench.dut.s_axi_wready), 32'(s_axi_wready));
    compare("s_axi_bresp", 32'(bench.dut.s_axi_bresp), 32'(s_axi_bresp));
    compare("s_axi_bvalid", 32'(bench.dut.s_axi_bvalid), 32'(s_axi_bvalid));
    compare("s_axi_arready", 32'(bench.dut.s_axi_arready), 32'(s_axi_arready));
    compare("s_axi_rdata", bench.dut.s_axi_rdata, s_axi_rdata);
    compare("s_axi_rresp", 32'(bench.dut.s_axi_rresp), 32'(s_axi_rresp));
    compare("s_axi_rvalid", 32'(bench.dut.s_axi_rvalid), 32'(s_axi_rvalid));
    compare("link_rec_valid", 32'(bench.dut.link_rec_valid), 32'(link_rec_valid));
    compare("link_rec0", bench.dut.link_rec0, link_rec0);
    compare("link_rec1", bench.dut.link_rec1, link_rec1);
    compare("link_rec_frame0", 32'(bench.dut.link_rec_frame0), 32'(link_rec_frame0));
    compare("link_rec_frame1", 32'(bench.dut.link_rec_frame1), 32'(link_rec_frame1));
    compare("link_esum_valid", 32'(bench.dut.link_esum_valid), 32'(link_esum_valid));
    compare("link_esum", 32'(bench.dut.link_esum), 32'(link_esum));
    compare("link_esum_flags", 32'(bench.dut.link_esum_flags), 32'(link_esum_flags));
    compare("link_frame", 32'(bench.dut.link_frame), 32'(link_frame));
    compare("scan_out", 32'(bench.dut.scan_out), 32'(scan_out));
  endfunction

  // A difference seen at a rising clk edge is counted in the cycle that the
  // edge ends, because the values compared there are those before the edge.
  always @(posedge bench.clk) begin
    compare_ports();
    cycles++;
    if (differed) differing_cycles++;
    differed = 0;
  end

  always @(negedge bench.clk, posedge bench.aclk, negedge bench.aclk) compare_ports();

  always @(design_ports, mutant_ports) compare_ports();

  final begin
    if (differed) differing_cycles++;
    $display("port compare: %0d differing cycles of %0d, %0d comparisons", differing_cycles, cycles, checks);
    if (first_difference != "") $display("port compare: first difference at %s", first_difference);
    if (differing_cycles == 0 && first_difference == "" && cycles > 0) $display("PORT COMPARE PASS");
    else $display("PORT COMPARE FAIL");
  end

endmodule
