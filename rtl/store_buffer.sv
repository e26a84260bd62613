// Gated store buffer

module store_buffer
  import cau_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // Store data pins
  input  logic [DATA_W-1:0]    mem_wdata,

  // Region control
  input  logic                 commit_q,
  input  logic                 rollback_q,
  input  logic                 rollback_now,

  // Pointers for the alias table
  output logic [SLOT_W-1:0]    head_slot,
  output logic [SLOT_W-1:0]    tail_slot,
  output logic                 buffer_full,
  output logic                 buffer_empty,

  // Op in M3 from the alias table
  input  logic [47:3]          op_addr,
  input  logic                 op_region,
  input  logic [MASK_W-1:0]    op_mask,
  input  logic                 store_write,
  input  logic [SET_W-1:0]     store_set,
  input  logic [WAY_W-1:0]     store_way,
  input  logic                 store_next,
  input  logic                 load_valid,
  input  logic                 load_trapped,
  input  logic                 forward_read,
  input  logic [SLOT_W-1:0]    forward_slot,
  input  logic [MASK_W-1:0]    forward_mask,

  // Release of a drained store
  output logic                 release_valid,
  output logic [SET_W-1:0]     release_set,
  output logic [WAY_W-1:0]     release_way,
  output logic [SLOT_W-1:0]    release_slot,

  // False match of the load in M4
  output logic                 match_trap,
  output logic [47:3]          match_addr,
  output logic                 match_region,

  // Forwarding port
  output logic                 fwd_valid,
  output logic                 fwd_hit,
  output logic [MASK_W-1:0]    fwd_mask,
  output logic [DATA_W-1:0]    fwd_data,

  // Drain port
  output logic                 drain_valid,
  output logic [47:3]          drain_addr,
  output logic [MASK_W-1:0]    drain_mask,
  output logic [DATA_W-1:0]    drain_data,
  input  logic                 drain_ready
);

  // Address word fields
  localparam int WORD_ADDR_LSB = 0;
  localparam int WORD_MASK_LSB = ADDR_W;
  localparam int WORD_SET_LSB = ADDR_W + MASK_W;
  localparam int WORD_WAY_LSB = WORD_SET_LSB + SET_W;
  localparam int WORD_USED = WORD_WAY_LSB + WAY_W;

  // Drain entry: address, mask, data, set, way
  localparam int ENTRY_BITS = ADDR_W + MASK_W + DATA_W + SET_W + WAY_W;
  localparam int DRAIN_ENTRIES = 3;

  // ---------------------------------------------------------------------------
  // Store data pipeline, M1 to M3

  logic [DATA_W-1:0]    m1_wdata;
  logic [DATA_W-1:0]    m2_wdata;
  logic [DATA_W-1:0]    m3_wdata;

  always_ff @(posedge clk) begin
    m1_wdata <= mem_wdata;
    m2_wdata <= m1_wdata;
    m3_wdata <= m2_wdata;
  end

  // ---------------------------------------------------------------------------
  // Slot pointers: head (oldest held), drain read, commit, tail

  logic [PTR_W-1:0]     head;
  logic [PTR_W-1:0]     drain_ptr;
  logic [PTR_W-1:0]     commit_ptr;
  logic [PTR_W-1:0]     tail;
  logic                 drain_issue;
  logic                 next_open;
  logic [PTR_W-1:0]     next_first;

  // Remember the first slot of the next region, where the open region's commit stops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_open <= 1'b0;
    end else if (commit_q || rollback_q) begin
      next_open <= 1'b0;
    end else if (store_write && store_next) begin
      next_open <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (store_write && store_next && !next_open) begin
      next_first <= tail;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      drain_ptr <= '0;
      commit_ptr <= '0;
      tail <= '0;
    end else begin
      if (release_valid) begin
        head <= head + PTR_W'(1);
      end
      if (drain_issue) begin
        drain_ptr <= drain_ptr + PTR_W'(1);
      end
      if (commit_q) begin
        commit_ptr <= next_open ? next_first : tail;
      end
      if (rollback_q) begin
        tail <= commit_ptr;
      end else if (store_write) begin
        tail <= tail + PTR_W'(1);
      end
    end
  end

  assign head_slot = head[SLOT_W-1:0];
  assign tail_slot = tail[SLOT_W-1:0];
  assign buffer_full = (head[SLOT_W] != tail[SLOT_W]) & (head[SLOT_W-1:0] == tail[SLOT_W-1:0]);
  assign buffer_empty = (head == tail);

  // ---------------------------------------------------------------------------
  // Slot memories: data and address word, slots 0-127 low, 128-255 high

  logic [ADDR_WORD_W-1:0] store_word;
  logic                   write_low;
  logic                   write_high;

  assign store_word = {{(ADDR_WORD_W - WORD_USED){1'b0}}, store_way, store_set, op_mask, op_addr};
  assign write_low = store_write & ~tail[SLOT_W-1];
  assign write_high = store_write & tail[SLOT_W-1];

  // Give the read port to a forwarding load, else to the drain
  logic [SLOT_W-1:0]    read_slot;
  logic                 read_any;
  logic                 read_low;
  logic                 read_high;

  assign read_slot = forward_read ? forward_slot : drain_ptr[SLOT_W-1:0];
  assign read_any = forward_read | drain_issue;
  assign read_low = read_any & ~read_slot[SLOT_W-1];
  assign read_high = read_any & read_slot[SLOT_W-1];

  logic [DATA_W-1:0]      data_low_rdata;
  logic [DATA_W-1:0]      data_high_rdata;
  logic [ADDR_WORD_W-1:0] addr_low_rdata;
  logic [ADDR_WORD_W-1:0] addr_high_rdata;

  sram_128x64 u_data_lo (.clk(clk), .test_enable(scan_en), .read_enable(read_low), .read_addr(read_slot[BANK_ADDR_W-1:0]), .read_data(data_low_rdata), .write_enable(write_low), .write_addr(tail[BANK_ADDR_W-1:0]), .write_data(m3_wdata));
  sram_128x64 u_data_hi (.clk(clk), .test_enable(scan_en), .read_enable(read_high), .read_addr(read_slot[BANK_ADDR_W-1:0]), .read_data(data_high_rdata), .write_enable(write_high), .write_addr(tail[BANK_ADDR_W-1:0]), .write_data(m3_wdata));
  sram_128x64 u_addr_lo (.clk(clk), .test_enable(scan_en), .read_enable(read_low), .read_addr(read_slot[BANK_ADDR_W-1:0]), .read_data(addr_low_rdata), .write_enable(write_low), .write_addr(tail[BANK_ADDR_W-1:0]), .write_data(store_word));
  sram_128x64 u_addr_hi (.clk(clk), .test_enable(scan_en), .read_enable(read_high), .read_addr(read_slot[BANK_ADDR_W-1:0]), .read_data(addr_high_rdata), .write_enable(write_high), .write_addr(tail[BANK_ADDR_W-1:0]), .write_data(store_word));

  // ---------------------------------------------------------------------------
  // M4: slot data, full address check, alignment

  logic                 m4_load_valid;
  logic                 m4_forward;
  logic                 m4_drain;
  logic                 m4_read_high;
  logic                 m4_trapped;
  logic [47:3]          m4_addr;
  logic                 m4_region;
  logic [MASK_W-1:0]    m4_mask;
  logic [2:0]           m4_offset;
  logic [2:0]           offset;

  // Find the lowest byte of the load
  always_comb begin
    offset = '0;
    for (int i = MASK_W - 1; i >= 0; i--) begin
      if (op_mask[i]) begin
        offset = 3'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m4_load_valid <= 1'b0;
      m4_forward <= 1'b0;
      m4_drain <= 1'b0;
    end else begin
      m4_load_valid <= load_valid;
      m4_forward <= forward_read;
      m4_drain <= drain_issue;
    end
  end

  always_ff @(posedge clk) begin
    m4_read_high <= read_slot[SLOT_W-1];
    m4_trapped <= load_trapped;
    m4_addr <= op_addr;
    m4_region <= op_region;
    m4_mask <= op_mask & forward_mask;
    m4_offset <= offset;
  end

  logic [DATA_W-1:0]      slot_data;
  logic [ADDR_WORD_W-1:0] slot_word;
  logic                   address_equal;
  logic                   load_live;
  logic                   forward_hit;
  logic [MASK_W-1:0]      aligned_mask;
  logic [DATA_W-1:0]      aligned_data;

  assign slot_data = m4_read_high ? data_high_rdata : data_low_rdata;
  assign slot_word = m4_read_high ? addr_high_rdata : addr_low_rdata;

  // Leave the spare bits of the address word unread
  logic [ADDR_WORD_W-1:WORD_USED] slot_word_unused;

  assign slot_word_unused = slot_word[ADDR_WORD_W-1:WORD_USED];
  assign address_equal = (slot_word[WORD_ADDR_LSB +: ADDR_W] == m4_addr);
  assign load_live = m4_load_valid & ~rollback_q;
  assign forward_hit = load_live & m4_forward & address_equal;

  // Align the forwarded bytes to byte 0
  assign aligned_mask = m4_mask >> m4_offset;
  assign aligned_data = slot_data >> {m4_offset, 3'b000};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fwd_valid <= 1'b0;
      fwd_hit <= 1'b0;
      fwd_mask <= '0;
      fwd_data <= '0;
    end else begin
      fwd_valid <= load_live & ~rollback_now;
      fwd_hit <= forward_hit & ~rollback_now;
      fwd_mask <= aligned_mask & {MASK_W{forward_hit & ~rollback_now}};
      for (int i = 0; i < MASK_W; i++) begin
        fwd_data[8*i +: 8] <= aligned_data[8*i +: 8] & {8{forward_hit & ~rollback_now & aligned_mask[i]}};
      end
    end
  end

  // Report a table match whose full address differs
  assign match_trap = load_live & m4_forward & ~address_equal & ~m4_trapped;
  assign match_addr = m4_addr;
  assign match_region = m4_region;

  // ---------------------------------------------------------------------------
  // Drain: read the oldest committed slot into a three-entry output buffer

  logic [ENTRY_BITS-1:0] arriving;
  logic [ENTRY_BITS-1:0] output_entry;
  logic [ENTRY_BITS-1:0] skid_entry [2];
  logic [1:0]            skid_valid;
  logic                  accept;
  logic [2:0]            reads_held;

  assign arriving = {slot_word[WORD_WAY_LSB +: WAY_W], slot_word[WORD_SET_LSB +: SET_W], slot_data, slot_word[WORD_MASK_LSB +: MASK_W], slot_word[WORD_ADDR_LSB +: ADDR_W]};
  assign accept = drain_valid & drain_ready;

  // Issue a read only when the buffer can take it whatever drain_ready does
  assign reads_held = 3'(drain_valid) + 3'(skid_valid[0]) + 3'(skid_valid[1]) + 3'(m4_drain);
  assign drain_issue = (drain_ptr != commit_ptr) & (reads_held < 3'(DRAIN_ENTRIES)) & ~forward_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_valid <= 1'b0;
      output_entry <= '0;
      skid_valid <= '0;
    end else if (accept || !drain_valid) begin
      drain_valid <= skid_valid[0] | m4_drain;
      if (skid_valid[0]) begin
        output_entry <= skid_entry[0];
      end else if (m4_drain) begin
        output_entry <= arriving;
      end else begin
        output_entry <= '0;
      end
      skid_valid[0] <= skid_valid[1] | (skid_valid[0] & m4_drain);
      skid_valid[1] <= skid_valid[1] & m4_drain;
    end else begin
      skid_valid[0] <= skid_valid[0] | m4_drain;
      skid_valid[1] <= skid_valid[1] | (skid_valid[0] & m4_drain);
    end
  end

  always_ff @(posedge clk) begin
    if (accept || !drain_valid) begin
      if (skid_valid[1]) begin
        skid_entry[0] <= skid_entry[1];
      end else begin
        skid_entry[0] <= arriving;
      end
      skid_entry[1] <= arriving;
    end else begin
      if (!skid_valid[0]) begin
        skid_entry[0] <= arriving;
      end
      if (!skid_valid[1]) begin
        skid_entry[1] <= arriving;
      end
    end
  end

  assign drain_addr = output_entry[0 +: ADDR_W];
  assign drain_mask = output_entry[ADDR_W +: MASK_W];
  assign drain_data = output_entry[ADDR_W + MASK_W +: DATA_W];

  // ---------------------------------------------------------------------------
  // Release a store a fixed delay after the L1 takes it

  logic [RELEASE_DELAY-1:0] release_stage_valid;
  logic [SET_W-1:0]         release_stage_set [RELEASE_DELAY];
  logic [WAY_W-1:0]         release_stage_way [RELEASE_DELAY];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_stage_valid <= '0;
    end else begin
      release_stage_valid <= {release_stage_valid[RELEASE_DELAY-2:0], accept};
    end
  end

  always_ff @(posedge clk) begin
    release_stage_set[0] <= output_entry[ADDR_W + MASK_W + DATA_W +: SET_W];
    release_stage_way[0] <= output_entry[ADDR_W + MASK_W + DATA_W + SET_W +: WAY_W];
    for (int k = 1; k < RELEASE_DELAY; k++) begin
      release_stage_set[k] <= release_stage_set[k-1];
      release_stage_way[k] <= release_stage_way[k-1];
    end
  end

  assign release_valid = release_stage_valid[RELEASE_DELAY-1];
  assign release_set = release_stage_set[RELEASE_DELAY-1];
  assign release_way = release_stage_way[RELEASE_DELAY-1];
  assign release_slot = head[SLOT_W-1:0];

endmodule
