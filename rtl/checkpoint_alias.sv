// Register checkpoint and alias unit

module checkpoint_alias
  import cau_pkg::*;
#(
  parameter int NUM_REGS = 56
) (
  input  logic           clk_core,
  input  logic           core_rst_n,
  input  logic           pclk,
  input  logic           presetn,

  // Execution lanes
  input  logic [3:0]     ex_rd_valid,
  input  logic [23:0]    ex_rd_addr,
  output logic [255:0]   ex_rd_data,
  input  logic [1:0]     ex_wr_valid,
  input  logic [11:0]    ex_wr_addr,
  input  logic [127:0]   ex_wr_data,

  // Memory operations
  input  logic           mem_valid,
  input  logic           mem_store,
  input  logic           mem_protect,
  input  logic [47:3]    mem_addr,
  input  logic [7:0]     mem_mask,
  input  logic [63:0]    mem_wdata,
  input  logic           mem_region,

  // Forwarded data
  output logic           fwd_valid,
  output logic           fwd_hit,
  output logic [7:0]     fwd_mask,
  output logic [63:0]    fwd_data,

  // L1 drain
  output logic           drain_valid,
  output logic [47:3]    drain_addr,
  output logic [7:0]     drain_mask,
  output logic [63:0]    drain_data,
  input  logic           drain_ready,

  // Front end
  input  logic           fe_commit,
  input  logic           fe_rollback,
  output logic           fe_ready,
  output logic           fe_trap,
  output logic [2:0]     fe_trap_cause,

  // APB
  input  logic           apb_psel,
  input  logic           apb_penable,
  input  logic           apb_pwrite,
  input  logic [11:0]    apb_paddr,
  input  logic [31:0]    apb_pwdata,
  output logic [31:0]    apb_prdata,
  output logic           apb_pready,
  output logic           apb_pslverr,

  // Test
  input  logic           scan_en,
  input  logic           test_mode,
  input  logic [15:0]    scan_in,
  output logic [15:0]    scan_out
);

  // Synchronize the resets
  logic rst_n;
  logic presetn_sync;

  reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_n)
  );

  reset_sync u_apb_reset (
    .clk       (pclk),
    .rst_in_n  (presetn),
    .test_mode (test_mode),
    .rst_out_n (presetn_sync)
  );

  // Region control
  logic                commit_q;
  logic                rollback_q;
  logic                rollback_now;
  logic                cfg_new;
  logic                cfg_loaded;
  logic                cfg_apply;
  logic                cfg_alias_en;
  logic [31:0]         cfg_seed;
  logic                table_empty;
  logic                buffer_empty;
  logic                pipe_busy;
  logic                quiesce;
  logic                open_region;
  logic                table_trap;
  logic [2:0]          table_cause;
  logic                match_trap;
  logic [47:3]         match_addr;
  logic                trap_push;
  logic [2:0]          trap_cause;
  logic [47:3]         trap_addr;
  logic [47:3]         op_addr;
  logic                op_region;
  logic                match_region;

  region_ctrl u_region (
    .clk           (clk_core),
    .rst_n         (rst_n),
    .fe_commit     (fe_commit),
    .fe_rollback   (fe_rollback),
    .fe_ready      (fe_ready),
    .fe_trap       (fe_trap),
    .fe_trap_cause (fe_trap_cause),
    .mem_valid     (mem_valid),
    .mem_region    (mem_region),
    .commit_q      (commit_q),
    .rollback_q    (rollback_q),
    .rollback_now  (rollback_now),
    .open_region   (open_region),
    .cfg_new       (cfg_new),
    .cfg_loaded    (cfg_loaded),
    .cfg_apply     (cfg_apply),
    .table_empty   (table_empty),
    .buffer_empty  (buffer_empty),
    .pipe_busy     (pipe_busy),
    .quiesce       (quiesce),
    .table_trap    (table_trap),
    .table_cause   (table_cause),
    .table_addr    (op_addr),
    .table_region  (op_region),
    .match_trap    (match_trap),
    .match_addr    (match_addr),
    .match_region  (match_region),
    .trap_push     (trap_push),
    .trap_cause    (trap_cause),
    .trap_addr     (trap_addr)
  );

  // Register file
  regfile #(
    .NUM_REGS (NUM_REGS)
  ) u_regfile (
    .clk        (clk_core),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .enable     (fe_ready),
    .rd_valid   (ex_rd_valid),
    .rd_addr    (ex_rd_addr),
    .rd_data    (ex_rd_data),
    .wr_valid   (ex_wr_valid),
    .wr_addr    (ex_wr_addr),
    .wr_data    (ex_wr_data),
    .commit_q   (commit_q),
    .rollback_q (rollback_q)
  );

  // Alias table
  logic [SLOT_W-1:0]   head_slot;
  logic [SLOT_W-1:0]   tail_slot;
  logic                buffer_full;
  logic [MASK_W-1:0]   op_mask;
  logic                store_write;
  logic [SET_W-1:0]    store_set;
  logic [WAY_W-1:0]    store_way;
  logic                load_valid;
  logic                load_trapped;
  logic                forward_read;
  logic [SLOT_W-1:0]   forward_slot;
  logic [MASK_W-1:0]   forward_mask;
  logic                release_valid;
  logic [SET_W-1:0]    release_set;
  logic [WAY_W-1:0]    release_way;
  logic [SLOT_W-1:0]   release_slot;
  logic                store_next;

  alias_table u_alias (
    .clk           (clk_core),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .enable        (fe_ready),
    .mem_valid     (mem_valid),
    .mem_store     (mem_store),
    .mem_protect   (mem_protect),
    .mem_addr      (mem_addr),
    .mem_mask      (mem_mask),
    .mem_region    (mem_region),
    .cfg_alias_en  (cfg_alias_en),
    .cfg_seed      (cfg_seed),
    .commit_q      (commit_q),
    .rollback_q    (rollback_q),
    .open_region   (open_region),
    .quiesce       (quiesce),
    .table_empty   (table_empty),
    .pipe_busy     (pipe_busy),
    .trap_valid    (table_trap),
    .trap_cause    (table_cause),
    .head_slot     (head_slot),
    .tail_slot     (tail_slot),
    .buffer_full   (buffer_full),
    .op_addr       (op_addr),
    .op_region     (op_region),
    .op_mask       (op_mask),
    .store_write   (store_write),
    .store_set     (store_set),
    .store_way     (store_way),
    .store_next    (store_next),
    .load_valid    (load_valid),
    .load_trapped  (load_trapped),
    .forward_read  (forward_read),
    .forward_slot  (forward_slot),
    .forward_mask  (forward_mask),
    .release_valid (release_valid),
    .release_set   (release_set),
    .release_way   (release_way),
    .release_slot  (release_slot)
  );

  // Store buffer
  store_buffer u_store (
    .clk           (clk_core),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .mem_wdata     (mem_wdata),
    .commit_q      (commit_q),
    .rollback_q    (rollback_q),
    .rollback_now  (rollback_now),
    .head_slot     (head_slot),
    .tail_slot     (tail_slot),
    .buffer_full   (buffer_full),
    .buffer_empty  (buffer_empty),
    .op_addr       (op_addr),
    .op_region     (op_region),
    .op_mask       (op_mask),
    .store_write   (store_write),
    .store_set     (store_set),
    .store_way     (store_way),
    .store_next    (store_next),
    .load_valid    (load_valid),
    .load_trapped  (load_trapped),
    .forward_read  (forward_read),
    .forward_slot  (forward_slot),
    .forward_mask  (forward_mask),
    .release_valid (release_valid),
    .release_set   (release_set),
    .release_way   (release_way),
    .release_slot  (release_slot),
    .match_trap    (match_trap),
    .match_addr    (match_addr),
    .match_region  (match_region),
    .fwd_valid     (fwd_valid),
    .fwd_hit       (fwd_hit),
    .fwd_mask      (fwd_mask),
    .fwd_data      (fwd_data),
    .drain_valid   (drain_valid),
    .drain_addr    (drain_addr),
    .drain_mask    (drain_mask),
    .drain_data    (drain_data),
    .drain_ready   (drain_ready)
  );

  // APB registers and clock crossings
  apb_regs u_apb (
    .pclk            (pclk),
    .presetn_sync    (presetn_sync),
    .psel            (apb_psel),
    .penable         (apb_penable),
    .pwrite          (apb_pwrite),
    .paddr           (apb_paddr),
    .pwdata          (apb_pwdata),
    .prdata          (apb_prdata),
    .pready          (apb_pready),
    .pslverr         (apb_pslverr),
    .clk_core        (clk_core),
    .core_rst_n_sync (rst_n),
    .cfg_new         (cfg_new),
    .cfg_apply       (cfg_apply),
    .cfg_loaded      (cfg_loaded),
    .cfg_alias_en    (cfg_alias_en),
    .cfg_seed        (cfg_seed),
    .trap_push       (trap_push),
    .trap_cause      (trap_cause),
    .trap_addr       (trap_addr),
    .core_ready      (fe_ready)
  );

  // Chains are stitched in the layout flow
  assign scan_out = '0;

endmodule
