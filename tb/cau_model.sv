// Checkpoint and alias unit reference model

package cau_model_pkg;

  localparam int NUM_REGS = 56;
  localparam int SLOTS = 256;
  localparam int WAYS = 8;

  localparam int CAUSE_NONE = 0;
  localparam int CAUSE_ALIAS = 1;
  localparam int CAUSE_PARTIAL = 2;
  localparam int CAUSE_SET_FULL = 3;
  localparam int CAUSE_BUFFER_FULL = 4;
  localparam int CAUSE_QUIESCE = 5;
  localparam int CAUSE_FALSE_MATCH = 6;

  typedef struct {
    logic [3:0]   rd_valid;
    logic [23:0]  rd_addr;
    logic [1:0]   wr_valid;
    logic [11:0]  wr_addr;
    logic [127:0] wr_data;
    logic         mem_valid;
    logic         mem_store;
    logic         mem_protect;
    logic [47:3]  mem_addr;
    logic [7:0]   mem_mask;
    logic [63:0]  mem_wdata;
    logic         mem_region;
    logic         commit;
    logic         rollback;
    logic         drain_ready;
  } core_in_t;

  typedef struct {
    logic         ready;
    logic [255:0] rd_data;
    logic         fwd_valid;
    logic         fwd_hit;
    logic [7:0]   fwd_mask;
    logic [63:0]  fwd_data;
    logic         drain_valid;
    logic [47:3]  drain_addr;
    logic [7:0]   drain_mask;
    logic [63:0]  drain_data;
    logic         trap;
    logic [2:0]   trap_cause;
  } core_out_t;

  typedef struct {
    int          id;
    logic [47:3] addr;
    logic [4:0]  set;
    logic [7:0]  mask;
    logic [63:0] data;
    bit          region;
    bit          committed;
    longint      commit_cycle;
    bit          accepted;
    longint      accept_cycle;
  } store_t;

  typedef struct {
    logic [4:0]  set;
    logic [28:0] tag;
    logic [7:0]  mask;
    bit          is_store;
    int          owner;
    bit          region;
    bit          committed;
  } entry_t;

  // One memory operation; alternatives A and B differ only when a drained
  // store sits in the cycle where either forwarding outcome is allowed.
  typedef struct {
    longint      t;
    bit          is_store;
    logic [47:3] addr;
    int          cause4_a;
    int          cause4_b;
    int          cause5_a;
    int          cause5_b;
    bit          hit_a;
    bit          hit_b;
    logic [7:0]  mask_a;
    logic [7:0]  mask_b;
    logic [63:0] data_a;
    logic [63:0] data_b;
    int          resolved;
    bit          region;
    bit          either_config;
    bit          cancel4;
    bit          cancel5;
  } op_t;

  function automatic logic [4:0] rotl5(logic [4:0] value, int amount);
    logic [9:0] twice;
    twice = {value, value};
    return 5'(twice >> (5 - amount));
  endfunction

  function automatic logic [4:0] set_hash(logic [47:3] addr, logic [31:0] seed);
    logic [4:0] h;
    h = seed[4:0];
    for (int k = 0; k < 9; k++) begin
      logic [4:0] group;
      int amount;
      group = addr[3 + 5 * k +: 5];
      amount = int'(seed[5 + 3 * k +: 3]) % 5;
      h ^= rotl5(group, amount);
    end
    return h;
  endfunction

  function automatic logic [63:0] align_bytes(logic [63:0] data, logic [7:0] mask, int offset);
    logic [63:0] result;
    result = '0;
    for (int i = 0; i + offset < 8; i++)
      if (mask[i])
        result[8 * i +: 8] = data[8 * (i + offset) +: 8];
    return result;
  endfunction

  function automatic int lowest_bit(logic [7:0] mask);
    for (int i = 0; i < 8; i++)
      if (mask[i])
        return i;
    return 0;
  endfunction

  class cau_model;

    // APB registers and the configuration applied in the core
    bit          apb_alias_en;
    logic [31:0] apb_seed;
    bit          alias_en;
    logic [31:0] seed;
    bit          cfg_pending;
    bit          quiesce;
    longint      quiesce_commit;

    // A waiting change may apply from apply_from on, and must from apply_strict on
    bit          apply_open;
    longint      apply_from;
    bit          apply_strict_known;
    longint      apply_strict;
    longint      applied_op;

    // parity of the open region
    bit          open_region;

    // trap record
    bit          record_valid;
    bit          record_overrun;
    bit          record_known;
    int          record_cause;
    logic [47:3] record_addr;
    bit          record_clearing;
    bit          record_pushed_while_clearing;

    // register file
    logic [63:0] work [NUM_REGS];
    logic [63:0] shadow [NUM_REGS];
    logic [63:0] rd_current [4];
    bit          rd_sched_valid [4][4];
    logic [63:0] rd_sched_value [4][4];

    // memory side
    store_t      stores [$];
    entry_t      entries [$];
    op_t         ops [longint];
    int          next_id;

    // front end
    bit          ready;
    bit          armed;

    // drain checking
    bit          drain_prev_valid;
    bit          drain_prev_accepted;
    longint      drain_deadline;
    int          drain_stall;

    // counters
    int          errors;
    int          register_errors;
    int          forward_errors;
    int          trap_latency_max;
    int          false_match_latency_max;
    int          fwd_latency_max;
    int          reported_traps;
    bit          last_trap_region;
    int          cause_count [8];
    int          loads_done;
    int          stores_buffered;
    int          drains_done;
    int          fwd_hits;
    int          ambiguous_fwd;

    function new();
      apb_alias_en = 1;
      apb_seed = '0;
      record_valid = 0;
      record_overrun = 0;
      record_known = 1;
      record_cause = 0;
      record_addr = '0;
      record_clearing = 0;
      record_pushed_while_clearing = 0;
      errors = 0;
      register_errors = 0;
      forward_errors = 0;
      trap_latency_max = 0;
      false_match_latency_max = 0;
      fwd_latency_max = 0;
      reported_traps = 0;
      foreach (cause_count[i])
        cause_count[i] = 0;
      loads_done = 0;
      stores_buffered = 0;
      drains_done = 0;
      fwd_hits = 0;
      ambiguous_fwd = 0;
      core_reset();
    endfunction

    function void fail(longint cycle, string text);
      errors++;
      $error("cycle %0d: %s", cycle, text);
    endfunction

    // Clear the core state and take the APB values as the applied configuration
    function void core_reset();
      foreach (work[i]) begin
        work[i] = '0;
        shadow[i] = '0;
      end
      foreach (rd_current[i]) begin
        rd_current[i] = '0;
        for (int j = 0; j < 4; j++)
          rd_sched_valid[i][j] = 0;
      end
      stores.delete();
      entries.delete();
      ops.delete();
      next_id = 0;
      ready = 0;
      armed = 1;
      alias_en = apb_alias_en;
      seed = apb_seed;
      cfg_pending = 0;
      quiesce = 0;
      apply_open = 0;
      apply_strict_known = 0;
      applied_op = -1;
      open_region = 0;
      drain_prev_valid = 0;
      drain_prev_accepted = 0;
      drain_deadline = -1;
      drain_stall = 0;
      if (record_valid)
        record_known = 0;
    endfunction

    // Restore the APB registers after a pclk reset
    function void apb_reset();
      apb_alias_en = 1;
      apb_seed = '0;
      record_valid = 0;
      record_overrun = 0;
      record_known = 1;
      record_clearing = 0;
      record_pushed_while_clearing = 0;
    endfunction

    function void apb_write_ctrl(logic [31:0] value);
      apb_alias_en = value[0];
    endfunction

    function void apb_write_seed(logic [31:0] value);
      apb_seed = value;
    endfunction

    // The new configuration has reached the core while the table held entries
    function void config_arrived();
      cfg_pending = 1;
    endfunction

    function void config_applied();
      cfg_pending = 0;
      quiesce = 0;
      apply_open = 0;
      apply_strict_known = 0;
      applied_op = -1;
      alias_en = apb_alias_en;
      seed = apb_seed;
    endfunction

    // TRAP_CLEAR was written; a trap reported before the release lands is not known to stay
    function void record_clear_start();
      record_clearing = 1;
      record_pushed_while_clearing = 0;
    endfunction

    function void record_release();
      record_valid = 0;
      record_overrun = 0;
      record_known = !record_pushed_while_clearing;
      record_clearing = 0;
      record_pushed_while_clearing = 0;
    endfunction

    // Register file

    function logic [63:0] reg_read(int addr);
      if (addr >= NUM_REGS)
        return '0;
      return work[addr];
    endfunction

    function int slots_in_use();
      return stores.size();
    endfunction

    // Slots still held for a store presented in cycle t; a drained slot is free from h+3 on
    function int slots_held(longint t);
      int count;
      count = 0;
      foreach (stores[i])
        if (!(stores[i].accepted && t - stores[i].accept_cycle >= 3))
          count++;
      return count;
    endfunction

    function int committed_waiting();
      int count;
      count = 0;
      foreach (stores[i])
        if (stores[i].committed && !stores[i].accepted)
          count++;
      return count;
    endfunction

    function int uncommitted_stores();
      int count;
      count = 0;
      foreach (stores[i])
        if (!stores[i].committed)
          count++;
      return count;
    endfunction

    // Count the entries of a set that an op of cycle t sees
    function int set_count(logic [4:0] set, longint t = -1);
      int count;
      count = 0;
      foreach (entries[i])
        if (entries[i].set == set && (t < 0 || entry_state(i, t) < 2))
          count++;
      return count;
    endfunction

    // Age of a drained store relative to an op presented in cycle t
    function int store_age(int index, longint t);
      if (!stores[index].accepted)
        return -1;
      return int'(t - stores[index].accept_cycle);
    endfunction

    function int find_store(int id);
      foreach (stores[i])
        if (stores[i].id == id)
          return i;
      return -1;
    endfunction

    // Give 0 for an entry that holds its way for an op of cycle t, 1 when its
    // owner drained three cycles before (either is allowed), 2 when no longer seen
    function int entry_state(int index, longint t);
      int position;
      int age;
      if (!entries[index].is_store)
        return 0;
      position = find_store(entries[index].owner);
      if (position < 0)
        return 0;
      age = store_age(position, t);
      if (age >= 4)
        return 2;
      return (age == 3) ? 1 : 0;
    endfunction

    function int takeover_count(logic [4:0] set, logic [28:0] tag, logic [7:0] mask, bit region);
      int count;
      count = 0;
      foreach (entries[i])
        if (entries[i].set == set && entries[i].tag == tag && entries[i].is_store &&
            !entries[i].committed && entries[i].region == region && (entries[i].mask & ~mask) == 0)
          count++;
      return count;
    endfunction

    function bit load_covered(logic [4:0] set, logic [28:0] tag, logic [7:0] mask, bit region);
      foreach (entries[i])
        if (entries[i].set == set && entries[i].tag == tag && !entries[i].is_store &&
            entries[i].region == region && (mask & ~entries[i].mask) == 0)
          return 1;
      return 0;
    endfunction

    function bit load_overlap(logic [4:0] set, logic [28:0] tag, logic [7:0] mask, bit region);
      foreach (entries[i])
        if (entries[i].set == set && entries[i].tag == tag && !entries[i].is_store &&
            entries[i].region == region && (mask & entries[i].mask) != 0)
          return 1;
      return 0;
    endfunction

    // Say whether an op presented in cycle t has one specified outcome
    function bit op_safe(longint t, bit is_store, bit protect, logic [47:3] addr, logic [7:0] mask,
                         int region = -1);
      logic [4:0] set;
      bit own;
      logic [28:0] tag;
      bit need_way;
      int count_max;
      int count_min;
      int slots_max;
      int slots_min;
      set = set_hash(addr, seed);
      tag = addr[31:3];
      own = (region < 0) ? open_region : region[0];
      if (is_store) begin
        int takers;
        takers = takeover_count(set, tag, mask, own);
        if (takers > 1)
          return 0;
        need_way = takers == 0;
        slots_max = stores.size();
        slots_min = 0;
        slots_max = 0;
        foreach (stores[i]) begin
          int age;
          age = store_age(i, t);
          if (age < 3)
            slots_max++;
          if (age < 3)
            slots_min++;
        end
        if ((slots_max >= SLOTS) != (slots_min >= SLOTS))
          return 0;
      end else begin
        need_way = protect && alias_en && !load_covered(set, tag, mask, own);
      end
      if (need_way) begin
        count_max = 0;
        count_min = 0;
        foreach (entries[i])
          if (entries[i].set == set) begin
            int state;
            state = entry_state(i, t);
            if (state < 2)
              count_max++;
            if (state == 0)
              count_min++;
          end
        if ((count_max >= WAYS) != (count_min >= WAYS))
          return 0;
      end
      return 1;
    endfunction

    // Forwarding result with or without a store drained three cycles before the load
    function void forward_result(longint t, logic [47:3] addr, logic [4:0] set, logic [7:0] mask,
                                 bit include_edge, output bit hit, output logic [7:0] fmask,
                                 output logic [63:0] fdata, output bit partial, output bit false_match);
      int youngest;
      int offset;
      youngest = -1;
      hit = 0;
      fmask = '0;
      fdata = '0;
      partial = 0;
      false_match = 0;
      foreach (stores[i]) begin
        int age;
        age = store_age(i, t);
        if (age >= 4 || (age == 3 && !include_edge))
          continue;
        if (stores[i].set == set && stores[i].addr[31:3] == addr[31:3] && (stores[i].mask & mask) != 0)
          youngest = i;
      end
      if (youngest < 0)
        return;
      foreach (stores[i]) begin
        int age;
        age = store_age(i, t);
        if (i == youngest || age >= 4 || (age == 3 && !include_edge))
          continue;
        if (stores[i].set == set && stores[i].addr[31:3] == addr[31:3] &&
            (stores[i].mask & mask & ~stores[youngest].mask) != 0)
          partial = 1;
      end
      if (stores[youngest].addr != addr) begin
        false_match = 1;
        return;
      end
      offset = lowest_bit(mask);
      hit = 1;
      fmask = (stores[youngest].mask & mask) >> offset;
      fdata = align_bytes(stores[youngest].data, fmask, offset);
    endfunction

    function bit edge_store(longint t, logic [47:3] addr, logic [4:0] set);
      foreach (stores[i])
        if (store_age(i, t) == 3 && stores[i].set == set && stores[i].addr[31:3] == addr[31:3])
          return 1;
      return 0;
    endfunction

    function void memory_op(longint t, const ref core_in_t in);
      op_t op;
      logic [4:0] set;
      logic [28:0] tag;
      logic [31:0] seed_used;
      bit alias_used;
      bit quiesced;
      bit either;
      bit region;
      region = in.mem_region;
      quiesced = quiesce && t >= quiesce_commit;

      // In the window where the change may apply, work out the outcome under the new configuration
      either = quiesced && apply_open && t >= apply_from;
      seed_used = either ? apb_seed : seed;
      alias_used = either ? apb_alias_en : alias_en;
      if (either)
        quiesced = 0;
      set = set_hash(in.mem_addr, seed_used);
      tag = in.mem_addr[31:3];
      op.t = t;
      op.is_store = in.mem_store;
      op.addr = in.mem_addr;
      op.cause5_a = 0;
      op.cause5_b = 0;
      op.hit_a = 0;
      op.hit_b = 0;
      op.mask_a = '0;
      op.mask_b = '0;
      op.data_a = '0;
      op.data_b = '0;
      op.resolved = 0;
      op.region = region;
      op.either_config = either;
      op.cancel4 = 0;
      op.cancel5 = 0;
      if (!either && !op_safe(t, in.mem_store, in.mem_protect, in.mem_addr, in.mem_mask, int'(region)))
        $display("MODEL NOTE cycle %0d: op with an unspecified outcome presented (addr %h)", t, in.mem_addr);
      if (either && (in.mem_store || set_count(set) != 0))
        $display("MODEL NOTE cycle %0d: op in the window of a configuration change is not followed (addr %h)",
                 t, in.mem_addr);

      if (in.mem_store) begin
        int take;
        bit buffer_full;
        bit set_full;
        bit alias_hit;
        int cause;

        // Take over only an uncommitted store entry of the op's own region
        take = -1;
        foreach (entries[i])
          if (take < 0 && entries[i].set == set && entries[i].tag == tag && entries[i].is_store &&
              !entries[i].committed && entries[i].region == region && (entries[i].mask & ~in.mem_mask) == 0)
            take = i;
        buffer_full = slots_held(t) >= SLOTS;
        set_full = take < 0 && set_count(set, t) >= WAYS;
        alias_hit = in.mem_protect && alias_used && load_overlap(set, tag, in.mem_mask, region);
        cause = quiesced ? CAUSE_QUIESCE : buffer_full ? CAUSE_BUFFER_FULL :
                set_full ? CAUSE_SET_FULL : alias_hit ? CAUSE_ALIAS : CAUSE_NONE;
        op.cause4_a = either ? CAUSE_QUIESCE : cause;
        op.cause4_b = cause;
        if (cause == CAUSE_NONE && !either) begin
          store_t store;
          store.id = next_id++;
          store.addr = in.mem_addr;
          store.set = set;
          store.mask = in.mem_mask;
          store.data = in.mem_wdata;
          store.region = region;
          store.committed = 0;
          store.commit_cycle = -1;
          store.accepted = 0;
          store.accept_cycle = -1;
          stores.push_back(store);
          stores_buffered++;
          if (take >= 0) begin
            entries[take].mask = in.mem_mask;
            entries[take].owner = store.id;
          end else begin
            entry_t entry;
            entry.set = set;
            entry.tag = tag;
            entry.mask = in.mem_mask;
            entry.is_store = 1;
            entry.owner = store.id;
            entry.region = region;
            entry.committed = 0;
            entries.push_back(entry);
          end
        end
      end else begin
        bit covered;
        bit need_way;
        bit set_full;
        bit partial_a;
        bit partial_b;
        bit false_a;
        bit false_b;
        int base_cause;
        covered = load_covered(set, tag, in.mem_mask, region);
        need_way = in.mem_protect && alias_used && !covered;
        set_full = need_way && set_count(set, t) >= WAYS;
        forward_result(t, in.mem_addr, set, in.mem_mask, 1, op.hit_a, op.mask_a, op.data_a, partial_a, false_a);
        forward_result(t, in.mem_addr, set, in.mem_mask, 0, op.hit_b, op.mask_b, op.data_b, partial_b, false_b);
        if (edge_store(t, in.mem_addr, set))
          ambiguous_fwd++;
        base_cause = quiesced ? CAUSE_QUIESCE : set_full ? CAUSE_SET_FULL : CAUSE_NONE;
        op.cause4_a = base_cause != CAUSE_NONE ? base_cause : partial_a ? CAUSE_PARTIAL : CAUSE_NONE;
        op.cause4_b = base_cause != CAUSE_NONE ? base_cause : partial_b ? CAUSE_PARTIAL : CAUSE_NONE;
        op.cause5_a = (op.cause4_a == CAUSE_NONE && false_a) ? CAUSE_FALSE_MATCH : CAUSE_NONE;
        op.cause5_b = (op.cause4_b == CAUSE_NONE && false_b) ? CAUSE_FALSE_MATCH : CAUSE_NONE;

        // Alternative A traps QUIESCE, B is served under the new configuration
        if (either) begin
          op.cause4_a = CAUSE_QUIESCE;
          op.cause5_a = CAUSE_NONE;
          op.hit_a = op.hit_b;
          op.mask_a = op.mask_b;
          op.data_a = op.data_b;
        end
        loads_done++;
        if (base_cause == CAUSE_NONE && need_way && !either) begin
          entry_t entry;
          entry.set = set;
          entry.tag = tag;
          entry.mask = in.mem_mask;
          entry.is_store = 0;
          entry.owner = -1;
          entry.region = region;
          entry.committed = 0;
          entries.push_back(entry);
        end
      end
      ops[t] = op;
    endfunction

    // Open the window of a waiting change once the table's last entry is cleared at the end of cycle e
    function void note_quiet_table(longint e);
      if (!quiesce || apply_open || e < quiesce_commit || stores.size() != 0 || entries.size() != 0)
        return;
      apply_open = 1;
      apply_from = e + 1;
      apply_strict_known = 1;
      apply_strict = e + 5;
    endfunction

    // An op of the window was served under the new configuration, so every later op is
    function void config_seen_applied(longint t);
      if (applied_op < 0 || t < applied_op)
        applied_op = t;
    endfunction

    function void commit(longint t);
      bit was_idle;
      was_idle = committed_waiting() == 0;

      // Close the open region only; the next region's stores and entries become the open region's
      foreach (stores[i])
        if (!stores[i].committed && stores[i].region == open_region) begin
          stores[i].committed = 1;
          stores[i].commit_cycle = t;
        end
      for (int i = entries.size() - 1; i >= 0; i--)
        if (entries[i].region == open_region && !entries[i].is_store)
          entries.delete(i);
        else if (entries[i].region == open_region)
          entries[i].committed = 1;
      open_region = !open_region;
      armed = 1;
      if (cfg_pending && !quiesce) begin
        quiesce = 1;
        quiesce_commit = t;
      end
      // A load of the next region presented before the commit may take the buffer read of c to c+3
      if (was_idle && committed_waiting() > 0 && !drain_prev_valid) begin
        drain_deadline = t + 4;
        for (longint k = t - 4; k < t; k++)
          if (ops.exists(k))
            if (!ops[k].is_store)
              drain_deadline = -1;
      end
    endfunction

    function void rollback(longint t);
      for (int i = stores.size() - 1; i >= 0; i--)
        if (!stores[i].committed)
          stores.delete(i);
      for (int i = entries.size() - 1; i >= 0; i--)
        if (!entries[i].committed)
          entries.delete(i);
      foreach (ops[k]) begin
        if (k >= t - 4)
          ops[k].cancel5 = 1;
        if (k >= t - 3)
          ops[k].cancel4 = 1;
      end
      armed = 1;
      if (cfg_pending && !quiesce) begin
        quiesce = 1;
        quiesce_commit = t;
      end
    endfunction

    // Drop stores released by the drain before an op of cycle t looks at them
    function void release_stores(longint t);
      for (int i = stores.size() - 1; i >= 0; i--)
        if (stores[i].accepted && t - stores[i].accept_cycle >= 6) begin
          for (int j = entries.size() - 1; j >= 0; j--)
            if (entries[j].is_store && entries[j].owner == stores[i].id)
              entries.delete(j);
          stores.delete(i);
        end
    endfunction

    // Take the inputs presented in cycle t
    function void step(longint t, core_in_t in);
      bit rollback_now;
      bit commit_now;
      if (!ready) begin
        ops.delete(t);
        return;
      end
      rollback_now = in.rollback;
      commit_now = in.commit && !in.rollback;

      // registers
      for (int i = 0; i < 4; i++) begin
        int slot;
        slot = int'((t + 2) % 4);
        rd_sched_valid[i][slot] = in.rd_valid[i];
        if (in.rd_valid[i]) begin
          int addr;
          logic [63:0] value;
          addr = int'(in.rd_addr[6 * i +: 6]);
          value = reg_read(addr);
          if (!rollback_now)
            for (int j = 0; j < 2; j++)
              if (in.wr_valid[j] && int'(in.wr_addr[6 * j +: 6]) == addr && addr < NUM_REGS)
                value = in.wr_data[64 * j +: 64];
          rd_sched_value[i][slot] = value;
        end
      end
      if (rollback_now) begin
        foreach (work[i])
          work[i] = shadow[i];
      end else begin
        if (commit_now)
          foreach (work[i])
            shadow[i] = work[i];
        for (int j = 0; j < 2; j++)
          if (in.wr_valid[j] && int'(in.wr_addr[6 * j +: 6]) < NUM_REGS)
            work[int'(in.wr_addr[6 * j +: 6])] = in.wr_data[64 * j +: 64];
      end

      // memory side
      release_stores(t);
      note_quiet_table(t - 1);
      if (quiesce && apply_strict_known && t >= apply_strict)
        config_applied();
      if (quiesce && applied_op >= 0 && t > applied_op + 4)
        config_applied();
      if (commit_now)
        commit(t);
      if (in.mem_valid)
        memory_op(t, in);
      if (rollback_now)
        rollback(t);
      note_quiet_table(t);

      // drain handshake
      if (drain_prev_valid && in.drain_ready) begin
        foreach (stores[i])
          if (stores[i].committed && !stores[i].accepted) begin
            stores[i].accepted = 1;
            stores[i].accept_cycle = t;
            drains_done++;
            break;
          end
        drain_prev_accepted = 1;
        drain_stall = 0;
      end else begin
        drain_prev_accepted = 0;
        if (drain_prev_valid || committed_waiting() > 0)
          drain_stall = in.drain_ready ? drain_stall + 1 : 0;
      end
      if (in.mem_valid && !in.mem_store && drain_deadline >= 0)
        drain_deadline = -1;
    endfunction

    function int first_waiting();
      foreach (stores[i])
        if (stores[i].committed && !stores[i].accepted)
          return i;
      return -1;
    endfunction

    function void push_record(longint k, int cause, logic [47:3] addr);
      reported_traps++;
      cause_count[cause]++;
      if (record_clearing)
        record_pushed_while_clearing = 1;
      if (!record_valid) begin
        record_valid = 1;
        record_cause = cause;
        record_addr = addr;
      end else begin
        record_overrun = 1;
      end
    endfunction

    function void check_trap(longint k, const ref core_out_t out);
      longint candidates [$];
      int possible [$];
      bit zero_allowed;
      bit matched;
      bit older_sure;
      if (out.trap == 0 && out.trap_cause != 0)
        fail(k, $sformatf("fe_trap_cause %0d while fe_trap is 0", out.trap_cause));
      if (!ready) begin
        if (out.trap)
          fail(k, "fe_trap while fe_ready is 0");
        return;
      end

      // Gather the ops whose trap can show in this cycle, the older load's FALSE_MATCH first
      zero_allowed = 1;
      if (ops.exists(k - 5) && !ops[k - 5].cancel5)
        candidates.push_back(k - 5);
      if (ops.exists(k - 4) && !ops[k - 4].cancel4)
        candidates.push_back(k - 4);
      foreach (candidates[n]) begin
        longint t;
        int cause_a;
        int cause_b;
        t = candidates[n];
        cause_a = (t == k - 4) ? ops[t].cause4_a : ops[t].cause5_a;
        cause_b = (t == k - 4) ? ops[t].cause4_b : ops[t].cause5_b;
        if (ops[t].resolved == 1)
          cause_b = cause_a;
        if (ops[t].resolved == 2)
          cause_a = cause_b;
        if (cause_a != 0 && cause_b != 0)
          zero_allowed = 0;
      end

      if (!armed) begin
        if (out.trap)
          fail(k, $sformatf("fe_trap (cause %0d) while a trap was already reported in this region", out.trap_cause));
        return;
      end

      if (!out.trap) begin
        if (!zero_allowed)
          fail(k, "expected a trap on fe_trap, saw none");
        foreach (candidates[n]) begin
          longint t;
          t = candidates[n];
          if (ops[t].resolved == 0) begin
            int cause_a;
            int cause_b;
            cause_a = (t == k - 4) ? ops[t].cause4_a : ops[t].cause5_a;
            cause_b = (t == k - 4) ? ops[t].cause4_b : ops[t].cause5_b;
            if (cause_a != 0 && cause_b == 0)
              ops[t].resolved = 2;
            if (cause_b != 0 && cause_a == 0)
              ops[t].resolved = 1;
          end
        end
        return;
      end

      older_sure = 0;
      if (candidates.size() > 0 && candidates[0] == k - 5) begin
        int cause_a;
        int cause_b;
        cause_a = ops[k - 5].cause5_a;
        cause_b = ops[k - 5].cause5_b;
        if (ops[k - 5].resolved == 1)
          cause_b = cause_a;
        if (ops[k - 5].resolved == 2)
          cause_a = cause_b;
        older_sure = cause_a != 0 && cause_b != 0;
      end
      matched = 0;
      foreach (candidates[n]) begin
        longint t;
        int cause_a;
        int cause_b;
        if (matched)
          break;
        t = candidates[n];

        // Let a FALSE_MATCH that surely stands hide the next op's trap
        if (n > 0 && older_sure)
          break;
        cause_a = (t == k - 4) ? ops[t].cause4_a : ops[t].cause5_a;
        cause_b = (t == k - 4) ? ops[t].cause4_b : ops[t].cause5_b;
        if (ops[t].resolved == 1)
          cause_b = cause_a;
        if (ops[t].resolved == 2)
          cause_a = cause_b;
        if (cause_a == int'(out.trap_cause) && cause_a != 0) begin
          matched = 1;
          if (cause_b != cause_a)
            ops[t].resolved = 1;
        end else if (cause_b == int'(out.trap_cause) && cause_b != 0) begin
          matched = 1;
          ops[t].resolved = 2;
        end
        if (matched) begin
          armed = 0;
          last_trap_region = ops[t].region;
          push_record(k, int'(out.trap_cause), ops[t].addr);

          // Record the latency of each trap from its op's address
          if (int'(out.trap_cause) == CAUSE_FALSE_MATCH)
            false_match_latency_max = int'(k - t) > false_match_latency_max ? int'(k - t) : false_match_latency_max;
          else
            trap_latency_max = int'(k - t) > trap_latency_max ? int'(k - t) : trap_latency_max;
        end
      end
      if (!matched) begin
        string text;
        text = "none";
        foreach (candidates[n]) begin
          longint t;
          t = candidates[n];
          text = $sformatf("%s; op of cycle %0d causes %0d/%0d", text, t,
                           (t == k - 4) ? ops[t].cause4_a : ops[t].cause5_a,
                           (t == k - 4) ? ops[t].cause4_b : ops[t].cause5_b);
        end
        fail(k, $sformatf("unexpected fe_trap cause %0d (expected %s)", out.trap_cause, text));
        armed = 0;
      end
    endfunction

    function void check_forward(longint k, const ref core_out_t out);
      longint t;
      t = k - 5;
      if (!ready || !ops.exists(t) || ops[t].cancel5 || ops[t].is_store) begin
        if (out.fwd_valid || out.fwd_hit || out.fwd_mask != 0 || out.fwd_data != 0)
          fail(k, $sformatf("fwd_valid %b hit %b mask %h data %h where no load result is due",
                            out.fwd_valid, out.fwd_hit, out.fwd_mask, out.fwd_data));
        return;
      end
      begin
        bit match_a;
        bit match_b;
        match_a = out.fwd_valid && out.fwd_hit == ops[t].hit_a && out.fwd_mask == ops[t].mask_a &&
                  out.fwd_data == ops[t].data_a;
        match_b = out.fwd_valid && out.fwd_hit == ops[t].hit_b && out.fwd_mask == ops[t].mask_b &&
                  out.fwd_data == ops[t].data_b;
        if (ops[t].resolved == 1)
          match_b = 0;
        if (ops[t].resolved == 2)
          match_a = 0;
        if (!match_a && !match_b)
          forward_errors++;
        else
          fwd_latency_max = int'(k - t) > fwd_latency_max ? int'(k - t) : fwd_latency_max;
        if (!match_a && !match_b)
          fail(k, $sformatf("load of cycle %0d addr %h: saw fwd_valid %b hit %b mask %h data %h, expected hit %b mask %h data %h%s",
                            t, ops[t].addr, out.fwd_valid, out.fwd_hit, out.fwd_mask, out.fwd_data,
                            ops[t].resolved == 2 ? ops[t].hit_b : ops[t].hit_a,
                            ops[t].resolved == 2 ? ops[t].mask_b : ops[t].mask_a,
                            ops[t].resolved == 2 ? ops[t].data_b : ops[t].data_a,
                            (ops[t].resolved == 0 && ops[t].hit_a != ops[t].hit_b) ?
                              $sformatf(" or hit %b mask %h data %h", ops[t].hit_b, ops[t].mask_b, ops[t].data_b) : ""));
        else if (ops[t].resolved == 0 && !(match_a && match_b))
          ops[t].resolved = match_a ? 1 : 2;
        if (out.fwd_hit)
          fwd_hits++;
      end
    endfunction

    function void check_registers(longint k, const ref core_out_t out);
      int slot;
      slot = int'(k % 4);
      for (int i = 0; i < 4; i++) begin
        logic [63:0] expected;
        if (!ready) begin
          rd_current[i] = '0;
          rd_sched_valid[i][slot] = 0;
        end else if (rd_sched_valid[i][slot]) begin
          rd_current[i] = rd_sched_value[i][slot];
          rd_sched_valid[i][slot] = 0;
        end
        expected = rd_current[i];
        if (out.rd_data[64 * i +: 64] !== expected) begin
          register_errors++;
          fail(k, $sformatf("ex_rd_data[%0d] = %h, expected %h", i, out.rd_data[64 * i +: 64], expected));
        end
      end
    endfunction

    function void check_drain(longint k, const ref core_out_t out);
      int head;
      if (!ready || !out.drain_valid) begin
        if (out.drain_valid || out.drain_addr != 0 || out.drain_mask != 0 || out.drain_data != 0)
          fail(k, $sformatf("drain_valid %b addr %h mask %h data %h while no drain is offered",
                            out.drain_valid, out.drain_addr, out.drain_mask, out.drain_data));
        if (ready && drain_prev_valid && !drain_prev_accepted)
          fail(k, "drain_valid fell before the transfer");
        if (drain_deadline >= 0 && k >= drain_deadline) begin
          fail(k, "drain_valid not offered within 4 cycles of the commit");
          drain_deadline = -1;
        end
        if (drain_stall > 40) begin
          fail(k, "committed stores wait with drain_ready high and no drain leaves");
          drain_stall = 0;
        end
        drain_prev_valid = 0;
        return;
      end
      drain_deadline = -1;
      head = first_waiting();
      if (head < 0) begin
        fail(k, $sformatf("drain_valid with no committed store waiting (addr %h)", out.drain_addr));
      end else begin
        if (out.drain_addr != stores[head].addr || out.drain_mask != stores[head].mask ||
            out.drain_data != (stores[head].data & {{8{stores[head].mask[7]}}, {8{stores[head].mask[6]}},
                                                     {8{stores[head].mask[5]}}, {8{stores[head].mask[4]}},
                                                     {8{stores[head].mask[3]}}, {8{stores[head].mask[2]}},
                                                     {8{stores[head].mask[1]}}, {8{stores[head].mask[0]}}}) &&
            out.drain_data != stores[head].data)
          fail(k, $sformatf("drain addr %h mask %h data %h, expected store %0d addr %h mask %h data %h",
                            out.drain_addr, out.drain_mask, out.drain_data, stores[head].id,
                            stores[head].addr, stores[head].mask, stores[head].data));
        if (stores[head].commit_cycle > k - 2)
          fail(k, $sformatf("drain_valid in cycle %0d for a store committed in cycle %0d",
                            k, stores[head].commit_cycle));
      end
      drain_prev_valid = 1;
    endfunction

    // Once an op is served under a new configuration, no later op traps QUIESCE
    function void check_apply_order(longint k);
      for (longint t = k - 5; t <= k - 4; t++) begin
        if (!ops.exists(t))
          continue;
        if (ops[t].either_config && ops[t].resolved != 0) begin
          if (ops[t].resolved == 2)
            config_seen_applied(t);
          else if (applied_op >= 0 && t > applied_op)
            fail(k, $sformatf("op of cycle %0d trapped QUIESCE after the op of cycle %0d was served under the new configuration",
                              t, applied_op));
          ops[t].either_config = 0;
        end
      end
    endfunction

    // Compare the outputs of cycle k
    function void check(longint k, core_out_t out, bit in_reset);
      if (!ready && out.ready) begin
        if (in_reset)
          fail(k, "fe_ready high during a clk_core reset");
        ready = 1;
        armed = 1;
      end else if (ready && !out.ready) begin
        fail(k, "fe_ready fell outside a clk_core reset");
        core_reset();
      end
      check_registers(k, out);
      check_forward(k, out);
      check_trap(k, out);
      check_apply_order(k);
      check_drain(k, out);
      begin
        longint old [$];
        foreach (ops[t])
          if (t < k - 8)
            old.push_back(t);
        foreach (old[n])
          ops.delete(old[n]);
      end
    endfunction

  endclass

endpackage
