// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;
  `include "scan_chains.svh"

  localparam real PERIOD_NS = 10.0;
  localparam int COMPARED_BITS = 256;

  function automatic int longest_chain();
    int longest = 0;
    for (int k = 0; k < CHAIN_COUNT; k++) begin
      if (CHAIN_LENGTH[k] > longest) longest = CHAIN_LENGTH[k];
    end
    return longest;
  endfunction

  localparam int SHIFT_CYCLES = longest_chain() + COMPARED_BITS;

  logic clk_core = 1'b0;
  logic pclk = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  wire [255:0] ex_rd_data;
  wire         fwd_valid;
  wire         fwd_hit;
  wire [7:0]   fwd_mask;
  wire [63:0]  fwd_data;
  wire         drain_valid;
  wire [47:3]  drain_addr;
  wire [7:0]   drain_mask;
  wire [63:0]  drain_data;
  wire         fe_ready;
  wire         fe_trap;
  wire [2:0]   fe_trap_cause;
  wire [31:0]  apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;

  // Functional inputs rest at 0 and both resets stay released, since shift ignores them
  checkpoint_alias dut (
    .clk_core      (clk_core),
    .core_rst_n    (1'b1),
    .pclk          (pclk),
    .presetn       (1'b1),
    .ex_rd_valid   (4'b0),
    .ex_rd_addr    (24'b0),
    .ex_rd_data    (ex_rd_data),
    .ex_wr_valid   (2'b0),
    .ex_wr_addr    (12'b0),
    .ex_wr_data    (128'b0),
    .mem_valid     (1'b0),
    .mem_store     (1'b0),
    .mem_protect   (1'b0),
    .mem_region    (1'b0),
    .mem_addr      (45'b0),
    .mem_mask      (8'b0),
    .mem_wdata     (64'b0),
    .fwd_valid     (fwd_valid),
    .fwd_hit       (fwd_hit),
    .fwd_mask      (fwd_mask),
    .fwd_data      (fwd_data),
    .drain_valid   (drain_valid),
    .drain_addr    (drain_addr),
    .drain_mask    (drain_mask),
    .drain_data    (drain_data),
    .drain_ready   (1'b0),
    .fe_commit     (1'b0),
    .fe_rollback   (1'b0),
    .fe_ready      (fe_ready),
    .fe_trap       (fe_trap),
    .fe_trap_cause (fe_trap_cause),
    .apb_psel      (1'b0),
    .apb_penable   (1'b0),
    .apb_pwrite    (1'b0),
    .apb_paddr     (12'b0),
    .apb_pwdata    (32'b0),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Run both clocks at the shift period, in phase
  always #(PERIOD_NS / 2) begin
    clk_core = ~clk_core;
    pclk = ~pclk;
  end

  logic       sent [CHAIN_COUNT][SHIFT_CYCLES + 1];
  logic [31:0] lfsr [CHAIN_COUNT];
  int         first_known [CHAIN_COUNT];
  int         compared [CHAIN_COUNT];
  int         mismatches [CHAIN_COUNT];
  int         edges = 0;

  function automatic logic [31:0] lfsr_step(logic [31:0] state);
    return {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
  endfunction

  initial begin
    int failed;

    failed = 0;

    $display("scan shift: %0d chains, %0d cycles of %0.1f ns", CHAIN_COUNT, SHIFT_CYCLES, PERIOD_NS);
    for (int k = 0; k < CHAIN_COUNT; k++) begin
      lfsr[k] = 32'h1234_5678 ^ (32'h9E37_79B9 * (k + 1));
      first_known[k] = -1;
      compared[k] = 0;
      mismatches[k] = 0;
    end

    // Shift a pseudo-random pattern into every chain
    for (int cycle = 1; cycle <= SHIFT_CYCLES; cycle++) begin
      for (int k = 0; k < CHAIN_COUNT; k++) begin
        lfsr[k] = lfsr_step(lfsr[k]);
        sent[k][cycle] = lfsr[k][0];
        scan_in[k] = lfsr[k][0];
      end
      @(posedge clk_core);
      edges = cycle;
      @(negedge clk_core);

      // Compare each scan_out with the bit shifted in a chain length ago
      for (int k = 0; k < CHAIN_COUNT; k++) begin
        if (first_known[k] < 0 && !$isunknown(scan_out[k])) first_known[k] = cycle;
        if (cycle >= CHAIN_LENGTH[k]) begin
          compared[k]++;
          if (scan_out[k] !== (sent[k][cycle - CHAIN_LENGTH[k] + 1] ^ CHAIN_INVERTS[k])) begin
            mismatches[k]++;
            if (mismatches[k] <= 3) begin
              $display("  chain %0d cycle %0d: scan_out %b, expected %b", k, cycle, scan_out[k],
                       sent[k][cycle - CHAIN_LENGTH[k] + 1] ^ CHAIN_INVERTS[k]);
            end
          end
        end
      end
      if (cycle % 200 == 0) $display("scan shift: cycle %0d", cycle);
    end

    // Report every chain
    for (int k = 0; k < CHAIN_COUNT; k++) begin
      logic good;
      good = first_known[k] == CHAIN_LENGTH[k] && mismatches[k] == 0;
      $display("chain %2d: %4d flops on %s, %s, first known bit after %0d edges, %0d bits compared, %0d mismatches: %s",
               k, CHAIN_LENGTH[k], CHAIN_ON_PCLK[k] ? "pclk    " : "clk_core",
               CHAIN_INVERTS[k] ? "inverting" : "true     ", first_known[k], compared[k], mismatches[k],
               good ? "pass" : "FAIL");
      if (!good) failed++;
    end
    if (failed != 0) begin
      $error("scan shift: %0d of %0d chains failed", failed, CHAIN_COUNT);
      $display("SCAN FAIL");
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #(PERIOD_NS * (SHIFT_CYCLES + 100));
    $fatal(1, "scan shift: watchdog after %0d edges", edges);
  end

endmodule
