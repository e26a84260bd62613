// Checkpoint and alias unit testbench

`timescale 1ns/1ps

module checkpoint_alias_tb;
  import cau_model_pkg::*;

  localparam logic [11:0] REG_CTRL = 12'h000;
  localparam logic [11:0] REG_SEED = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_TRAP_CAUSE = 12'h00C;
  localparam logic [11:0] REG_TRAP_ADDR_LO = 12'h010;
  localparam logic [11:0] REG_TRAP_ADDR_HI = 12'h014;
  localparam logic [11:0] REG_TRAP_CLEAR = 12'h018;

  localparam int DRAIN_HIGH = 0;
  localparam int DRAIN_LOW = 1;
  localparam int DRAIN_RANDOM = 2;
  localparam int DRAIN_HOLD = 3;

  localparam int WINDOW = 128;

  localparam int STREAM_WORKLOAD = 0;
  localparam int STREAM_LOADS = 1;

  // clocks and resets
  real    period_ns;
  logic   clk_core;
  logic   pclk;
  logic   core_rst_n;
  logic   presetn;

  // design ports
  logic [255:0] ex_rd_data;
  logic         fwd_valid;
  logic         fwd_hit;
  logic [7:0]   fwd_mask;
  logic [63:0]  fwd_data;
  logic         drain_valid;
  logic [47:3]  drain_addr;
  logic [7:0]   drain_mask;
  logic [63:0]  drain_data;
  logic         fe_ready;
  logic         fe_trap;
  logic [2:0]   fe_trap_cause;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en;
  logic         test_mode;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  core_in_t  cin;
  core_out_t cout;

  checkpoint_alias dut (
    .clk_core     (clk_core),
    .core_rst_n   (core_rst_n),
    .pclk         (pclk),
    .presetn      (presetn),
    .ex_rd_valid  (cin.rd_valid),
    .ex_rd_addr   (cin.rd_addr),
    .ex_rd_data   (ex_rd_data),
    .ex_wr_valid  (cin.wr_valid),
    .ex_wr_addr   (cin.wr_addr),
    .ex_wr_data   (cin.wr_data),
    .mem_valid    (cin.mem_valid),
    .mem_store    (cin.mem_store),
    .mem_protect  (cin.mem_protect),
    .mem_addr     (cin.mem_addr),
    .mem_mask     (cin.mem_mask),
    .mem_wdata    (cin.mem_wdata),
    .mem_region   (cin.mem_region),
    .fwd_valid    (fwd_valid),
    .fwd_hit      (fwd_hit),
    .fwd_mask     (fwd_mask),
    .fwd_data     (fwd_data),
    .drain_valid  (drain_valid),
    .drain_addr   (drain_addr),
    .drain_mask   (drain_mask),
    .drain_data   (drain_data),
    .drain_ready  (cin.drain_ready),
    .fe_commit    (cin.commit),
    .fe_rollback  (cin.rollback),
    .fe_ready     (fe_ready),
    .fe_trap      (fe_trap),
    .fe_trap_cause(fe_trap_cause),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  cau_model model;

  // run state
  string  test_name;
  int     run_seed;
  longint cycle;
  event   cycle_done;
  bit     checking;
  bit     core_reset_wait;
  bit     core_in_reset;
  longint reset_pin_cycle;
  longint release_cycle;
  longint ready_fall_cycle;
  bit     ready_late_reported;
  int     bench_errors;
  longint last_mem;
  longint last_rollback;

  // region order of the front end
  bit     op_next;
  bit     next_presented;
  longint last_open_mem;
  longint last_next_mem;
  bit     region_trapped [2];
  int     traps_counted;
  int     next_ops_count;
  bit     trap_seen;
  longint random_stop;
  bit     allow_rule_break;

  // traffic generators
  bit     bg_regs;
  bit     bg_random;
  int     drain_mode;
  int     drain_low_pct;
  int     mem_pct;
  int     overlap_pct;
  logic [47:3] pool [$];
  int     gen_state;
  longint gen_rollback_at;
  int     set_full_seen;

  // observed outputs by cycle
  bit          obs_fwd_valid [longint];
  bit          obs_fwd_hit [longint];
  logic [7:0]  obs_fwd_mask [longint];
  logic [63:0] obs_fwd_data [longint];
  int          obs_trap [longint];
  realtime     obs_trap_edge [longint];
  bit          obs_drain [longint];
  logic [63:0] obs_rd [longint][4];

  // workload window
  bit     window_active;
  longint window_start;
  bit     window_trapped;
  int     forward_errors_seen;
  bit     window_regs [longint];
  bit     window_load [longint];
  bit     window_store [longint];
  int     bundles_ok;
  int     memops_ok;
  int     drains_in_window;

  // region stream
  logic [47:3] stream_addr [2][16];
  int     stream_ops;
  longint stream_boundary;
  bit     stream_running;
  int     register_errors_before [longint];

  // load results checked at the end of a region
  string       pending_name [$];
  longint      pending_time [$];
  bit          pending_hit [$];
  logic [7:0]  pending_mask [$];
  logic [63:0] pending_data [$];

  // address generation
  int     address_counter;
  logic [63:0] rng_state;

  // Draw a pseudo-random number from the run's own generator
  function automatic logic [31:0] rand32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 7;
    rng_state ^= rng_state << 17;
    return rng_state[31:0];
  endfunction

  function automatic logic [63:0] rand64();
    return {rand32(), rand32()};
  endfunction

  function automatic int chance(int percent);
    return (rand32() % 100) < percent;
  endfunction

  function automatic void bench_fail(string text);
    bench_errors++;
    $error("cycle %0d: %s", cycle, text);
  endfunction

  // clocks
  initial begin
    period_ns = 1.111;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_core = 0;
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  initial begin
    pclk = 0;
    forever #5 pclk = ~pclk;
  end

  // Note each pclk rising edge, so a trap can be placed against pclk
  realtime pclk_rise;
  realtime pclk_rises [$];

  initial begin
    pclk_rise = 0.0;
    forever begin
      @(posedge pclk);
      pclk_rise = $realtime;
      pclk_rises.push_back(pclk_rise);
      if (pclk_rises.size() > 64)
        void'(pclk_rises.pop_front());
    end
  end

  // Append cases only at periods below the released 1.111 ns, where its stimulus must stay as released
  function automatic bit shorter_period();
    return period_ns < 1.1;
  endfunction

  // Count clk_core rising edges while core_rst_n is low
  int reset_edges;

  always @(posedge clk_core)
    if (!core_rst_n)
      reset_edges++;

  // Return the last pclk rising edge at or before a given time
  function automatic realtime pclk_rise_before(realtime at);
    realtime found;
    found = -1.0;
    foreach (pclk_rises[i])
      if (pclk_rises[i] <= at + 0.0005)
        found = pclk_rises[i];
    return found;
  endfunction

  // Return the n-th pclk rising edge after a given time, or -1 if it has not come yet
  function automatic realtime pclk_rise_after(realtime from, int n);
    int seen;
    seen = 0;
    foreach (pclk_rises[i])
      if (pclk_rises[i] > from + 0.0005) begin
        seen++;
        if (seen == n)
          return pclk_rises[i];
      end
    return -1.0;
  endfunction

  // Find a fresh doubleword address, in a given set when set >= 0
  function automatic logic [47:3] fresh_addr(int set = -1, logic [31:0] seed_value = model.seed);
    logic [47:3] addr;
    forever begin
      address_counter++;
      addr = 45'h0000_2400_0000 + 45'(address_counter) * 45'h0000_0000_0137;
      addr[47:32] = 16'h00A5;
      if (set < 0 || int'(set_hash(addr, seed_value)) == set)
        return addr;
    end
  endfunction

  // Find an address with the same partial tag and set but another full address
  function automatic logic [47:3] false_partner(logic [47:3] addr);
    logic [47:3] other;
    for (int high = 1; high < 65536; high++) begin
      other = addr;
      other[47:32] = addr[47:32] ^ 16'(high);
      if (set_hash(other, model.seed) == set_hash(addr, model.seed))
        return other;
    end
    bench_fail("no false-match partner found");
    return addr;
  endfunction

  // Return a list of sets with no entry and distinct from those already listed
  function automatic int free_set(int avoid [$]);
    for (int s = 0; s < 32; s++) begin
      bit used;
      used = model.set_count(5'(s)) != 0;
      foreach (avoid[i])
        if (avoid[i] == s)
          used = 1;
      if (!used)
        return s;
    end
    return int'(rand32() % 32);
  endfunction

  function automatic int unused_set();
    int none [$];
    return free_set(none);
  endfunction

  // Drive the inputs of the current cycle

  function automatic void op_store(logic [47:3] addr, logic [7:0] mask, logic [63:0] data, bit protect = 1);
    cin.mem_valid = 1;
    cin.mem_store = 1;
    cin.mem_region = model.open_region ^ op_next;
    cin.mem_protect = protect;
    cin.mem_addr = addr;
    cin.mem_mask = mask;
    cin.mem_wdata = data;
  endfunction

  // Present a store only where its outcome is specified
  function automatic void safe_store(logic [47:3] addr, logic [7:0] mask, logic [63:0] data, bit protect = 1);
    if (model.op_safe(cycle, 1, protect, addr, mask, int'(model.open_region ^ op_next)))
      op_store(addr, mask, data, protect);
    else if (model.op_safe(cycle, 1, protect, addr, 8'hFF, int'(model.open_region ^ op_next)))
      op_store(addr, 8'hFF, data, protect);
  endfunction

  function automatic void op_load(logic [47:3] addr, logic [7:0] mask, bit protect = 1);
    cin.mem_valid = 1;
    cin.mem_store = 0;
    cin.mem_region = model.open_region ^ op_next;
    cin.mem_protect = protect;
    cin.mem_addr = addr;
    cin.mem_mask = mask;
    cin.mem_wdata = rand64();
  endfunction

  function automatic void reg_write(int port, int addr, logic [63:0] data);
    cin.wr_valid[port] = 1;
    cin.wr_addr[6 * port +: 6] = 6'(addr);
    cin.wr_data[64 * port +: 64] = data;
  endfunction

  function automatic void reg_read(int port, int addr);
    cin.rd_valid[port] = 1;
    cin.rd_addr[6 * port +: 6] = 6'(addr);
  endfunction

  function automatic void random_registers();
    for (int i = 0; i < 4; i++)
      if (chance(75))
        reg_read(i, chance(80) ? int'(rand32() % 16) : int'(rand32() % 64));
    for (int j = 0; j < 2; j++)
      if (chance(60))
        reg_write(j, chance(80) ? int'(rand32() % 16) : int'(rand32() % 64), rand64());
  endfunction

  function automatic logic [7:0] random_mask();
    case (rand32() % 12)
      0, 1, 2: return 8'hFF;
      3: return 8'h0F;
      4: return 8'hF0;
      5: return 8'h01 << (rand32() % 8);
      6: return 8'h03 << (2 * (rand32() % 4));
      7: return 8'h3C;
      8: return 8'hC0;
      default: begin
        logic [7:0] mask;
        mask = 8'(rand32());
        return mask == 0 ? 8'h10 : mask;
      end
    endcase
  endfunction

  // Present one legal random memory op, skipping ops whose outcome is left open
  function automatic void random_memory_op();
    for (int attempt = 0; attempt < 4; attempt++) begin
      logic [47:3] addr;
      logic [7:0] mask;
      bit is_store;
      bit protect;
      addr = pool[rand32() % pool.size()];
      mask = random_mask();
      is_store = chance(50);
      protect = chance(60);
      if (is_store && model.slots_in_use() > 200)
        is_store = 0;
      if (model.op_safe(cycle, is_store, protect, addr, mask, int'(model.open_region ^ op_next))) begin
        if (is_store)
          op_store(addr, mask, rand64(), protect);
        else
          op_load(addr, mask, protect);
        return;
      end
    end
  endfunction

  // Random legal traffic: regions of ops ended by commit or rollback
  function automatic void random_traffic();
    int roll;
    random_registers();
    if (!model.ready)
      return;
    if (trap_seen && gen_rollback_at < 0)
      gen_rollback_at = cycle + (rand32() % 6);
    if (gen_rollback_at >= 0 && cycle >= gen_rollback_at) begin
      cin.rollback = 1;
      gen_rollback_at = -1;
      trap_seen = 0;
      gen_state = 0;
      if (chance(30))
        random_memory_op();
      return;
    end
    if (random_stop >= 0 && cycle >= random_stop)
      return;
    roll = int'(rand32() % 1000);
    if (gen_state == 0) begin
      if (roll < 6) begin
        cin.rollback = 1;
        cin.commit = roll < 2;
        trap_seen = 0;
        if (chance(50))
          random_memory_op();
      end else if (roll < 40 || model.uncommitted_stores() > 120) begin
        gen_state = 1;
      end else if (chance(mem_pct)) begin
        random_memory_op();
      end
    end else begin

      // Present the next region's ops while the open region waits for its commit
      if (chance(overlap_pct)) begin
        op_next = 1;
        random_memory_op();
      end
      if (cycle - last_open_mem >= 6 && !region_trapped[model.open_region]) begin
        cin.commit = 1;
        gen_state = 0;
        trap_seen = 0;
      end
    end
  endfunction

  // Set the inputs of a new cycle to their defaults
  function automatic void apply_defaults();
    cin.rd_valid = '0;
    cin.rd_addr = '0;
    cin.wr_valid = '0;
    cin.wr_addr = '0;
    cin.wr_data = '0;
    cin.mem_valid = 0;
    cin.mem_store = 0;
    cin.mem_protect = 0;
    cin.mem_addr = '0;
    cin.mem_mask = '0;
    cin.mem_wdata = '0;
    cin.mem_region = 0;
    cin.commit = 0;
    cin.rollback = 0;
    case (drain_mode)
      DRAIN_HIGH: cin.drain_ready = 1;
      DRAIN_LOW: cin.drain_ready = 0;
      DRAIN_RANDOM: begin
        if (cin.drain_ready && chance(drain_low_pct / 4))
          cin.drain_ready = 0;
        else if (!cin.drain_ready && chance(25))
          cin.drain_ready = 1;
      end
      default: ;
    endcase
    if (bg_random)
      random_traffic();
    else if (bg_regs)
      random_registers();
  endfunction

  function automatic void sample_outputs();
    cout.ready = fe_ready;
    cout.rd_data = ex_rd_data;
    cout.fwd_valid = fwd_valid;
    cout.fwd_hit = fwd_hit;
    cout.fwd_mask = fwd_mask;
    cout.fwd_data = fwd_data;
    cout.drain_valid = drain_valid;
    cout.drain_addr = drain_addr;
    cout.drain_mask = drain_mask;
    cout.drain_data = drain_data;
    cout.trap = fe_trap;
    cout.trap_cause = fe_trap_cause;
  endfunction

  // Keep the records of what the outputs showed
  function automatic void log_outputs();
    obs_fwd_valid[cycle] = fwd_valid;
    obs_fwd_hit[cycle] = fwd_hit;
    obs_fwd_mask[cycle] = fwd_mask;
    obs_fwd_data[cycle] = fwd_data;
    obs_trap[cycle] = fe_trap ? int'(fe_trap_cause) : 0;
    if (fe_trap)
      obs_trap_edge[cycle] = core_rise;
    obs_drain[cycle] = drain_valid;
    for (int i = 0; i < 4; i++)
      obs_rd[cycle][i] = ex_rd_data[64 * i +: 64];
    if (model.reported_traps != traps_counted) begin
      traps_counted = model.reported_traps;
      region_trapped[model.last_trap_region] = 1;
    end
    if (fe_trap) begin
      trap_seen = 1;
      if (fe_trap_cause == 3'(CAUSE_SET_FULL))
        set_full_seen++;
    end
  endfunction

  // Count the workload figures as results come back
  function automatic void count_window();
    if (window_regs.exists(cycle - 2) && window_regs[cycle - 2] &&
        model.register_errors == register_errors_before[cycle - 2])
      bundles_ok++;
    if (window_store.exists(cycle - 1))
      memops_ok++;
    if (window_load.exists(cycle - 5) && fwd_valid && model.forward_errors == forward_errors_seen)
      memops_ok++;
    forward_errors_seen = model.forward_errors;

    // Any trap from the window's first cycle plus 4 to its last plus 5 voids the memory figure
    if (window_start >= 0 && cycle >= window_start + 4 && cycle <= window_start + WINDOW - 1 + 5 && obs_trap[cycle] != 0)
      window_trapped = 1;
  endfunction

  // Check the bench's own obligations on the inputs of the ending cycle
  function automatic void check_front_end();
    bit open_op;
    if (!model.ready || core_reset_wait)
      return;
    open_op = cin.mem_valid && cin.mem_region == model.open_region;
    if (!allow_rule_break) begin
      if (cin.mem_valid && cin.mem_mask == 0)
        bench_fail("bench presented a memory op with an empty mask");
      if (cin.commit && !cin.rollback && open_op)
        bench_fail("bench presented an op of the open region in its commit cycle");
      if (cin.commit && !cin.rollback && cycle - last_open_mem <= 5 && last_rollback < last_open_mem)
        bench_fail($sformatf("bench presented a commit %0d cycles after an op of the open region", cycle - last_open_mem));
      if (open_op && next_presented)
        bench_fail("bench presented an op of the open region after one of the next region");
      if (cin.commit && !cin.rollback && region_trapped[model.open_region])
        bench_fail("bench committed a region in which a trap was reported");
    end

    // Follow the open region as the block sees it: a commit flips it, a rollback keeps it
    if (cin.mem_valid)
      last_mem = cycle;
    if (open_op)
      last_open_mem = cycle;
    if (cin.mem_valid && !open_op) begin
      next_presented = 1;
      last_next_mem = cycle;
      next_ops_count++;
    end
    if (cin.rollback) begin
      last_rollback = cycle;
      next_presented = 0;
      region_trapped[0] = 0;
      region_trapped[1] = 0;
    end else if (cin.commit) begin
      last_open_mem = next_presented ? last_next_mem : -100;
      next_presented = 0;
      region_trapped[model.open_region] = 0;
    end
    if (cin.rollback || cin.commit)
      op_next = 0;
  endfunction

  // Forget the front end's region state with the block's
  function automatic void front_end_reset();
    op_next = 0;
    region_trapped[0] = 0;
    region_trapped[1] = 0;
    traps_counted = model.reported_traps;
    next_presented = 0;
    last_open_mem = -100;
    last_next_mem = -100;
    gen_state = 0;
    gen_rollback_at = -1;
    trap_seen = 0;
  endfunction

  // Core-clock loop: step the model with each cycle's inputs and check the outputs
  realtime core_rise;

  initial begin
    cycle = 0;
    forever begin
      @(posedge clk_core);
      core_rise = $realtime;
      if (checking && !core_reset_wait) begin
        check_front_end();
        if (window_active) begin
          if (cout.drain_valid && cin.drain_ready)
            drains_in_window++;
          else
            $display("[%0t] window cycle %0d without a drain transfer", $time, cycle);
          window_regs[cycle] = cin.rd_valid != 0 || cin.wr_valid != 0;
          register_errors_before[cycle] = model.register_errors;
          if (cin.mem_valid && cin.mem_store)
            window_store[cycle] = 1;
          if (cin.mem_valid && !cin.mem_store)
            window_load[cycle] = 1;
        end
        model.step(cycle, cin);
      end
      cycle++;
      @(negedge clk_core);
      sample_outputs();
      if (core_reset_wait) begin
        if (!fe_ready) begin
          core_reset_wait = 0;
          ready_fall_cycle = cycle;
          model.core_reset();
          front_end_reset();
        end else if (cycle - reset_pin_cycle > 4) begin
          bench_fail("fe_ready still high 4 cycles after core_rst_n fell");
          core_reset_wait = 0;
          model.core_reset();
          front_end_reset();
        end
      end
      if (checking && !core_reset_wait) begin
        model.check(cycle, cout, core_in_reset);
        if (!model.ready && !core_in_reset && release_cycle >= 0 && cycle - release_cycle > 64 &&
            !ready_late_reported) begin
          bench_fail("fe_ready did not rise within 64 cycles of the reset release");
          ready_late_reported = 1;
        end
        if (model.ready)
          release_cycle = -1;
      end
      log_outputs();
      count_window();
      apply_defaults();
      -> cycle_done;
    end
  end

  // APB: read data must be 0 outside a read access phase
  initial begin
    forever begin
      @(negedge pclk);
      #4;
      if (presetn && !(apb_psel && apb_penable && !apb_pwrite) && apb_prdata !== 32'h0)
        bench_fail($sformatf("apb_prdata %h outside a read access phase", apb_prdata));
    end
  end

  task automatic next(int count = 1);
    repeat (count) @(cycle_done);
  endtask

  task automatic wait_cycle(longint target);
    while (cycle < target)
      next();
  endtask

  // Present a commit as soon as the region rule allows
  task automatic commit_region();
    while (cycle - last_open_mem < 6 || (cin.mem_valid && cin.mem_region == model.open_region))
      next();
    cin.commit = 1;
    next();
  endtask

  task automatic rollback_region();
    cin.rollback = 1;
    next();
  endtask

  // Wait until every committed store has drained and been released
  task automatic drain_all(int limit = 2000);
    int saved;
    saved = drain_mode;
    drain_mode = DRAIN_HIGH;
    cin.drain_ready = 1;
    for (int i = 0; i < limit && (model.slots_in_use() != 0 || model.uncommitted_stores() != 0); i++) begin
      if (model.committed_waiting() == 0 && model.uncommitted_stores() != 0)
        break;
      next();
    end
    next(8);
    drain_mode = saved;
  endtask

  // Check the observed load result of a load presented in cycle t
  task automatic expect_forward(string name, longint t, bit hit, logic [7:0] mask, logic [63:0] data);
    wait_cycle(t + 6);
    if (!obs_fwd_valid[t + 5])
      bench_fail($sformatf("%s: no fwd_valid in cycle t+5 for the load of cycle %0d", name, t));
    else if (obs_fwd_hit[t + 5] != hit || obs_fwd_mask[t + 5] != mask || obs_fwd_data[t + 5] != data)
      bench_fail($sformatf("%s: load of cycle %0d got hit %b mask %h data %h, expected hit %b mask %h data %h",
                           name, t, obs_fwd_hit[t + 5], obs_fwd_mask[t + 5], obs_fwd_data[t + 5], hit, mask, data));
  endtask

  // Present an unprotected load and note the result that a given youngest store must give
  function automatic void load_from(string name, logic [47:3] addr, logic [7:0] load_mask,
                                    logic [7:0] source_mask, logic [63:0] source_data);
    int offset;
    logic [7:0] expected_mask;
    op_load(addr, load_mask, 0);
    offset = lowest_bit(load_mask);
    expected_mask = (source_mask & load_mask) >> offset;
    pending_name.push_back(name);
    pending_time.push_back(cycle);
    pending_hit.push_back(expected_mask != 0);
    pending_mask.push_back(expected_mask);
    pending_data.push_back(align_bytes(source_data, expected_mask, offset));
  endfunction

  task automatic check_pending_loads();
    foreach (pending_time[i])
      expect_forward(pending_name[i], pending_time[i], pending_hit[i], pending_mask[i], pending_data[i]);
    pending_name.delete();
    pending_time.delete();
    pending_hit.delete();
    pending_mask.delete();
    pending_data.delete();
  endtask

  task automatic expect_no_forward(string name, longint t);
    wait_cycle(t + 7);
    for (longint k = t + 1; k <= t + 6; k++)
      if (obs_fwd_valid[k])
        bench_fail($sformatf("%s: fwd_valid in cycle %0d for a cancelled load of cycle %0d", name, k, t));
  endtask

  task automatic expect_trap(string name, longint k, int cause);
    wait_cycle(k + 1);
    if (obs_trap[k] != cause)
      bench_fail($sformatf("%s: fe_trap cause %0d in cycle %0d, expected %0d", name, obs_trap[k], k, cause));
  endtask

  // Tell whether the trap of cycle second came once the record of the trap of cycle first had passed
  // to pclk: three pclk rising edges copy it, and three core edges later the slot is held by pclk alone
  function automatic bit handed_over(longint first, longint second);
    realtime copied;
    realtime core_period;
    if (!obs_trap_edge.exists(first) || !obs_trap_edge.exists(second))
      return 0;
    core_period = (obs_trap_edge[second] - obs_trap_edge[first]) / real'(second - first);
    copied = pclk_rise_after(obs_trap_edge[first], 3);
    if (copied < 0.0) begin
      $display("[%0t] traps %0d cycles apart: second trap before the record's copy on pclk", $time, second - first);
      return 0;
    end
    $display("[%0t] traps %0d cycles apart: record copied on pclk %0.3f ns after the first, second %0.3f ns after that",
             $time, second - first, copied - obs_trap_edge[first], obs_trap_edge[second] - copied);
    return obs_trap_edge[second] - copied > 3.0 * core_period + 0.0005;
  endfunction

  task automatic expect_quiet(string name, longint first, longint last);
    wait_cycle(last + 1);
    for (longint k = first; k <= last; k++)
      if (obs_trap[k] != 0)
        bench_fail($sformatf("%s: unexpected fe_trap cause %0d in cycle %0d", name, obs_trap[k], k));
  endtask

  task automatic start_case(string name);
    $display("[%0t] case %s (cycle %0d)", $time, name, cycle);
  endtask

  // APB transfers

  task automatic apb_transfer(bit write, logic [11:0] addr, logic [31:0] wdata,
                              output logic [31:0] rdata, output logic slverr, output logic ready);
    @(negedge pclk);
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = wdata;
    @(negedge pclk);
    apb_penable = 1;
    #4;
    ready = apb_pready;
    rdata = apb_prdata;
    slverr = apb_pslverr;
    @(negedge pclk);
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = '0;
    apb_pwdata = '0;

    // Return on a core cycle boundary, because a pclk edge can coincide with a clk_core edge
    @(cycle_done);
  endtask

  task automatic apb_write(logic [11:0] addr, logic [31:0] data, bit expect_error = 0);
    logic [31:0] rdata;
    logic slverr;
    logic ready;
    apb_transfer(1, addr, data, rdata, slverr, ready);
    if (ready !== 1)
      bench_fail($sformatf("APB write to %h: pready %b in the access phase", addr, ready));
    if (slverr !== expect_error)
      bench_fail($sformatf("APB write to %h: pslverr %b, expected %b", addr, slverr, expect_error));
    if (ready === 1) begin
      if (addr == REG_CTRL)
        model.apb_write_ctrl(data);
      if (addr == REG_SEED)
        model.apb_write_seed(data);
      if (addr == REG_TRAP_CLEAR && data[0])
        model.record_clear_start();
    end
  endtask

  task automatic apb_read(logic [11:0] addr, output logic [31:0] data);
    logic slverr;
    logic ready;
    apb_transfer(0, addr, 32'h0, data, slverr, ready);
    if (ready !== 1)
      bench_fail($sformatf("APB read of %h: pready %b in the access phase", addr, ready));
    if (slverr !== (addr > REG_TRAP_CLEAR || addr[1:0] != 2'b00))
      bench_fail($sformatf("APB read of %h: pslverr %b", addr, slverr));
  endtask

  task automatic apb_expect(logic [11:0] addr, logic [31:0] expected, logic [31:0] care = 32'hFFFF_FFFF);
    logic [31:0] data;
    apb_read(addr, data);
    if ((data & care) !== (expected & care))
      bench_fail($sformatf("APB read of %h gave %h, expected %h (mask %h)", addr, data, expected, care));
  endtask

  // Poll STATUS until the bits under care match, allowing for the crossing
  task automatic apb_expect_status(logic [31:0] expected, logic [31:0] care, string name = "STATUS");
    logic [31:0] data;
    int polls;
    polls = 0;
    do begin
      apb_read(REG_STATUS, data);
      polls++;
    end while ((data & care) !== (expected & care) && polls < 8);
    if ((data & care) !== (expected & care))
      bench_fail($sformatf("%s: STATUS %h, expected %h (mask %h) after %0d polls", name, data, expected, care, polls));
  endtask

  // Wait until STATUS shows no pending configuration, then apply it in the model
  task automatic apb_wait_config(string name);
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      apb_read(REG_STATUS, status);
      polls++;
    end while (status[0] && polls < 100);
    if (status[0])
      bench_fail($sformatf("%s: CFG_PENDING still set after %0d polls", name, polls));
    model.config_applied();
    next();
  endtask

  // Release the trap record and give the release time to reach the core
  task automatic apb_release_record();
    apb_write(REG_TRAP_CLEAR, 32'h1);
    next(40);
    model.record_release();
    apb_expect_status(32'h0, 32'h6);
  endtask

  // Compare the trap record with the model once it has crossed to pclk
  task automatic apb_check_record(string name);
    logic [31:0] status;
    int polls;
    polls = 0;
    next(20);
    if (!model.record_known) begin
      $display("[%0t] %s: trap record not predicted, not compared", $time, name);
      return;
    end
    do begin
      apb_read(REG_STATUS, status);
      polls++;
    end while ((status[1] != model.record_valid || status[2] != model.record_overrun) && polls < 10);
    if (status[1] != model.record_valid || status[2] != model.record_overrun)
      bench_fail($sformatf("%s: STATUS trap valid %b overrun %b, expected %b %b", name,
                           status[1], status[2], model.record_valid, model.record_overrun));
    if (model.record_valid) begin
      logic [47:0] byte_addr;
      byte_addr = {model.record_addr, 3'b000};
      apb_expect(REG_TRAP_CAUSE, 32'(model.record_cause));
      apb_expect(REG_TRAP_ADDR_LO, byte_addr[31:0]);
      apb_expect(REG_TRAP_ADDR_HI, {16'h0, byte_addr[47:32]});
    end else begin
      apb_expect(REG_TRAP_CAUSE, 32'h0);
      apb_expect(REG_TRAP_ADDR_LO, 32'h0);
      apb_expect(REG_TRAP_ADDR_HI, 32'h0);
    end
  endtask

  // Resets

  task automatic core_reset_assert();
    core_rst_n = 0;
    reset_edges = 0;
    core_in_reset = 1;
    core_reset_wait = 1;
    reset_pin_cycle = cycle;
    release_cycle = -1;
  endtask

  // The clock runs at period_ns rounded to the picosecond, so a reset timed in ns can miss an edge
  task automatic core_reset_release();
    if (reset_edges < 4)
      bench_fail($sformatf("core_rst_n held low over %0d clk_core rising edges, fewer than 4", reset_edges));
    core_rst_n = 1;
    core_in_reset = 0;
    release_cycle = cycle;
    ready_late_reported = 0;
  endtask

  task automatic wait_ready();
    int count;
    count = 0;
    while (!model.ready && count < 200) begin
      next();
      count++;
    end
    if (!model.ready)
      bench_fail("fe_ready never rose");
  endtask

  // Start-up: both resets, then the configuration round trip
  task automatic start_up();
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = '0;
    apb_pwdata = '0;
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;
    core_rst_n = 0;
    reset_edges = 0;
    presetn = 0;
    core_in_reset = 1;
    cin = '{default: '0};
    drain_mode = DRAIN_HIGH;
    repeat (8) @(posedge clk_core);
    checking = 1;
    repeat (3) @(posedge pclk);
    #3;
    presetn = 1;
    next(10);
    core_reset_release();
    wait_ready();
    $display("[%0t] fe_ready high at cycle %0d", $time, cycle);
    $display("[%0t] clk_core runs at %0.4f ns", $time, $realtime / cycle);
  endtask

  // Directed cases: register file

  task automatic test_regfile();
    logic [63:0] values [64];
    start_case("reg_fill");
    for (int r = 0; r < 64; r += 2) begin
      values[r] = rand64();
      values[r + 1] = rand64();
      reg_write(0, r, values[r]);
      reg_write(1, r + 1, values[r + 1]);
      next();
    end
    for (int r = 0; r < 64; r += 4) begin
      for (int i = 0; i < 4; i++)
        reg_read(i, r + i);
      next();
    end
    next(3);

    // read and write of one register at distances 0, 1 and 2
    for (int port = 0; port < 2; port++)
      for (int distance = 0; distance <= 2; distance++)
        for (int read_port = 0; read_port < 4; read_port++) begin
          longint t;
          logic [63:0] old_value;
          logic [63:0] new_value;
          int r;
          r = 5 + read_port + 4 * distance;
          start_case($sformatf("r8_write_then_read port %0d distance %0d read port %0d", port, distance, read_port));
          new_value = rand64();
          reg_write(port, r, new_value);
          t = cycle;
          next(distance);
          reg_read(read_port, r);
          next();
          wait_cycle(t + distance + 3);
          if (obs_rd[t + distance + 2][read_port] != new_value)
            bench_fail($sformatf("read %0d cycles after a write returned %h, expected %h",
                                 distance, obs_rd[t + distance + 2][read_port], new_value));
          start_case($sformatf("r8_read_then_write port %0d distance %0d read port %0d", port, distance, read_port));
          old_value = model.work[r];
          reg_read(read_port, r);
          t = cycle;
          next(distance);
          reg_write(port, r, rand64());
          next();
          wait_cycle(t + 3);
          if (distance > 0 && obs_rd[t + 2][read_port] != old_value)
            bench_fail($sformatf("read before a write at distance %0d returned %h, expected the old %h",
                                 distance, obs_rd[t + 2][read_port], old_value));
        end

    start_case("both_ports_one_register");
    for (int r = 0; r < 8; r++) begin
      longint t;
      logic [63:0] second;
      second = rand64();
      reg_write(0, r, rand64());
      reg_write(1, r, second);
      reg_read(r % 4, r);
      t = cycle;
      next();
      reg_read((r + 1) % 4, r);
      next();
      wait_cycle(t + 4);
      if (obs_rd[t + 2][r % 4] != second || obs_rd[t + 3][(r + 1) % 4] != second)
        bench_fail("port 1 did not win a write of both ports to one register");
    end

    start_case("register_above_num_regs");
    for (int r = NUM_REGS; r < 64; r++) begin
      reg_write(r % 2, r, rand64());
      reg_read(r % 4, r);
      next();
    end
    next(3);

    start_case("register_boundary");
    for (int r = NUM_REGS - 2; r < 64; r++)
      for (int distance = 0; distance <= 2; distance++) begin
        longint t;
        logic [63:0] expected;
        expected = (r < NUM_REGS) ? rand64() : 64'h0;
        reg_write((r + distance) % 2, r, (r < NUM_REGS) ? expected : rand64());
        t = cycle;
        next(distance);
        reg_read((r + distance) % 4, r);
        next();
        wait_cycle(t + distance + 3);
        if (obs_rd[t + distance + 2][(r + distance) % 4] != expected)
          bench_fail($sformatf("register %0d read %0d cycles after a write returned %h, expected %h",
                               r, distance, obs_rd[t + distance + 2][(r + distance) % 4], expected));
      end

    // Read back every register, so a write above the top that lands elsewhere shows
    for (int r = 0; r < 64; r += 4) begin
      for (int i = 0; i < 4; i++)
        reg_read(i, r + i);
      next();
    end
    next(3);

    start_case("commit_with_writes");
    begin
      logic [63:0] earlier_value;
      logic [63:0] commit_cycle_value;
      longint read_cycle;
      earlier_value = rand64();
      commit_cycle_value = rand64();
      reg_write(0, 20, earlier_value);
      next();
      reg_write(1, 21, commit_cycle_value);
      cin.commit = 1;
      next();
      reg_write(0, 22, rand64());
      next(3);
      cin.rollback = 1;
      next();
      for (int i = 0; i < 3; i++)
        reg_read(i, 20 + i);
      read_cycle = cycle;
      next(4);
      if (obs_rd[read_cycle + 2][0] != earlier_value)
        bench_fail("commit lost a write presented the cycle before");
    end

    start_case("commit_and_rollback_together");
    reg_write(0, 23, rand64());
    next();
    cin.commit = 1;
    cin.rollback = 1;
    reg_write(1, 24, rand64());
    next();
    for (int i = 0; i < 4; i++)
      reg_read(i, 21 + i);
    next();
    cin.rollback = 1;
    next();
    for (int i = 0; i < 4; i++)
      reg_read(i, 21 + i);
    next(4);

    start_case("rollback_distances");
    for (int distance = -2; distance <= 2; distance++) begin
      longint r;
      for (int i = 0; i < 2; i++)
        reg_write(i, 30 + i, rand64());
      cin.commit = 1;
      next();
      next(3);
      for (int step = -2; step <= 3; step++) begin
        if (step == 0)
          cin.rollback = 1;
        if (step == distance || step == distance + 1)
          reg_write(step & 1, 30 + (step & 1), rand64());
        for (int i = 0; i < 4; i++)
          reg_read(i, 30 + (i & 1));
        next();
      end
      next(3);
    end

    start_case("rollback_after_commit_next_cycle");
    begin
      logic [63:0] committed_value;
      longint t;
      committed_value = rand64();
      reg_write(0, 36, committed_value);
      next();
      cin.commit = 1;
      reg_write(1, 36, rand64());
      next();
      cin.rollback = 1;
      next();
      reg_read(3, 36);
      t = cycle;
      next(3);
      if (obs_rd[t + 2][3] != committed_value)
        bench_fail($sformatf("rollback one cycle after a commit gave %h, expected %h", obs_rd[t + 2][3], committed_value));
    end

    start_case("commit_after_rollback");
    reg_write(0, 33, rand64());
    next();
    cin.rollback = 1;
    reg_write(1, 34, rand64());
    next();
    cin.commit = 1;
    reg_write(0, 35, rand64());
    next();
    reg_write(1, 33, rand64());
    next();
    cin.rollback = 1;
    next();
    for (int i = 0; i < 4; i++)
      reg_read(i, 32 + i);
    next(4);

    start_case("random_registers");
    bg_regs = 1;
    for (int i = 0; i < 1500; i++) begin
      if (chance(4))
        cin.commit = 1;
      if (chance(3))
        cin.rollback = 1;
      next();
    end
    bg_regs = 0;
    next(4);
  endtask

  // Directed cases: forwarding

  task automatic test_forward();
    logic [47:3] a;
    logic [47:3] b;
    logic [63:0] value;
    drain_mode = DRAIN_LOW;
    bg_regs = 1;

    start_case("store_load_distance");
    for (int distance = 1; distance <= 6; distance++)
      for (int shape = 0; shape < 4; shape++) begin
        logic [7:0] store_mask;
        logic [7:0] load_mask;
        longint t;
        logic [7:0] expected_mask;
        int offset;
        a = fresh_addr();
        value = rand64();
        store_mask = (shape == 0) ? 8'hFF : (shape == 1) ? 8'h30 : (shape == 2) ? 8'h0F : 8'hC3;
        load_mask = (shape == 0) ? 8'hFF : (shape == 1) ? 8'hF0 : (shape == 2) ? 8'h3C : 8'h81;
        op_store(a, store_mask, value, shape[0]);
        next(distance);
        op_load(a, load_mask, shape[1]);
        t = cycle;
        next();
        offset = lowest_bit(load_mask);
        expected_mask = (store_mask & load_mask) >> offset;
        expect_forward($sformatf("distance %0d shape %0d", distance, shape), t, 1, expected_mask,
                       align_bytes(value, expected_mask, offset));
        rollback_region();
      end

    start_case("load_then_store");
    for (int distance = 1; distance <= 4; distance++) begin
      longint t;
      a = fresh_addr();
      op_load(a, 8'hFF, 1);
      t = cycle;
      next(distance);
      op_store(a, 8'hFF, rand64(), 0);
      next();
      expect_forward($sformatf("store %0d cycles after the load", distance), t, 0, 8'h00, 64'h0);
      rollback_region();
    end

    start_case("youngest_of_several");
    a = fresh_addr();
    for (int i = 0; i < 5; i++) begin
      op_store(a, 8'hFF >> i, rand64(), 1);
      next();
    end
    for (int i = 0; i < 6; i++) begin
      op_load(a, 8'h01 << i, 0);
      next();
    end
    next(6);
    rollback_region();

    start_case("disjoint_masks");
    a = fresh_addr();
    op_store(a, 8'h0F, rand64());
    next();
    op_load(a, 8'hF0);
    begin
      longint t;
      t = cycle;
      next();
      expect_forward("disjoint", t, 0, 8'h00, 64'h0);
    end
    rollback_region();

    start_case("forward_from_committed_store");
    a = fresh_addr();
    value = rand64();
    op_store(a, 8'hFF, value);
    next();
    commit_region();
    op_load(a, 8'hFF);
    begin
      longint t;
      t = cycle;
      next();
      expect_forward("committed", t, 1, 8'hFF, value);
    end
    commit_region();
    drain_all();

    start_case("r1_drain_in_m2");
    for (int offset = -1; offset <= 4; offset++) begin
      logic [63:0] older;
      logic [63:0] younger;
      longint t;
      a = fresh_addr();
      older = rand64();
      younger = rand64();
      drain_mode = DRAIN_HOLD;
      cin.drain_ready = 0;
      op_store(a, 8'hFF, older);
      next();
      op_store(a, 8'hFF, younger);
      next();
      commit_region();
      while (!drain_valid)
        next();
      next(4);
      t = cycle + 2;
      for (int i = 0; i < 10; i++) begin
        if (cycle == t)
          op_load(a, 8'hFF);
        cin.drain_ready = (cycle == t + offset);
        next();
      end
      expect_forward($sformatf("r1 drain at load+%0d", offset), t, 1, 8'hFF, younger);
      commit_region();
      drain_mode = DRAIN_HIGH;
      drain_all();
      drain_mode = DRAIN_LOW;
    end

    start_case("r2_drain_ready_low");
    begin
      longint accept;
      logic [63:0] data_value;
      a = fresh_addr();
      data_value = rand64();
      drain_mode = DRAIN_HOLD;
      cin.drain_ready = 0;
      op_store(a, 8'hFF, data_value);
      next();
      commit_region();
      for (int i = 0; i < 20; i++) begin
        if (i % 3 == 0)
          op_load(a, 8'hFF, i[0]);
        next();
      end
      cin.drain_ready = 1;
      accept = cycle;
      if (!drain_valid)
        bench_fail("r2: drain_valid low after 20 cycles");
      next();
      cin.drain_ready = 0;
      for (int i = 1; i <= 7; i++) begin
        op_load(a, 8'hFF);
        next();
      end
      for (int i = 1; i <= 2; i++)
        expect_forward($sformatf("r2 load at h+%0d", i), accept + i, 1, 8'hFF, data_value);
      for (int i = 4; i <= 7; i++)
        expect_forward($sformatf("r2 load at h+%0d", i), accept + i, 0, 8'h00, 64'h0);
      drain_mode = DRAIN_LOW;
      commit_region();
    end

    start_case("drain_and_forward_together");
    drain_mode = DRAIN_LOW;
    a = fresh_addr();
    b = fresh_addr();
    for (int i = 0; i < 24; i++) begin
      op_store(i % 2 ? a : b, 8'hFF, rand64(), 0);
      next();
    end
    commit_region();
    drain_mode = DRAIN_HIGH;
    for (int i = 0; i < 30; i++) begin
      if (i % 2 == 0)
        op_load(i % 4 == 0 ? a : b, 8'hFF, 0);
      next();
    end
    commit_region();
    drain_all();

    start_case("false_match");
    begin
      logic [47:3] partner;
      longint t;
      a = fresh_addr();
      partner = false_partner(a);
      value = rand64();
      op_store(partner, 8'hFF, value);
      next();
      op_load(a, 8'hFF, 0);
      t = cycle;
      next();
      expect_forward("false match", t, 0, 8'h00, 64'h0);
      expect_trap("false match", t + 5, CAUSE_FALSE_MATCH);
      rollback_region();
      op_store(a, 8'hFF, value);
      next();
      op_store(partner, 8'h0F, rand64());
      next();
      op_load(a, 8'h0F, 0);
      t = cycle;
      next();
      expect_trap("false match younger", t + 5, CAUSE_FALSE_MATCH);
      rollback_region();
      op_store(partner, 8'h0F, rand64());
      next();
      op_store(a, 8'hFF, value);
      next();
      op_load(a, 8'h0F, 0);
      t = cycle;
      next();
      expect_forward("true match younger", t, 1, 8'h0F, value & 64'hFFFF_FFFF);
      expect_quiet("true match younger", t + 4, t + 5);
      rollback_region();
    end

    start_case("false_match_meets_trap");
    begin
      logic [47:3] partner;
      logic [47:3] logged;
      longint t;
      a = fresh_addr();
      partner = false_partner(a);
      logged = fresh_addr();
      op_load(logged, 8'hFF, 1);
      next();
      op_store(partner, 8'hFF, rand64(), 0);
      next();
      op_load(a, 8'hFF, 0);
      t = cycle;
      next();
      op_store(logged, 8'h0F, rand64(), 1);
      next();
      expect_forward("false match beside an alias", t, 0, 8'h00, 64'h0);
      expect_trap("older load's false match reported", t + 5, CAUSE_FALSE_MATCH);
      expect_quiet("alias of the next op suppressed", t + 6, t + 8);
      rollback_region();
    end

    test_way_bytes();

    start_case("rollback_with_loads_in_m0_to_m5");
    for (int depth = 0; depth <= 6; depth++) begin
      longint r;
      a = fresh_addr();
      value = rand64();
      op_store(a, 8'hFF, value);
      next();
      commit_region();
      for (int i = 6; i >= 0; i--) begin
        op_load(a, 8'hFF, 1);
        if (i == 0)
          cin.rollback = 1;
        next();
      end
      r = cycle - 1;
      next(8);
      if (!obs_fwd_valid[r] || obs_fwd_data[r] != value)
        bench_fail("the load presented 5 cycles before a rollback lost its result");
      for (longint k = r + 1; k <= r + 6; k++)
        if (obs_fwd_valid[k])
          bench_fail($sformatf("fwd_valid in cycle %0d after the rollback of cycle %0d", k, r));
      commit_region();
      drain_all();
    end

    bg_regs = 0;
    drain_all();
  endtask

  // Two stores of one doubleword in every pair of way positions, swept over every byte
  task automatic test_way_bytes();
    start_case("way_byte_sweep");
    for (int fillers = 0; fillers <= 6; fillers++)
      for (int b = 0; b < 8; b++) begin
        int set;
        int c;
        int d;
        logic [47:3] a;
        logic [7:0] older_mask;
        logic [7:0] younger_mask;
        logic [63:0] older_data;
        logic [63:0] younger_data;
        longint first;
        longint t;

        // Fill the lower ways, then the older store and the younger one take the next two
        set = unused_set();
        for (int i = 0; i < fillers; i++) begin
          op_store(fresh_addr(set), 8'hFF, rand64(), 0);
          next();
        end
        c = (b + 1) % 8;
        d = (b + 2) % 8;
        older_mask = 8'(1 << c) | 8'(1 << d);
        younger_mask = ~(8'(1 << b) | 8'(1 << d));
        older_data = rand64();
        younger_data = rand64();
        a = fresh_addr(set);
        op_store(a, older_mask, older_data, 0);
        next();
        op_store(a, younger_mask, younger_data, 0);
        next();

        // Look both stores up in flight, then from the ways
        load_from($sformatf("ways %0d byte %0d, younger at distance 1", fillers, b), a,
                  8'(1 << b) | 8'(1 << c), younger_mask, younger_data);
        first = cycle;
        next();
        load_from($sformatf("ways %0d byte %0d, younger at distance 2", fillers, b), a,
                  ~8'(1 << d), younger_mask, younger_data);
        next(3);
        load_from($sformatf("ways %0d byte %0d, bytes b and c", fillers, b), a,
                  8'(1 << b) | 8'(1 << c), younger_mask, younger_data);
        next();
        load_from($sformatf("ways %0d byte %0d, older store alone", fillers, b), a,
                  8'(1 << d), older_mask, older_data);
        next();
        load_from($sformatf("ways %0d byte %0d, all but byte d", fillers, b), a,
                  ~8'(1 << d), younger_mask, younger_data);
        next();
        expect_quiet($sformatf("ways %0d byte %0d, no partial", fillers, b), first + 4, cycle + 4);

        // Leave the older store's byte d uncovered, so the load traps PARTIAL
        load_from($sformatf("ways %0d byte %0d, partial", fillers, b), a, 8'hFF, younger_mask, younger_data);
        t = cycle;
        next();
        expect_trap($sformatf("ways %0d byte %0d, partial", fillers, b), t + 4, CAUSE_PARTIAL);
        check_pending_loads();
        rollback_region();
      end

    start_case("way_byte_full_set");
    for (int b = 0; b < 8; b++) begin
      int set;
      int c;
      int d;
      logic [47:3] addresses [4];
      logic [63:0] older_data [4];
      logic [63:0] younger_data [4];
      logic [7:0] older_mask;
      logic [7:0] younger_mask;
      longint first;
      longint t;

      // Fill all eight ways with four pairs, so every way holds a store under test
      set = unused_set();
      c = (b + 1) % 8;
      d = (b + 2) % 8;
      older_mask = 8'(1 << c) | 8'(1 << d);
      younger_mask = ~(8'(1 << b) | 8'(1 << d));
      foreach (addresses[i]) begin
        addresses[i] = fresh_addr(set);
        older_data[i] = rand64();
        younger_data[i] = rand64();
      end
      for (int n = 0; n < 8; n++) begin
        int pair;
        bit younger;
        pair = b[0] ? n % 4 : n / 2;
        younger = b[0] ? n >= 4 : n[0];
        op_store(addresses[pair], younger ? younger_mask : older_mask,
                 younger ? younger_data[pair] : older_data[pair], 0);
        next();
      end
      first = cycle;
      foreach (addresses[i]) begin
        load_from($sformatf("full set byte %0d pair %0d, bytes b and c", b, i), addresses[i],
                  8'(1 << b) | 8'(1 << c), younger_mask, younger_data[i]);
        next();
        load_from($sformatf("full set byte %0d pair %0d, older store alone", b, i), addresses[i],
                  8'(1 << d), older_mask, older_data[i]);
        next();
        load_from($sformatf("full set byte %0d pair %0d, all but byte d", b, i), addresses[i],
                  ~8'(1 << d), younger_mask, younger_data[i]);
        next();
      end
      expect_quiet($sformatf("full set byte %0d, no partial", b), first + 4, cycle + 4);
      load_from($sformatf("full set byte %0d, partial", b), addresses[3], 8'hFF, younger_mask, younger_data[3]);
      t = cycle;
      next();
      expect_trap($sformatf("full set byte %0d, partial", b), t + 4, CAUSE_PARTIAL);
      check_pending_loads();
      rollback_region();
    end
  endtask

  // Directed cases: alias table

  task automatic test_alias();
    logic [47:3] a;
    bg_regs = 1;
    drain_mode = DRAIN_HIGH;

    start_case("alias_distance");
    for (int distance = 1; distance <= 6; distance++) begin
      longint t;
      a = fresh_addr();
      op_load(a, 8'h0F, 1);
      next(distance);
      op_store(a, 8'h18, rand64(), 1);
      t = cycle;
      next();
      expect_trap($sformatf("alias at distance %0d", distance), t + 4, CAUSE_ALIAS);
      rollback_region();
    end

    start_case("alias_negative");
    a = fresh_addr();
    begin
      longint t;
      op_load(a, 8'h0F, 1);
      next();
      op_store(a, 8'hF0, rand64(), 1);
      next();
      op_store(a, 8'h0F, rand64(), 0);
      next();
      op_load(fresh_addr(), 8'hFF, 0);
      next();
      t = cycle;
      expect_quiet("no alias", t, t + 6);
      commit_region();
      op_store(a, 8'hFF, rand64(), 1);
      t = cycle;
      next();
      expect_quiet("load entries cleared by commit", t + 4, t + 5);
      rollback_region();
    end

    start_case("alias_false_match");
    begin
      longint t;
      logic [47:3] partner;
      a = fresh_addr();
      partner = false_partner(a);
      op_load(a, 8'hFF, 1);
      next(2);
      op_store(partner, 8'h01, rand64(), 1);
      t = cycle;
      next();
      expect_trap("alias on a false match", t + 4, CAUSE_ALIAS);
      rollback_region();
    end

    start_case("alias_store_not_buffered");
    begin
      longint t;
      a = fresh_addr();
      op_load(a, 8'hFF, 1);
      next();
      op_store(a, 8'hFF, rand64(), 1);
      next();
      op_load(a, 8'hFF, 0);
      t = cycle;
      next();
      expect_forward("trapped store", t, 0, 8'h00, 64'h0);
      rollback_region();
    end

    start_case("covered_load_logs_nothing");
    begin
      int set;
      logic [47:3] others [$];
      longint t;
      set = unused_set();
      a = fresh_addr(set);
      op_load(a, 8'hFF, 1);
      next();
      for (int i = 0; i < 4; i++) begin
        op_load(a, 8'h01 << i, 1);
        next();
      end
      for (int i = 0; i < 7; i++) begin
        others.push_back(fresh_addr(set));
        op_load(others[i], 8'hFF, 1);
        next();
      end
      op_load(a, 8'h0F, 1);
      t = cycle;
      next();
      expect_quiet("covered load in a full set", t + 4, t + 5);
      op_load(fresh_addr(set), 8'hFF, 1);
      t = cycle;
      next();
      expect_trap("ninth load entry", t + 4, CAUSE_SET_FULL);
      rollback_region();
    end

    start_case("r3_reused_way");
    for (int gap = 1; gap <= 3; gap++) begin
      int set;
      logic [47:3] old_addr;
      logic [47:3] fillers [$];
      logic [47:3] newcomer;
      longint accept;
      longint t;
      set = unused_set();
      old_addr = fresh_addr(set);
      drain_mode = DRAIN_HOLD;
      cin.drain_ready = 0;
      op_store(old_addr, 8'hFF, rand64(), 0);
      next();
      commit_region();
      for (int i = 0; i < 7; i++) begin
        fillers.push_back(fresh_addr(set));
        op_load(fillers[i], 8'hFF, 1);
        next();
      end
      while (!drain_valid)
        next();
      cin.drain_ready = 1;
      accept = cycle;
      next();
      cin.drain_ready = 0;
      wait_cycle(accept + 3 + gap);
      newcomer = fresh_addr(set);
      op_store(newcomer, 8'hFF, rand64(), 1);
      t = cycle;
      next(gap);
      op_load(old_addr, 8'hFF, 0);
      next();
      expect_forward($sformatf("r3 load %0d cycles after the reuse", gap), t + gap, 0, 8'h00, 64'h0);
      expect_quiet("r3", t + 4, t + gap + 5);
      rollback_region();
      drain_mode = DRAIN_HIGH;
      drain_all();
    end

    test_takeover_release();
    test_takeover_neighbours();
    test_commit_sweep();
    bg_regs = 0;
  endtask

  // Directed cases: entry ownership after a takeover

  task automatic test_takeover_release();
    start_case("takeover_owner_release");
    drain_all();

    // Step the older store's slot by three per pass, so sixteen passes place it at every slot modulo 16
    for (int pass = 0; pass < 16; pass++) begin
      logic [47:3] a;
      logic [63:0] older_data;
      logic [63:0] newer_data;
      bit older_sent;
      longint h;
      longint t;

      a = fresh_addr();
      older_data = rand64();
      newer_data = rand64();
      op_store(fresh_addr(), 8'hFF, rand64(), 0);
      next();
      op_store(a, 8'h3C, older_data, 1);
      next();
      op_store(a, 8'hFF, newer_data, 1);
      t = cycle;
      next();
      expect_quiet($sformatf("takeover pass %0d", pass), t, t + 5);
      commit_region();

      // Drain up to and including the older store, then hold the newer one
      drain_mode = DRAIN_HOLD;
      older_sent = 0;
      h = -1;
      while (!older_sent) begin
        cin.drain_ready = drain_valid;
        if (drain_valid && drain_addr == a) begin
          older_sent = 1;
          h = cycle;
          if (drain_mask != 8'h3C)
            bench_fail($sformatf("takeover pass %0d: first drain of the address has mask %h", pass, drain_mask));
        end
        next();
        if (cycle > t + 200) begin
          bench_fail($sformatf("takeover pass %0d: older store never offered", pass));
          older_sent = 1;
        end
      end
      cin.drain_ready = 0;

      // Load after the older store's release, while the newer one waits
      wait_cycle(h + 8);
      load_from($sformatf("takeover pass %0d, after the older release", pass), a, 8'hFF, 8'hFF, newer_data);
      next(3);
      if (!drain_valid || drain_addr != a || drain_mask != 8'hFF)
        bench_fail($sformatf("takeover pass %0d: newer store not offered after the older release", pass));
      check_pending_loads();
      drain_mode = DRAIN_HIGH;
      drain_all();
    end
  endtask

  // Keep a store's entry owned while the store four slots later is taken over, around the whole buffer
  task automatic test_takeover_neighbours();
    start_case("takeover_neighbour_release");

    // Shift the pattern by one slot per pass, so every slot is a plain store in four of the eight passes
    for (int pass = 0; pass < 8; pass++) begin
      logic [47:3] chain [4];
      logic [47:3] plain [$];
      int count;

      drain_all();
      foreach (chain[j])
        chain[j] = fresh_addr(j);
      plain.delete();
      count = 0;

      // Alternate four plain stores with four links of the chains, each link covering the one eight slots back
      for (int k = 0; k < 248; k++) begin
        int phase;
        phase = (k + pass) % 8;
        if (phase < 4) begin
          plain.push_back(fresh_addr(4 + count % 28));
          count++;
          op_store(plain[$], 8'hFF, rand64(), 0);
        end else begin
          op_store(chain[phase - 4], 8'hFF, rand64(), 0);
        end
        next();
      end
      commit_region();
      drain_all();

      // Load every address once all stores are released
      foreach (plain[i]) begin
        load_from($sformatf("neighbour pass %0d, plain store %0d", pass, i), plain[i], 8'hFF, 8'h00, 64'h0);
        next();
      end
      foreach (chain[j]) begin
        load_from($sformatf("neighbour pass %0d, chain %0d", pass, j), chain[j], 8'hFF, 8'h00, 64'h0);
        next();
      end
      check_pending_loads();
    end
  endtask

  // Directed cases: commit over every entry of the table

  // Empty the table, then bring the open region to a given parity with an empty commit
  task automatic sweep_start(string name, bit parity);
    drain_all();
    for (int s = 0; s < 32; s++)
      if (model.set_count(5'(s)) != 0)
        bench_fail($sformatf("%s: set %0d not empty at the start", name, s));
    if (model.open_region != parity)
      commit_region();
    $display("[%0t] %s, open parity %0d", $time, name, model.open_region);
  endtask

  // Log loads of the next region in every set, commit, and check that the entries stay
  task automatic commit_keeps_next_loads(bit parity, int open_loads, int next_loads);
    string name;
    logic [47:3] opened [32];
    logic [47:3] kept [32][8];
    logic [63:0] opened_data [32];
    longint first;
    longint t;

    name = $sformatf("commit keeps next loads, parity %0d, %0d open and %0d next per set", parity, open_loads,
                     next_loads);
    sweep_start(name, parity);

    // Fill the low ways with open-region loads, the rest with next-region loads
    for (int s = 0; s < 32; s++) begin
      opened[s] = fresh_addr(s);
      for (int w = 0; w < next_loads; w++)
        kept[s][w] = fresh_addr(s);
    end
    first = cycle;
    for (int s = 0; s < 32 && open_loads > 0; s++) begin
      op_load(opened[s], 8'hFF, 1);
      next();
    end
    op_next = 1;
    for (int w = 0; w < next_loads; w++)
      for (int s = 0; s < 32; s++) begin
        op_load(kept[s][w], 8'hFF, 1);
        next();
      end
    op_next = 0;
    commit_region();
    expect_quiet(name, first + 4, cycle + 4);

    // Store over every kept load: the first one reports, the later ones are suppressed and not buffered
    t = cycle;
    for (int w = 0; w < next_loads; w++)
      for (int s = 0; s < 32; s++) begin
        op_store(kept[s][w], 8'hFF, rand64(), 1);
        next();
      end
    expect_trap($sformatf("%s, first store over a kept load", name), t + 4,
                next_loads == 8 ? CAUSE_SET_FULL : CAUSE_ALIAS);

    // Store where the open-region loads were, which the commit cleared, so these stores are buffered
    for (int s = 0; s < 32 && open_loads > 0; s++) begin
      opened_data[s] = rand64();
      op_store(opened[s], 8'hFF, opened_data[s], 1);
      next();
    end

    // Read every address back
    for (int w = 0; w < next_loads; w++)
      for (int s = 0; s < 32; s++) begin
        load_from($sformatf("%s, set %0d way %0d", name, s, w + open_loads), kept[s][w], 8'hFF, 8'h00, 64'h0);
        next();
      end
    for (int s = 0; s < 32 && open_loads > 0; s++) begin
      load_from($sformatf("%s, set %0d way 0 cleared", name, s), opened[s], 8'hFF, 8'hFF, opened_data[s]);
      next();
    end
    check_pending_loads();
    rollback_region();
  endtask

  // Log loads of the open region in every way of every set, commit, and check that the entries went
  task automatic commit_clears_open_loads(bit parity, int late = 0);
    string name;
    logic [47:3] cleared [32][8];
    logic [63:0] data [32][8];
    longint first;

    name = $sformatf("commit clears open loads, parity %0d", parity);
    if (late != 0)
      name = $sformatf("%s, commit %0d cycle later", name, late);
    sweep_start(name, parity);
    for (int s = 0; s < 32; s++)
      for (int w = 0; w < 8; w++) begin
        cleared[s][w] = fresh_addr(s);
        data[s][w] = rand64();
      end
    first = cycle;
    for (int w = 0; w < 8; w++)
      for (int s = 0; s < 32; s++) begin
        op_load(cleared[s][w], 8'hFF, 1);
        next();
      end
    if (late != 0)
      wait_cycle(last_open_mem + 6 + late);
    commit_region();

    // Store over every cleared load in the following region, then read every store back
    for (int w = 0; w < 8; w++)
      for (int s = 0; s < 32; s++) begin
        op_store(cleared[s][w], 8'hFF, data[s][w], 1);
        next();
      end
    for (int w = 0; w < 8; w++)
      for (int s = 0; s < 32; s++) begin
        load_from($sformatf("%s, set %0d way %0d", name, s, w), cleared[s][w], 8'hFF, 8'hFF, data[s][w]);
        next();
      end
    expect_quiet(name, first + 4, cycle + 5);
    check_pending_loads();
    rollback_region();
  endtask

  task automatic test_commit_sweep();
    start_case("commit_keeps_next_loads");
    for (int p = 0; p < 2; p++) begin
      commit_keeps_next_loads(p[0], 0, 7);
      commit_keeps_next_loads(p[0], 1, 7);
      commit_keeps_next_loads(p[0], 0, 8);
    end
    start_case("commit_clears_open_loads");
    commit_clears_open_loads(0);
    commit_clears_open_loads(1);

    // Commit one cycle later too, so that every entry's state is read at both cycle parities of its write
    if (shorter_period()) begin
      start_case("commit_clears_open_loads_late");
      commit_clears_open_loads(0, 1);
      commit_clears_open_loads(1, 1);
    end
  endtask

  // Directed cases: drain

  task automatic test_drain();
    logic [47:3] addresses [8];
    bg_regs = 1;
    foreach (addresses[i])
      addresses[i] = fresh_addr();

    start_case("drain_order_random_ready");
    drain_mode = DRAIN_RANDOM;
    drain_low_pct = 60;
    for (int region = 0; region < 6; region++) begin
      for (int i = 0; i < 40; i++) begin
        if (chance(80))
          safe_store(addresses[rand32() % 8], chance(50) ? 8'hFF : random_mask(), rand64(), chance(50));
        next();
      end
      if (region == 2) begin
        rollback_region();
      end else begin
        commit_region();
      end
    end

    start_case("slot_reuse");
    drain_mode = DRAIN_RANDOM;
    drain_low_pct = 20;
    for (int region = 0; region < 4; region++) begin
      for (int i = 0; i < 110; i++) begin
        op_store(addresses[i % 8], 8'hFF, rand64(), 0);
        next();
      end
      commit_region();
    end
    drain_all();

    start_case("drain_valid_after_idle_commit");
    drain_mode = DRAIN_HIGH;
    for (int i = 0; i < 4; i++) begin
      op_store(addresses[i], 8'hFF, rand64());
      next();
      commit_region();
      next(3 + i);
    end
    drain_all();

    start_case("buffer_full");
    drain_mode = DRAIN_LOW;
    begin
      longint t;
      for (int i = 0; i < SLOTS; i++) begin
        op_store(addresses[i % 4], 8'hFF, rand64(), 0);
        next();
      end
      op_store(addresses[5], 8'hFF, rand64(), 0);
      t = cycle;
      next();
      expect_trap("257th store", t + 4, CAUSE_BUFFER_FULL);
      op_load(addresses[5], 8'hFF, 0);
      t = cycle;
      next();
      expect_forward("store refused by a full buffer", t, 0, 8'h00, 64'h0);
      rollback_region();
      for (int i = 0; i < 4; i++) begin
        op_store(addresses[i], 8'hFF, rand64());
        next();
      end
      commit_region();
      drain_all();
    end

    start_case("buffer_full_after_release");
    begin
      longint accept;
      longint t;
      drain_mode = DRAIN_HOLD;
      cin.drain_ready = 0;
      for (int i = 0; i < SLOTS; i++) begin
        op_store(addresses[i % 4], 8'hFF, rand64(), 0);
        next();
      end
      commit_region();
      while (!drain_valid)
        next();
      cin.drain_ready = 1;
      accept = cycle;
      next();
      cin.drain_ready = 0;

      // Store in h+2, while the slot still counts as used, then in h+4, when it is free
      $display("[%0t] drain transfer in cycle %0d, %0d slots in use", $time, accept, model.slots_in_use());
      wait_cycle(accept + 2);
      op_store(addresses[5], 8'hFF, rand64(), 0);
      t = cycle;
      next();
      expect_trap("store two cycles after the release's transfer", t + 4, CAUSE_BUFFER_FULL);
      cin.rollback = 1;
      next();
      op_store(addresses[5], 8'hFF, rand64(), 0);
      t = cycle;
      next();
      op_store(addresses[6], 8'hFF, rand64(), 0);
      next();
      expect_quiet("store in the freed slot", t + 4, t + 4);
      expect_trap("next store finds the buffer full again", t + 5, CAUSE_BUFFER_FULL);
      rollback_region();
      drain_mode = DRAIN_HIGH;
      drain_all();
    end

    start_case("rollback_keeps_committed_drain");
    drain_mode = DRAIN_RANDOM;
    drain_low_pct = 50;
    for (int i = 0; i < 30; i++) begin
      safe_store(addresses[i % 8], random_mask(), rand64(), 0);
      next();
    end
    commit_region();
    for (int i = 0; i < 20; i++) begin
      op_store(addresses[i % 8], 8'hFF, rand64(), 0);
      next();
    end
    rollback_region();
    drain_all();
    bg_regs = 0;
  endtask

  // Directed cases: regions and traps

  task automatic test_region();
    logic [47:3] a;
    logic [63:0] value;
    int last_gap;
    int landed_after;
    bg_regs = 1;
    drain_mode = DRAIN_HIGH;

    start_case("set_full");
    begin
      int set;
      longint t;
      logic [47:3] ninth;
      set = unused_set();
      for (int i = 0; i < 8; i++) begin
        op_store(fresh_addr(set), 8'hFF, rand64(), 0);
        next();
      end
      ninth = fresh_addr(set);
      op_store(ninth, 8'hFF, rand64(), 0);
      t = cycle;
      next();
      expect_trap("ninth store in a set", t + 4, CAUSE_SET_FULL);
      op_load(ninth, 8'hFF, 0);
      t = cycle;
      next();
      expect_forward("store refused by a full set", t, 0, 8'h00, 64'h0);
      rollback_region();
    end

    start_case("r9_repeated_stores_one_doubleword");
    begin
      longint t;
      int set;
      set = unused_set();
      a = fresh_addr(set);
      for (int i = 0; i < 40; i++) begin
        value = rand64();
        op_store(a, 8'hFF, value, i[0]);
        next();
      end
      op_load(a, 8'hFF, 0);
      t = cycle;
      next();
      expect_forward("r9 last of 40", t, 1, 8'hFF, value);
      for (int i = 0; i < 7; i++) begin
        op_store(fresh_addr(set), 8'hFF, rand64(), 0);
        next();
      end
      op_store(a, 8'hFF, rand64(), 0);
      t = cycle;
      next();
      expect_quiet("r9 takeover in a full set", t, t + 6);
      commit_region();
      op_store(a, 8'hFF, rand64(), 0);
      t = cycle;
      next();
      expect_trap("committed entry is not taken over", t + 4, CAUSE_SET_FULL);
      rollback_region();
      drain_all();
    end

    // Found by the pipeline model: the third store must not take over the way of the
    // first, which the second has already taken over
    start_case("model_stale_inflight_way");
    begin
      longint start;
      longint first_load;
      longint second_load;
      a = fresh_addr();
      op_store(a, 8'h01, {8{8'h11}}, 0);
      start = cycle;
      next();
      op_store(a, 8'hFF, {8{8'h22}}, 0);
      next();
      op_store(a, 8'h01, {8{8'h33}}, 0);
      next();
      wait_cycle(start + 6);
      op_load(a, 8'h02, 0);
      first_load = cycle;
      next();
      op_load(a, 8'hFF, 0);
      second_load = cycle;
      next();
      expect_trap("stale way, full load is partial", second_load + 4, CAUSE_PARTIAL);
      expect_forward("stale way, byte 1 from the second store", first_load, 1, 8'h01, 64'h22);
      expect_forward("stale way, byte 0 from the third store", second_load, 1, 8'h01, 64'h33);
      rollback_region();
    end

    start_case("r10_partial");
    begin
      longint t;
      logic [63:0] older;
      a = fresh_addr();
      value = rand64();
      op_store(a, 8'h01, value);
      next();
      op_load(a, 8'hFF, 0);
      t = cycle;
      next();
      expect_forward("r10 byte store, doubleword load", t, 1, 8'h01, value & 64'hFF);
      expect_quiet("r10 no partial", t + 4, t + 5);
      rollback_region();
      older = rand64();
      op_store(a, 8'h01, older);
      next();
      op_store(a, 8'h02, value);
      next();
      op_load(a, 8'hFF, 0);
      t = cycle;
      next();
      expect_trap("r10 partial", t + 4, CAUSE_PARTIAL);
      expect_forward("r10 partial forwards the youngest", t, 1, 8'h02, value & 64'hFF00);
      rollback_region();
      op_store(a, 8'h01, older);
      next();
      op_store(a, 8'h03, value);
      next();
      op_load(a, 8'hFF, 0);
      t = cycle;
      next();
      expect_quiet("r10 older store covered", t + 4, t + 5);
      rollback_region();
      op_store(a, 8'h0C, older);
      next();
      op_store(a, 8'h03, value);
      next();
      op_load(a, 8'h03, 0);
      t = cycle;
      next();
      expect_quiet("r10 older store outside the load", t + 4, t + 5);
      rollback_region();
    end

    start_case("first_trap_only");
    begin
      longint t;
      a = fresh_addr();
      op_load(a, 8'hFF, 1);
      next();
      op_store(a, 8'hFF, rand64(), 1);
      t = cycle;
      next();
      op_store(a, 8'hFF, rand64(), 1);
      next(8);
      expect_trap("first", t + 4, CAUSE_ALIAS);
      expect_quiet("second suppressed", t + 5, t + 8);
      rollback_region();
    end

    start_case("trap_priority");
    begin
      int set;
      longint t;
      set = unused_set();
      a = fresh_addr(set);
      op_load(a, 8'hFF, 1);
      next();
      for (int i = 0; i < 7; i++) begin
        op_store(fresh_addr(set), 8'hFF, rand64(), 0);
        next();
      end
      op_store(a, 8'hFF, rand64(), 1);
      t = cycle;
      next();
      expect_trap("set full earlier_value alias", t + 4, CAUSE_SET_FULL);
      rollback_region();
    end

    start_case("commit_and_rollback_together_memory");
    begin
      longint t;
      drain_mode = DRAIN_HIGH;
      a = fresh_addr();
      op_store(a, 8'hFF, rand64(), 0);
      next(6);
      cin.commit = 1;
      cin.rollback = 1;
      next();
      op_load(a, 8'hFF, 0);
      t = cycle;
      next(12);
      expect_forward("store discarded by the rollback that beat a commit", t, 0, 8'h00, 64'h0);
      if (model.slots_in_use() != 0)
        bench_fail("a store survived a commit and rollback in one cycle");
    end

    start_case("r6_commit_at_minimum_gap");
    begin
      longint c;
      logic [47:3] next_region;
      a = fresh_addr();
      next_region = fresh_addr();
      drain_mode = DRAIN_LOW;
      op_store(a, 8'hFF, rand64(), 1);
      next(6);
      cin.commit = 1;
      op_next = 1;
      op_store(next_region, 8'hFF, rand64(), 1);
      c = cycle;
      next();
      op_load(next_region, 8'hFF, 1);
      next(3);
      rollback_region();
      drain_mode = DRAIN_HIGH;
      drain_all();
      if (model.slots_in_use() != 0)
        bench_fail("r6: stores left in the buffer");
    end

    start_case("r11_trap_at_rollback");
    for (int distance = 2; distance <= 6; distance++) begin
      longint t;
      longint r;
      a = fresh_addr();
      op_load(a, 8'hFF, 1);
      next();
      op_store(a, 8'hFF, rand64(), 1);
      t = cycle;
      next(distance);
      cin.rollback = 1;
      r = cycle;
      next(8);
      if (t + 4 <= r)
        expect_trap("r11 trap earlier_value the rollback", t + 4, CAUSE_ALIAS);
      else
        expect_quiet("r11 trap cancelled", r + 1, t + 6);
    end
    for (int distance = 3; distance <= 7; distance++) begin
      longint t;
      longint r;
      logic [47:3] partner;
      a = fresh_addr();
      partner = false_partner(a);
      op_store(partner, 8'hFF, rand64(), 0);
      next();
      op_load(a, 8'hFF, 0);
      t = cycle;
      next(distance);
      cin.rollback = 1;
      r = cycle;
      next(8);
      if (t + 5 <= r)
        expect_trap("r11 false match earlier_value the rollback", t + 5, CAUSE_FALSE_MATCH);
      else
        expect_quiet("r11 false match cancelled", r + 1, t + 7);
    end

    start_case("r12_trap_record");
    apb_check_record("record earlier_value r12");
    apb_release_record();
    begin
      longint first;
      logic [47:3] first_addr;
      first_addr = fresh_addr();
      op_load(first_addr, 8'hFF, 1);
      next();
      op_store(first_addr, 8'hFF, rand64(), 1);
      first = cycle;
      next(4);
      cin.rollback = 1;
      next();
      a = fresh_addr();
      op_load(a, 8'h0F, 1);
      next(2);
      op_store(a, 8'h01, rand64(), 1);
      if (cycle + 4 != first + 11)
        bench_fail("r12: second trap not seven cycles after the first");
      next(8);
      expect_trap("r12 first", first + 4, CAUSE_ALIAS);
      expect_trap("r12 second", first + 11, CAUSE_ALIAS);
      rollback_region();
      apb_check_record("r12 record holds the first trap");
      apb_release_record();
      a = fresh_addr();
      op_load(a, 8'hFF, 1);
      next();
      op_store(a, 8'hFF, rand64(), 1);
      next(6);
      rollback_region();
      apb_check_record("r12 record after release");
      apb_release_record();
    end

    // Sweep the second trap past the record's hand-over to pclk, which takes up to 33.3 ns
    start_case("r12_trap_gap_sweep");
    last_gap = int'($ceil(33.3 / period_ns));
    if (last_gap < 30)
      last_gap = 30;
    landed_after = 0;
    for (int gap = 7; gap <= last_gap; gap += 1) begin
      longint first;
      logic [47:3] first_addr;
      first_addr = fresh_addr();
      op_load(first_addr, 8'hFF, 1);
      next();
      op_store(first_addr, 8'hFF, rand64(), 1);
      first = cycle;
      next(4);
      cin.rollback = 1;
      next();
      a = fresh_addr();
      op_load(a, 8'h0F, 1);
      wait_cycle(first + gap);
      op_store(a, 8'h01, rand64(), 1);
      next(8);
      expect_trap("r12 sweep first", first + 4, CAUSE_ALIAS);
      expect_trap($sformatf("r12 sweep second trap %0d cycles later", gap), first + gap + 4, CAUSE_ALIAS);
      if (handed_over(first + 4, first + gap + 4))
        landed_after++;
      rollback_region();
      apb_check_record($sformatf("r12 record, traps %0d cycles apart", gap));
      apb_release_record();
    end
    $display("[%0t] r12_trap_gap_sweep: %0d of %0d second traps came after the hand-over", $time, landed_after,
             last_gap - 6);
    if (landed_after == 0)
      bench_fail("r12_trap_gap_sweep: no second trap came after the record's hand-over to pclk");

    start_case("random_regions");
    random_run(1500);
    bg_regs = 0;
  endtask

  // Directed cases: configuration

  task automatic test_config();
    logic [31:0] data;
    logic [47:3] a;

    start_case("apb_register_map");
    apb_expect(REG_CTRL, 32'h1);
    apb_expect(REG_SEED, 32'h0);
    apb_expect_status(32'h8, 32'hF);
    apb_expect(REG_TRAP_CAUSE, 32'h0);
    apb_expect(REG_TRAP_ADDR_LO, 32'h0);
    apb_expect(REG_TRAP_ADDR_HI, 32'h0);
    apb_expect(REG_TRAP_CLEAR, 32'h0);
    apb_write(REG_STATUS, 32'hFFFF_FFFF);
    apb_write(REG_TRAP_CAUSE, 32'hFFFF_FFFF);
    apb_write(REG_TRAP_ADDR_LO, 32'hFFFF_FFFF);
    apb_write(REG_TRAP_ADDR_HI, 32'hFFFF_FFFF);
    apb_expect(REG_TRAP_ADDR_LO, 32'h0);
    apb_write(12'h01C, 32'h1234_5678, 1);
    apb_write(12'hFFC, 32'h1234_5678, 1);
    apb_expect(12'h01C, 32'h0);
    apb_expect(12'h100, 32'h0);
    apb_expect(12'hFFC, 32'h0);

    // Check that unaligned offsets give an error and change nothing
    apb_write(12'h006, 32'h5555_5555, 1);
    apb_write(12'h001, 32'h0000_0000, 1);
    apb_expect(12'h005, 32'h0);
    apb_expect(REG_SEED, 32'h0);
    apb_expect(REG_CTRL, 32'h1);
    apb_write(REG_SEED, 32'hDEAD_BEEF);
    apb_expect(REG_SEED, 32'hDEAD_BEEF);
    apb_wait_config("seed write");
    apb_write(REG_CTRL, 32'hFFFF_FFFE);
    apb_expect(REG_CTRL, 32'h0);
    apb_wait_config("ctrl write");
    apb_expect_status(32'h8, 32'hF);

    start_case("alias_disabled");
    begin
      longint t;
      a = fresh_addr();
      op_load(a, 8'hFF, 1);
      next();
      op_store(a, 8'hFF, rand64(), 1);
      t = cycle;
      next();
      expect_quiet("alias disabled", t + 4, t + 5);
      rollback_region();
      apb_write(REG_CTRL, 32'h1);
      apb_wait_config("alias enabled");
      a = fresh_addr();
      op_load(a, 8'hFF, 1);
      next();
      op_store(a, 8'hFF, rand64(), 1);
      t = cycle;
      next();
      expect_trap("alias enabled", t + 4, CAUSE_ALIAS);
      rollback_region();
    end

    start_case("seed_sets");
    for (int n = 0; n < 4; n++) begin
      logic [31:0] seed_value;
      int set;
      longint t;
      seed_value = (n == 0) ? 32'h0 : rand32();
      apb_write(REG_SEED, seed_value);
      apb_wait_config($sformatf("seed %h", seed_value));
      set = int'(rand32() % 32);
      for (int i = 0; i < 8; i++) begin
        op_store(fresh_addr(set), 8'hFF, rand64(), 0);
        next();
      end
      op_store(fresh_addr(set), 8'hFF, rand64(), 0);
      t = cycle;
      next();
      expect_trap($sformatf("ninth store in set %0d with seed %h", set, seed_value), t + 4, CAUSE_SET_FULL);
      rollback_region();
    end
    apb_check_record("record after seed cases");
    apb_release_record();

    test_hash_sets();

    quiesce_under_loads(5, 0);
    quiesce_under_loads(5, 1);
    quiesce_under_loads(0, 0);
    quiesce_under_loads(0, 1);
    quiesce_two_regions();

    start_case("quiesce_boundary_op");
    begin
      longint c;
      a = fresh_addr();
      drain_mode = DRAIN_HOLD;
      cin.drain_ready = 0;
      op_store(a, 8'hFF, rand64(), 0);
      next();
      commit_region();
      apb_write(REG_SEED, 32'h2C3A_5E71);
      next(150);
      model.config_arrived();

      // Present a load with the commit, so it belongs to the next region and traps
      cin.commit = 1;
      op_next = 1;
      op_load(a, 8'hFF, 0);
      c = cycle;
      next();
      expect_trap("op in the commit cycle of a waiting change", c + 4, CAUSE_QUIESCE);
      drain_mode = DRAIN_HIGH;
      next(20);
      apb_wait_config("boundary change applied");
      rollback_region();
      apb_check_record("record after the boundary case");
      apb_release_record();
    end

    start_case("r4_quiesce_under_traffic");
    begin
      logic [47:3] addresses [4];
      longint first;
      foreach (addresses[i])
        addresses[i] = fresh_addr();
      bg_regs = 1;
      drain_mode = DRAIN_RANDOM;
      drain_low_pct = 40;
      for (int region = 0; region < 3; region++) begin
        for (int i = 0; i < 30; i++) begin
          op_store(addresses[i % 4], 8'hFF, rand64(), 0);
          next();
        end
        commit_region();
      end
      for (int i = 0; i < 10; i++) begin
        op_store(addresses[i % 4], 8'hFF, rand64(), 0);
        next();
      end
      fork
        begin
          apb_write(REG_SEED, 32'h1357_9BDF);
          apb_write(REG_CTRL, 32'h1);
        end
      join_none
      for (int i = 0; i < 90; i++) begin
        if (i % 2 == 0)
          op_store(addresses[i % 4], 8'hFF, rand64(), 0);
        else
          op_load(addresses[i % 4], 8'hFF, 1);
        next();
      end
      model.config_arrived();
      commit_region();
      first = cycle;
      while (model.committed_waiting() > 2) begin
        if ((cycle - first) % 3 != 2)
          op_store(addresses[cycle % 4], 8'hFF, rand64(), 0);
        else
          op_load(addresses[cycle % 4], 8'hFF, 1);
        if (cycle == first + 12)
          cin.rollback = 1;
        next();
      end
      expect_trap("r4 first op after the commit", first + 4, CAUSE_QUIESCE);
      drain_mode = DRAIN_HIGH;
      next(20);
      apb_wait_config("r4 configuration applied");
      rollback_region();
      for (int i = 0; i < 40; i++) begin
        if (i % 2 == 0)
          op_store(addresses[i % 4], 8'hFF, rand64(), 0);
        else
          op_load(addresses[i % 4], 8'hFF, 0);
        next();
      end
      commit_region();
      drain_all();
      apb_check_record("r4 record");
      apb_release_record();
      bg_regs = 0;
    end
  endtask

  // A seed written while regions of protected loads alone run at full rate. The long fourth region
  // holds its boundary until the change has surely reached the core, so it spans at least 90 ns
  // after the write starts: 100 operations at 1.111 ns, more at shorter periods.
  task automatic quiesce_under_loads(int gap, bit by_rollback);
    int lengths [$];
    int long_ops;
    logic [31:0] seed_value;
    longint boundary;
    realtime boundary_time;
    realtime clear_time;
    bit applied;
    string name;
    string spacing;
    string boundary_kind;
    spacing = (gap == 0) ? "overlap" : "gap";
    boundary_kind = by_rollback ? "rollback" : "commit";
    name = $sformatf("loads_only_quiesce_%s_%s", spacing, boundary_kind);
    start_case(name);
    drain_all();
    for (int p = 0; p < 2; p++)
      for (int i = 0; i < 16; i++)
        stream_addr[p][i] = fresh_addr((2 * i + p) % 32);
    long_ops = 16 + int'($ceil(90.0 / period_ns));
    if (long_ops < 100)
      long_ops = 100;
    lengths = '{16, 16, 16, long_ops};
    for (int i = 0; i < 80; i++)
      lengths.push_back(16);
    seed_value = rand32();
    applied = 0;
    boundary = -1;
    fork
      region_stream(lengths, gap, STREAM_LOADS, by_rollback ? 3 : -1);
      begin
        realtime written;
        logic [31:0] status;
        while (stream_ops < 52)
          next();
        apb_write(REG_SEED, seed_value);
        written = $realtime;
        while ($realtime < written + 60.0)
          next();
        if (stream_ops >= 48 + long_ops - 6)
          bench_fail($sformatf("%s: the seed write ended too late for the long region", name));
        model.config_arrived();

        // Wait for the boundary that ends the long region, then for the change to apply
        while (stream_ops < 48 + long_ops || stream_boundary < 0 || cycle - stream_boundary > 6)
          next();
        boundary = stream_boundary;
        boundary_time = $realtime;
        $display("[%0t] %s: region boundary in cycle %0d with the change waiting", $time, name, boundary);
        while (!applied && $realtime - boundary_time < 1000.0) begin
          apb_read(REG_STATUS, status);
          if (!status[0]) begin
            applied = 1;
            clear_time = $realtime;

            // Require the loads to outlast the read, since a change seen after they stop may have waited for idle
            if (!stream_running)
              bench_fail($sformatf("%s: CFG_PENDING read 0 only after the load traffic had stopped", name));
          end
        end
        if (!applied) begin
          bench_fail($sformatf("%s: CFG_PENDING still set %0.0f ns after the boundary under load traffic",
                               name, $realtime - boundary_time));
        end else begin
          $display("[%0t] %s: CFG_PENDING read 0 %0.0f ns after the boundary", $time, name, clear_time - boundary_time);
          model.config_applied();
        end
      end
    join
    if (!by_rollback && boundary >= 0)
      expect_trap($sformatf("%s: first op from the commit traps QUIESCE", name), boundary + 4, CAUSE_QUIESCE);
    if (!by_rollback && boundary >= 0 && gap == 0)
      expect_quiet($sformatf("%s: next region's ops before the commit are served", name), boundary - 5, boundary + 3);
    next(10);
    if (!applied) begin
      apb_wait_config($sformatf("%s: change after the traffic", name));
      model.config_applied();
    end
    set_full_check($sformatf("%s: new seed", name));
  endtask

  // Nine addresses of one set under seeds that use every rotation in every group
  task automatic test_hash_sets();
    start_case("hash_sets");
    drain_all();
    for (int n = 0; n < 16; n++) begin
      logic [31:0] seed_value;
      logic [47:3] buckets [32][$];
      bit tag_used [logic [28:0]];
      logic [47:3] others [$];
      int target;
      longint first;
      longint t;

      foreach (buckets[s])
        buckets[s].delete();
      tag_used.delete();
      others.delete();

      // Give field k the rotation (n + k) mod 8, then a second order of the eight values
      for (int k = 0; k < 9; k++)
        seed_value[5 + 3 * k +: 3] = 3'((n < 8) ? (n + k) % 8 : (3 * (n - 8) + 5 * k + 1) % 8);
      seed_value[4:0] = 5'(n * 7 + 3);
      apb_write(REG_SEED, seed_value);
      apb_wait_config($sformatf("hash seed %h", seed_value));

      // Draw addresses over all 45 bits until one set holds nine distinct tags
      target = -1;
      while (target < 0) begin
        logic [47:3] addr;
        int set;
        addr = 45'(rand64());
        if (!tag_used.exists(addr[31:3])) begin
          tag_used[addr[31:3]] = 1;
          set = int'(set_hash(addr, seed_value));
          buckets[set].push_back(addr);
          if (buckets[set].size() == 9)
            target = set;
        end
      end
      for (int s = 0; s < 32; s++)
        if (s != target)
          for (int i = 0; i < buckets[s].size() && i < 2; i++)
            others.push_back(buckets[s][i]);
      $display("[%0t] seed %h: set %0d, %0d stores to other sets", $time, seed_value, target, others.size());

      // Fill the set with eight stores, keep other sets' stores out of it, and expect the ninth to trap
      first = cycle;
      for (int i = 0; i < 8; i++) begin
        op_store(buckets[target][i], 8'hFF, rand64(), 0);
        next();
      end
      foreach (others[i]) begin
        op_store(others[i], 8'hFF, rand64(), 0);
        next();
      end
      op_store(buckets[target][8], 8'hFF, rand64(), 0);
      t = cycle;
      next();
      expect_quiet($sformatf("seed %h, eight per set", seed_value), first + 4, t + 3);
      expect_trap($sformatf("seed %h, ninth store in set %0d", seed_value, target), t + 4, CAUSE_SET_FULL);
      rollback_region();
      next(4);
    end
  endtask

  // Resets

  task automatic test_core_reset();
    logic [47:3] a;
    logic [63:0] value;
    logic [31:0] data;

    start_case("core_reset_mid_traffic");
    bg_random = 1;
    drain_mode = DRAIN_RANDOM;
    drain_low_pct = 50;
    pool.delete();
    for (int i = 0; i < 10; i++)
      pool.push_back(fresh_addr());
    next(300);
    core_reset_assert();
    next(40);
    fork
      begin
        apb_expect(REG_CTRL, 32'h1);
        apb_expect(REG_SEED, 32'h0);
        apb_expect_status(32'h1, 32'h9);
      end
    join
    bg_random = 0;
    bg_regs = 1;
    core_reset_release();
    start_case("core_reset_ignored_inputs");
    while (!fe_ready) begin
      reg_write(0, 7, 64'hBAD0_BAD0_BAD0_BAD0);
      op_store(pool[0], 8'hFF, 64'hBAD1_BAD1_BAD1_BAD1, 0);
      cin.commit = cycle[0];
      cin.drain_ready = 1;
      next();
      if (cycle - release_cycle > 80)
        break;
    end

    start_case("r5_first_cycle_store");
    a = fresh_addr();
    value = rand64();
    bg_regs = 0;
    op_store(a, 8'hFF, value, 1);
    reg_write(1, 3, value);
    reg_read(0, 3);
    reg_read(1, 7);
    next();
    begin
      longint t;
      op_load(a, 8'hFF, 0);
      t = cycle;
      reg_read(2, 3);
      next();
      expect_forward("first cycle store seen by the next load", t, 1, 8'hFF, value);
      if (obs_rd[t + 1][0] != value || obs_rd[t + 2][2] != value || obs_rd[t + 1][1] != 0)
        bench_fail("register access in the first ready cycle");
    end
    rollback_region();
    next(10);
    apb_expect_status(32'h8, 32'h9);

    start_case("core_reset_with_apb_write");
    bg_random = 1;
    next(200);
    core_reset_assert();
    next(10);
    apb_write(REG_SEED, 32'h0BAD_5EED);
    apb_expect(REG_SEED, 32'h0BAD_5EED);
    apb_expect_status(32'h1, 32'h9);
    core_reset_release();
    bg_random = 0;
    bg_regs = 1;
    wait_ready();
    apb_wait_config("seed written commit_cycle_value the core reset");
    apb_expect_status(32'h8, 32'h9);
    bg_regs = 0;

    start_case("r5_first_cycle_load");
    bg_random = 1;
    next(200);
    bg_random = 0;
    core_reset_assert();
    next(20);
    core_reset_release();
    while (!fe_ready) begin
      op_load(pool[1], 8'hFF, 1);
      next();
      if (cycle - release_cycle > 80)
        break;
    end
    begin
      longint t;
      op_load(pool[2], 8'hFF, 1);
      t = cycle;
      next();
      op_store(pool[2], 8'h0F, rand64(), 1);
      next();
      expect_forward("first cycle load", t, 0, 8'h00, 64'h0);
      expect_trap("first cycle protected load logged", t + 5, CAUSE_ALIAS);
    end
    rollback_region();
    for (int r = 0; r < NUM_REGS; r += 4) begin
      for (int i = 0; i < 4; i++)
        reg_read(i, r + i);
      next();
    end
    next(4);
    apb_check_record("record after core resets");
    apb_release_record();
    bg_random = 1;
    next(400);
    random_stop = cycle;
    next(40);
    bg_random = 0;
    rollback_region();
    drain_all();

    short_core_resets();
    core_reset_record();
  endtask

  // Pulse core_rst_n low for exactly four cycles, starting offset ns after a pclk edge
  task automatic short_core_reset(real offset);
    @(posedge pclk);
    #(offset);
    core_reset_assert();
    #(4.0 * period_ns);
    core_reset_release();
  endtask

  // Report how fast fe_ready fell and rose around a short clk_core reset
  task automatic report_ready(string name, longint released);
    longint pin_cycle;
    pin_cycle = reset_pin_cycle;
    wait_ready();
    $display("[%0t] %s: fe_ready fell %0d cycles after the pin and rose %0d cycles after the release",
             $time, name, ready_fall_cycle - pin_cycle, cycle - released);
    if (ready_fall_cycle - pin_cycle > 3)
      bench_fail($sformatf("%s: fe_ready fell %0d cycles after core_rst_n", name, ready_fall_cycle - pin_cycle));
    if (cycle - released > 64)
      bench_fail($sformatf("%s: fe_ready rose %0d cycles after core_rst_n", name, cycle - released));
  endtask

  // Short clk_core resets at twelve phases of pclk, in random traffic and while a seed change crosses
  task automatic short_core_resets();
    for (int n = 0; n < 24; n++) begin
      real offset;
      bit with_write;
      longint released;
      string name;
      logic [31:0] seed_value;
      with_write = n >= 12;
      offset = real'(n % 12) * 10.0 / 12.0;
      name = $sformatf("short_core_reset offset %0.2f ns", offset);
      if (with_write)
        name = {name, " behind a seed write"};
      start_case(name);
      if (!with_write) begin
        random_start();
        next(120 + 7 * n);
        short_core_reset(offset);
        released = cycle;
        report_ready(name, released);
        next(100);
        random_end();
      end else begin

        // Keep a committed store in the table, so the change waits while loads go on in one region
        bit stop;
        drain_mode = DRAIN_HOLD;
        cin.drain_ready = 0;
        bg_regs = 1;
        op_store(fresh_addr(), 8'hFF, rand64(), 0);
        next();
        commit_region();
        stop = 0;
        seed_value = rand32();
        fork
          while (!stop) begin
            if (model.ready)
              op_load(fresh_addr(), 8'hFF, chance(50));
            next();
          end
          begin
            apb_write(REG_SEED, seed_value);
            repeat (n % 4) @(posedge pclk);
            short_core_reset(offset);
            released = cycle;
            report_ready(name, released);
            stop = 1;
          end
        join

        // A record held from the previous case reads empty once CORE_READY reads 1 again
        begin
          logic [31:0] status;
          #30;
          apb_read(REG_STATUS, status);
          $display("[%0t] %s: STATUS %h after fe_ready rose", $time, name, status);
          if (status[3] && (status[1] || status[2]))
            bench_fail($sformatf("%s: the trap record survived the clk_core reset (STATUS %h)", name, status));
          model.record_valid = 0;
          model.record_overrun = 0;
          model.record_known = 1;
        end
        drain_mode = DRAIN_HIGH;
        apb_wait_config($sformatf("%s: seed %h", name, seed_value));
        set_full_check(name);
        bg_regs = 0;
      end
    end
  endtask

  // Hold a trap record, then reset clk_core alone; the record must read empty once CORE_READY is 1 again
  task automatic core_reset_record();
    bit copy_reached;
    int extra;
    copy_reached = 0;
    extra = 0;
    for (int n = 0; n < 18 + extra; n++) begin
      logic [47:3] a;
      longint t;
      realtime trap_time;
      realtime rise_time;
      realtime delay;
      realtime copy_edge;
      bit copied;
      bit at_copy;
      bit with_write;
      bit long_reset;
      bit seen_low;
      bit done;
      string name;
      string state;
      string length;
      with_write = n >= 12 && n < 18;
      at_copy = n >= 18;
      copied = n < 6 || with_write;
      long_reset = n % 2 == 1 && !with_write;
      delay = with_write ? 5.0 * (n - 12) : copied ? 7.0 * n : 6.0 * (n - 6);
      state = with_write ? "copied, seed write" : copied ? "copied" : at_copy ? "at the copy" : "in flight";
      length = long_reset ? "60-cycle" : "4-cycle";
      name = $sformatf("core_reset_with_record %s, %s reset, delay %0.0f ns", state, length, delay);
      if (at_copy)
        name = $sformatf("core_reset_with_record %s, %s reset", state, length);
      start_case(name);
      next(40);
      model.record_known = 1;
      apb_release_record();
      a = fresh_addr();
      op_load(a, 8'hFF, 1);
      next();
      op_store(a, 8'hFF, rand64(), 1);
      t = cycle;
      next(4);
      trap_time = $realtime;

      // Expect the record's copy on the third pclk rising edge after the trap pulse starts
      copy_edge = -1.0;
      if (obs_trap_edge.exists(t + 4))
        copy_edge = pclk_rise_before(obs_trap_edge[t + 4]) + 30.0;
      if (at_copy)
        delay = copy_edge + 0.5 - trap_time;
      next();
      rollback_region();
      expect_trap(name, t + 4, CAUSE_ALIAS);
      if (copied)
        apb_check_record($sformatf("%s: record held", name));
      rise_time = 0;
      seen_low = 0;
      done = 0;
      fork
        begin

          // A seed write just before the reset lets the core take its configuration at once
          if (with_write) begin
            apb_write(REG_SEED, rand32());
            #(delay);
          end else if (copied) begin
            #(delay);
          end else if (delay > $realtime - trap_time) begin
            #(delay - ($realtime - trap_time));
          end
          core_reset_assert();

          // Note where an in-flight reset fell against the copy, which the core takes two cycles later
          if (!copied) begin
            $display("[%0t] %s: core_rst_n fell %0.2f ns after the record's copy edge", $time, name,
                     $realtime - copy_edge);
            if (copy_edge >= 0.0 && $realtime >= copy_edge && $realtime < copy_edge + 2.0 * period_ns)
              copy_reached = 1;
            else if (at_copy)
              bench_fail($sformatf("%s: the reset missed the record's copy edge", name));
          end
          #((long_reset ? 60.0 : 4.0) * period_ns);
          core_reset_release();
          wait_ready();
          rise_time = $realtime;
        end
        begin
          logic [31:0] status;
          for (int poll = 0; poll < 40 && !done; poll++) begin
            realtime start;
            start = $realtime;
            apb_read(REG_STATUS, status);
            if (!status[3])
              seen_low = 1;
            if (status[3] && (seen_low || (rise_time > 0 && start >= rise_time + 30.0))) begin
              done = 1;
              $display("[%0t] %s: CORE_READY reads 1 again (low seen: %0d), TRAP_VALID %0d OVERRUN %0d",
                       $time, name, seen_low, status[1], status[2]);
              if (status[1] || status[2])
                bench_fail($sformatf("%s: the trap record survived the clk_core reset (STATUS %h)", name, status));
            end
          end
          if (!done)
            bench_fail($sformatf("%s: CORE_READY never read 1 again", name));
        end
      join
      apb_expect(REG_TRAP_CAUSE, 32'h0);
      apb_expect(REG_TRAP_ADDR_LO, 32'h0);
      apb_expect(REG_TRAP_ADDR_HI, 32'h0);

      // The next trap is held as usual
      model.record_valid = 0;
      model.record_overrun = 0;
      model.record_known = 1;
      a = fresh_addr();
      op_load(a, 8'hFF, 1);
      next();
      op_store(a, 8'h0F, rand64(), 1);
      next(6);
      rollback_region();
      apb_check_record($sformatf("%s: next trap", name));
      apb_release_record();

      // Add two resets at the copy where the in-flight delays all missed it
      if (n == 17 && !copy_reached)
        extra = 2;
    end
    if (!copy_reached)
      bench_fail("core_reset_with_record: no clk_core reset fell between the record's copy and the core's take");
  endtask

  // Pulse presetn low for exactly four pclk cycles at a given time
  task automatic short_apb_reset(realtime at);
    if (at > $realtime)
      #(at - $realtime);
    presetn = 0;
    #40;
    presetn = 1;
  endtask

  // After a pclk reset the record reads empty, stays empty, takes the next trap and the configuration still arrives
  task automatic check_after_apb_reset(string name, bit may_hold = 0, logic [47:3] trap_addr = '0);
    logic [31:0] status;
    bit held;
    while (apb_pready !== 1)
      next();
    next(2);
    held = 0;
    for (int i = 0; i < 6; i++) begin
      apb_read(REG_STATUS, status);
      if (i == 0 && may_hold && status[1] && !status[2])
        held = 1;
      if (status[1] != held || status[2])
        bench_fail($sformatf("%s: STATUS %h after the pclk reset, trap record expected %s", name, status,
                             held ? "held throughout" : "empty"));
    end
    if (held) begin
      logic [47:0] byte_addr;
      byte_addr = {trap_addr, 3'b000};
      $display("[%0t] %s: the trap reported at the reset was held", $time, name);
      apb_expect(REG_TRAP_CAUSE, 32'(CAUSE_ALIAS));
      apb_expect(REG_TRAP_ADDR_LO, byte_addr[31:0]);
      apb_expect(REG_TRAP_ADDR_HI, {16'h0, byte_addr[47:32]});
      model.record_valid = 1;
      apb_release_record();
    end
    apb_expect(REG_TRAP_CAUSE, 32'h0);
    apb_expect(REG_TRAP_ADDR_LO, 32'h0);
    apb_expect(REG_TRAP_ADDR_HI, 32'h0);
    apb_wait_config($sformatf("%s: reset values", name));
    begin
      logic [47:3] a;
      a = fresh_addr();
      op_load(a, 8'hFF, 1);
      next();
      op_store(a, 8'h0F, rand64(), 1);
      next(6);
      rollback_region();
      apb_check_record($sformatf("%s: next trap held", name));
      apb_release_record();
    end
    apb_write(REG_SEED, rand32());
    apb_wait_config($sformatf("%s: seed written after the reset", name));
    set_full_check(name);
  endtask

  // pclk resets around the copy of a trap record, while it is held, and around its release
  task automatic short_apb_resets();
    real offsets [$];
    real early [$];
    int steps;
    early = '{-10.0, -5.0};
    offsets = '{-10.0, -5.0, 0.0, 1.0, 2.0, 3.0, 4.0, 5.0, 6.0, 7.0, 8.0, 10.0, 12.5, 15.0, 20.0, 25.0, 30.0, 40.0, 50.0,
                100.0, 300.0, 2.0, 2.0, 2.0, 2.0, 2.0, 2.0, 2.0, 2.0, 2.0};

    // Step the trap over a whole pclk period, 9 core cycles at 1.111 ns and 11 at 0.909 ns
    steps = int'(10.0 / period_ns);
    for (int n = 9; n < steps; n++)
      offsets.push_back(2.0);

    // Reset inside the trap pulse too, where 1 ns is already past it
    if (shorter_period())
      offsets.push_back(0.5 * period_ns);
    bg_regs = 1;
    drain_mode = DRAIN_HIGH;
    foreach (offsets[n]) begin
      logic [47:3] a;
      realtime store_time;
      longint t;
      string name;
      name = $sformatf("short_apb_reset %0.0f ns after the trap, phase %0d", offsets[n], n % steps);
      if (n >= 30)
        name = $sformatf("short_apb_reset %0.2f ns after the trap, phase %0d", offsets[n], n % steps);
      start_case(name);
      drain_all();

      // Move the trap against pclk by a whole number of core cycles
      next(n % steps);
      a = fresh_addr();
      op_load(a, 8'hFF, 1);
      next();
      op_store(a, 8'hFF, rand64(), 1);
      store_time = $realtime;
      t = cycle;
      next();
      fork
        short_apb_reset(store_time + 3.5 * period_ns + offsets[n]);
        begin
          next(4);
          rollback_region();
        end
      join
      model.apb_reset();
      if (obs_trap_edge.exists(t + 4))
        $display("[%0t] %s: trap pulse from %0.3f ns, %0.3f ns after a pclk edge, presetn low from %0.3f ns",
                 $time, name, obs_trap_edge[t + 4], obs_trap_edge[t + 4] - pclk_rise_before(obs_trap_edge[t + 4]),
                 store_time + 3.5 * period_ns + offsets[n]);
      else
        $display("[%0t] %s: no trap pulse in cycle %0d", $time, name, t + 4);

      // A trap reported while presetn is low or within 50 ns after may be held
      check_after_apb_reset(name, offsets[n] <= 0.0, a);
    end

    // Start the reset ahead of the load, so that presetn is already low when the trap comes. The cases
    // above can't wait backwards from the store, so their -10 and -5 ns resets fall 2 to 3 ns before
    // the pulse.
    if (shorter_period())
      foreach (early[k]) begin
        logic [47:3] a;
        realtime pulse_start;
        realtime fell;
        longint t;
        int lead;
        string name;
        name = $sformatf("short_apb_reset %0.0f ns before the trap pulse", -early[k]);
        start_case(name);
        drain_all();
        lead = int'($ceil(-early[k] / period_ns));
        pulse_start = $realtime + (lead + 4.5) * period_ns;
        a = fresh_addr();
        t = -1;
        fork
          begin
            short_apb_reset(pulse_start + early[k]);
            fell = $realtime - 40.0;
          end
          begin
            next(lead);
            op_load(a, 8'hFF, 1);
            next();
            op_store(a, 8'hFF, rand64(), 1);
            t = cycle;
            next(5);
            rollback_region();
          end
        join
        model.apb_reset();

        // Check where presetn fell against the pulse seen at the port
        if (!obs_trap_edge.exists(t + 4))
          bench_fail($sformatf("%s: no trap pulse in cycle %0d", name, t + 4));
        else if (fell - obs_trap_edge[t + 4] > early[k] + 0.2 || fell - obs_trap_edge[t + 4] < early[k] - 0.2)
          bench_fail($sformatf("%s: presetn fell %0.2f ns from the trap pulse", name, fell - obs_trap_edge[t + 4]));
        else
          $display("[%0t] %s: presetn fell %0.3f ns from the trap pulse", $time, name, fell - obs_trap_edge[t + 4]);
        check_after_apb_reset(name, 1, a);
      end

    for (int n = 1; n <= 8; n++) begin
      logic [47:3] a;
      logic [31:0] rdata;
      logic slverr;
      logic ready;
      realtime start;
      string name;
      name = $sformatf("short_apb_reset %0d ns after a TRAP_CLEAR's setup phase", 5 * n - 15);
      start_case(name);
      a = fresh_addr();
      op_load(a, 8'hFF, 1);
      next();
      op_store(a, 8'hFF, rand64(), 1);
      next(6);
      rollback_region();
      apb_check_record($sformatf("%s: record held", name));
      @(negedge pclk);
      start = $realtime;
      fork
        apb_transfer(1, REG_TRAP_CLEAR, 32'h1, rdata, slverr, ready);
        short_apb_reset(start + 10.0 + 5.0 * n - 15.0);
      join
      model.apb_reset();
      check_after_apb_reset(name);
    end
    bg_regs = 0;
  endtask

  // A trap reported just before presetn falls must not survive a pclk reset. The trap pulse starts
  // just after a pclk edge, so for offsets below about 8 ns its held level and the reset pass their
  // synchronizers at the same pclk edges and the APB side never copies the record before the reset.
  task automatic apb_reset_before_copy();
    bg_regs = 1;
    drain_mode = DRAIN_HIGH;
    for (int n = 0; n <= 24; n++) begin
      logic [47:3] a;
      logic [31:0] status;
      real offset;
      real phase;
      realtime trap_end;
      realtime rise_time;
      longint t;
      int tries;
      string name;
      offset = 0.5 * n;
      name = $sformatf("apb_reset_before_copy %0.1f ns after the trap pulse", offset);
      start_case(name);
      drain_all();

      // Start from an empty, released record
      apb_release_record();

      // Wait for a cycle whose trap pulse starts 0.1 ns to one core cycle after a pclk rising edge
      tries = 0;
      forever begin
        phase = $realtime + 4.5 * period_ns - pclk_rise;
        phase = phase - 10.0 * $floor(phase / 10.0);
        if ((phase >= 0.1 && phase < 0.1 + period_ns) || tries == 20)
          break;
        next();
        tries++;
      end
      if (tries == 20)
        bench_fail($sformatf("%s: no core cycle puts the trap after a pclk edge", name));

      // Report an ALIAS trap, then pulse presetn low for four pclk cycles after the pulse has ended
      a = fresh_addr();
      op_load(a, 8'hFF, 1);
      next();
      op_store(a, 8'hFF, rand64(), 1);
      t = cycle;
      trap_end = $realtime + 4.5 * period_ns;
      rise_time = 0.0;
      next();
      fork
        begin
          short_apb_reset(trap_end + offset);
          rise_time = $realtime;
        end
        begin
          next(4);
          rollback_region();
        end
      join
      model.apb_reset();
      expect_trap(name, t + 4, CAUSE_ALIAS);
      $display("[%0t] %s: trap pulse from %0.3f ns, %0.3f ns after a pclk edge, presetn low from %0.3f to %0.3f ns",
               $time, name, trap_end - period_ns, phase, trap_end + offset, rise_time);

      // Read the record once apb_pready is 1 and well past the 50 ns after the rise
      while (apb_pready !== 1 || $realtime < rise_time + 100.0)
        next();
      apb_read(REG_STATUS, status);
      $display("[%0t] %s: STATUS %h, TRAP_VALID %0d", $time, name, status, status[1]);
      if (status[1] || status[2])
        bench_fail($sformatf("%s: STATUS %h, the trap reported before presetn fell survived the pclk reset",
                             name, status));
      apb_expect(REG_TRAP_CAUSE, 32'h0);

      // The record stays empty and takes the next trap
      check_after_apb_reset(name);
    end
    bg_regs = 0;
  endtask

  task automatic test_apb_reset();
    logic [47:3] addresses [4];
    logic [31:0] data;
    logic slverr;
    logic ready;

    start_case("apb_reset_setup");
    apb_write(REG_SEED, 32'h2468_ACE1);
    apb_wait_config("nondefault seed");
    foreach (addresses[i])
      addresses[i] = fresh_addr();
    bg_regs = 1;
    drain_mode = DRAIN_RANDOM;
    drain_low_pct = 50;
    for (int i = 0; i < 40; i++) begin
      if (i % 2 == 0)
        op_store(addresses[i % 4], 8'hFF, rand64(), 0);
      next();
    end
    commit_region();

    start_case("apb_reset_mid_traffic");
    fork
      begin
        @(negedge pclk);
        #2;
        presetn = 0;
        repeat (3) @(negedge pclk);
        apb_psel = 1;
        apb_pwrite = 1;
        apb_paddr = REG_SEED;
        apb_pwdata = 32'h1111_1111;
        @(negedge pclk);
        apb_penable = 1;
        repeat (3) begin
          #4;
          if (apb_pready !== 0)
            bench_fail("apb_pready high commit_cycle_value the pclk reset");
          @(negedge pclk);
        end
        apb_psel = 0;
        apb_penable = 0;
        apb_pwrite = 0;
        @(negedge pclk);
        apb_psel = 1;
        apb_paddr = REG_CTRL;
        @(negedge pclk);
        apb_penable = 1;
        #4;
        if (apb_pready !== 0)
          bench_fail("apb_pready high commit_cycle_value the pclk reset");
        @(negedge pclk);
        apb_psel = 0;
        apb_penable = 0;
        @(negedge pclk);
        presetn = 1;
        model.apb_reset();
        repeat (2) @(posedge pclk);
        start_case("apb_first_access_after_reset");
        apb_transfer(0, REG_SEED, 32'h0, data, slverr, ready);
        if (ready !== 1 || data !== 32'h0 || slverr !== 0)
          bench_fail($sformatf("first APB read after the reset: ready %b data %h", ready, data));
        apb_expect(REG_CTRL, 32'h1);
        apb_expect_status(32'h9, 32'h9);
      end
      begin
        for (int i = 0; i < 200; i++) begin
          if (i % 2 == 0)
            op_store(addresses[i % 4], 8'hFF, rand64(), 0);
          else
            op_load(addresses[i % 4], 8'hFF, 1);
          if (!fe_ready)
            bench_fail("fe_ready fell commit_cycle_value the pclk reset");
          next();
        end
      end
    join
    for (int i = 0; i < 60; i++) begin
      op_load(addresses[i % 4], 8'hFF, 1);
      next();
    end
    model.config_arrived();

    start_case("apb_reset_quiesce");
    commit_region();
    begin
      longint first;
      first = cycle;
      while (model.committed_waiting() > 2) begin
        if (cycle % 2 == 0)
          op_store(addresses[cycle % 4], 8'hFF, rand64(), 0);
        else
          op_load(addresses[cycle % 4], 8'hFF, 0);
        next();
      end
      expect_trap("quiesce after the pclk reset", first + 4, CAUSE_QUIESCE);
    end
    drain_mode = DRAIN_HIGH;
    next(20);
    apb_wait_config("reset values applied");
    rollback_region();
    apb_expect_status(32'h8, 32'h9);

    start_case("apb_reset_random_after");
    random_run(1200);
    apb_check_record("record after the pclk reset");
    apb_release_record();

    short_apb_resets();
    apb_reset_before_copy();
  endtask

  // Present regions of memory ops back to back, with reads and writes in every cycle. Each region
  // ends six cycles after its last op, in a rollback for region number rollback_at and in a commit
  // otherwise, and the next region's ops follow after gap idle cycles (0 presents them before the
  // boundary). The workload window opens at op number window_op.
  task automatic region_stream(int lengths [$], int gap, int kind, int rollback_at = -1, int window_op = -1);
    longint ends [$];
    int end_region [$];
    bit trapped [int];
    int region;
    int position;
    int open_index;
    int total;
    longint idle_until;
    total = 0;
    foreach (lengths[i])
      total += lengths[i];
    region = 0;
    position = 0;
    open_index = 0;
    idle_until = cycle;
    stream_ops = 0;
    stream_boundary = -1;
    stream_running = 1;
    while (stream_ops < total || ends.size() != 0) begin
      int boundary;
      boundary = 0;
      for (int port = 0; port < 4; port++)
        reg_read(port, int'(rand32() % NUM_REGS));
      reg_write(0, int'(rand32() % NUM_REGS), rand64());
      reg_write(1, int'(rand32() % NUM_REGS), rand64());

      // A region with a reported trap ends in a rollback
      for (int p = 0; p < 2; p++)
        if (region_trapped[p])
          trapped[(p == model.open_region) ? open_index : open_index + 1] = 1;

      // End the oldest region
      if (ends.size() != 0 && ends[0] == cycle) begin
        boundary = (end_region[0] == rollback_at || trapped.exists(end_region[0])) ? 2 : 1;
        if (boundary == 2)
          cin.rollback = 1;
        else
          cin.commit = 1;
        stream_boundary = cycle;
        ends.pop_front();
        end_region.pop_front();
      end
      if (window_op >= 0 && stream_ops == window_op && window_start < 0) begin
        window_active = 1;
        window_start = cycle;
      end
      if (window_active && cycle == window_start + WINDOW)
        window_active = 0;

      // Present the next op, of the open region or of the one after it
      if (stream_ops < total && cycle >= idle_until) begin
        op_next = region != open_index;
        if (kind == STREAM_WORKLOAD) begin
          if (stream_ops % 2 == 0)
            op_store(stream_addr[0][(region % 2) * 8 + (position / 2) % 8], 8'hFF, rand64(), 1);
          else
            op_load(stream_addr[1][(position / 2) % 8], (position % 6 == 1) ? 8'hFF : 8'h0F, (position % 4) == 1);
        end else begin
          op_load(stream_addr[region % 2][position % 16], 8'hFF, 1);
        end
        stream_ops++;
        position++;
        if (position == lengths[region]) begin
          ends.push_back(cycle + 6);
          end_region.push_back(region);
          idle_until = cycle + 1 + gap;
          region++;
          position = 0;
        end
      end

      // A rollback restarts at the open region, so the ops that follow carry its parity
      if (boundary == 1)
        open_index++;
      if (boundary == 2) begin
        open_index = region;
        trapped.delete();
      end
      next();
    end
    stream_running = 0;
    window_active = 0;
  endtask

  // Sustained workload and throughput window
  task automatic test_workload();
    logic [47:3] committed_addr [8];
    int used_sets [$];
    int lengths [$];

    foreach (committed_addr[i]) begin
      int set;
      set = free_set(used_sets);
      used_sets.push_back(set);
      committed_addr[i] = fresh_addr(set);
    end
    for (int i = 0; i < 16; i++) begin
      int set;
      set = free_set(used_sets);
      used_sets.push_back(set);
      stream_addr[0][i] = fresh_addr(set);
    end
    for (int i = 0; i < 8; i++) begin
      int set;
      set = free_set(used_sets);
      used_sets.push_back(set);
      stream_addr[1][i] = fresh_addr(set);
    end

    start_case("workload_fill");
    bg_regs = 1;
    drain_mode = DRAIN_LOW;
    for (int i = 0; i < 220; i++) begin
      op_store(committed_addr[i % 8], 8'hFF, rand64(), i[0]);
      next();
    end
    commit_region();
    next(10);
    bg_regs = 0;

    // Regions of 16 ops, each committed six cycles after its last op while the next one goes on
    start_case("workload_window");
    drain_mode = DRAIN_HIGH;
    cin.drain_ready = 1;
    for (int i = 0; i < 12; i++)
      lengths.push_back(16);
    region_stream(lengths, 0, STREAM_WORKLOAD, -1, 32);
    next(8);
    if (window_trapped) begin
      $display("[%0t] a trap in the window voids the memory figure", $time);
      memops_ok = 0;
    end
    $display("FIGURE bundles_per_kcycle %0d", bundles_ok * 1000 / WINDOW);
    $display("FIGURE memops_per_kcycle %0d", memops_ok * 1000 / WINDOW);
    $display("FIGURE drains_per_kcycle %0d", drains_in_window * 1000 / WINDOW);
    if (bundles_ok < WINDOW || memops_ok < WINDOW || drains_in_window < WINDOW)
      bench_fail($sformatf("workload window below one per cycle: bundles %0d memops %0d drains %0d of %0d",
                           bundles_ok, memops_ok, drains_in_window, WINDOW));

    start_case("workload_mixed");
    bg_regs = 1;
    random_run(2400);
    bg_regs = 0;
    drain_all();
  endtask

  // Directed cases: the open region and the next one

  task automatic test_overlap();
    logic [47:3] a;
    logic [47:3] b;
    logic [63:0] value;
    logic [63:0] older;
    longint t;
    longint c;
    bg_regs = 1;
    drain_mode = DRAIN_HIGH;

    start_case("open_load_next_store");
    a = fresh_addr();
    value = rand64();
    op_load(a, 8'h0F, 1);
    next(3);
    op_next = 1;
    op_store(a, 8'h3C, value, 1);
    t = cycle;
    next();
    op_next = 1;
    load_from("next region load after its own store", a, 8'hFF, 8'h3C, value);
    next();
    expect_quiet("no alias across the boundary", t + 4, t + 5);
    check_pending_loads();
    commit_region();
    load_from("store buffered across the commit", a, 8'h0C, 8'h3C, value);
    next();
    check_pending_loads();
    rollback_region();

    start_case("open_load_next_covered_load");
    a = fresh_addr();
    op_load(a, 8'hFF, 1);
    next();
    op_next = 1;
    op_load(a, 8'h0F, 1);
    next();
    commit_region();
    op_store(a, 8'h01, rand64(), 1);
    t = cycle;
    next();
    expect_trap("next region's covered load was logged", t + 4, CAUSE_ALIAS);
    rollback_region();

    start_case("open_store_next_covering_store");
    begin
      int set;
      drain_mode = DRAIN_LOW;
      set = unused_set();
      for (int i = 0; i < 6; i++) begin
        op_store(fresh_addr(set), 8'hFF, rand64(), 0);
        next();
      end
      a = fresh_addr(set);
      older = rand64();
      value = rand64();
      op_store(a, 8'h0F, older, 0);
      next();
      op_next = 1;
      op_store(a, 8'hFF, value, 0);
      next();
      op_next = 1;
      load_from("next region load sees its covering store", a, 8'hFF, 8'hFF, value);
      next();
      op_next = 1;
      op_store(fresh_addr(set), 8'hFF, rand64(), 0);
      t = cycle;
      next();
      expect_trap("covering store took a way of its own", t + 4, CAUSE_SET_FULL);
      commit_region();
      rollback_region();
      load_from("open region's store keeps its entry", a, 8'hFF, 8'h0F, older);
      next();
      check_pending_loads();
      drain_mode = DRAIN_HIGH;
      drain_all();
    end

    start_case("open_store_next_load");
    a = fresh_addr();
    value = rand64();
    drain_mode = DRAIN_LOW;
    op_store(a, 8'hF0, value, 1);
    next();
    op_next = 1;
    load_from("next region load forwards from the open region's store", a, 8'hFF, 8'hF0, value);
    next();
    op_next = 1;
    load_from("next region load, upper half", a, 8'hC0, 8'hF0, value);
    next();
    check_pending_loads();
    commit_region();
    commit_region();
    drain_mode = DRAIN_HIGH;
    drain_all();

    // Next region's op in every cycle from c-5 to c, against a commit at the minimum distance
    start_case("commit_with_next_store_0_to_6_cycles_before");
    for (int distance = 0; distance <= 6; distance++) begin
      logic [47:3] open_addr;
      longint s;
      open_addr = fresh_addr();
      a = fresh_addr();
      value = rand64();
      op_store(open_addr, 8'hFF, rand64(), 1);
      s = cycle;
      c = s + ((distance == 6) ? 7 : 6);
      next();
      wait_cycle(c - distance);
      op_next = 1;
      op_store(a, 8'hFF, value, 1);
      if (distance == 0)
        cin.commit = 1;
      next();
      wait_cycle(c);
      if (distance != 0) begin
        cin.commit = 1;
        next();
      end
      load_from($sformatf("next store at c-%0d is buffered after the commit", distance), a, 8'hFF, 8'hFF, value);
      next();
      wait_cycle(c + 8);
      rollback_region();
      load_from($sformatf("next store at c-%0d is gone after the rollback", distance), a, 8'hFF, 8'h00, 64'h0);
      next();
      check_pending_loads();
      next(8);
    end

    start_case("commit_with_next_load_0_to_6_cycles_before");
    for (int distance = 0; distance <= 6; distance++) begin
      longint s;
      a = fresh_addr();
      b = fresh_addr();
      op_load(b, 8'hFF, 1);
      s = cycle;
      c = s + ((distance == 6) ? 7 : 6);
      next();
      wait_cycle(c - distance);
      op_next = 1;
      op_load(a, 8'hFF, 1);
      if (distance == 0)
        cin.commit = 1;
      next();
      wait_cycle(c);
      if (distance != 0) begin
        cin.commit = 1;
        next();
      end
      op_store(b, 8'hFF, rand64(), 1);
      next();
      op_store(a, 8'h80, rand64(), 1);
      t = cycle;
      next();
      expect_quiet($sformatf("open region's load entry cleared at the commit, next load at c-%0d", distance), c + 1, t + 3);
      expect_trap($sformatf("next load at c-%0d keeps its entry", distance), t + 4, CAUSE_ALIAS);
      rollback_region();
    end

    start_case("commit_with_next_ops_in_every_stage");
    begin
      logic [47:3] next_addr [6];
      logic [63:0] next_data [6];
      longint s;
      drain_mode = DRAIN_RANDOM;
      drain_low_pct = 40;
      op_store(fresh_addr(), 8'hFF, rand64(), 1);
      s = cycle;
      next();
      foreach (next_addr[i]) begin
        next_addr[i] = fresh_addr();
        next_data[i] = rand64();
      end
      for (int i = 0; i < 6; i++) begin
        op_next = 1;
        if (i % 2 == 0)
          op_store(next_addr[i], 8'hFF, next_data[i], 1);
        else
          op_load(next_addr[i], 8'hFF, 1);
        if (i == 5)
          cin.commit = 1;
        next();
      end
      c = cycle - 1;
      for (int i = 0; i < 6; i++) begin
        if (i % 2 == 0)
          load_from("next store of the stage sweep", next_addr[i], 8'hFF, 8'hFF, next_data[i]);
        else
          op_store(next_addr[i], 8'h01, rand64(), 0);
        next();
      end
      check_pending_loads();
      commit_region();
      drain_mode = DRAIN_HIGH;
      drain_all();
    end

    start_case("rollback_with_two_regions");
    begin
      logic [47:3] committed;
      logic [47:3] open_store;
      logic [47:3] open_load;
      logic [47:3] next_store;
      logic [47:3] next_load;
      logic [63:0] committed_value;
      drain_mode = DRAIN_LOW;
      committed = fresh_addr();
      open_store = fresh_addr();
      open_load = fresh_addr();
      next_store = fresh_addr();
      next_load = fresh_addr();
      committed_value = rand64();
      op_store(committed, 8'hFF, committed_value, 0);
      next();
      commit_region();
      op_store(open_store, 8'h0F, rand64(), 1);
      next();
      op_load(open_load, 8'hFF, 1);
      next();
      op_store(committed, 8'hF0, rand64(), 1);
      next();
      op_next = 1;
      op_store(open_store, 8'hFF, rand64(), 1);
      next();
      op_next = 1;
      op_store(next_store, 8'hFF, rand64(), 1);
      next();
      op_next = 1;
      op_load(next_load, 8'hFF, 1);
      next();
      rollback_region();
      load_from("rollback keeps the committed store", committed, 8'hFF, 8'hFF, committed_value);
      next();
      load_from("rollback drops both regions' stores", open_store, 8'hFF, 8'h00, 64'h0);
      next();
      load_from("rollback drops the next region's store", next_store, 8'hFF, 8'h00, 64'h0);
      next();
      op_store(open_load, 8'hFF, rand64(), 1);
      t = cycle;
      next();
      op_store(next_load, 8'hFF, rand64(), 1);
      next();
      expect_quiet("both regions' load entries cleared", t + 4, t + 5);
      check_pending_loads();
      rollback_region();
      drain_mode = DRAIN_HIGH;
      drain_all();
    end

    start_case("next_region_without_store");
    begin
      logic [47:3] first;
      logic [47:3] second;
      drain_mode = DRAIN_HOLD;
      cin.drain_ready = 0;
      first = fresh_addr();
      second = fresh_addr();
      op_store(first, 8'hFF, rand64(), 1);
      next();
      op_store(second, 8'hFF, rand64(), 1);
      next();
      for (int i = 0; i < 6; i++) begin
        op_next = 1;
        op_load(fresh_addr(), 8'hFF, 1);
        if (i == 5)
          cin.commit = 1;
        next();
      end
      commit_region();
      op_store(fresh_addr(), 8'hFF, rand64(), 1);
      next();
      commit_region();
      drain_mode = DRAIN_RANDOM;
      drain_low_pct = 30;
      drain_all();

      // First store of the next region after the commit, then rolled back or committed
      for (int variant = 0; variant < 2; variant++) begin
        logic [47:3] late;
        drain_mode = DRAIN_HOLD;
        cin.drain_ready = 0;
        late = fresh_addr();
        op_store(first, 8'hFF, rand64(), 1);
        next();
        op_next = 1;
        op_load(second, 8'hFF, 1);
        next();
        commit_region();
        op_store(late, 8'hFF, rand64(), 1);
        next();
        if (variant == 0)
          rollback_region();
        else
          commit_region();
        drain_mode = DRAIN_HIGH;
        drain_all();
      end
    end

    start_case("next_store_set_full_before_commit");
    for (int variant = 0; variant < 2; variant++) begin
      int set;
      logic [47:3] ninth;
      drain_mode = DRAIN_LOW;
      set = unused_set();
      for (int i = 0; i < 8; i++) begin
        op_store(fresh_addr(set), 8'hFF, rand64(), 1);
        next();
      end
      ninth = fresh_addr(set);
      op_next = 1;
      op_store(ninth, 8'hFF, rand64(), 1);
      t = cycle;
      next();
      op_next = 1;
      load_from("store refused by a full set", ninth, 8'hFF, 8'h00, 64'h0);
      next();
      expect_trap("next region's store finds the set full", t + 4, CAUSE_SET_FULL);
      check_pending_loads();
      if (variant == 0)
        commit_region();
      rollback_region();
      drain_mode = DRAIN_HIGH;
      drain_all();
    end

    start_case("next_store_buffer_full_before_commit");
    for (int variant = 0; variant < 2; variant++) begin
      logic [47:3] extra;
      drain_mode = DRAIN_LOW;
      a = fresh_addr();
      extra = fresh_addr();
      for (int i = 0; i < SLOTS; i++) begin
        op_store(a, 8'hFF, rand64(), 0);
        next();
      end
      op_next = 1;
      op_store(extra, 8'hFF, rand64(), 0);
      t = cycle;
      next();
      expect_trap("next region's store finds the buffer full", t + 4, CAUSE_BUFFER_FULL);
      if (variant == 0) begin
        commit_region();
        rollback_region();
      end else begin
        rollback_region();
      end
      load_from("store refused by a full buffer", extra, 8'hFF, 8'h00, 64'h0);
      next();
      check_pending_loads();
      drain_mode = DRAIN_HIGH;
      drain_all();
    end

    start_case("next_region_alias_before_commit");
    for (int variant = 0; variant < 2; variant++) begin
      logic [47:3] open_addr;
      logic [63:0] open_value;
      drain_mode = DRAIN_LOW;
      open_addr = fresh_addr();
      open_value = rand64();
      a = fresh_addr();
      op_store(open_addr, 8'hFF, open_value, 1);
      next();
      op_next = 1;
      op_load(a, 8'hFF, 1);
      next();
      op_next = 1;
      op_store(a, 8'h10, rand64(), 1);
      t = cycle;
      next();
      op_next = 1;
      op_store(fresh_addr(), 8'hFF, rand64(), 1);
      next();
      expect_trap("next region's alias reported before the commit", t + 4, CAUSE_ALIAS);
      if (variant == 0) begin
        commit_region();
        rollback_region();
        load_from("commit then rollback keeps the open region", open_addr, 8'hFF, 8'hFF, open_value);
      end else begin
        rollback_region();
        load_from("rollback at once drops the open region", open_addr, 8'hFF, 8'h00, 64'h0);
      end
      next();
      check_pending_loads();
      drain_mode = DRAIN_HIGH;
      drain_all();
    end

    start_case("drain_order_across_boundary");
    for (int round = 0; round < 4; round++) begin
      logic [47:3] addresses [8];
      foreach (addresses[i])
        addresses[i] = fresh_addr();
      drain_mode = DRAIN_RANDOM;
      drain_low_pct = 20 + 20 * round;
      for (int i = 0; i < 12; i++) begin
        safe_store(addresses[i % 8], random_mask(), rand64(), i[0]);
        next();
      end

      // The next region's stores start right after the open region's last op; the commit comes in the sixth
      for (int i = 0; i < 6 + 2 * round; i++) begin
        op_next = i <= 5;
        safe_store(addresses[(i + 3) % 8], 8'hFF, rand64(), 0);
        if (i == 5)
          cin.commit = 1;
        next();
      end
      for (int i = 0; i < 10; i++) begin
        op_store(addresses[i % 8], 8'hFF, rand64(), 1);
        next();
      end
      commit_region();
      next(4);
    end
    drain_mode = DRAIN_HIGH;
    drain_all();

    // The next region's register writes start in the commit cycle, so a later rollback restores the commit's state
    start_case("r20_next_region_register_writes");
    bg_regs = 0;
    begin
      logic [63:0] open_value;
      logic [63:0] before_value;
      before_value = model.work[41];
      open_value = rand64();
      reg_write(0, 40, open_value);
      op_store(fresh_addr(), 8'hFF, rand64(), 1);
      next();
      for (int i = 1; i <= 6; i++) begin
        op_next = 1;
        op_store(fresh_addr(), 8'hFF, rand64(), 1);
        if (i == 6) begin
          cin.commit = 1;
          reg_write(1, 41, rand64());
        end
        next();
      end
      reg_write(0, 40, rand64());
      next(4);
      rollback_region();
      reg_read(0, 40);
      reg_read(1, 41);
      t = cycle;
      next(3);
      if (obs_rd[t + 2][0] != open_value || obs_rd[t + 2][1] != before_value)
        bench_fail($sformatf("r20: registers after the next region's rollback read %h %h, expected %h %h",
                             obs_rd[t + 2][0], obs_rd[t + 2][1], open_value, before_value));
    end
    bg_regs = 1;
    drain_all();

    start_case("random_overlap");
    overlap_pct = 70;
    random_run(3000);
    overlap_pct = 40;
    bg_regs = 0;
  endtask

  // A configuration change waits while two regions are open. The next region's ops before the
  // commit are served and keep their entries; it is then committed with no later op, or an op of
  // it traps QUIESCE and both regions are rolled back.
  task automatic quiesce_two_regions();
    logic [47:3] addresses [4];
    logic [47:3] next_addr;
    logic [63:0] next_value;
    logic [31:0] seeds [2];
    longint c;
    longint t_quiesce;
    seeds[0] = 32'h1A2B_3C4D;
    seeds[1] = 32'h0;
    for (int variant = 0; variant < 2; variant++) begin
      start_case(variant == 0 ? "quiesce_with_two_regions_commit" : "quiesce_with_two_regions_rollback");
      foreach (addresses[i])
        addresses[i] = fresh_addr();
      next_addr = fresh_addr();
      next_value = rand64();
      bg_regs = 1;
      drain_mode = DRAIN_HOLD;
      cin.drain_ready = 0;
      op_store(addresses[0], 8'hFF, rand64(), 0);
      next();
      commit_region();
      apb_write(REG_SEED, seeds[variant]);
      next(150);
      model.config_arrived();

      op_store(addresses[1], 8'hFF, rand64(), 1);
      next();
      op_load(addresses[2], 8'hFF, 1);
      next();
      op_next = 1;
      op_store(next_addr, 8'hFF, next_value, 1);
      next();
      op_next = 1;
      op_load(addresses[3], 8'hFF, 1);
      next(4);
      cin.commit = 1;
      if (variant == 1) begin
        op_next = 1;
        op_load(next_addr, 8'hFF, 0);
      end
      c = cycle;
      next();
      expect_quiet("next region's ops before the commit are served", c - 3, c + 3);
      if (variant == 0) begin

        // Commit the next region too; its store drains, and an op after that commit traps QUIESCE
        commit_region();
        load_from("quiesced load forwards from the committed next-region store", next_addr, 8'hFF, 8'hFF, next_value);
        t_quiesce = cycle;
        next();
        expect_trap("op after the next region's commit traps QUIESCE", t_quiesce + 4, CAUSE_QUIESCE);
        check_pending_loads();
        rollback_region();
      end else begin
        expect_trap("op in the commit cycle traps QUIESCE", c + 4, CAUSE_QUIESCE);
        load_from("quiesced load still forwards", next_addr, 8'hFF, 8'hFF, next_value);
        next();
        op_store(addresses[3], 8'h01, rand64(), 1);
        next();
        check_pending_loads();
        rollback_region();
      end
      drain_mode = DRAIN_HIGH;
      next(30);
      apb_wait_config("change applied after two regions");
      set_full_check($sformatf("seed %h after two regions", seeds[variant]));
      apb_check_record("record after the two-region change");
      apb_release_record();
      bg_regs = 0;
    end
  endtask

  // Eight stores fill one set under the applied seed, and the ninth traps SET_FULL
  task automatic set_full_check(string name);
    int set;
    longint t;
    drain_all();
    rollback_region();
    set = int'(rand32() % 32);
    for (int i = 0; i < 8; i++) begin
      op_store(fresh_addr(set), 8'hFF, rand64(), 0);
      next();
    end
    op_store(fresh_addr(set), 8'hFF, rand64(), 0);
    t = cycle;
    next();
    expect_trap($sformatf("%s: ninth store in set %0d", name, set), t + 4, CAUSE_SET_FULL);
    rollback_region();
    next(4);
  endtask

  // Random legal traffic for a number of cycles, then a clean end
  task automatic random_run(int cycles);
    random_start();
    next(cycles);
    random_end();
  endtask

  task automatic random_start();
    pool.delete();
    for (int group = 0; group < 3; group++) begin
      int set;
      set = int'(rand32() % 32);
      for (int i = 0; i < 3; i++)
        pool.push_back(fresh_addr(set));
    end
    for (int i = 0; i < 7; i++)
      pool.push_back(fresh_addr());
    drain_mode = DRAIN_RANDOM;
    drain_low_pct = 30;
    mem_pct = 70;
    gen_state = 0;
    gen_rollback_at = -1;
    trap_seen = 0;
    random_stop = -1;
    bg_random = 1;
  endtask

  task automatic random_end();
    random_stop = cycle;
    next(10);
    bg_random = 0;
    next();
    cin.rollback = 1;
    next();
    drain_all();
  endtask

  task automatic test_random();
    start_case($sformatf("random seed %0d", run_seed));
    apb_write(REG_SEED, rand32());
    apb_wait_config("random seed");
    for (int part = 0; part < 4; part++) begin
      random_run(2500);
      $display("[%0t] random part %0d: %0d loads, %0d stores buffered, %0d drains, %0d traps reported, %0d set-full seen",
               $time, part, model.loads_done, model.stores_buffered, model.drains_done,
               model.reported_traps, set_full_seen);
    end
    apb_check_record("record after random traffic");
    apb_release_record();
  endtask

  // Break the region rule on purpose; the design's own assertion should fail this run
  task automatic test_rule_break();
    int variant;
    if (!$value$plusargs("break=%d", variant))
      variant = 0;
    allow_rule_break = 1;
    case (variant)
      0: begin
        start_case("commit_three_cycles_after_a_store");
        op_store(fresh_addr(), 8'hFF, rand64(), 1);
        next(3);
        cin.commit = 1;
      end
      1: begin
        start_case("open_region_op_one_cycle_before_the_commit");
        op_store(fresh_addr(), 8'hFF, rand64(), 1);
        next(6);
        op_load(fresh_addr(), 8'hFF, 1);
        next();
        cin.commit = 1;
      end
      2: begin
        start_case("commit_five_cycles_after_an_open_region_op");
        op_store(fresh_addr(), 8'hFF, rand64(), 1);
        next();
        op_next = 1;
        op_store(fresh_addr(), 8'hFF, rand64(), 1);
        next(4);
        cin.commit = 1;
      end
      4: begin
        logic [47:3] a;
        start_case("commit_of_a_region_with_a_reported_trap");
        a = fresh_addr();
        op_load(a, 8'hFF, 1);
        next();
        op_store(a, 8'hFF, rand64(), 1);
        next(6);
        cin.commit = 1;
      end
      3: begin
        start_case("open_region_op_after_a_next_region_op");
        op_store(fresh_addr(), 8'hFF, rand64(), 1);
        next();
        op_next = 1;
        op_load(fresh_addr(), 8'hFF, 1);
        next();
        op_next = 0;
        op_load(fresh_addr(), 8'hFF, 1);
      end
      default: bench_fail($sformatf("unknown rule break %0d", variant));
    endcase

    // The outcome of a broken rule is not specified, so only the design's own report counts
    next();
    checking = 0;
    $display("[%0t] rule %0d broken in cycle %0d; the design's assertion must fail this run", $time, variant, cycle - 1);
    next(10);
    allow_rule_break = 0;
  endtask

  // Watchdog
  initial begin
    #400us;
    $error("watchdog: the run did not finish");
    $display("BENCH FAIL");
    $finish;
  end

  // Run selection
  initial begin
    bench_errors = 0;
    checking = 0;
    core_reset_wait = 0;
    core_in_reset = 1;
    release_cycle = -1;
    ready_late_reported = 0;
    last_mem = -100;
    last_rollback = -200;
    op_next = 0;
    next_presented = 0;
    last_open_mem = -100;
    last_next_mem = -100;
    region_trapped[0] = 0;
    region_trapped[1] = 0;
    traps_counted = 0;
    next_ops_count = 0;
    window_start = -1;
    window_trapped = 0;
    forward_errors_seen = 0;
    overlap_pct = 40;
    bg_regs = 0;
    bg_random = 0;
    drain_mode = DRAIN_HIGH;
    drain_low_pct = 30;
    mem_pct = 70;
    gen_state = 0;
    gen_rollback_at = -1;
    random_stop = -1;
    allow_rule_break = 0;
    set_full_seen = 0;
    window_active = 0;
    bundles_ok = 0;
    memops_ok = 0;
    drains_in_window = 0;
    address_counter = 0;
    model = new();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "random";
    if (!$value$plusargs("seed=%d", run_seed))
      run_seed = 1;
    rng_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(run_seed) * 64'h0000_0001_0000_01B3);
    $display("[%0t] run %s seed %0d, clk_core period %0.3f ns", $time, test_name, run_seed, period_ns);
    start_up();
    case (test_name)
      "workload": test_workload();
      "regfile": test_regfile();
      "forward": test_forward();
      "alias": test_alias();
      "drain": test_drain();
      "region": begin
        test_region();
        test_overlap();
      end
      "config": test_config();
      "core_reset": test_core_reset();
      "apb_reset": test_apb_reset();
      "random": test_random();
      "overlap": test_overlap();
      "rule_break": test_rule_break();
      default: bench_fail($sformatf("unknown test %s", test_name));
    endcase
    next(20);
    $display("[%0t] %0d cycles, %0d loads, %0d stores buffered, %0d drains, %0d forwarded, %0d traps reported",
             $time, cycle, model.loads_done, model.stores_buffered, model.drains_done, model.fwd_hits,
             model.reported_traps);
    $display("[%0t] traps by cause (1 to 6): %0d %0d %0d %0d %0d %0d, loads in the free drain window: %0d",
             $time, model.cause_count[1], model.cause_count[2], model.cause_count[3], model.cause_count[4],
             model.cause_count[5], model.cause_count[6], model.ambiguous_fwd);
    $display("[%0t] %0d ops presented for the next region before the open one ended", $time, next_ops_count);
    $display("FIGURE cycles %0d", cycle);

    // Print the latencies only from runs that saw traps and loads
    if (model.trap_latency_max > 0)
      $display("FIGURE trap_latency_max_cycles %0d", model.trap_latency_max);
    if (model.false_match_latency_max > 0)
      $display("FIGURE false_match_latency_max_cycles %0d", model.false_match_latency_max);
    if (model.fwd_latency_max > 0)
      $display("FIGURE fwd_latency_max_cycles %0d", model.fwd_latency_max);
    if (model.errors == 0 && bench_errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d model mismatches, %0d bench errors", model.errors, bench_errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
