// Unknown outputs after reset

`timescale 1ns/1ps

module x_after_reset_tb;

  localparam real CORE_PERIOD_NS = 1.111;
  localparam real APB_PERIOD_NS = 10.0;
  localparam int RESET_CORE_CYCLES = 96;
  localparam int SETTLE_CYCLES = 4;

  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_TRAP_CAUSE = 12'h00C;
  localparam logic [11:0] REG_TRAP_CLEAR = 12'h018;
  localparam logic [11:0] REG_UNUSED = 12'h100;

  logic clk_core = 1'b0;
  logic pclk = 1'b0;
  logic core_rst_n = 1'b0;
  logic presetn = 1'b0;

  logic [3:0]   ex_rd_valid = '0;
  logic [23:0]  ex_rd_addr = '0;
  logic [1:0]   ex_wr_valid = '0;
  logic [11:0]  ex_wr_addr = '0;
  logic [127:0] ex_wr_data = '0;
  logic         mem_valid = 1'b0;
  logic         mem_store = 1'b0;
  logic         mem_protect = 1'b0;
  logic [47:3]  mem_addr = '0;
  logic [7:0]   mem_mask = '0;
  logic [63:0]  mem_wdata = '0;
  logic         mem_region = 1'b0;
  logic         drain_ready = 1'b0;
  logic         fe_commit = 1'b0;
  logic         fe_rollback = 1'b0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;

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
  wire [15:0]  scan_out;

  checkpoint_alias dut (
    .clk_core      (clk_core),
    .core_rst_n    (core_rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .ex_rd_valid   (ex_rd_valid),
    .ex_rd_addr    (ex_rd_addr),
    .ex_rd_data    (ex_rd_data),
    .ex_wr_valid   (ex_wr_valid),
    .ex_wr_addr    (ex_wr_addr),
    .ex_wr_data    (ex_wr_data),
    .mem_valid     (mem_valid),
    .mem_store     (mem_store),
    .mem_protect   (mem_protect),
    .mem_region    (mem_region),
    .mem_addr      (mem_addr),
    .mem_mask      (mem_mask),
    .mem_wdata     (mem_wdata),
    .fwd_valid     (fwd_valid),
    .fwd_hit       (fwd_hit),
    .fwd_mask      (fwd_mask),
    .fwd_data      (fwd_data),
    .drain_valid   (drain_valid),
    .drain_addr    (drain_addr),
    .drain_mask    (drain_mask),
    .drain_data    (drain_data),
    .drain_ready   (drain_ready),
    .fe_commit     (fe_commit),
    .fe_rollback   (fe_rollback),
    .fe_ready      (fe_ready),
    .fe_trap       (fe_trap),
    .fe_trap_cause (fe_trap_cause),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (16'b0),
    .scan_out      (scan_out)
  );

  always #(CORE_PERIOD_NS / 2) clk_core = ~clk_core;
  always #(APB_PERIOD_NS / 2) pclk = ~pclk;

  // Output checks, armed once each reset has passed its synchronizer
  bit          core_checking = 0;
  bit          apb_checking = 0;
  int          core_cycle = 0;
  int          unknown_cycles [string];
  int          first_unknown [string];
  int          illegal_cycles [string];
  int          samples = 0;
  int          activity [string];

  function automatic void note_unknown(string name, logic [255:0] value, int width);
    for (int i = 0; i < width; i++) begin
      if ($isunknown(value[i])) begin
        string bit_name;
        bit_name = width == 1 ? name : $sformatf("%s[%0d]", name, i);
        if (!unknown_cycles.exists(bit_name)) begin
          unknown_cycles[bit_name] = 0;
          first_unknown[bit_name] = core_cycle;
          $display("  [%0t] cycle %0d: %s is unknown", $time, core_cycle, bit_name);
        end
        unknown_cycles[bit_name]++;
      end
    end
  endfunction

  function automatic void note_illegal(string name, bit condition);
    if (condition) begin
      if (!illegal_cycles.exists(name)) begin
        illegal_cycles[name] = 0;
        $display("  [%0t] cycle %0d: %s", $time, core_cycle, name);
      end
      illegal_cycles[name]++;
    end
  endfunction

  always @(negedge clk_core) begin
    core_cycle++;
    if (core_checking) begin
      samples++;
      note_unknown("fe_ready", fe_ready, 1);
      note_unknown("fe_trap", fe_trap, 1);
      note_unknown("fe_trap_cause", fe_trap_cause, 3);
      note_unknown("fwd_valid", fwd_valid, 1);
      note_unknown("fwd_hit", fwd_hit, 1);
      note_unknown("fwd_mask", fwd_mask, 8);
      note_unknown("fwd_data", fwd_data, 64);
      note_unknown("drain_valid", drain_valid, 1);
      note_unknown("drain_addr", drain_addr, 45);
      note_unknown("drain_mask", drain_mask, 8);
      note_unknown("drain_data", drain_data, 64);
      note_unknown("ex_rd_data", ex_rd_data, 256);
      activity["fwd_valid"] += int'(fwd_valid === 1'b1);
      activity["fwd_hit"] += int'(fwd_hit === 1'b1);
      activity["drain transfer"] += int'(drain_valid === 1'b1 && drain_ready);
      activity["fe_trap"] += int'(fe_trap === 1'b1);
      activity["ex_rd_data not 0"] += int'(ex_rd_data !== '0);

      // Check the values that the interface fixes while an output is not valid
      note_illegal("fe_trap_cause not 0 without fe_trap", fe_trap === 1'b0 && fe_trap_cause !== 3'b0);
      note_illegal("fwd_hit, fwd_mask or fwd_data not 0 without fwd_valid",
                   fwd_valid === 1'b0 && {fwd_hit, fwd_mask, fwd_data} !== '0);
      note_illegal("drain_addr, drain_mask or drain_data not 0 without drain_valid",
                   drain_valid === 1'b0 && {drain_addr, drain_mask, drain_data} !== '0);
      note_illegal("a clk_core output not 0 while fe_ready is 0",
                   fe_ready === 1'b0 && {fe_trap, fwd_valid, drain_valid, ex_rd_data} !== '0);
    end
  end

  always @(negedge pclk) begin
    if (apb_checking) begin
      note_unknown("apb_pready", apb_pready, 1);
      note_unknown("apb_pslverr", apb_pslverr, 1);
      note_unknown("apb_prdata", apb_prdata, 32);
      note_illegal("apb_prdata not 0 outside a read access phase",
                   !(apb_psel && apb_penable && !apb_pwrite) && apb_prdata !== '0);
      note_illegal("apb_pslverr not 0 outside an access phase",
                   !(apb_psel && apb_penable) && apb_pslverr !== 1'b0);
      activity["apb_pslverr"] += int'(apb_pslverr === 1'b1);
    end
  end

  // Stimulus tasks
  task automatic next(int count = 1);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic idle();
    ex_rd_valid = '0;
    ex_wr_valid = '0;
    mem_valid = 1'b0;
    mem_store = 1'b0;
    mem_protect = 1'b0;
    mem_addr = '0;
    mem_mask = '0;
    mem_wdata = '0;
    fe_commit = 1'b0;
    fe_rollback = 1'b0;
  endtask

  task automatic write_register(int port, int number, logic [63:0] data);
    ex_wr_valid[port] = 1'b1;
    ex_wr_addr[6*port +: 6] = 6'(number);
    ex_wr_data[64*port +: 64] = data;
  endtask

  task automatic read_register(int port, int number);
    ex_rd_valid[port] = 1'b1;
    ex_rd_addr[6*port +: 6] = 6'(number);
  endtask

  task automatic memory(bit store, bit protect, logic [47:3] address, logic [7:0] mask, logic [63:0] data);
    mem_valid = 1'b1;
    mem_store = store;
    mem_protect = protect;
    mem_addr = address;
    mem_mask = mask;
    mem_wdata = store ? data : '0;
  endtask

  task automatic apb(bit write, logic [11:0] address, logic [31:0] data);
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : '0;
    @(negedge pclk);
    apb_penable = 1'b1;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
  endtask

  initial begin
    int errors;

    $display("x after reset: both resets low for %0d pclk and %0d more core cycles", SETTLE_CYCLES, RESET_CORE_CYCLES);

    // Hold both resets, then arm the checks of each clock once its synchronizer has passed the reset
    fork
      begin
        next(SETTLE_CYCLES);
        core_checking = 1;
      end
      begin
        repeat (SETTLE_CYCLES) @(negedge pclk);
        apb_checking = 1;
      end
    join
    next(RESET_CORE_CYCLES);
    @(negedge pclk);
    presetn = 1'b1;
    next(2);
    core_rst_n = 1'b1;
    $display("x after reset: resets released at %0t", $time);

    // Wait for the configuration
    for (int wait_cycles = 0; wait_cycles < 200 && fe_ready !== 1'b1; wait_cycles++) next();
    if (fe_ready !== 1'b1) $error("x after reset: fe_ready did not rise");
    $display("x after reset: fe_ready at %0t", $time);

    // Write four registers on both ports, read them back and read a number above NUM_REGS
    for (int i = 0; i < 4; i++) begin
      write_register(0, 2 * i, 64'h0123_4567_89AB_CDEF ^ 64'(i));
      write_register(1, 2 * i + 1, 64'hFEDC_BA98_7654_3210 ^ 64'(i));
      next();
    end
    idle();
    for (int i = 0; i < 4; i++) read_register(i, i);
    next();
    read_register(0, 63);
    next();
    idle();
    next(4);

    // Store two doublewords, forward from one and miss with another load
    memory(1, 0, 45'h0000_1000, 8'hFF, 64'h1111_2222_3333_4444);
    next();
    memory(1, 0, 45'h0000_2000, 8'h0F, 64'h5555_6666_7777_8888);
    next();
    memory(0, 0, 45'h0000_1000, 8'hF0, '0);
    next();
    memory(0, 0, 45'h0000_3000, 8'hFF, '0);
    next();
    idle();
    next(8);

    // Commit, then drain the two stores; later operations belong to the next region
    fe_commit = 1'b1;
    next();
    idle();
    mem_region = 1'b1;
    drain_ready = 1'b1;
    next(12);

    // Log a protected load, conflict with a protected store, and roll back
    memory(0, 1, 45'h0000_4000, 8'h03, '0);
    next();
    memory(1, 1, 45'h0000_4000, 8'h01, 64'h99);
    next();
    idle();
    next(8);
    fe_rollback = 1'b1;
    next();
    idle();
    next(8);

    // Read the status and the trap record, release it, and read an unused offset
    apb(0, REG_STATUS, '0);
    apb(0, REG_TRAP_CAUSE, '0);
    apb(1, REG_TRAP_CLEAR, 32'h1);
    apb(0, REG_UNUSED, '0);
    next(20);

    // Report the outputs that were unknown
    errors = 0;
    $display("x after reset: %0d core cycles checked", samples);
    foreach (activity[name]) begin
      $display("x after reset: %s in %0d samples", name, activity[name]);
      if (activity[name] == 0) begin
        $display("NOT REACHED %s", name);
        errors++;
      end
    end
    foreach (unknown_cycles[name]) begin
      $display("UNKNOWN %s from cycle %0d, in %0d samples", name, first_unknown[name], unknown_cycles[name]);
      errors++;
    end
    foreach (illegal_cycles[name]) begin
      $display("ILLEGAL %s, in %0d samples", name, illegal_cycles[name]);
      errors++;
    end
    if (errors != 0) begin
      $error("x after reset: %0d output bits unknown or not idle", errors);
      $display("XCHECK FAIL");
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

  initial begin
    #20000;
    $fatal(1, "x after reset: watchdog");
  end

endmodule
