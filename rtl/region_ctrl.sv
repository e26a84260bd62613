// Region control and trap arbitration

module region_ctrl
  import cau_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // Front end
  input  logic                 fe_commit,
  input  logic                 fe_rollback,
  output logic                 fe_ready,
  output logic                 fe_trap,
  output logic [2:0]           fe_trap_cause,

  // Memory operation pins, for the region order check
  input  logic                 mem_valid,
  input  logic                 mem_region,

  // Captured region ends
  output logic                 commit_q,
  output logic                 rollback_q,
  output logic                 rollback_now,
  output logic                 open_region,

  // Configuration handshake
  input  logic                 cfg_new,
  input  logic                 cfg_loaded,
  output logic                 cfg_apply,

  // Memory side status
  input  logic                 table_empty,
  input  logic                 buffer_empty,
  input  logic                 pipe_busy,
  output logic                 quiesce,

  // Trap candidates: op in M3, false match of the load in M4
  input  logic                 table_trap,
  input  logic [2:0]           table_cause,
  input  logic [47:3]          table_addr,
  input  logic                 table_region,
  input  logic                 match_trap,
  input  logic [47:3]          match_addr,
  input  logic                 match_region,

  // Trap record
  output logic                 trap_push,
  output logic [2:0]           trap_cause,
  output logic [47:3]          trap_addr
);

  // Ready once the first configuration is applied
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fe_ready <= 1'b0;
    end else begin
      fe_ready <= cfg_loaded;
    end
  end

  // Capture commit and rollback; rollback wins
  logic commit_accept;

  assign commit_accept = fe_ready & fe_commit & ~fe_rollback;
  assign rollback_now = fe_ready & fe_rollback;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_q <= 1'b0;
      rollback_q <= 1'b0;
    end else begin
      commit_q <= commit_accept;
      rollback_q <= rollback_now;
    end
  end

  // Track the parity of the region that the next commit closes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_region <= 1'b0;
    end else begin
      open_region <= open_region ^ commit_q;
    end
  end

  // Apply a waiting configuration once nothing depends on the old hash
  logic quiesce_mode;

  assign quiesce = quiesce_mode | ((commit_q | rollback_q) & cfg_new);
  assign cfg_apply = cfg_new & table_empty & buffer_empty & ~pipe_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quiesce_mode <= 1'b0;
    end else begin
      quiesce_mode <= quiesce & ~cfg_apply;
    end
  end

  // Report the first trap after a commit or rollback; the older op wins
  logic armed;
  logic trap_fire;

  assign trap_fire = (match_trap | table_trap) & (armed | commit_accept) & ~rollback_now;
  assign trap_push = trap_fire;
  assign trap_cause = match_trap ? CAUSE_FALSE_MATCH : table_cause;
  assign trap_addr = match_trap ? match_addr : table_addr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b1;
      fe_trap <= 1'b0;
      fe_trap_cause <= CAUSE_NONE;
    end else begin
      armed <= (armed | commit_accept | rollback_now) & ~trap_fire;
      fe_trap <= trap_fire;
      fe_trap_cause <= trap_fire ? trap_cause : CAUSE_NONE;
    end
  end

  // Count the cycles since the last operation of each region parity; a rollback cancels them
  logic       op_accept;
  logic       closing_region;
  logic [2:0] op_age [2];
  logic       next_started;

  assign op_accept = fe_ready & mem_valid;
  assign closing_region = open_region ^ commit_q;

  always_ff @(posedge clk) begin
    for (int parity = 0; parity < 2; parity++) begin
      if (!rst_n || rollback_now) begin
        op_age[parity] <= 3'd7;
      end else if (op_accept && (mem_region == 1'(parity))) begin
        op_age[parity] <= 3'd1;
      end else if (op_age[parity] != 3'd7) begin
        op_age[parity] <= op_age[parity] + 3'd1;
      end
    end
  end

  // Note that the next region has started, until the commit or rollback that ends the open one
  always_ff @(posedge clk) begin
    if (!rst_n || rollback_now) begin
      next_started <= 1'b0;
    end else if (commit_accept) begin
      next_started <= op_accept & (mem_region == closing_region);
    end else if (op_accept && (mem_region != closing_region)) begin
      next_started <= 1'b1;
    end
  end

  // Remember the region of a reported trap until the next rollback
  logic trap_seen;
  logic trap_seen_region;

  always_ff @(posedge clk) begin
    if (!rst_n || rollback_now) begin
      trap_seen <= 1'b0;
    end else if (trap_fire) begin
      trap_seen <= 1'b1;
      trap_seen_region <= match_trap ? match_region : table_region;
    end
  end

  // Check the front end's region order; an op in the commit cycle belongs to a later region
  always_ff @(posedge clk) begin
    if (rst_n && commit_accept) begin
      region_commit_gap : assert (op_age[closing_region] >= 3'd6);
      region_trapped : assert (!(trap_seen && (trap_seen_region == closing_region)));
    end
    if (rst_n && op_accept && next_started && !commit_accept && !rollback_now) begin
      region_order : assert (mem_region != closing_region);
    end
  end

endmodule
