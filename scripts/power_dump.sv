`timescale 1ns / 1ps

module power_dump;

  clf_tb bench ();

  // The activity window comes from a first run's stream figures. Dumping
  // ends the simulation, because Verilator ignores $dumpoff.
  string file = "activity.vcd";
  real from_ns = -1.0;
  real to_ns = -1.0;

  initial begin
    void'($value$plusargs("vcd=%s", file));
    void'($value$plusargs("from_ns=%f", from_ns));
    void'($value$plusargs("to_ns=%f", to_ns));
    if (from_ns >= 0.0 && to_ns > from_ns) begin
      $dumpfile(file);
      #(from_ns);
      $dumpvars(0, bench.dut);
      #(to_ns - from_ns);
      $display("dump window %0.1f to %0.1f ns", from_ns, to_ns);
      $finish;
    end
  end

endmodule
