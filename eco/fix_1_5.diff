diff --git a/rtl/alias_table.sv b/rtl/alias_table.sv
index 1164928..2f6d541 100644
--- a/rtl/alias_table.sv
+++ b/rtl/alias_table.sv
@@ -426,7 +426,7 @@ module alias_table
   logic                 table_write;
 
   assign op_live = m3_valid & ~rollback_q;
-  assign needs_entry = m3_store ? ~takeover_any : (m3_protect & ~(|load_cover));
+  assign needs_entry = m3_store ? ~takeover_any : (m3_protect & cfg_alias_en & ~(|load_cover));
   assign quiesce_trap = m3_quiesce;
   assign buffer_full_trap = m3_store & buffer_full;
   assign set_full_trap = needs_entry & ~free_any;
diff --git a/rtl/apb_regs.sv b/rtl/apb_regs.sv
index 2a023bb..eb2928c 100644
--- a/rtl/apb_regs.sv
+++ b/rtl/apb_regs.sv
@@ -45,6 +45,7 @@ module apb_regs (
   logic        cfg_request;
   logic        cfg_launch;
   logic        cfg_pending;
+  logic        cfg_resend;
   logic        send_alias_en;
   logic [31:0] send_seed;
   logic        trap_full;
@@ -57,18 +58,17 @@ module apb_regs (
   logic [47:3] copy_addr;
   logic        overrun_visible;
   logic        ack_pclk;
-  logic        need_pclk;
   logic        unapplied_pclk;
   logic        held_pclk;
   logic        overrun_pclk;
   logic        ready_pclk;
+  logic        reset_request_pclk;
   logic        core_reset_seen;
 
   // clk_core side
   logic        request_core;
   logic        taken_core;
   logic        cfg_ack;
-  logic        cfg_need;
   logic        cfg_unapplied;
   logic        cfg_capture;
   logic        wait_alias_en;
@@ -78,6 +78,9 @@ module apb_regs (
   logic        slot_busy;
   logic        trap_record;
   logic        reset_seen_core;
+  logic        answer_held;
+  logic        reset_request;
+  logic        reset_answered;
   logic        record_cleared;
   logic        cfg_applied;
   logic [2:0]  record_cause;
@@ -92,8 +95,8 @@ module apb_regs (
 
   sync_cell u_need_sync (
     .clk (pclk),
-    .d   (cfg_need),
-    .q   (need_pclk)
+    .d   (reset_request),
+    .q   (reset_request_pclk)
   );
 
   sync_cell u_unapplied_sync (
@@ -194,9 +197,9 @@ module apb_regs (
     end
   end
 
-  // Send the configuration by a four-phase handshake, after a write, after reset, or when the core asks
+  // Send the configuration by a four-phase handshake, after a write or after reset
   assign cfg_write = write_access & ((paddr == CTRL_OFFSET) | (paddr == SEED_OFFSET));
-  assign cfg_launch = presetn_sync & !cfg_request & !ack_pclk & (cfg_dirty | need_pclk);
+  assign cfg_launch = presetn_sync & !cfg_request & !ack_pclk & cfg_dirty;
   assign cfg_pending = cfg_dirty | cfg_request | ack_pclk | unapplied_pclk;
 
   always_ff @(posedge pclk) begin
@@ -204,14 +207,14 @@ module apb_regs (
       cfg_dirty <= 1'b1;
       cfg_request <= 1'b0;
     end else begin
-      cfg_dirty <= cfg_write | (cfg_dirty & !cfg_launch);
+      cfg_dirty <= cfg_write | (cfg_dirty & !(cfg_launch | cfg_resend));
       cfg_request <= cfg_launch | (cfg_request & !ack_pclk);
     end
   end
 
-  // Hold the values being sent until the next launch
+  // Hold the values being sent until the next launch or answer to a core reset
   always_ff @(posedge pclk) begin
-    if (cfg_launch) begin
+    if (cfg_launch | cfg_resend) begin
       send_alias_en <= ctrl_alias_en;
       send_seed <= seed;
     end
@@ -242,13 +245,16 @@ module apb_regs (
     end
   end
 
-  // Tell the core that pclk has seen it not ready, and so has emptied the record
+  // Answer the core's request once pclk sees the core not ready, and so has emptied the
+  // record, and send the configuration again with the answer, which also takes a
+  // change that still waits for its launch
+  assign cfg_resend = !ready_pclk & (reset_request_pclk ^ core_reset_seen);
+
   always_ff @(posedge pclk) begin
-    if (!presetn_sync) begin
-      core_reset_seen <= 1'b1;
-    end else begin
-      core_reset_seen <= !ready_pclk;
-    end
+    if (!presetn_sync)
+      core_reset_seen <= 1'b0;
+    else if (!ready_pclk)
+      core_reset_seen <= reset_request_pclk;
   end
 
   // Show OVERRUN one cycle after the copy, when its synchronizer has caught up with the record
@@ -258,8 +264,20 @@ module apb_regs (
   always_ff @(posedge clk_core)
     cfg_ack <= request_core;
 
-  // Capture a new request, or a held one while the core still needs its configuration
-  assign cfg_capture = core_rst_n_sync & request_core & (!cfg_ack | cfg_need);
+  // Ask at every reset for an empty record and the configuration. The request is the
+  // complement of the answer that the reset finds, so that an answer given before the
+  // reset never matches it; the reset holds the request until it ends.
+  always_ff @(posedge clk_core) begin
+    if (!core_rst_n_sync)
+      answer_held <= reset_seen_core;
+  end
+
+  assign reset_request = !answer_held;
+  assign reset_answered = !record_cleared & (reset_seen_core == reset_request);
+
+  // Capture the configuration sent with the answer, or a new request. pclk changes the
+  // values at most once a pclk cycle, long after the answer or request has crossed.
+  assign cfg_capture = core_rst_n_sync & (reset_answered | (request_core & !cfg_ack));
 
   always_ff @(posedge clk_core) begin
     if (cfg_capture) begin
@@ -270,11 +288,9 @@ module apb_regs (
 
   always_ff @(posedge clk_core) begin
     if (!core_rst_n_sync) begin
-      cfg_need <= 1'b1;
       cfg_unapplied <= 1'b1;
       cfg_new <= 1'b0;
     end else begin
-      cfg_need <= cfg_need & !cfg_capture;
       cfg_unapplied <= cfg_capture | (cfg_unapplied & !cfg_apply);
       cfg_new <= cfg_capture | (cfg_new & !cfg_apply);
     end
@@ -293,14 +309,13 @@ module apb_regs (
     end
   end
 
-  // Hold the core not ready until pclk has seen it so, because a reset shorter than a
+  // Hold the core not ready until pclk has answered, because a reset shorter than a
   // pclk cycle would otherwise leave the old trap record readable
   always_ff @(posedge clk_core) begin
-    if (!core_rst_n_sync) begin
+    if (!core_rst_n_sync)
       record_cleared <= 1'b0;
-    end else begin
-      record_cleared <= record_cleared | reset_seen_core;
-    end
+    else
+      record_cleared <= record_cleared | reset_answered;
   end
 
   assign cfg_loaded = cfg_applied & record_cleared;
diff --git a/tb/cau_model.sv b/tb/cau_model.sv
index 1a5e179..140d2ff 100644
--- a/tb/cau_model.sv
+++ b/tb/cau_model.sv
@@ -146,6 +146,11 @@ package cau_model_pkg;
     longint      apply_strict;
     longint      applied_op;
 
+    // Ops presented in these cycles may also trap QUIESCE, for a change that may wait unseen by the
+    // bench; their entries and slots are kept, so the bench rolls back a region in which one traps
+    longint      quiesce_free_from;
+    longint      quiesce_free_to;
+
     // parity of the open region
     bit          open_region;
 
@@ -157,6 +162,9 @@ package cau_model_pkg;
     logic [47:3] record_addr;
     bit          record_clearing;
     bit          record_pushed_while_clearing;
+    bit          record_settling;
+    longint      ready_cycle;
+    real         period_ns;
 
     // register file
     logic [63:0] work [NUM_REGS];
@@ -221,7 +229,10 @@ package cau_model_pkg;
       drains_done = 0;
       fwd_hits = 0;
       ambiguous_fwd = 0;
+      period_ns = 1.111;
+      ready_cycle = 0;
       core_reset();
+      record_settling = 0;
     endfunction
 
     function void fail(longint cycle, string text);
@@ -253,13 +264,19 @@ package cau_model_pkg;
       apply_open = 0;
       apply_strict_known = 0;
       applied_op = -1;
+      quiesce_free_from = -1;
+      quiesce_free_to = -2;
       open_region = 0;
       drain_prev_valid = 0;
       drain_prev_accepted = 0;
       drain_deadline = -1;
       drain_stall = 0;
-      if (record_valid)
-        record_known = 0;
+
+      // Empty the record, which reads empty once CORE_READY reads 1 again
+      record_valid = 0;
+      record_overrun = 0;
+      record_known = 1;
+      record_settling = 1;
     endfunction
 
     // Restore the APB registers after a pclk reset
@@ -526,9 +543,11 @@ package cau_model_pkg;
       bit alias_used;
       bit quiesced;
       bit either;
+      bit may_quiesce;
       bit region;
       region = in.mem_region;
       quiesced = quiesce && t >= quiesce_commit;
+      may_quiesce = !quiesced && t >= quiesce_free_from && t <= quiesce_free_to;
 
       // In the window where the change may apply, work out the outcome under the new configuration
       either = quiesced && apply_open && t >= apply_from;
@@ -578,7 +597,7 @@ package cau_model_pkg;
         alias_hit = in.mem_protect && alias_used && load_overlap(set, tag, in.mem_mask, region);
         cause = quiesced ? CAUSE_QUIESCE : buffer_full ? CAUSE_BUFFER_FULL :
                 set_full ? CAUSE_SET_FULL : alias_hit ? CAUSE_ALIAS : CAUSE_NONE;
-        op.cause4_a = either ? CAUSE_QUIESCE : cause;
+        op.cause4_a = (either || may_quiesce) ? CAUSE_QUIESCE : cause;
         op.cause4_b = cause;
         if (cause == CAUSE_NONE && !either) begin
           store_t store;
@@ -631,8 +650,8 @@ package cau_model_pkg;
         op.cause5_a = (op.cause4_a == CAUSE_NONE && false_a) ? CAUSE_FALSE_MATCH : CAUSE_NONE;
         op.cause5_b = (op.cause4_b == CAUSE_NONE && false_b) ? CAUSE_FALSE_MATCH : CAUSE_NONE;
 
-        // Alternative A traps QUIESCE, B is served under the new configuration
-        if (either) begin
+        // Alternative A traps QUIESCE, B is served (under the new configuration in the window)
+        if (either || may_quiesce) begin
           op.cause4_a = CAUSE_QUIESCE;
           op.cause5_a = CAUSE_NONE;
           op.hit_a = op.hit_b;
@@ -818,6 +837,10 @@ package cau_model_pkg;
     function void push_record(longint k, int cause, logic [47:3] addr);
       reported_traps++;
       cause_count[cause]++;
+
+      // A trap reported before CORE_READY can read 1 after a clk_core reset may be held or lost
+      if (record_settling && real'(k - ready_cycle) * period_ns < 30.0)
+        record_known = 0;
       if (record_clearing)
         record_pushed_while_clearing = 1;
       if (!record_valid) begin
@@ -1077,6 +1100,7 @@ package cau_model_pkg;
           fail(k, "fe_ready high during a clk_core reset");
         ready = 1;
         armed = 1;
+        ready_cycle = k;
       end else if (ready && !out.ready) begin
         fail(k, "fe_ready fell outside a clk_core reset");
         core_reset();
diff --git a/tb/checkpoint_alias_tb.sv b/tb/checkpoint_alias_tb.sv
index 26a5baf..4a30a1f 100644
--- a/tb/checkpoint_alias_tb.sv
+++ b/tb/checkpoint_alias_tb.sv
@@ -109,6 +109,7 @@ module checkpoint_alias_tb;
 
   // run state
   string  test_name;
+  string  then_name;
   int     run_seed;
   longint cycle;
   event   cycle_done;
@@ -4212,6 +4213,794 @@ module checkpoint_alias_tb;
     apb_release_record();
   endtask
 
+  // Directed cases: protected loads while alias checking is off
+
+  // Present one protected load of the open region to each address, one a cycle
+  task automatic protected_loads(logic [47:3] addresses [$], output longint first, output longint last);
+    first = cycle;
+    last = cycle;
+    foreach (addresses[i]) begin
+      op_load(addresses[i], 8'hFF, 1);
+      last = cycle;
+      next();
+    end
+  endtask
+
+  // Present stores of the open region to each address, one a cycle
+  task automatic stores_to(logic [47:3] addresses [$], bit protect, output longint first, output longint last);
+    first = cycle;
+    last = cycle;
+    foreach (addresses[i]) begin
+      op_store(addresses[i], 8'hFF, rand64(), protect);
+      last = cycle;
+      next();
+    end
+  endtask
+
+  // Return a number of fresh addresses, each with its own tag, in one set under the applied seed
+  function automatic void set_addresses(int set, int count, ref logic [47:3] addresses [$]);
+    addresses.delete();
+    for (int i = 0; i < count; i++)
+      addresses.push_back(fresh_addr(set));
+  endfunction
+
+  // Nine protected loads of one set overflow it only while checking is on
+  task automatic nine_checked_loads(string name);
+    logic [47:3] addresses [$];
+    longint first;
+    longint last;
+    int set;
+    set = unused_set();
+    set_addresses(set, 9, addresses);
+    protected_loads(addresses, first, last);
+    expect_quiet($sformatf("%s: eight checked loads in set %0d", name, set), first + 4, last + 3);
+    expect_trap($sformatf("%s: ninth checked load in set %0d", name, set), last + 4, CAUSE_SET_FULL);
+    rollback_region();
+    apb_check_record($sformatf("%s: record", name));
+    apb_release_record();
+  endtask
+
+  task automatic test_unchecked_loads();
+    logic [47:3] addresses [$];
+    logic [47:3] stored [$];
+    longint first;
+    longint last;
+    longint stores_first;
+    longint t;
+    int set;
+
+    start_case("checked_loads_fill_a_set");
+    nine_checked_loads("checking on");
+
+    start_case("alias_checking_off");
+    apb_write(REG_CTRL, 32'h0);
+    apb_wait_config("checking off");
+    apb_expect(REG_CTRL, 32'h0);
+    apb_expect_status(32'h8, 32'hF);
+
+    // Nine protected loads of one set in cycles t to t+8, and no boundary before t+14
+    start_case("unchecked_loads_nine_in_one_set");
+    set = unused_set();
+    set_addresses(set, 9, addresses);
+    protected_loads(addresses, first, last);
+    expect_quiet($sformatf("nine unchecked loads in set %0d", set), first + 4, last + 5);
+
+    // Stores to the same doublewords then find all eight ways free, and the ninth overflows the set
+    stores_to(addresses, 1, stores_first, t);
+    expect_quiet("protected stores over the unchecked loads", last + 6, t + 3);
+    expect_trap($sformatf("ninth store in set %0d after the unchecked loads", set), t + 4, CAUSE_SET_FULL);
+    rollback_region();
+    apb_check_record("record after the nine unchecked loads");
+    apb_release_record();
+
+    // Eight protected loads, then stores of other tags: the loads must not hold ways
+    start_case("unchecked_loads_leave_the_ways_free");
+    set = unused_set();
+    set_addresses(set, 8, addresses);
+    set_addresses(set, 9, stored);
+    protected_loads(addresses, first, last);
+    stores_to(stored, 0, stores_first, t);
+    expect_quiet($sformatf("eight unchecked loads and eight stores in set %0d", set), first + 4, t + 3);
+    expect_trap($sformatf("ninth store in set %0d", set), t + 4, CAUSE_SET_FULL);
+    rollback_region();
+    apb_check_record("record after the eight unchecked loads");
+    apb_release_record();
+
+    test_unchecked_change();
+
+    start_case("checked_loads_after_checking_on");
+    nine_checked_loads("checking on again");
+    apb_check_record("record after the unchecked loads");
+  endtask
+
+  // Turn checking on while regions of protected loads alone run with checking off. The change waits
+  // under the traffic, the open region commits with one region of protected loads behind it, and no
+  // op is presented in the four cycles after the commit. With no entry logged the table is empty at
+  // the commit c, so ops from c+5 on are served under the new configuration and none traps QUIESCE.
+  task automatic test_unchecked_change();
+    logic [47:3] open_addresses [16];
+    logic [47:3] next_addresses [5];
+    logic [47:3] a;
+    longint first;
+    longint c;
+    bit stop;
+    start_case("unchecked_loads_config_change");
+    drain_all();
+    foreach (open_addresses[i])
+      open_addresses[i] = fresh_addr((2 * i) % 32);
+    foreach (next_addresses[i])
+      next_addresses[i] = fresh_addr((2 * i + 1) % 32);
+    a = fresh_addr();
+    bg_regs = 1;
+    stop = 0;
+    first = cycle;
+    c = -1;
+    fork
+      begin
+        int n;
+        n = 0;
+        while (!stop) begin
+          op_load(open_addresses[n % 16], 8'hFF, 1);
+          n++;
+          next();
+        end
+
+        // Next region's protected loads in c-5 to c-1, the commit in c, then nothing up to c+4
+        foreach (next_addresses[i]) begin
+          op_next = 1;
+          op_load(next_addresses[i], 8'hFF, 1);
+          next();
+        end
+        cin.commit = 1;
+        c = cycle;
+        next(5);
+
+        // A protected load in c+5 and an overlapping protected store in c+6 must trap ALIAS
+        op_load(a, 8'hFF, 1);
+        next();
+        op_store(a, 8'h0F, rand64(), 1);
+        next();
+      end
+      begin
+        realtime written;
+        logic [31:0] status;
+        apb_write(REG_CTRL, 32'h1);
+        written = $realtime;
+        while ($realtime < written + 120.0)
+          next();
+
+        // Confirm that the change waits, since the loads keep an op in flight in every cycle
+        apb_read(REG_STATUS, status);
+        $display("[%0t] change written %0.0f ns before, STATUS %h", $time, $realtime - written, status);
+        if (!status[0])
+          bench_fail("unchecked_loads_config_change: the change applied under the load traffic, so no change waited");
+        model.config_arrived();
+        stop = 1;
+      end
+    join
+    $display("[%0t] commit in cycle %0d with the change waiting, first op after it in cycle %0d", $time, c, c + 5);
+    expect_quiet("unchecked loads, commit with the change waiting", first + 4, c + 9);
+    expect_trap("op of c+6 under the new configuration", c + 10, CAUSE_ALIAS);
+    rollback_region();
+    bg_regs = 0;
+    apb_wait_config("checking on after the commit");
+    apb_check_record("record after the change");
+    apb_release_record();
+  endtask
+
+  // Directed cases: the trap record over two short clk_core resets
+
+  // Release the record once the last reported trap has surely reached it
+  task automatic release_record_settled();
+    longint last;
+    if (obs_trap_edge.last(last))
+      while ($realtime < obs_trap_edge[last] + 40.0)
+        next();
+    apb_release_record();
+  endtask
+
+  // Return the first pclk rising edge at or after a given time
+  function automatic realtime pclk_rise_from(realtime at);
+    realtime found;
+    found = pclk_rise;
+    while (found < at - 0.0005)
+      found += 10.0;
+    return found;
+  endfunction
+
+  // Write a register so that its access phase ends on a given pclk rising edge, at least 18 ns ahead
+  task automatic apb_write_at(realtime target_edge, logic [11:0] addr, logic [31:0] data, output realtime access);
+    if (target_edge - 18.0 < $realtime)
+      bench_fail($sformatf("APB write for the pclk edge at %0.3f ns started too late", target_edge));
+    else
+      #(target_edge - 18.0 - $realtime);
+    apb_write(addr, data);
+    access = pclk_rise_before($realtime);
+  endtask
+
+  // Pulse core_rst_n low from the middle of the current cycle over a number of clk_core rising edges,
+  // then wait for fe_ready; give the cycle of the release and the time of the rising edge of fe_ready
+  task automatic core_reset_pulse(string name, int length, output longint released, output realtime rise);
+    core_reset_assert();
+    next(length);
+    core_reset_release();
+    released = cycle;
+    wait_ready();
+    rise = core_rise;
+    if (cycle - released > 64)
+      bench_fail($sformatf("%s: fe_ready rose %0d cycles after core_rst_n", name, cycle - released));
+  endtask
+
+  // Read STATUS once CORE_READY must read 1 again, and require an empty record
+  task automatic expect_record_gone(string name, realtime rise);
+    logic [31:0] status;
+    while ($realtime < rise + 30.0)
+      next();
+    apb_read(REG_STATUS, status);
+    $display("[%0t] %s: STATUS %h %0.1f ns after fe_ready rose", $time, name, status, $realtime - rise);
+    if (!status[3])
+      bench_fail($sformatf("%s: CORE_READY reads 0 30 ns after fe_ready rose (STATUS %h)", name, status));
+    if (status[1] || status[2]) begin
+      logic [31:0] cause;
+      apb_read(REG_TRAP_CAUSE, cause);
+      bench_fail($sformatf("%s: the trap record survived the second clk_core reset (STATUS %h, TRAP_CAUSE %0d)",
+                           name, status, cause));
+      release_record_settled();
+    end
+  endtask
+
+  // First reset, an ALIAS trap from a load load_delay cycles after fe_ready rises in cycle T, and a
+  // second reset falling in cycle T+fall_delay, held for length cycles
+  task automatic trap_before_second_reset(int load_delay, int fall_delay, int length, ref bit phase_bins [5]);
+    logic [47:3] a;
+    longint released;
+    longint ready_cycle;
+    realtime rise;
+    realtime fall;
+    realtime fall_phase;
+    realtime trap_phase;
+    string name;
+    name = $sformatf("record_over_second_reset load T+%0d, fall T+%0d, %0d cycles", load_delay, fall_delay, length);
+    start_case(name);
+    core_reset_pulse($sformatf("%s: first reset", name), 5, released, rise);
+    ready_cycle = cycle;
+    $display("[%0t] %s: fe_ready rose %0d cycles after the release, %0.3f ns after a pclk edge", $time, name,
+             ready_cycle - released, rise - pclk_rise_before(rise));
+
+    // Report an ALIAS trap in cycle T+load_delay+8
+    a = fresh_addr();
+    next(load_delay);
+    op_load(a, 8'hFF, 1);
+    next(4);
+    op_store(a, 8'h01, rand64(), 1);
+    next();
+
+    // Drop core_rst_n in the middle of cycle T+fall_delay
+    wait_cycle(ready_cycle + fall_delay);
+    fall = $realtime;
+    fall_phase = fall - pclk_rise_before(fall);
+    phase_bins[int'($floor(fall_phase / 2.0)) % 5] = 1;
+    core_reset_pulse($sformatf("%s: second reset", name), length, released, rise);
+
+    // Check that the trap came out just before the reset, where its cycle allows
+    if (obs_trap_edge.exists(ready_cycle + load_delay + 8))
+      trap_phase = obs_trap_edge[ready_cycle + load_delay + 8] - pclk_rise_before(obs_trap_edge[ready_cycle + load_delay + 8]);
+    else
+      trap_phase = -1.0;
+    if (fall_delay >= load_delay + 8 && obs_trap[ready_cycle + load_delay + 8] != CAUSE_ALIAS)
+      bench_fail($sformatf("%s: no ALIAS trap in cycle T+%0d before the second reset", name, load_delay + 8));
+    $display("[%0t] %s: trap %s, core_rst_n fell %0.3f ns after a pclk edge, fe_ready rose %0d cycles after the release",
+             $time, name, trap_phase < 0.0 ? "not reported" : $sformatf("%0.3f ns after a pclk edge", trap_phase),
+             fall_phase, cycle - released);
+    expect_record_gone(name, rise);
+  endtask
+
+  // SEED and CTRL written before or during two short clk_core resets, with a PARTIAL trap between
+  // them. Each access phase ends on a pclk edge placed against the resets, the second 30 ns after the
+  // first: both before the first fall (0), the first while the first reset pin is low (1), the first
+  // just before the second fall (2), or the first while the second reset pin is low (3).
+  task automatic config_over_double_reset(int placement);
+    logic [11:0] first_addr;
+    logic [11:0] second_addr;
+    logic [31:0] seed_value;
+    logic [31:0] ctrl_value;
+    logic [47:3] a;
+    realtime target_edge;
+    realtime first_access;
+    realtime second_access;
+    realtime rise;
+    realtime first_rise;
+    realtime first_fall;
+    realtime second_fall;
+    realtime start;
+    longint released;
+    longint ready_cycle;
+    string name;
+    string where [4];
+    where = '{"before the first reset", "during the first reset", "between the resets", "during the second reset"};
+    seed_value = rand32();
+    ctrl_value = {31'h0, !model.apb_alias_en};
+    first_addr = (placement == 3) ? REG_CTRL : REG_SEED;
+    second_addr = (placement == 3) ? REG_SEED : REG_CTRL;
+    name = $sformatf("config_over_double_reset SEED %h and CTRL %h written %s", seed_value, ctrl_value,
+                     where[placement]);
+    start_case(name);
+    first_access = -1.0;
+    second_access = -1.0;
+
+    // First reset, after both writes or across the first one
+    target_edge = pclk_rise_from($realtime + 25.0);
+    fork
+      if (placement <= 1) begin
+        apb_write_at(target_edge, first_addr, first_addr == REG_SEED ? seed_value : ctrl_value, first_access);
+        apb_write_at(target_edge + 30.0, second_addr, second_addr == REG_SEED ? seed_value : ctrl_value,
+                     second_access);
+      end
+      begin
+        if (placement == 0)
+          while ($realtime < target_edge + 30.5)
+            next();
+        else
+          while (target_edge - $realtime > 3.0)
+            next();
+        first_fall = $realtime;
+        core_reset_pulse($sformatf("%s: first reset", name), 5, released, rise);
+        first_rise = rise;
+      end
+    join
+    ready_cycle = cycle;
+
+    // Second reset, just after the first write or across it
+    target_edge = pclk_rise_from(rise + 20.0);
+    a = fresh_addr();
+    fork
+      if (placement >= 2) begin
+        apb_write_at(target_edge, first_addr, first_addr == REG_SEED ? seed_value : ctrl_value, first_access);
+        apb_write_at(target_edge + 30.0, second_addr, second_addr == REG_SEED ? seed_value : ctrl_value,
+                     second_access);
+      end
+      begin
+
+        // Report a PARTIAL trap between the resets
+        op_store(a, 8'h0F, rand64(), 0);
+        next();
+        op_store(a, 8'hF0, rand64(), 0);
+        next();
+        op_load(a, 8'hFF, 0);
+        next();
+        if (placement == 2)
+          while ($realtime < target_edge + 0.5 || cycle < ready_cycle + 11)
+            next();
+        else
+          while (target_edge - $realtime > 3.0 || cycle < ready_cycle + 11)
+            next();
+        second_fall = $realtime;
+        core_reset_pulse($sformatf("%s: second reset", name), 5, released, rise);
+      end
+    join
+    if (obs_trap[ready_cycle + 6] != CAUSE_PARTIAL)
+      bench_fail($sformatf("%s: no PARTIAL trap in cycle T+6 between the resets", name));
+
+    // Check where the access phases landed against the resets and the rises of fe_ready
+    $display("[%0t] %s: access phases end %0.3f and %0.3f ns after the first fall, %0.3f and %0.3f ns after the second",
+             $time, name, first_access - first_fall, second_access - first_fall, first_access - second_fall,
+             second_access - second_fall);
+    $display("[%0t] %s: fe_ready rose %0.3f ns after the first fall and %0.3f ns after the second", $time, name,
+             first_rise - first_fall, rise - second_fall);
+    if ((placement == 0 && second_access >= first_fall) ||
+        (placement == 1 && !(first_access > first_fall && first_access < first_fall + 4.0 * period_ns)) ||
+        (placement == 2 && !(first_access > first_rise && first_access < second_fall &&
+                             first_access > second_fall - 2.0 * period_ns)) ||
+        (placement == 3 && !(first_access > second_fall && first_access < second_fall + 4.0 * period_ns)))
+      bench_fail($sformatf("%s: the first access phase missed its place against the resets", name));
+
+    // Keep the block idle until the writes are due in an idle block, then use the configuration
+    start = rise;
+    if (second_access + 70.0 > start)
+      start = second_access + 70.0;
+    while ($realtime < start)
+      next();
+    model.config_applied();
+    $display("[%0t] %s: ops from cycle %0d, %0.1f ns after fe_ready rose and %0.1f ns after the last write", $time,
+             name, cycle, $realtime - rise, $realtime - second_access);
+    begin
+      logic [47:3] addresses [$];
+      longint first;
+      longint last;
+      longint t;
+      int set;
+
+      // Fill a set under the written seed, then try ALIAS with the written enable
+      set = int'(rand32() % 32);
+      set_addresses(set, 9, addresses);
+      stores_to(addresses, 0, first, last);
+      expect_quiet($sformatf("%s: eight stores in set %0d", name, set), first + 4, last + 3);
+      expect_trap($sformatf("%s: ninth store in set %0d", name, set), last + 4, CAUSE_SET_FULL);
+      rollback_region();
+      a = fresh_addr();
+      op_load(a, 8'hFF, 1);
+      next();
+      op_store(a, 8'hFF, rand64(), 1);
+      t = cycle;
+      next();
+      if (model.alias_en)
+        expect_trap($sformatf("%s: ALIAS with checking on", name), t + 4, CAUSE_ALIAS);
+      else
+        expect_quiet($sformatf("%s: no ALIAS with checking off", name), t + 4, t + 5);
+      rollback_region();
+    end
+
+    // Read STATUS 120 ns after the writes, and 30 ns after any change that waited for the rollback has applied
+    start = $realtime + 5.0 * period_ns + 30.0;
+    if (second_access + 120.0 > start)
+      start = second_access + 120.0;
+    while ($realtime < start)
+      next();
+    begin
+      logic [31:0] status;
+      apb_read(REG_STATUS, status);
+      if (status[0] || !status[3])
+        bench_fail($sformatf("%s: STATUS %h, expected CFG_PENDING 0 and CORE_READY 1", name, status));
+    end
+    apb_expect(REG_CTRL, ctrl_value);
+    apb_expect(REG_SEED, seed_value);
+  endtask
+
+  // Directed cases: CTRL and SEED written across a short clk_core reset
+
+  // Write two registers back to back, the first access phase ending on the pclk rising edge at
+  // first_edge and the second 20 ns later
+  task automatic apb_write_pair_at(realtime first_edge, logic [11:0] first_addr, logic [31:0] first_data,
+                                   logic [11:0] second_addr, logic [31:0] second_data,
+                                   output realtime first_access, output realtime second_access);
+    logic [11:0] addresses [2];
+    logic [31:0] values [2];
+    realtime accesses [2];
+    addresses = '{first_addr, second_addr};
+    values = '{first_data, second_data};
+    if (first_edge - 18.0 < $realtime)
+      bench_fail($sformatf("APB writes for the pclk edge at %0.3f ns started too late", first_edge));
+    else
+      #(first_edge - 18.0 - $realtime);
+    @(negedge pclk);
+    for (int i = 0; i < 2; i++) begin
+      apb_psel = 1;
+      apb_penable = 0;
+      apb_pwrite = 1;
+      apb_paddr = addresses[i];
+      apb_pwdata = values[i];
+      @(negedge pclk);
+      apb_penable = 1;
+      #4;
+      if (apb_pready !== 1 || apb_pslverr !== 0)
+        bench_fail($sformatf("APB write to %h: pready %b pslverr %b in the access phase", addresses[i],
+                             apb_pready, apb_pslverr));
+      @(posedge pclk);
+      accesses[i] = $realtime;
+      if (addresses[i] == REG_CTRL)
+        model.apb_write_ctrl(values[i]);
+      else
+        model.apb_write_seed(values[i]);
+      @(negedge pclk);
+    end
+    apb_psel = 0;
+    apb_penable = 0;
+    apb_pwrite = 0;
+    apb_paddr = '0;
+    apb_pwdata = '0;
+    first_access = accesses[0];
+    second_access = accesses[1];
+    @(cycle_done);
+  endtask
+
+  // Pick fresh addresses with at most three in any set under either of two seeds
+  function automatic void spread_addresses(int count, logic [31:0] seed_a, logic [31:0] seed_b,
+                                           ref logic [47:3] addresses [$]);
+    int in_set_a [32];
+    int in_set_b [32];
+    foreach (in_set_a[s]) begin
+      in_set_a[s] = 0;
+      in_set_b[s] = 0;
+    end
+    addresses.delete();
+    while (addresses.size() < count) begin
+      logic [47:3] addr;
+      int set_a;
+      int set_b;
+      addr = fresh_addr();
+      set_a = int'(set_hash(addr, seed_a));
+      set_b = int'(set_hash(addr, seed_b));
+      if (in_set_a[set_a] < 3 && in_set_b[set_b] < 3) begin
+        in_set_a[set_a]++;
+        in_set_b[set_b]++;
+        addresses.push_back(addr);
+      end
+    end
+  endfunction
+
+  // Tell whether fe_trap was high in any cycle from first to last
+  function automatic bit trap_shown(longint first, longint last);
+    for (longint k = first; k <= last; k++)
+      if (obs_trap.exists(k) && obs_trap[k] != 0)
+        return 1;
+    return 0;
+  endfunction
+
+  // Order eight stores and eight loads of one region at random
+  function automatic void region_kinds(ref bit kinds [$]);
+    bit order [16];
+    foreach (order[i])
+      order[i] = i < 8;
+    for (int i = 15; i > 0; i--) begin
+      int j;
+      bit kind;
+      j = int'(rand32() % (i + 1));
+      kind = order[i];
+      order[i] = order[j];
+      order[j] = kind;
+    end
+    foreach (order[i])
+      kinds.push_back(order[i]);
+  endfunction
+
+  // CTRL and then SEED written 20 ns apart around a short clk_core reset, the CTRL access phase
+  // ending offset ns after core_rst_n falls (before it where offset is negative). Protected loads
+  // and stores of two regions run from the first cycle R of fe_ready, the second region presented
+  // from R+16 while the first waits for its commit in R+21.
+  //
+  // A write applies within 70 ns of its access phase in an idle block, so a change can wait only if
+  // R comes less than 70 ns after the SEED access phase. Writes that end before core_rst_n falls are
+  // sent again with the reset and applied before fe_ready rises, so they never wait. A waiting change
+  // makes the op of the first commit cycle trap QUIESCE, shown in R+25; the region's later traps are
+  // suppressed and it is rolled back, and no op follows the second region before STATUS shows the
+  // change applied. No QUIESCE may therefore show from 70 ns plus 25 cycles after the SEED access
+  // phase on (97.8 ns at 1.111 ns, 92.7 ns at 0.909 ns), nor in any cycle other than R+25, nor at
+  // all after writes that end before the fall.
+  task automatic config_across_reset(int trial, realtime offset);
+    logic [31:0] ctrl_value;
+    logic [31:0] seed_value;
+    logic [31:0] old_seed;
+    logic [31:0] status;
+    logic [47:3] addresses [$];
+    logic [47:3] a;
+    bit kinds [$];
+    realtime first_edge;
+    realtime seed_edge;
+    realtime fall;
+    realtime fall_phase;
+    realtime first_access;
+    realtime second_access;
+    realtime core_period;
+    realtime ready_fall;
+    realtime rise;
+    realtime bound;
+    realtime start;
+    realtime setup;
+    longint ready_cycle;
+    longint c1;
+    longint set_full_cycle;
+    longint alias_cycle;
+    int errors_before;
+    int set;
+    bit committed [2];
+    string region_ends [2];
+    string quiesce_text;
+    string other_text;
+    string verdict;
+
+    errors_before = bench_errors + model.errors;
+    drain_all();
+    ctrl_value = {31'h0, !model.apb_alias_en};
+    seed_value = rand32();
+    if (seed_value == model.apb_seed)
+      seed_value = ~seed_value;
+    old_seed = model.seed;
+    begin
+      realtime previous_rise;
+      previous_rise = core_rise;
+      next();
+      core_period = core_rise - previous_rise;
+    end
+
+    // Place the fall offset ns before the CTRL access phase ends, so its pclk phase follows the offset
+    first_edge = pclk_rise_from($realtime + (offset > 0.0 ? offset : 0.0) + 20.0);
+    fall = first_edge - offset;
+    fall_phase = fall - pclk_rise_from(fall - 10.0);
+    seed_edge = first_edge + 20.0;
+    spread_addresses(32, old_seed, seed_value, addresses);
+    region_kinds(kinds);
+    region_kinds(kinds);
+    c1 = -1;
+    committed = '{0, 0};
+    fork
+      apb_write_pair_at(first_edge, REG_CTRL, ctrl_value, REG_SEED, seed_value, first_access, second_access);
+      begin
+        longint released;
+        #(fall - $realtime);
+        core_reset_assert();
+        while (reset_edges < 5)
+          next();
+        core_reset_release();
+        released = cycle;
+        wait_ready();
+        rise = core_rise;
+        ready_cycle = cycle;
+        ready_fall = rise - real'(ready_cycle - ready_fall_cycle) * core_period;
+        if (cycle - released > 64)
+          bench_fail($sformatf("config_across_reset trial %0d: fe_ready rose %0d cycles after core_rst_n",
+                               trial, cycle - released));
+
+        // Run both regions without a gap, and end each one as the trap rule allows
+        for (int n = 0; n < 32; n++) begin
+          if (n >= 16)
+            op_next = c1 < 0;
+          if (kinds[n])
+            op_store(addresses[n], 8'hFF, rand64(), 1);
+          else
+            op_load(addresses[n], 8'hFF, 1);
+          if (n == 21) begin
+            c1 = cycle;
+            if (seed_edge > fall && rise < seed_edge + 70.0) begin
+              model.quiesce_free_from = cycle;
+              model.quiesce_free_to = cycle;
+            end
+            committed[0] = !region_trapped[model.open_region] && !trap_shown(ready_cycle, cycle);
+            if (committed[0])
+              cin.commit = 1;
+            else
+              cin.rollback = 1;
+          end
+          next();
+        end
+        while (cycle - last_open_mem < 6)
+          next();
+        committed[1] = !region_trapped[model.open_region] && !trap_shown(c1 + 1, cycle);
+        if (committed[1])
+          cin.commit = 1;
+        else
+          cin.rollback = 1;
+        next();
+      end
+    join
+    bound = seed_edge > fall ? seed_edge + 70.0 + 25.0 * core_period : rise;
+    drain_all();
+    model.quiesce_free_from = -1;
+    model.quiesce_free_to = -2;
+
+    // Read STATUS 120 ns after the SEED access phase, 30 ns after fe_ready rose and 30 ns after the
+    // table emptied, where a change that waited must have applied
+    start = second_access + 120.0;
+    if (rise + 30.0 > start)
+      start = rise + 30.0;
+    if ($realtime + 30.0 > start)
+      start = $realtime + 30.0;
+    while ($realtime < start)
+      next();
+    if (pclk_rise_from(start) > $realtime)
+      #(pclk_rise_from(start) - $realtime);
+    setup = pclk_rise_before($realtime);
+    if (setup + 5.0 <= $realtime)
+      setup += 10.0;
+    apb_read(REG_STATUS, status);
+    if (status[0] || !status[3])
+      bench_fail($sformatf("config_across_reset trial %0d: STATUS %h in a setup phase from %0.1f ns after the SEED access phase, expected CFG_PENDING 0 and CORE_READY 1",
+                           trial, status, setup - second_access));
+    apb_expect(REG_CTRL, ctrl_value);
+    apb_expect(REG_SEED, seed_value);
+    model.config_applied();
+
+    // Fill a set under the written seed, one that the old seed spreads, then try ALIAS with the written enable
+    set = int'(rand32() % 32);
+    forever begin
+      bit spread;
+      set_addresses(set, 9, addresses);
+      spread = 0;
+      foreach (addresses[i])
+        if (set_hash(addresses[i], old_seed) != set_hash(addresses[0], old_seed))
+          spread = 1;
+      if (spread)
+        break;
+    end
+    begin
+      longint first;
+      longint last;
+      stores_to(addresses, 0, first, last);
+      expect_quiet($sformatf("config_across_reset trial %0d: eight stores in set %0d", trial, set), first + 4,
+                   last + 3);
+      set_full_cycle = last + 4;
+      expect_trap($sformatf("config_across_reset trial %0d: ninth store in set %0d", trial, set), set_full_cycle,
+                  CAUSE_SET_FULL);
+    end
+    rollback_region();
+    a = fresh_addr();
+    op_load(a, 8'hFF, 1);
+    next();
+    op_store(a, 8'hFF, rand64(), 1);
+    alias_cycle = cycle + 4;
+    next();
+    if (ctrl_value[0])
+      expect_trap($sformatf("config_across_reset trial %0d: ALIAS with checking on", trial), alias_cycle,
+                  CAUSE_ALIAS);
+    else
+      expect_quiet($sformatf("config_across_reset trial %0d: no ALIAS with checking off", trial), alias_cycle,
+                   alias_cycle + 1);
+    rollback_region();
+    next(4);
+
+    // Check every trap from fe_ready on against the bound and the two traps due
+    quiesce_text = "";
+    other_text = "";
+    for (longint k = ready_cycle; k < cycle; k++) begin
+      if (!obs_trap.exists(k) || obs_trap[k] == 0 || k == set_full_cycle || k == alias_cycle)
+        continue;
+      if (obs_trap[k] == CAUSE_QUIESCE) begin
+        quiesce_text = $sformatf("%s R+%0d (%0.1f ns)", quiesce_text, k - ready_cycle,
+                                 obs_trap_edge[k] - second_access);
+        if (obs_trap_edge[k] >= bound - 0.0005)
+          bench_fail($sformatf("config_across_reset trial %0d: QUIESCE in cycle R+%0d, %0.1f ns after the SEED access phase, past the bound of %0.1f ns",
+                               trial, k - ready_cycle, obs_trap_edge[k] - second_access, bound - second_access));
+        else if (k != c1 + 4)
+          bench_fail($sformatf("config_across_reset trial %0d: QUIESCE in cycle R+%0d, not of the op in the first commit cycle",
+                               trial, k - ready_cycle));
+      end else begin
+        other_text = $sformatf("%s %0d in R+%0d", other_text, obs_trap[k], k - ready_cycle);
+        bench_fail($sformatf("config_across_reset trial %0d: trap cause %0d in cycle R+%0d", trial, obs_trap[k],
+                             k - ready_cycle));
+      end
+    end
+    verdict = $sformatf("config_across_reset trial %0d: CTRL %0d and SEED %h written %0.1f and %0.1f ns after the fall",
+                        trial, ctrl_value[0], seed_value, first_access - fall, second_access - fall);
+    foreach (committed[i])
+      if (committed[i])
+        region_ends[i] = "committed";
+      else
+        region_ends[i] = "rolled back";
+    verdict = $sformatf("%s (pclk phase %0.1f ns), fe_ready low %0.1f to %0.1f ns; regions %s and %s;", verdict,
+                        fall_phase, ready_fall - fall, rise - fall, region_ends[0], region_ends[1]);
+    verdict = $sformatf("%s QUIESCE%s, bound %0.1f ns; other traps%s; STATUS %h from %0.1f ns; %s", verdict,
+                        quiesce_text == "" ? " none" : quiesce_text, bound - second_access,
+                        other_text == "" ? " none" : other_text, status, setup - second_access,
+                        bench_errors + model.errors == errors_before ? "PASS" : "FAIL");
+    $display("[%0t] %s", $time, verdict);
+  endtask
+
+  task automatic test_reset_record();
+    bit phase_bins [5];
+    int steps;
+    int last_fall;
+
+    // Sweep the second reset from T+8 over T+14 and over a whole pclk period of cycles after the trap,
+    // with lengths of 4 to 6 cycles in turn, because fe_ready rises a fixed time after a pclk edge
+    steps = int'(10.0 / period_ns);
+    foreach (phase_bins[i])
+      phase_bins[i] = 0;
+    drain_all();
+    release_record_settled();
+    for (int load_delay = 0; load_delay <= 2; load_delay++) begin
+      last_fall = load_delay + 7 + steps;
+      if (last_fall < 14)
+        last_fall = 14;
+      for (int fall_delay = 8; fall_delay <= last_fall; fall_delay++)
+        trap_before_second_reset(load_delay, fall_delay, 4 + (load_delay + fall_delay) % 3, phase_bins);
+    end
+    foreach (phase_bins[i])
+      if (!phase_bins[i])
+        bench_fail($sformatf("record_over_second_reset: no second reset fell %0d to %0d ns after a pclk edge",
+                             2 * i, 2 * i + 2));
+
+    for (int placement = 0; placement < 4; placement++)
+      config_over_double_reset(placement);
+    apb_check_record("record after the double resets");
+    release_record_settled();
+
+    // Sweep the CTRL access phase from 50 ns before the fall of core_rst_n to 65 ns after it, one
+    // trial at a random point of each 5 ns
+    for (int trial = 0; trial < 23; trial++)
+      config_across_reset(trial, -50.0 + 5.0 * trial + real'(rand32() % 5000) / 1000.0);
+    apb_check_record("record after the writes around resets");
+    release_record_settled();
+  endtask
+
   // Break the region rule on purpose; the design's own assertion should fail this run
   task automatic test_rule_break();
     int variant;
@@ -4273,6 +5062,29 @@ module checkpoint_alias_tb;
     allow_rule_break = 0;
   endtask
 
+  task automatic run_test(string name);
+    case (name)
+      "workload": test_workload();
+      "regfile": test_regfile();
+      "forward": test_forward();
+      "alias": test_alias();
+      "drain": test_drain();
+      "region": begin
+        test_region();
+        test_overlap();
+      end
+      "config": test_config();
+      "core_reset": test_core_reset();
+      "apb_reset": test_apb_reset();
+      "random": test_random();
+      "overlap": test_overlap();
+      "rule_break": test_rule_break();
+      "unchecked_loads": test_unchecked_loads();
+      "reset_record": test_reset_record();
+      default: bench_fail($sformatf("unknown test %s", name));
+    endcase
+  endtask
+
   // Watchdog
   initial begin
     #400us;
@@ -4326,24 +5138,14 @@ module checkpoint_alias_tb;
     rng_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(run_seed) * 64'h0000_0001_0000_01B3);
     $display("[%0t] run %s seed %0d, clk_core period %0.3f ns", $time, test_name, run_seed, period_ns);
     start_up();
-    case (test_name)
-      "workload": test_workload();
-      "regfile": test_regfile();
-      "forward": test_forward();
-      "alias": test_alias();
-      "drain": test_drain();
-      "region": begin
-        test_region();
-        test_overlap();
-      end
-      "config": test_config();
-      "core_reset": test_core_reset();
-      "apb_reset": test_apb_reset();
-      "random": test_random();
-      "overlap": test_overlap();
-      "rule_break": test_rule_break();
-      default: bench_fail($sformatf("unknown test %s", test_name));
-    endcase
+    model.period_ns = period_ns;
+    run_test(test_name);
+
+    // Run a second test in the same simulation, as sign-off takes at most twelve runs
+    if ($value$plusargs("then=%s", then_name)) begin
+      $display("[%0t] run %s follows in cycle %0d", $time, then_name, cycle);
+      run_test(then_name);
+    end
     next(20);
     $display("[%0t] %0d cycles, %0d loads, %0d stores buffered, %0d drains, %0d forwarded, %0d traps reported",
              $time, cycle, model.loads_done, model.stores_buffered, model.drains_done, model.fwd_hits,
