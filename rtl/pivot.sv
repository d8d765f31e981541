// Pivot partition: scoreboard, staging buffers, reciprocal, forwarding and broadcast.
module pivot
  import engine_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               test_mode,
  input  logic [1:0]         scan_in,
  output logic [1:0]         scan_out,

  // fill port
  input  logic               fill_valid,
  input  logic [ENTRY_W-1:0] fill_entry,
  input  logic               fill_last,
  input  logic               fill_empty,
  input  logic               fill_buffer,
  input  logic               fill_direct,

  // scoreboard and staging commands
  input  logic               sb_valid,
  input  logic [2:0]         sb_op,
  input  logic [ROW_W-1:0]   sb_row,
  input  logic [INDEX_W-1:0] sb_index,
  input  logic [1:0]         sb_state,
  input  logic               sb_buffer,

  output logic               sb_resp_valid,
  output logic               sb_resp_hit,
  output logic [INDEX_W-1:0] sb_resp_index,
  output logic [1:0]         sb_resp_state,
  output logic [1:0]         sb_buffer_free,
  output logic               sb_bcast_busy,

  // pivot broadcast to the lanes
  output logic               pivot_valid,
  output logic [ENTRY_W-1:0] pivot_entry,
  output logic               pivot_last,
  output logic               pivot_recip_valid,
  output logic [VALUE_W-1:0] pivot_recip,
  output logic               pivot_error,
  output logic               pivot_error_event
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

  localparam int ADDRESS_W = $clog2(MAX_LEN);

  // RESET PORT REGISTER
  logic partition_rst_n;

  always_ff @(posedge clk) begin
    partition_rst_n <= rst_n;
  end

  // COMMAND PORT REGISTER
  logic               command_valid;
  logic [2:0]         command_op;
  logic [ROW_W-1:0]   command_row;
  logic [INDEX_W-1:0] command_index;
  logic [1:0]         command_state;
  logic               command_buffer;

  always_ff @(posedge clk) begin
    if (!partition_rst_n) begin
      command_valid <= 1'b0;
    end else begin
      command_valid <= sb_valid;
    end
  end

  always_ff @(posedge clk) begin
    command_op <= sb_op;
    command_row <= sb_row;
    command_index <= sb_index;
    command_state <= sb_state;
    command_buffer <= sb_buffer;
  end

  // COMMAND DECODE
  logic lookup_command;
  logic reserve_command;
  logic state_command;
  logic release_command;
  logic claim_command;
  logic broadcast_command;

  assign lookup_command = command_valid & (command_op == SB_LOOKUP);
  assign reserve_command = command_valid & (command_op == SB_RESERVE);
  assign state_command = command_valid & (command_op == SB_STATE);
  assign release_command = command_valid & (command_op == SB_RELEASE);
  assign claim_command = command_valid & (command_op == SB_CLAIM);
  assign broadcast_command = command_valid & (command_op == SB_BROADCAST);

  // SCOREBOARD
  scoreboard u_scoreboard (
    .clk             (clk),
    .rst_n           (partition_rst_n),
    .test_mode       (test_mode),
    .lookup_command  (lookup_command),
    .reserve_command (reserve_command),
    .state_command   (state_command),
    .release_command (release_command),
    .command_row     (command_row),
    .command_index   (command_index),
    .command_state   (command_state),
    .response_valid  (sb_resp_valid),
    .response_hit    (sb_resp_hit),
    .response_index  (sb_resp_index),
    .response_state  (sb_resp_state)
  );

  // FILL PORT
  logic               entry_valid;
  logic [ENTRY_W-1:0] entry;
  logic               entry_last;
  logic               entry_empty;
  logic               entry_buffer;
  logic               direct_valid;

  forward u_forward (
    .clk          (clk),
    .rst_n        (partition_rst_n),
    .fill_valid   (fill_valid),
    .fill_entry   (fill_entry),
    .fill_last    (fill_last),
    .fill_empty   (fill_empty),
    .fill_buffer  (fill_buffer),
    .fill_direct  (fill_direct),
    .entry_valid  (entry_valid),
    .entry        (entry),
    .entry_last   (entry_last),
    .empty        (entry_empty),
    .buffer       (entry_buffer),
    .direct_valid (direct_valid)
  );

  // STAGING BUFFERS
  logic                      fill_final;
  logic                      recip_request;
  logic [VALUE_W-1:0]        recip_operand;
  logic                      recip_done;
  logic [VALUE_W-1:0]        recip_result;
  logic                      recip_error;
  logic                      read_enable;
  logic [ADDRESS_W-1:0]      read_address;
  logic [ENTRY_W-1:0]        read_data;
  logic [1:0][ADDRESS_W-1:0] last_index;
  logic [1:0]                filling;
  logic [1:0]                recip_ready;
  logic [1:0][VALUE_W-1:0]   recip_value;
  logic [1:0]                recip_fault;
  logic                      broadcast_active;
  logic                      broadcast_buffer;
  logic                      broadcast_done;

  staging u_staging (
    .clk              (clk),
    .rst_n            (partition_rst_n),
    .test_mode        (test_mode),
    .claim_command    (claim_command),
    .claim_buffer     (command_buffer),
    .fill_entry_valid (entry_valid),
    .fill_entry       (entry),
    .fill_last        (entry_last),
    .fill_empty       (entry_empty),
    .fill_buffer      (entry_buffer),
    .fill_final       (fill_final),
    .recip_request    (recip_request),
    .recip_operand    (recip_operand),
    .recip_done       (recip_done),
    .recip_result     (recip_result),
    .recip_error      (recip_error),
    .read_enable      (read_enable),
    .read_buffer      (broadcast_buffer),
    .read_address     (read_address),
    .read_data        (read_data),
    .last_index       (last_index),
    .filling          (filling),
    .recip_ready      (recip_ready),
    .recip_value      (recip_value),
    .recip_fault      (recip_fault),
    .broadcast_active (broadcast_active),
    .broadcast_buffer (broadcast_buffer),
    .broadcast_done   (broadcast_done),
    .buffer_free      (sb_buffer_free)
  );

  // RECIPROCAL
  reciprocal u_reciprocal (
    .clk       (clk),
    .rst_n     (partition_rst_n),
    .in_valid  (recip_request),
    .operand   (recip_operand),
    .out_valid (recip_done),
    .result    (recip_result),
    .error     (recip_error)
  );

  // BROADCAST
  broadcast u_broadcast (
    .clk               (clk),
    .rst_n             (partition_rst_n),
    .test_mode         (test_mode),
    .start_command     (broadcast_command),
    .start_buffer      (command_buffer),
    .direct_valid      (direct_valid),
    .direct_entry      (entry),
    .direct_last       (fill_final),
    .direct_buffer     (entry_buffer),
    .read_enable       (read_enable),
    .read_address      (read_address),
    .read_data         (read_data),
    .last_index        (last_index),
    .filling           (filling),
    .recip_ready       (recip_ready),
    .recip_value       (recip_value),
    .recip_fault       (recip_fault),
    .active            (broadcast_active),
    .active_buffer     (broadcast_buffer),
    .done              (broadcast_done),
    .pivot_valid       (pivot_valid),
    .pivot_entry       (pivot_entry),
    .pivot_last        (pivot_last),
    .pivot_recip_valid (pivot_recip_valid),
    .pivot_recip       (pivot_recip),
    .pivot_error       (pivot_error),
    .pivot_error_event (pivot_error_event)
  );

  assign sb_bcast_busy = broadcast_active;

  // SCAN
  // The chains are stitched after synthesis.
  assign scan_out = '0;

  // FORWARDING LATENCY CHECK
  direct_latency: assert property (@(posedge clk) disable iff (!rst_n | !reset_seen)
    direct_valid |=> pivot_valid & (pivot_entry == $past(entry)))
    else $error("pivot: direct entry not in the broadcast register one cycle after the fill port register");

endmodule
