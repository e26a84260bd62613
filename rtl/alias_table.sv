// Alias table

module alias_table
  import cau_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 enable,

  // Memory operation pins
  input  logic                 mem_valid,
  input  logic                 mem_store,
  input  logic                 mem_protect,
  input  logic [47:3]          mem_addr,
  input  logic [MASK_W-1:0]    mem_mask,
  input  logic                 mem_region,

  // Applied configuration
  input  logic                 cfg_alias_en,
  input  logic [31:0]          cfg_seed,

  // Region control
  input  logic                 commit_q,
  input  logic                 rollback_q,
  input  logic                 open_region,
  input  logic                 quiesce,
  output logic                 table_empty,
  output logic                 pipe_busy,

  // Trap of the op in M3
  output logic                 trap_valid,
  output logic [2:0]           trap_cause,

  // Store buffer pointers
  input  logic [SLOT_W-1:0]    head_slot,
  input  logic [SLOT_W-1:0]    tail_slot,
  input  logic                 buffer_full,

  // Op in M3 towards the store buffer
  output logic [47:3]          op_addr,
  output logic                 op_region,
  output logic [MASK_W-1:0]    op_mask,
  output logic                 store_write,
  output logic [SET_W-1:0]     store_set,
  output logic [WAY_W-1:0]     store_way,
  output logic                 store_next,
  output logic                 load_valid,
  output logic                 load_trapped,
  output logic                 forward_read,
  output logic [SLOT_W-1:0]    forward_slot,
  output logic [MASK_W-1:0]    forward_mask,

  // Release of a drained store
  input  logic                 release_valid,
  input  logic [SET_W-1:0]     release_set,
  input  logic [WAY_W-1:0]     release_way,
  input  logic [SLOT_W-1:0]    release_slot
);

  localparam int TAG_LSB = 0;
  localparam int MASK_LSB = TAG_W;
  localparam int KIND_BIT = TAG_W + MASK_W;
  localparam int SLOT_LSB = KIND_BIT + 1;

  // Rotate a 5-bit hash group left by a seed field taken modulo 5
  function automatic logic [SET_W-1:0] rotate_group(input logic [SET_W-1:0] group, input logic [2:0] amount);
    logic [SET_W-1:0] rotated;
    case (amount)
      3'd1, 3'd6: rotated = {group[3:0], group[4]};
      3'd2, 3'd7: rotated = {group[2:0], group[4:3]};
      3'd3: rotated = {group[1:0], group[4:2]};
      3'd4: rotated = {group[0], group[4:1]};
      default: rotated = group;
    endcase
    return rotated;
  endfunction

  // Give the index of the lowest set bit of an 8-bit vector
  function automatic logic [WAY_W-1:0] lowest_index(input logic [7:0] vector);
    logic [WAY_W-1:0] index;
    index = '0;
    for (int i = 7; i >= 0; i--) begin
      if (vector[i]) begin
        index = WAY_W'(i);
      end
    end
    return index;
  endfunction

  // ---------------------------------------------------------------------------
  // M1: captured request, set hash, way read

  logic                 m1_valid;
  logic                 m1_store;
  logic                 m1_protect;
  logic [47:3]          m1_addr;
  logic [MASK_W-1:0]    m1_mask;
  logic                 m1_region;
  logic [SET_W-1:0]     m1_set;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m1_valid <= 1'b0;
    end else begin
      m1_valid <= mem_valid & enable;
    end
  end

  always_ff @(posedge clk) begin
    m1_store <= mem_store;
    m1_protect <= mem_protect;
    m1_addr <= mem_addr;
    m1_mask <= mem_mask;
    m1_region <= mem_region;
  end

  // Hash nine 5-bit address groups with the seed
  always_comb begin
    m1_set = cfg_seed[SET_W-1:0];
    for (int k = 0; k < 9; k++) begin
      m1_set = m1_set ^ rotate_group(m1_addr[3+5*k +: SET_W], cfg_seed[5+3*k +: 3]);
    end
  end

  // Read the ways of the set that can hold a valid entry
  logic [ENTRY_W-1:0]   way_rdata [NUM_WAYS];
  logic [NUM_WAYS-1:0]  way_write;
  logic [ENTRY_W-1:0]   way_wdata;
  logic [NUM_WAYS-1:0]  way_occupied;
  logic [NUM_WAYS-1:0]  way_read;

  assign way_read = {NUM_WAYS{m1_valid}} & way_occupied;

  sram_32x46 u_way_0 (.clk(clk), .test_enable(scan_en), .read_enable(way_read[0]), .read_addr(m1_set), .read_data(way_rdata[0]), .write_enable(way_write[0]), .write_addr(store_set), .write_data(way_wdata));
  sram_32x46 u_way_1 (.clk(clk), .test_enable(scan_en), .read_enable(way_read[1]), .read_addr(m1_set), .read_data(way_rdata[1]), .write_enable(way_write[1]), .write_addr(store_set), .write_data(way_wdata));
  sram_32x46 u_way_2 (.clk(clk), .test_enable(scan_en), .read_enable(way_read[2]), .read_addr(m1_set), .read_data(way_rdata[2]), .write_enable(way_write[2]), .write_addr(store_set), .write_data(way_wdata));
  sram_32x46 u_way_3 (.clk(clk), .test_enable(scan_en), .read_enable(way_read[3]), .read_addr(m1_set), .read_data(way_rdata[3]), .write_enable(way_write[3]), .write_addr(store_set), .write_data(way_wdata));
  sram_32x46 u_way_4 (.clk(clk), .test_enable(scan_en), .read_enable(way_read[4]), .read_addr(m1_set), .read_data(way_rdata[4]), .write_enable(way_write[4]), .write_addr(store_set), .write_data(way_wdata));
  sram_32x46 u_way_5 (.clk(clk), .test_enable(scan_en), .read_enable(way_read[5]), .read_addr(m1_set), .read_data(way_rdata[5]), .write_enable(way_write[5]), .write_addr(store_set), .write_data(way_wdata));
  sram_32x46 u_way_6 (.clk(clk), .test_enable(scan_en), .read_enable(way_read[6]), .read_addr(m1_set), .read_data(way_rdata[6]), .write_enable(way_write[6]), .write_addr(store_set), .write_data(way_wdata));
  sram_32x46 u_way_7 (.clk(clk), .test_enable(scan_en), .read_enable(way_read[7]), .read_addr(m1_set), .read_data(way_rdata[7]), .write_enable(way_write[7]), .write_addr(store_set), .write_data(way_wdata));

  // ---------------------------------------------------------------------------
  // M2: compare the ways and the two ops ahead

  logic                 m2_valid;
  logic                 m2_quiesce;
  logic                 m2_store;
  logic                 m2_protect;
  logic [47:3]          m2_addr;
  logic [MASK_W-1:0]    m2_mask;
  logic                 m2_region;
  logic [SET_W-1:0]     m2_set;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m2_valid <= 1'b0;
    end else begin
      m2_valid <= m1_valid & ~rollback_q;
    end
  end

  always_ff @(posedge clk) begin
    m2_quiesce <= quiesce;
    m2_store <= m1_store;
    m2_protect <= m1_protect;
    m2_addr <= m1_addr;
    m2_mask <= m1_mask;
    m2_region <= m1_region;
    m2_set <= m1_set;
  end

  // Stage registers of the ops ahead
  logic                 m3_valid;
  logic                 m3_quiesce;
  logic                 m3_store;
  logic                 m3_protect;
  logic [47:3]          m3_addr;
  logic [MASK_W-1:0]    m3_mask;
  logic                 m3_region;
  logic [SET_W-1:0]     m3_set;
  logic                 m4_wrote;
  logic [WAY_W-1:0]     m4_way;
  logic                 m4_store;
  logic [TAG_W-1:0]     m4_tag;
  logic [MASK_W-1:0]    m4_mask;
  logic [SET_W-1:0]     m4_set;
  logic [SLOT_W-1:0]    m4_slot;

  // Gather the candidates: ways from the macros, then the ops ahead
  logic [TAG_W-1:0]     cand_tag [NUM_CAND];
  logic [MASK_W-1:0]    cand_mask [NUM_CAND];
  logic [SLOT_W-1:0]    cand_slot [NUM_CAND];
  logic [NUM_CAND-1:0]  cand_store;
  logic [NUM_CAND-1:0]  cand_same_set;

  always_comb begin
    for (int w = 0; w < NUM_WAYS; w++) begin
      cand_tag[w] = way_rdata[w][TAG_LSB +: TAG_W];
      cand_mask[w] = way_rdata[w][MASK_LSB +: MASK_W];
      cand_store[w] = way_rdata[w][KIND_BIT];
      cand_slot[w] = way_rdata[w][SLOT_LSB +: SLOT_W];
      cand_same_set[w] = 1'b1;
    end
    cand_tag[CAND_AHEAD_1] = m3_addr[31:3];
    cand_mask[CAND_AHEAD_1] = m3_mask;
    cand_store[CAND_AHEAD_1] = m3_store;
    cand_slot[CAND_AHEAD_1] = tail_slot;
    cand_same_set[CAND_AHEAD_1] = (m3_set == m2_set);
    cand_tag[CAND_AHEAD_2] = m4_tag;
    cand_mask[CAND_AHEAD_2] = m4_mask;
    cand_store[CAND_AHEAD_2] = m4_store;
    cand_slot[CAND_AHEAD_2] = m4_slot;
    cand_same_set[CAND_AHEAD_2] = (m4_set == m2_set);
  end

  // Classify each candidate against the request
  logic [NUM_CAND-1:0]  m2_store_hit;
  logic [NUM_CAND-1:0]  m2_load_hit;
  logic [NUM_CAND-1:0]  m2_load_cover;
  logic [NUM_CAND-1:0]  m2_takeover;
  logic [NUM_CAND-1:0]  m2_after_head;

  always_comb begin
    for (int i = 0; i < NUM_CAND; i++) begin
      logic same_address;
      logic overlap;
      logic covers_request;
      logic request_covers;
      same_address = cand_same_set[i] & (cand_tag[i] == m2_addr[31:3]);
      overlap = |(cand_mask[i] & m2_mask);
      covers_request = ((m2_mask & ~cand_mask[i]) == '0);
      request_covers = ((cand_mask[i] & ~m2_mask) == '0);
      m2_store_hit[i] = same_address & overlap & cand_store[i];
      m2_load_hit[i] = same_address & overlap & ~cand_store[i];
      m2_load_cover[i] = same_address & covers_request & ~cand_store[i];
      m2_takeover[i] = same_address & request_covers & cand_store[i];
      m2_after_head[i] = (cand_slot[i] >= head_slot);
    end
  end

  // Order every pair of candidates by age from the head sampled now
  localparam int NUM_PAIRS = NUM_CAND * (NUM_CAND - 1) / 2;

  logic [NUM_PAIRS-1:0] m2_younger;

  always_comb begin
    int pair;
    pair = 0;
    for (int i = 0; i < NUM_CAND; i++) begin
      for (int j = i + 1; j < NUM_CAND; j++) begin
        if (m2_after_head[i] == m2_after_head[j]) begin
          m2_younger[pair] = (cand_slot[i] > cand_slot[j]);
        end else begin
          m2_younger[pair] = ~m2_after_head[i];
        end
        pair = pair + 1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // M3: decide, log and allocate

  logic [NUM_CAND-1:0]  m3_store_hit;
  logic [NUM_CAND-1:0]  m3_load_hit;
  logic [NUM_CAND-1:0]  m3_load_cover;
  logic [NUM_CAND-1:0]  m3_takeover;
  logic [NUM_PAIRS-1:0] m3_younger;
  logic [MASK_W-1:0]    m3_cand_mask [NUM_CAND];
  logic [SLOT_W-1:0]    m3_cand_slot [NUM_CAND];
  logic                 m3_ahead_1_same_set;
  logic                 m3_ahead_2_same_set;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m3_valid <= 1'b0;
    end else begin
      m3_valid <= m2_valid & ~rollback_q;
    end
  end

  always_ff @(posedge clk) begin
    m3_quiesce <= m2_quiesce;
    m3_store <= m2_store;
    m3_protect <= m2_protect;
    m3_addr <= m2_addr;
    m3_mask <= m2_mask;
    m3_region <= m2_region;
    m3_set <= m2_set;
    m3_store_hit <= m2_store_hit;
    m3_load_hit <= m2_load_hit;
    m3_load_cover <= m2_load_cover;
    m3_takeover <= m2_takeover;
    m3_younger <= m2_younger;
    m3_cand_mask <= cand_mask;
    m3_cand_slot <= cand_slot;
    m3_ahead_1_same_set <= cand_same_set[CAND_AHEAD_1];
    m3_ahead_2_same_set <= cand_same_set[CAND_AHEAD_2];
  end

  // Entry state of all ways, held in flops
  logic [NUM_SETS-1:0][NUM_WAYS-1:0] entry_valid;
  logic [NUM_SETS-1:0][NUM_WAYS-1:0] entry_committed;
  logic [NUM_SETS-1:0][NUM_WAYS-1:0] entry_store;
  logic [NUM_SETS-1:0][NUM_WAYS-1:0] entry_region;
  logic [NUM_SLOTS-1:0] slot_owner;
  logic                 m5_wrote;
  logic [WAY_W-1:0]     m5_way;

  logic [NUM_WAYS-1:0]  set_valid;
  logic [NUM_WAYS-1:0]  set_committed;
  logic [NUM_WAYS-1:0]  set_region;

  assign set_valid = entry_valid[m3_set];
  assign set_committed = entry_committed[m3_set];
  assign set_region = entry_region[m3_set];

  // Find the way of each candidate; ways rewritten by the ops ahead give way to them
  logic [WAY_W-1:0]     cand_way [NUM_CAND];
  logic                 ahead_1_live;
  logic                 ahead_2_live;
  logic [NUM_CAND-1:0]  cand_live;

  assign ahead_1_live = m4_wrote & m3_ahead_1_same_set;
  assign ahead_2_live = m5_wrote & m3_ahead_2_same_set & ~(ahead_1_live & (m4_way == m5_way));

  always_comb begin
    for (int w = 0; w < NUM_WAYS; w++) begin
      logic rewritten;
      cand_way[w] = WAY_W'(w);
      rewritten = (ahead_1_live & (m4_way == WAY_W'(w))) | (ahead_2_live & (m5_way == WAY_W'(w)));
      cand_live[w] = set_valid[w] & ~rewritten;
    end
    cand_way[CAND_AHEAD_1] = m4_way;
    cand_way[CAND_AHEAD_2] = m5_way;
    cand_live[CAND_AHEAD_1] = ahead_1_live & set_valid[m4_way];
    cand_live[CAND_AHEAD_2] = ahead_2_live & set_valid[m5_way];
  end

  // Load entries and takeovers count only within the op's own region
  logic [NUM_CAND-1:0]  store_hit;
  logic [NUM_CAND-1:0]  load_hit;
  logic [NUM_CAND-1:0]  load_cover;
  logic [NUM_CAND-1:0]  takeover;

  always_comb begin
    for (int i = 0; i < NUM_CAND; i++) begin
      logic same_region;
      same_region = (set_region[cand_way[i]] == m3_region);
      store_hit[i] = cand_live[i] & m3_store_hit[i];
      load_hit[i] = cand_live[i] & m3_load_hit[i] & same_region;
      load_cover[i] = cand_live[i] & m3_load_cover[i] & same_region;
      takeover[i] = cand_live[i] & m3_takeover[i] & ~set_committed[cand_way[i]] & same_region;
    end
  end

  // Pick the youngest overlapping store
  logic [NUM_CAND-1:0]  youngest;
  logic [MASK_W-1:0]    youngest_mask;
  logic [SLOT_W-1:0]    youngest_slot;
  logic [MASK_W-1:0]    store_hit_mask;

  always_comb begin
    int pair;
    logic younger [NUM_CAND][NUM_CAND];
    pair = 0;
    for (int i = 0; i < NUM_CAND; i++) begin
      younger[i][i] = 1'b1;
      for (int j = i + 1; j < NUM_CAND; j++) begin
        younger[i][j] = m3_younger[pair];
        younger[j][i] = ~m3_younger[pair];
        pair = pair + 1;
      end
    end
    for (int i = 0; i < NUM_CAND; i++) begin
      youngest[i] = store_hit[i];
      for (int j = 0; j < NUM_CAND; j++) begin
        youngest[i] = youngest[i] & (~store_hit[j] | younger[i][j]);
      end
    end
    youngest_mask = '0;
    youngest_slot = '0;
    store_hit_mask = '0;
    for (int i = 0; i < NUM_CAND; i++) begin
      youngest_mask = youngest_mask | (m3_cand_mask[i] & {MASK_W{youngest[i]}});
      youngest_slot = youngest_slot | (m3_cand_slot[i] & {SLOT_W{youngest[i]}});
      store_hit_mask = store_hit_mask | (m3_cand_mask[i] & {MASK_W{store_hit[i]}});
    end
  end

  // Pick the entry a covering store takes over
  logic [NUM_CAND-1:0]  takeover_pick;
  logic                 takeover_any;
  logic [WAY_W-1:0]     takeover_way;
  logic [SLOT_W-1:0]    takeover_slot;

  always_comb begin
    takeover_pick = takeover & ~(takeover - NUM_CAND'(1));
    takeover_any = |takeover;
    takeover_way = '0;
    takeover_slot = '0;
    for (int i = 0; i < NUM_CAND; i++) begin
      takeover_way = takeover_way | (cand_way[i] & {WAY_W{takeover_pick[i]}});
      takeover_slot = takeover_slot | (m3_cand_slot[i] & {SLOT_W{takeover_pick[i]}});
    end
  end

  // Pick a free way
  logic [WAY_W-1:0]     free_way;
  logic                 free_any;

  assign free_way = lowest_index(~set_valid);
  assign free_any = ~&set_valid;

  // Decide traps and logging
  logic                 op_live;
  logic                 needs_entry;
  logic                 quiesce_trap;
  logic                 buffer_full_trap;
  logic                 set_full_trap;
  logic                 alias_trap;
  logic                 partial_trap;
  logic                 hard_trap;
  logic                 table_write;

  assign op_live = m3_valid & ~rollback_q;
  assign needs_entry = m3_store ? ~takeover_any : (m3_protect & ~(|load_cover));
  assign quiesce_trap = m3_quiesce;
  assign buffer_full_trap = m3_store & buffer_full;
  assign set_full_trap = needs_entry & ~free_any;
  assign alias_trap = m3_store & m3_protect & cfg_alias_en & (|load_hit);
  assign partial_trap = ~m3_store & (|(store_hit_mask & m3_mask & ~youngest_mask));
  assign hard_trap = quiesce_trap | buffer_full_trap | set_full_trap | alias_trap;

  assign trap_valid = op_live & (hard_trap | partial_trap);

  always_comb begin
    if (quiesce_trap) begin
      trap_cause = CAUSE_QUIESCE;
    end else if (buffer_full_trap) begin
      trap_cause = CAUSE_BUFFER_FULL;
    end else if (set_full_trap) begin
      trap_cause = CAUSE_SET_FULL;
    end else if (alias_trap) begin
      trap_cause = CAUSE_ALIAS;
    end else begin
      trap_cause = CAUSE_PARTIAL;
    end
  end

  assign store_write = op_live & m3_store & ~hard_trap;
  assign table_write = store_write | (op_live & ~m3_store & needs_entry & ~hard_trap);
  assign store_set = m3_set;
  assign store_next = m3_region ^ open_region;
  assign store_way = (m3_store & takeover_any) ? takeover_way : free_way;

  // Write the entry into its way
  assign way_wdata = {tail_slot, m3_store, m3_mask, m3_addr[31:3]};

  always_comb begin
    for (int w = 0; w < NUM_WAYS; w++) begin
      way_write[w] = table_write & (store_way == WAY_W'(w));
    end
  end

  // Hand the op to the store buffer
  assign op_addr = m3_addr;
  assign op_region = m3_region;
  assign op_mask = m3_mask;
  assign load_valid = op_live & ~m3_store;
  assign load_trapped = hard_trap | partial_trap;
  assign forward_read = load_valid & (|store_hit);
  assign forward_slot = youngest_slot;
  assign forward_mask = youngest_mask;

  // ---------------------------------------------------------------------------
  // M4 and M5: entries written by the ops ahead

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m4_wrote <= 1'b0;
      m5_wrote <= 1'b0;
    end else begin
      m4_wrote <= table_write;
      m5_wrote <= m4_wrote;
    end
  end

  always_ff @(posedge clk) begin
    m4_way <= store_way;
    m4_store <= m3_store;
    m4_tag <= m3_addr[31:3];
    m4_mask <= m3_mask;
    m4_set <= m3_set;
    m4_slot <= tail_slot;
    m5_way <= m4_way;
  end

  // ---------------------------------------------------------------------------
  // Entry state updates

  logic                 release_clear;

  assign release_clear = release_valid & slot_owner[release_slot];

  always_ff @(posedge clk) begin
    for (int s = 0; s < NUM_SETS; s++) begin
      for (int w = 0; w < NUM_WAYS; w++) begin
        if (!rst_n) begin
          entry_valid[s][w] <= 1'b0;
          entry_committed[s][w] <= 1'b0;
          entry_store[s][w] <= 1'b0;
        end else if (table_write && (store_set == SET_W'(s)) && (store_way == WAY_W'(w))) begin
          entry_valid[s][w] <= 1'b1;
          entry_committed[s][w] <= 1'b0;
          entry_store[s][w] <= m3_store;
        end else if (release_clear && (release_set == SET_W'(s)) && (release_way == WAY_W'(w))) begin
          entry_valid[s][w] <= 1'b0;
        end else if (rollback_q && !entry_committed[s][w]) begin
          entry_valid[s][w] <= 1'b0;
        end else if (commit_q && (entry_region[s][w] == open_region) && !entry_store[s][w]) begin
          entry_valid[s][w] <= 1'b0;
        end else if (commit_q && (entry_region[s][w] == open_region)) begin
          entry_committed[s][w] <= entry_valid[s][w];
        end
      end
    end
  end

  // Record the region of each entry as it is written
  always_ff @(posedge clk) begin
    if (table_write) begin
      entry_region[store_set][store_way] <= m3_region;
    end
  end

  // Track which slot still holds its entry
  always_ff @(posedge clk) begin
    for (int s = 0; s < NUM_SLOTS; s++) begin
      if (!rst_n) begin
        slot_owner[s] <= 1'b0;
      end else if (store_write && (tail_slot == SLOT_W'(s))) begin
        slot_owner[s] <= 1'b1;
      end else if (store_write && takeover_any && (takeover_slot == SLOT_W'(s))) begin
        slot_owner[s] <= 1'b0;
      end
    end
  end

  // Track the ways that hold a valid entry or are written now.
  // A way skipped at the read in M1 can only turn valid by a write at that edge or the
  // next, and both writes mark the way rewritten for the op, so its old data is never used.
  logic [NUM_WAYS-1:0]  way_any_valid;

  always_comb begin
    way_any_valid = '0;
    for (int s = 0; s < NUM_SETS; s++) begin
      way_any_valid = way_any_valid | entry_valid[s];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      way_occupied <= '0;
    end else begin
      way_occupied <= way_any_valid | way_write;
    end
  end

  // ---------------------------------------------------------------------------
  // Status for region control

  logic                 any_valid;

  always_comb begin
    any_valid = 1'b0;
    for (int s = 0; s < NUM_SETS; s++) begin
      any_valid = any_valid | (|entry_valid[s]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_empty <= 1'b1;
    end else begin
      table_empty <= ~any_valid;
    end
  end

  assign pipe_busy = (m1_valid & ~quiesce) | (m2_valid & ~m2_quiesce) | (m3_valid & ~m3_quiesce) | m4_wrote;

endmodule
