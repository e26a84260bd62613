// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic synced_n;

  sync_cell u_sync (
    .clk (clk),
    .d   (rst_in_n),
    .q   (synced_n)
  );

  // Pass the pin in test mode, so the tester controls reset
  assign rst_out_n = test_mode ? rst_in_n : synced_n;

endmodule
