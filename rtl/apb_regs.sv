// APB registers and clock crossings

module apb_regs (
  input  logic        pclk,
  input  logic        presetn_sync,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  input  logic        clk_core,
  input  logic        core_rst_n_sync,
  output logic        cfg_new,
  input  logic        cfg_apply,
  output logic        cfg_loaded,
  output logic        cfg_alias_en,
  output logic [31:0] cfg_seed,
  input  logic        trap_push,
  input  logic [2:0]  trap_cause,
  input  logic [47:3] trap_addr,
  input  logic        core_ready
);

  localparam logic [11:0] CTRL_OFFSET = 12'h000;
  localparam logic [11:0] SEED_OFFSET = 12'h004;
  localparam logic [11:0] STATUS_OFFSET = 12'h008;
  localparam logic [11:0] TRAP_CAUSE_OFFSET = 12'h00C;
  localparam logic [11:0] TRAP_ADDR_LO_OFFSET = 12'h010;
  localparam logic [11:0] TRAP_ADDR_HI_OFFSET = 12'h014;
  localparam logic [11:0] TRAP_CLEAR_OFFSET = 12'h018;

  // pclk side
  logic        setup_next;
  logic        access;
  logic        write_access;
  logic        address_ok;
  logic [31:0] read_value;
  logic        ctrl_alias_en;
  logic [31:0] seed;
  logic        cfg_write;
  logic        cfg_dirty;
  logic        cfg_request;
  logic        cfg_launch;
  logic        cfg_pending;
  logic        send_alias_en;
  logic [31:0] send_seed;
  logic        trap_full;
  logic        trap_taken;
  logic        trap_settled;
  logic        trap_copy;
  logic        trap_clear;
  logic        trap_release;
  logic [2:0]  copy_cause;
  logic [47:3] copy_addr;
  logic        overrun_visible;
  logic        ack_pclk;
  logic        need_pclk;
  logic        unapplied_pclk;
  logic        held_pclk;
  logic        overrun_pclk;
  logic        ready_pclk;
  logic        core_reset_seen;

  // clk_core side
  logic        request_core;
  logic        taken_core;
  logic        cfg_ack;
  logic        cfg_need;
  logic        cfg_unapplied;
  logic        cfg_capture;
  logic        wait_alias_en;
  logic [31:0] wait_seed;
  logic        trap_held;
  logic        trap_overrun;
  logic        slot_busy;
  logic        trap_record;
  logic        reset_seen_core;
  logic        record_cleared;
  logic        cfg_applied;
  logic [2:0]  record_cause;
  logic [47:3] record_addr;

  // Synchronize core signals into pclk
  sync_cell u_ack_sync (
    .clk (pclk),
    .d   (cfg_ack),
    .q   (ack_pclk)
  );

  sync_cell u_need_sync (
    .clk (pclk),
    .d   (cfg_need),
    .q   (need_pclk)
  );

  sync_cell u_unapplied_sync (
    .clk (pclk),
    .d   (cfg_unapplied),
    .q   (unapplied_pclk)
  );

  sync_cell u_held_sync (
    .clk (pclk),
    .d   (trap_held),
    .q   (held_pclk)
  );

  sync_cell u_overrun_sync (
    .clk (pclk),
    .d   (trap_overrun),
    .q   (overrun_pclk)
  );

  sync_cell u_ready_sync (
    .clk (pclk),
    .d   (core_ready),
    .q   (ready_pclk)
  );

  // Synchronize pclk signals into the core
  sync_cell u_request_sync (
    .clk (clk_core),
    .d   (cfg_request),
    .q   (request_core)
  );

  sync_cell u_taken_sync (
    .clk (clk_core),
    .d   (trap_taken),
    .q   (taken_core)
  );

  sync_cell u_reset_seen_sync (
    .clk (clk_core),
    .d   (core_reset_seen),
    .q   (reset_seen_core)
  );

  // Decode the APB phases
  assign setup_next = psel & !(penable & pready);
  assign access = psel & penable & pready;
  assign write_access = access & pwrite;

  // Select the read data
  always_comb begin
    read_value = '0;
    address_ok = 1'b1;
    case (paddr)
      CTRL_OFFSET:
        read_value[0] = ctrl_alias_en;
      SEED_OFFSET:
        read_value = seed;
      STATUS_OFFSET:
        read_value[3:0] = {ready_pclk, overrun_visible, trap_full, cfg_pending};
      TRAP_CAUSE_OFFSET:
        read_value[2:0] = copy_cause & {3{trap_full}};
      TRAP_ADDR_LO_OFFSET:
        read_value[31:3] = copy_addr[31:3] & {29{trap_full}};
      TRAP_ADDR_HI_OFFSET:
        read_value[15:0] = copy_addr[47:32] & {16{trap_full}};
      TRAP_CLEAR_OFFSET:
        read_value = '0;
      default:
        address_ok = 1'b0;
    endcase
  end

  // Drive registered responses for the access phase
  always_ff @(posedge pclk) begin
    if (!presetn_sync) begin
      pready <= 1'b0;
      prdata <= '0;
      pslverr <= 1'b0;
    end else begin
      pready <= 1'b1;
      prdata <= (setup_next & !pwrite) ? read_value : '0;
      pslverr <= setup_next & !address_ok;
    end
  end

  // Write the configuration registers
  always_ff @(posedge pclk) begin
    if (!presetn_sync) begin
      ctrl_alias_en <= 1'b1;
      seed <= '0;
    end else if (write_access) begin
      if (paddr == CTRL_OFFSET)
        ctrl_alias_en <= pwdata[0];
      if (paddr == SEED_OFFSET)
        seed <= pwdata;
    end
  end

  // Send the configuration by a four-phase handshake, after a write, after reset, or when the core asks
  assign cfg_write = write_access & ((paddr == CTRL_OFFSET) | (paddr == SEED_OFFSET));
  assign cfg_launch = presetn_sync & !cfg_request & !ack_pclk & (cfg_dirty | need_pclk);
  assign cfg_pending = cfg_dirty | cfg_request | ack_pclk | unapplied_pclk;

  always_ff @(posedge pclk) begin
    if (!presetn_sync) begin
      cfg_dirty <= 1'b1;
      cfg_request <= 1'b0;
    end else begin
      cfg_dirty <= cfg_write | (cfg_dirty & !cfg_launch);
      cfg_request <= cfg_launch | (cfg_request & !ack_pclk);
    end
  end

  // Hold the values being sent until the next launch
  always_ff @(posedge pclk) begin
    if (cfg_launch) begin
      send_alias_en <= ctrl_alias_en;
      send_seed <= seed;
    end
  end

  // Take the trap record from the core, and keep it until software clears it or the core resets
  assign trap_copy = !trap_taken & held_pclk;
  assign trap_clear = write_access & (paddr == TRAP_CLEAR_OFFSET) & pwdata[0] & trap_full;
  assign trap_release = trap_taken & !trap_full & !held_pclk;

  // Leave reset with the record taken, so the core drops a record that was never shown
  always_ff @(posedge pclk) begin
    if (!presetn_sync) begin
      trap_full <= 1'b0;
      trap_taken <= 1'b1;
      trap_settled <= 1'b0;
    end else begin
      trap_full <= ready_pclk & (trap_copy | (trap_full & !trap_clear));
      trap_taken <= trap_copy | (trap_taken & !trap_release);
      trap_settled <= trap_full;
    end
  end

  always_ff @(posedge pclk) begin
    if (trap_copy) begin
      copy_cause <= record_cause;
      copy_addr <= record_addr;
    end
  end

  // Tell the core that pclk has seen it not ready, and so has emptied the record
  always_ff @(posedge pclk) begin
    if (!presetn_sync) begin
      core_reset_seen <= 1'b1;
    end else begin
      core_reset_seen <= !ready_pclk;
    end
  end

  // Show OVERRUN one cycle after the copy, when its synchronizer has caught up with the record
  assign overrun_visible = overrun_pclk & trap_full & trap_settled;

  // Follow the request without reset, so a core reset leaves the handshake intact
  always_ff @(posedge clk_core)
    cfg_ack <= request_core;

  // Capture a new request, or a held one while the core still needs its configuration
  assign cfg_capture = core_rst_n_sync & request_core & (!cfg_ack | cfg_need);

  always_ff @(posedge clk_core) begin
    if (cfg_capture) begin
      wait_alias_en <= send_alias_en;
      wait_seed <= send_seed;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst_n_sync) begin
      cfg_need <= 1'b1;
      cfg_unapplied <= 1'b1;
      cfg_new <= 1'b0;
    end else begin
      cfg_need <= cfg_need & !cfg_capture;
      cfg_unapplied <= cfg_capture | (cfg_unapplied & !cfg_apply);
      cfg_new <= cfg_capture | (cfg_new & !cfg_apply);
    end
  end

  // Apply the waiting configuration
  always_ff @(posedge clk_core) begin
    if (!core_rst_n_sync) begin
      cfg_applied <= 1'b0;
      cfg_alias_en <= 1'b1;
      cfg_seed <= '0;
    end else if (cfg_apply) begin
      cfg_applied <= 1'b1;
      cfg_alias_en <= wait_alias_en;
      cfg_seed <= wait_seed;
    end
  end

  // Hold the core not ready until pclk has seen it so, because a reset shorter than a
  // pclk cycle would otherwise leave the old trap record readable
  always_ff @(posedge clk_core) begin
    if (!core_rst_n_sync) begin
      record_cleared <= 1'b0;
    end else begin
      record_cleared <= record_cleared | reset_seen_core;
    end
  end

  assign cfg_loaded = cfg_applied & record_cleared;

  // Record a trap while the slot is free, else count an overrun
  assign slot_busy = trap_held | taken_core;
  assign trap_record = trap_push & !slot_busy;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n_sync) begin
      trap_held <= 1'b0;
      trap_overrun <= 1'b0;
    end else begin
      trap_held <= trap_record | (trap_held & !taken_core);
      trap_overrun <= slot_busy & (trap_push | trap_overrun);
    end
  end

  always_ff @(posedge clk_core) begin
    if (trap_record) begin
      record_cause <= trap_cause;
      record_addr <= trap_addr;
    end
  end

  // Check the region controller applies only a waiting configuration
  always_ff @(posedge clk_core) begin
    if (core_rst_n_sync)
      assert (!cfg_apply || cfg_new);
  end

endmodule
