module clf_reset (
  input  wire clk,
  input  wire aclk,
  input  wire rst_n,
  input  wire aresetn,
  input  wire test_mode,
  output wire core_rst_sync_n,
  output wire axi_rst_sync_n
);

  wire core_reset_synced_n;
  wire axi_reset_synced_n;

  clf_sync core_reset_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (core_reset_synced_n)
  );

  clf_sync axi_reset_sync (
    .clk (aclk),
    .d   (aresetn),
    .q   (axi_reset_synced_n)
  );

  // test mode hands both resets straight to the tester
  assign core_rst_sync_n = test_mode ? rst_n : core_reset_synced_n;
  assign axi_rst_sync_n = test_mode ? aresetn : axi_reset_synced_n;

endmodule
