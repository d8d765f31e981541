// Shared sizes of the row-update engine.
package engine_pkg;

  // SIZING
  localparam int IN_FLIGHT = 8;                     // target rows tracked per lane
  localparam int LANES = 4;
  localparam int LOCAL_W = $clog2(IN_FLIGHT);
  localparam int INDEX_W = 2 + LOCAL_W;             // scoreboard index {lane, local}
  localparam int SB_ENTRIES = LANES * IN_FLIGHT;

  // FORMATS
  localparam int ROW_W = 20;
  localparam int LEN_W = 8;
  localparam int TAG_W = 4;
  localparam int SLOT_W = 2;
  localparam int COL_W = 16;
  localparam int VALUE_W = 32;
  localparam int ENTRY_W = COL_W + VALUE_W;
  localparam int BEAT_W = 256;
  localparam int ENTRIES_PER_BEAT = 5;
  localparam int MAX_LEN = 128;
  localparam int MAX_TARGETS = 12;
  localparam int TARGETS_PER_LANE = 3;

  // FLOW CONTROL
  localparam int OUT_CREDITS = 12;
  localparam int LOAD_CREDITS = 2;

  // A HOLD keeps its row from starting for this many cycles unless a CAPTURE
  // of the row ends it first. It covers a pivot lookup from the descriptor's
  // header to its CAPTURE at the lane.
  localparam int HOLD_CYCLES = 48;

  // ASSERTIONS
  // Every reset stays low for at least 4 edges of its clock, and a random start
  // passes at most 3 through the pivot's four reset registers.
  localparam int RESET_SEEN_EDGES = 4;

  // COMMAND CODES
  localparam logic [1:0] CMD_HEADER = 2'd0;
  localparam logic [1:0] CMD_TARGET = 2'd1;
  localparam logic [1:0] CMD_CAPTURE = 2'd2;
  localparam logic [1:0] CMD_HOLD = 2'd3;

  localparam logic [2:0] SB_LOOKUP = 3'd0;
  localparam logic [2:0] SB_RESERVE = 3'd1;
  localparam logic [2:0] SB_STATE = 3'd2;
  localparam logic [2:0] SB_RELEASE = 3'd3;
  localparam logic [2:0] SB_CLAIM = 3'd4;
  localparam logic [2:0] SB_BROADCAST = 3'd5;

  localparam logic [1:0] STATE_WAITING = 2'd0;
  localparam logic [1:0] STATE_RESIDENT = 2'd1;
  localparam logic [1:0] STATE_EMITTING = 2'd2;
  localparam logic [1:0] STATE_WRITING = 2'd3;

  localparam logic [1:0] ERROR_NONE = 2'd0;
  localparam logic [1:0] ERROR_LEAD = 2'd1;
  localparam logic [1:0] ERROR_PIVOT = 2'd2;
  localparam logic [1:0] ERROR_OVERFLOW = 2'd3;

endpackage
