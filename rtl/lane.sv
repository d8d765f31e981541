// Lane partition with its row store, load, merge, multiply-subtract and fill insertion.
module lane
  import engine_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic test_mode,
  input  logic [1:0] scan_in,
  output logic [1:0] scan_out,

  // COMMANDS
  input  logic cmd_valid,
  input  logic [1:0] cmd_op,
  input  logic [TAG_W-1:0] cmd_tag,
  input  logic [1:0] cmd_count,
  input  logic [SLOT_W-1:0] cmd_slot,
  input  logic [ROW_W-1:0] cmd_row,
  input  logic [LEN_W-1:0] cmd_len,
  input  logic [INDEX_W-1:0] cmd_index,
  input  logic cmd_aligned,
  input  logic cmd_credit,

  // LOAD BEATS
  input  logic load_valid,
  input  logic [BEAT_W-1:0] load_data,
  input  logic [SLOT_W-1:0] load_slot,
  input  logic load_last,
  output logic load_credit,

  // PIVOT BROADCAST
  input  logic pivot_valid,
  input  logic [ENTRY_W-1:0] pivot_entry,
  input  logic pivot_last,
  input  logic pivot_recip_valid,
  input  logic [VALUE_W-1:0] pivot_recip,
  input  logic pivot_error,

  // RESULTS
  output logic out_valid,
  output logic [ENTRY_W-1:0] out_entry,
  output logic out_eor,
  output logic [LEN_W-1:0] out_len,
  output logic [1:0] out_error,
  output logic [ROW_W-1:0] out_row,
  output logic [INDEX_W-1:0] out_index,
  output logic out_fwd,
  output logic out_first,
  output logic [TAG_W-1:0] out_tag,
  output logic out_capture_valid,
  output logic out_capture_ok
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

  localparam int OUTPUT_LATENCY = 5;              // compare register to out_
  localparam int ARITHMETIC_LATENCY = 4;

  assign scan_out = '0;

  // CONTEXT
  localparam int STORED_W = LEN_W - 1;
  localparam int BANKS = 4;

  logic fill_pair;
  logic [TARGETS_PER_LANE-1:0][STORED_W-1:0] fill_stored;
  logic target_lead_valid;
  logic [SLOT_W-1:0] target_lead_slot;
  logic [ENTRY_W-1:0] target_lead_entry;
  logic target_loaded_valid;
  logic [SLOT_W-1:0] target_loaded_slot;
  logic pivot_lead_valid;
  logic [COL_W-1:0] pivot_lead_column;
  logic pivot_done_valid;
  logic [STORED_W-1:0] pivot_stored;
  logic source_pair;
  logic [1:0] source_count;
  logic [TARGETS_PER_LANE-1:0] source_planned;
  logic [TARGETS_PER_LANE-1:0] source_captured;
  logic [TARGETS_PER_LANE-1:0] source_held;
  logic [TARGETS_PER_LANE-1:0][ROW_W-1:0] source_row;
  logic [TARGETS_PER_LANE-1:0][INDEX_W-1:0] source_index;
  logic [TARGETS_PER_LANE-1:0][VALUE_W-1:0] source_multiplier;
  logic [TARGETS_PER_LANE-1:0][1:0] source_error;
  logic [TARGETS_PER_LANE-1:0][STORED_W-1:0] source_target_stored;
  logic [TARGETS_PER_LANE-1:0] source_target_any;
  logic [TARGETS_PER_LANE-1:0] source_target_one;
  logic [STORED_W-1:0] source_pivot_stored;
  logic source_pivot_any;
  logic source_pivot_one;
  logic plan_take;
  logic [SLOT_W-1:0] plan_slot;
  logic read_fetch_idle;
  logic capture_valid;
  logic [ROW_W-1:0] capture_row;
  logic [TARGETS_PER_LANE-1:0] capture_slot_hit;
  logic capture_plan_hit;
  logic hold_valid;
  logic [TARGETS_PER_LANE-1:0] hold_slot_hit;
  logic [1:0] hold_bound;
  logic release_valid;

  lane_context u_context (
    .clk                  (clk),
    .rst_n                (rst_n),
    .test_mode            (test_mode),
    .cmd_valid            (cmd_valid),
    .cmd_op               (cmd_op),
    .cmd_tag              (cmd_tag),
    .cmd_count            (cmd_count),
    .cmd_slot             (cmd_slot),
    .cmd_row              (cmd_row),
    .cmd_len              (cmd_len),
    .cmd_index            (cmd_index),
    .out_tag              (out_tag),
    .out_capture_valid    (out_capture_valid),
    .out_capture_ok       (out_capture_ok),
    .pivot_recip_valid    (pivot_recip_valid),
    .pivot_recip          (pivot_recip),
    .pivot_error          (pivot_error),
    .fill_stored          (fill_stored),
    .target_lead_valid    (target_lead_valid),
    .target_lead_slot     (target_lead_slot),
    .target_lead_entry    (target_lead_entry),
    .target_loaded_valid  (target_loaded_valid),
    .target_loaded_slot   (target_loaded_slot),
    .pivot_lead_valid     (pivot_lead_valid),
    .pivot_lead_column    (pivot_lead_column),
    .pivot_done_valid     (pivot_done_valid),
    .pivot_stored         (pivot_stored),
    .fill_pair            (fill_pair),
    .source_pair          (source_pair),
    .source_count         (source_count),
    .source_planned       (source_planned),
    .source_captured      (source_captured),
    .source_held          (source_held),
    .source_row           (source_row),
    .source_index         (source_index),
    .source_multiplier    (source_multiplier),
    .source_error         (source_error),
    .source_target_stored (source_target_stored),
    .source_target_any    (source_target_any),
    .source_target_one    (source_target_one),
    .source_pivot_stored  (source_pivot_stored),
    .source_pivot_any     (source_pivot_any),
    .source_pivot_one     (source_pivot_one),
    .plan_take            (plan_take),
    .plan_slot            (plan_slot),
    .read_fetch_idle      (read_fetch_idle),
    .capture_valid        (capture_valid),
    .capture_row          (capture_row),
    .capture_slot_hit     (capture_slot_hit),
    .capture_plan_hit     (capture_plan_hit),
    .hold_valid           (hold_valid),
    .hold_slot_hit        (hold_slot_hit),
    .hold_bound           (hold_bound),
    .release_valid        (release_valid)
  );

  // LOAD
  logic [1:0] write_valid;
  logic [1:0][7:0] write_address;
  logic [1:0][ENTRY_W-1:0] write_entry;

  load u_load (
    .clk                 (clk),
    .rst_n               (rst_n),
    .test_mode           (test_mode),
    .load_valid          (load_valid),
    .load_data           (load_data),
    .load_slot           (load_slot),
    .load_last           (load_last),
    .load_credit         (load_credit),
    .pivot_valid         (pivot_valid),
    .pivot_entry         (pivot_entry),
    .pivot_last          (pivot_last),
    .target_stored       (fill_stored),
    .target_lead_valid   (target_lead_valid),
    .target_lead_slot    (target_lead_slot),
    .target_lead_entry   (target_lead_entry),
    .target_loaded_valid (target_loaded_valid),
    .target_loaded_slot  (target_loaded_slot),
    .pivot_lead_valid    (pivot_lead_valid),
    .pivot_lead_column   (pivot_lead_column),
    .pivot_done_valid    (pivot_done_valid),
    .pivot_stored        (pivot_stored),
    .write_valid         (write_valid),
    .write_address       (write_address),
    .write_entry         (write_entry)
  );

  // ROW STORE
  logic [BANKS-1:0] read_valid;
  logic [BANKS-1:0][7:0] read_address;
  logic [BANKS-1:0][ENTRY_W-1:0] read_entry;

  row_store u_row_store (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .fill_pair     (fill_pair),
    .write_valid   (write_valid),
    .write_address (write_address),
    .write_entry   (write_entry),
    .read_valid    (read_valid),
    .read_address  (read_address),
    .read_entry    (read_entry)
  );

  // MERGE
  logic step_entry;
  logic step_token;
  logic step_passthrough;
  logic [COL_W-1:0] step_column;
  logic [VALUE_W-1:0] step_addend;
  logic [VALUE_W-1:0] step_multiplier;
  logic [VALUE_W-1:0] step_multiplicand;
  logic [LEN_W-1:0] step_length;
  logic [1:0] step_error;
  logic [ROW_W-1:0] step_row;
  logic [INDEX_W-1:0] step_index;
  logic step_forward;
  logic step_first;

  merge u_merge (
    .clk                  (clk),
    .rst_n                (rst_n),
    .test_mode            (test_mode),
    .cmd_credit           (cmd_credit),
    .cmd_aligned          (cmd_aligned),
    .fill_pair            (fill_pair),
    .source_pair          (source_pair),
    .source_count         (source_count),
    .source_planned       (source_planned),
    .source_captured      (source_captured),
    .source_held          (source_held),
    .source_row           (source_row),
    .source_index         (source_index),
    .source_multiplier    (source_multiplier),
    .source_error         (source_error),
    .source_target_stored (source_target_stored),
    .source_target_any    (source_target_any),
    .source_target_one    (source_target_one),
    .source_pivot_stored  (source_pivot_stored),
    .source_pivot_any     (source_pivot_any),
    .source_pivot_one     (source_pivot_one),
    .plan_take            (plan_take),
    .plan_slot            (plan_slot),
    .read_fetch_idle      (read_fetch_idle),
    .capture_valid        (capture_valid),
    .capture_row          (capture_row),
    .capture_slot_hit     (capture_slot_hit),
    .capture_plan_hit     (capture_plan_hit),
    .hold_valid           (hold_valid),
    .hold_slot_hit        (hold_slot_hit),
    .hold_bound           (hold_bound),
    .release_valid        (release_valid),
    .read_valid           (read_valid),
    .read_address         (read_address),
    .read_entry           (read_entry),
    .step_entry           (step_entry),
    .step_token           (step_token),
    .step_passthrough     (step_passthrough),
    .step_column          (step_column),
    .step_addend          (step_addend),
    .step_multiplier      (step_multiplier),
    .step_multiplicand    (step_multiplicand),
    .step_length          (step_length),
    .step_error           (step_error),
    .step_row             (step_row),
    .step_index           (step_index),
    .step_forward         (step_forward),
    .step_first           (step_first)
  );

  // ARITHMETIC
  logic arithmetic_valid;
  logic [VALUE_W-1:0] result;

  multiply_subtract u_multiply_subtract (
    .clk          (clk),
    .in_valid     (step_entry && !step_passthrough),
    .addend       (step_addend),
    .multiplier   (step_multiplier),
    .multiplicand (step_multiplicand),
    .out_valid    (arithmetic_valid),
    .result       (result)
  );

  // FILL INSERTION AND OUTPUT PORT
  fill_insert u_fill_insert (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .step_entry       (step_entry),
    .step_token       (step_token),
    .step_passthrough (step_passthrough),
    .step_column      (step_column),
    .step_addend      (step_addend),
    .step_length      (step_length),
    .step_error       (step_error),
    .step_row         (step_row),
    .step_index       (step_index),
    .step_forward     (step_forward),
    .step_first       (step_first),
    .result           (result),
    .out_valid        (out_valid),
    .out_entry        (out_entry),
    .out_eor          (out_eor),
    .out_len          (out_len),
    .out_error        (out_error),
    .out_row          (out_row),
    .out_index        (out_index),
    .out_fwd          (out_fwd),
    .out_first        (out_first)
  );

  // LATENCY CHECKS
  // Every decision of the compare register reaches out_ exactly OUTPUT_LATENCY
  // cycles later, which the forwarding loop of captured rows depends on.
  entry_latency: assert property (@(posedge clk) disable iff (!rst_n | !reset_seen)
    out_valid == $past(step_entry, OUTPUT_LATENCY))
    else $error("lane: result entry not OUTPUT_LATENCY cycles after its decision");

  token_latency: assert property (@(posedge clk) disable iff (!rst_n | !reset_seen)
    out_eor == $past(step_token, OUTPUT_LATENCY))
    else $error("lane: end-of-row token not OUTPUT_LATENCY cycles after its decision");

  forward_latency: assert property (@(posedge clk) disable iff (!rst_n | !reset_seen)
    $past(step_forward && (step_entry || step_token), OUTPUT_LATENCY)
    |-> out_fwd && out_row == $past(step_row, OUTPUT_LATENCY)
        && (!out_valid || out_entry[ENTRY_W-1:VALUE_W] == $past(step_column, OUTPUT_LATENCY)))
    else $error("lane: captured row output not OUTPUT_LATENCY cycles after its decision");

  arithmetic_latency: assert property (@(posedge clk) disable iff (!rst_n | !reset_seen)
    arithmetic_valid == $past(step_entry && !step_passthrough, ARITHMETIC_LATENCY))
    else $error("lane: multiply-subtract result not ARITHMETIC_LATENCY cycles after its operands");

endmodule
