// Scoreboard of target rows in flight, searched by row id in two stages.
module scoreboard
  import engine_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,

  // commands from the port register
  input  logic               lookup_command,
  input  logic               reserve_command,
  input  logic               state_command,
  input  logic               release_command,
  input  logic [ROW_W-1:0]   command_row,
  input  logic [INDEX_W-1:0] command_index,
  input  logic [1:0]         command_state,

  // lookup answer
  output logic               response_valid,
  output logic               response_hit,
  output logic [INDEX_W-1:0] response_index,
  output logic [1:0]         response_state
);

  // Assertions are judged once this module's reset has been low for
  // RESET_SEEN_EDGES edges in a row. From a random start the synchronizer and
  // partition registers can pass a reset pulse of up to three edges before the
  // port's own reset arrives, too short to clear the pipelines. No logic reads
  // reset_seen, so synthesis removes it.
  logic [2:0] reset_edges = '0;
  logic       reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    reset_edges <= rst_n ? 3'd0 : reset_edges + 3'(reset_edges < 3'(RESET_SEEN_EDGES));
    reset_seen <= reset_seen | (!rst_n & (reset_edges == 3'(RESET_SEEN_EDGES - 1)));
  end

  // ENTRIES
  // Entry lane * IN_FLIGHT + local answers to index {lane, local}, which
  // leaves gaps in the index space when IN_FLIGHT is not a power of two.
  logic [INDEX_W-1:0]    entry_code [SB_ENTRIES];
  logic [SB_ENTRIES-1:0] entry_valid;
  logic [SB_ENTRIES-1:0] entry_selected;
  logic [1:0]            entry_state [SB_ENTRIES];
  logic [SB_ENTRIES-1:0] entry_match;

  for (genvar i = 0; i < SB_ENTRIES; i++) begin : g_entry
    logic             selected;
    logic             row_load;
    logic             row_clk;
    logic [ROW_W-1:0] row;

    assign entry_code[i] = {2'(i / IN_FLIGHT), LOCAL_W'(i % IN_FLIGHT)};
    assign selected = command_index == entry_code[i];
    assign entry_selected[i] = selected;
    assign row_load = reserve_command & selected;

    // row id gate
    clock_gate u_row_gate (
      .clk       (clk),
      .enable    (row_load),
      .test_mode (test_mode),
      .gated_clk (row_clk)
    );

    always_ff @(posedge row_clk) begin
      row <= command_row;
    end

    assign entry_match[i] = entry_valid[i] & (row == command_row);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_valid[i] <= 1'b0;
      end else if (row_load) begin
        entry_valid[i] <= 1'b1;
      end else if (release_command & selected) begin
        entry_valid[i] <= 1'b0;
      end
    end

    // The state is not reset because entry_valid qualifies it everywhere.
    always_ff @(posedge clk) begin
      if (row_load) begin
        entry_state[i] <= STATE_WAITING;
      end else if (state_command & selected) begin
        entry_state[i] <= command_state;
      end
    end
  end

  // SEARCH STAGE
  // Every earlier command has been written by the time the lookup sits in the
  // port register, and the state read in the next stage cannot have changed
  // since, because the lookup itself occupied the command slot in between.
  logic                  search_valid;
  logic [SB_ENTRIES-1:0] match;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      search_valid <= 1'b0;
    end else begin
      search_valid <= lookup_command;
    end
  end

  always_ff @(posedge clk) begin
    match <= entry_match;
  end

  // ENCODE STAGE
  logic [INDEX_W-1:0] match_index;
  logic [1:0]         match_state;

  always_comb begin
    match_index = '0;
    match_state = '0;
    for (int i = 0; i < SB_ENTRIES; i++) begin
      if (match[i]) begin
        match_index = match_index | entry_code[i];
        match_state = match_state | entry_state[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= search_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_hit <= 1'b0;
      response_state <= '0;
    end else begin
      response_hit <= |match;
      response_state <= match_state;
    end
  end

  always_ff @(posedge clk) begin
    response_index <= match_index;
  end

  // PROTOCOL CHECKS
  single_match: assert property (@(posedge clk) disable iff (!rst_n | !reset_seen)
    search_valid |-> $onehot0(match))
    else $error("scoreboard: a row is held by two entries");

  reserve_free_entry: assert property (@(posedge clk) disable iff (!rst_n | !reset_seen)
    reserve_command |-> !(|(entry_valid & entry_selected)))
    else $error("scoreboard: RESERVE of an entry in use");

endmodule
