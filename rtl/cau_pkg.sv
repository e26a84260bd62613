// Checkpoint and alias unit constants

package cau_pkg;

  // Memory operation
  localparam int ADDR_W = 45;
  localparam int MASK_W = 8;
  localparam int DATA_W = 64;

  // Alias table
  localparam int TAG_W = 29;
  localparam int SET_W = 5;
  localparam int NUM_SETS = 32;
  localparam int NUM_WAYS = 8;
  localparam int WAY_W = 3;
  localparam int ENTRY_W = 46;

  // Lookup candidates: the 8 ways of the set, then the ops one and two stages ahead
  localparam int NUM_CAND = 10;
  localparam int CAND_AHEAD_1 = 8;
  localparam int CAND_AHEAD_2 = 9;

  // Store buffer
  localparam int SLOT_W = 8;
  localparam int NUM_SLOTS = 256;
  localparam int PTR_W = 9;
  localparam int BANK_ADDR_W = 7;
  localparam int ADDR_WORD_W = 64;

  // Cycles from the L1 handshake to the release of a drained store
  localparam int RELEASE_DELAY = 5;

  // Trap causes on fe_trap_cause
  localparam logic [2:0] CAUSE_NONE = 3'd0;
  localparam logic [2:0] CAUSE_ALIAS = 3'd1;
  localparam logic [2:0] CAUSE_PARTIAL = 3'd2;
  localparam logic [2:0] CAUSE_SET_FULL = 3'd3;
  localparam logic [2:0] CAUSE_BUFFER_FULL = 3'd4;
  localparam logic [2:0] CAUSE_QUIESCE = 3'd5;
  localparam logic [2:0] CAUSE_FALSE_MATCH = 3'd6;

endpackage
