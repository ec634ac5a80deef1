// Two-flop synchronizer whose first stage may resolve late: at an edge
// after its input has changed it may keep its old value for that edge.
module clf_sync (
  input  wire clk,
  input  wire d,
  output wire q
);

  (* anyseq *) wire late;

  reg input_seen;
  reg first_stage;
  reg second_stage;

  always @(posedge clk) begin
    input_seen <= d;
    first_stage <= (late && d != input_seen) ? first_stage : d;
    second_stage <= first_stage;
  end

  assign q = second_stage;

endmodule
