// Two-flop synchronizer

module sync_cell (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic first_stage;

  // Sample the foreign signal, then let it settle for one cycle
  always_ff @(posedge clk) begin
    first_stage <= d;
    q <= first_stage;
  end

endmodule
