// Macro clock gate

module macro_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // Drive a macro clock pin with an x5 LVT gate, since the x1 gate of the
  // registers leaves about 400 ps of transition on the pin at the slow corner
  ICGx5_ASAP7_75t_L u_cell (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
