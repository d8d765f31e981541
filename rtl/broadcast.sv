// Pivot broadcast to the four lanes, one entry per cycle and the reciprocal after.
module broadcast
  import engine_pkg::*;
#(
  localparam int ADDRESS_W = $clog2(MAX_LEN)
)
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_mode,

  // stored broadcast command
  input  logic                      start_command,
  input  logic                      start_buffer,

  // direct entries from the fill port register
  input  logic                      direct_valid,
  input  logic [ENTRY_W-1:0]        direct_entry,
  input  logic                      direct_last,
  input  logic                      direct_buffer,

  // staging
  output logic                      read_enable,
  output logic [ADDRESS_W-1:0]      read_address,
  input  logic [ENTRY_W-1:0]        read_data,
  input  logic [1:0][ADDRESS_W-1:0] last_index,
  input  logic [1:0]                filling,
  input  logic [1:0]                recip_ready,
  input  logic [1:0][VALUE_W-1:0]   recip_value,
  input  logic [1:0]                recip_fault,
  output logic                      active,
  output logic                      active_buffer,
  output logic                      done,

  // lanes
  output logic                      pivot_valid,
  output logic [ENTRY_W-1:0]        pivot_entry,
  output logic                      pivot_last,
  output logic                      pivot_recip_valid,
  output logic [VALUE_W-1:0]        pivot_recip,
  output logic                      pivot_error,
  output logic                      pivot_error_event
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

  // STORED READS
  // A broadcast may start while its buffer still fills. While it does, the
  // last index is the next entry to be written, and reads wait there.
  logic                 reading;
  logic [ADDRESS_W-1:0] read_index;
  logic                 read_ready;
  logic                 read_final;
  logic                 data_pending;
  logic                 data_last;

  assign read_ready = !filling[active_buffer] | (read_index != last_index[active_buffer]);
  assign read_enable = reading & read_ready;
  assign read_address = read_index;
  assign read_final = !filling[active_buffer] & (read_index == last_index[active_buffer]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading <= 1'b0;
      data_pending <= 1'b0;
    end else begin
      reading <= start_command | (reading & !read_final);
      data_pending <= reading & read_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (start_command) begin
      read_index <= '0;
    end else if (reading & read_ready) begin
      read_index <= read_index + 1'b1;
    end
    data_last <= read_final;
  end

  // BROADCAST STATE
  // A broadcast lasts from its start or first direct entry until its
  // reciprocal has been sent, and only then gives back its claim.
  logic entry_load;
  logic entry_last;
  logic entries_done;
  logic recip_send;

  assign entry_load = data_pending | direct_valid;
  assign entry_last = direct_valid ? direct_last : data_last;
  assign recip_send = active & entries_done & recip_ready[active_buffer];
  assign done = recip_send;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      entries_done <= 1'b0;
    end else begin
      active <= start_command | direct_valid | (active & !recip_send);
      entries_done <= (entries_done & !recip_send) | (entry_load & entry_last);
    end
  end

  always_ff @(posedge clk) begin
    if (start_command) begin
      active_buffer <= start_buffer;
    end else if (direct_valid) begin
      active_buffer <= direct_buffer;
    end
  end

  // BROADCAST REGISTER
  // Register 8 of the forwarding loop: a direct entry arrives here in the
  // cycle after the fill port register took it.
  logic entry_clk;

  clock_gate u_entry_gate (
    .clk       (clk),
    .enable    (entry_load),
    .test_mode (test_mode),
    .gated_clk (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    pivot_entry <= direct_valid ? direct_entry : read_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pivot_valid <= 1'b0;
      pivot_last <= 1'b0;
    end else begin
      pivot_valid <= entry_load;
      pivot_last <= entry_load & entry_last;
    end
  end

  // RECIPROCAL
  logic recip_clk;

  clock_gate u_recip_gate (
    .clk       (clk),
    .enable    (recip_send),
    .test_mode (test_mode),
    .gated_clk (recip_clk)
  );

  always_ff @(posedge recip_clk) begin
    pivot_recip <= recip_value[active_buffer];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pivot_recip_valid <= 1'b0;
      pivot_error <= 1'b0;
      pivot_error_event <= 1'b0;
    end else begin
      pivot_recip_valid <= recip_send;
      pivot_error_event <= recip_send & recip_fault[active_buffer];
      if (recip_send) begin
        pivot_error <= recip_fault[active_buffer];
      end
    end
  end

  // PROTOCOL CHECKS
  start_when_idle: assert property (@(posedge clk) disable iff (!rst_n | !reset_seen)
    start_command |-> !active & !direct_valid)
    else $error("broadcast: BROADCAST while a broadcast is busy");

  direct_when_free: assert property (@(posedge clk) disable iff (!rst_n | !reset_seen)
    direct_valid & active |-> !entries_done & !reading & !data_pending & (direct_buffer == active_buffer))
    else $error("broadcast: direct entry during another broadcast");

endmodule
