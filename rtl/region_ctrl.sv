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

  // Memory operation pin, for the region order check
  input  logic                 mem_valid,

  // Captured region ends
  output logic                 commit_q,
  output logic                 rollback_q,
  output logic                 rollback_now,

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
  input  logic                 match_trap,
  input  logic [47:3]          match_addr,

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

  // Apply a waiting configuration once nothing depends on the old hash
  logic quiesce_mode;

  assign quiesce = quiesce_mode | (commit_q & cfg_new);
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

  assign trap_fire = (match_trap | table_trap) & armed & ~rollback_now;
  assign trap_push = trap_fire;
  assign trap_cause = match_trap ? CAUSE_FALSE_MATCH : table_cause;
  assign trap_addr = match_trap ? match_addr : table_addr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b1;
      fe_trap <= 1'b0;
      fe_trap_cause <= CAUSE_NONE;
    end else begin
      armed <= commit_q | rollback_q | (armed & ~trap_fire);
      fe_trap <= trap_fire;
      fe_trap_cause <= trap_fire ? trap_cause : CAUSE_NONE;
    end
  end

  // Check that no memory operation of the last five cycles is outstanding at a commit
  logic op_accept;

  assign op_accept = fe_ready & mem_valid;

  always_ff @(posedge clk) begin
    if (rst_n && commit_accept) begin
      region_order : assert (!(
        ($past(op_accept, 1) && !$past(rollback_now, 1)) ||
        ($past(op_accept, 2) && !$past(rollback_now, 1) && !$past(rollback_now, 2)) ||
        ($past(op_accept, 3) && !$past(rollback_now, 1) && !$past(rollback_now, 2) && !$past(rollback_now, 3)) ||
        ($past(op_accept, 4) && !$past(rollback_now, 1) && !$past(rollback_now, 2) && !$past(rollback_now, 3) && !$past(rollback_now, 4)) ||
        ($past(op_accept, 5) && !$past(rollback_now, 1) && !$past(rollback_now, 2) && !$past(rollback_now, 3) && !$past(rollback_now, 4) && !$past(rollback_now, 5))));
    end
  end

endmodule
