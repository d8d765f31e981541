// Beat buffer and pivot port that write rows into the fill pair of the row store.
module load
  import engine_pkg::*;
#(
  localparam int STORED_W = LEN_W - 1             // stored entries of a row, length - 1
)
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,

  // LOAD PORT
  input  logic load_valid,
  input  logic [BEAT_W-1:0] load_data,
  input  logic [SLOT_W-1:0] load_slot,
  input  logic load_last,
  output logic load_credit,

  // PIVOT PORT
  input  logic pivot_valid,
  input  logic [ENTRY_W-1:0] pivot_entry,
  input  logic pivot_last,

  // FILL PAIR CONTEXT
  input  logic [TARGETS_PER_LANE-1:0][STORED_W-1:0] target_stored,
  output logic target_lead_valid,
  output logic [SLOT_W-1:0] target_lead_slot,
  output logic [ENTRY_W-1:0] target_lead_entry,
  output logic target_loaded_valid,
  output logic [SLOT_W-1:0] target_loaded_slot,
  output logic pivot_lead_valid,
  output logic [COL_W-1:0] pivot_lead_column,
  output logic pivot_done_valid,
  output logic [STORED_W-1:0] pivot_stored,

  // BANK WRITES BY ENTRY PARITY
  output logic [1:0] write_valid,
  output logic [1:0][7:0] write_address,
  output logic [1:0][ENTRY_W-1:0] write_entry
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

  localparam int BEAT_ENTRIES_W = ENTRIES_PER_BEAT * ENTRY_W;
  localparam int POSITION_W = 3;

  // LOAD PORT REGISTER
  logic port_valid;
  logic [BEAT_ENTRIES_W-1:0] port_data;
  logic [SLOT_W-1:0] port_slot;
  logic port_last;
  logic port_clk;

  clock_gate u_port_gate (
    .clk       (clk),
    .enable    (load_valid),
    .test_mode (test_mode),
    .gated_clk (port_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= load_valid;
    end
  end

  always_ff @(posedge port_clk) begin
    port_data <= load_data[BEAT_ENTRIES_W-1:0];
    port_slot <= load_slot;
    port_last <= load_last;
  end

  // ROW POSITION OF THE ARRIVING BEAT
  logic [STORED_W-1:0] arrival_base;             // row index of the beat's first entry

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrival_base <= '0;
    end else if (port_valid) begin
      if (port_last) begin
        arrival_base <= '0;
      end else begin
        arrival_base <= arrival_base + STORED_W'(ENTRIES_PER_BEAT);
      end
    end
  end

  // Entries past the row length carry no data, and the leading entry goes to the
  // slot context instead of the banks.
  logic [ENTRIES_PER_BEAT-1:0] arrival_pending;
  logic [STORED_W-1:0] arrival_stored;

  assign arrival_stored = target_stored[port_slot];

  always_comb begin
    for (int p = 0; p < ENTRIES_PER_BEAT; p++) begin
      arrival_pending[p] = ({1'b0, arrival_base} + LEN_W'(p)) <= {1'b0, arrival_stored};
    end
    if (arrival_base == '0) begin
      arrival_pending[0] = 1'b0;
    end
  end

  assign target_lead_valid = port_valid && arrival_base == '0;
  assign target_lead_slot = port_slot;
  assign target_lead_entry = port_data[ENTRY_W-1:0];

  // BEAT BUFFER
  logic [1:0] buffer_valid;
  logic buffer_head;
  logic [1:0][BEAT_ENTRIES_W-1:0] buffer_data;
  logic [1:0][SLOT_W-1:0] buffer_slot;
  logic [1:0][STORED_W-1:0] buffer_base;
  logic [1:0] buffer_last;
  logic [1:0][ENTRIES_PER_BEAT-1:0] buffer_pending;
  logic buffer_tail;
  logic [1:0] buffer_fill;
  logic [1:0] buffer_clk;

  assign buffer_tail = buffer_valid[buffer_head] ? !buffer_head : buffer_head;

  for (genvar k = 0; k < 2; k++) begin : g_buffer
    assign buffer_fill[k] = port_valid && buffer_tail == 1'(k);

    clock_gate u_gate (
      .clk       (clk),
      .enable    (buffer_fill[k]),
      .test_mode (test_mode),
      .gated_clk (buffer_clk[k])
    );

    logic [BEAT_ENTRIES_W-1:0] data;
    logic [SLOT_W-1:0] slot;
    logic [STORED_W-1:0] base;
    logic last;

    always_ff @(posedge buffer_clk[k]) begin
      data <= port_data;
      slot <= port_slot;
      base <= arrival_base;
      last <= port_last;
    end

    assign buffer_data[k] = data;
    assign buffer_slot[k] = slot;
    assign buffer_base[k] = base;
    assign buffer_last[k] = last;
  end

  // PIVOT PORT REGISTER
  logic pivot_port_valid;
  logic [ENTRY_W-1:0] pivot_port_entry;
  logic pivot_port_last;
  logic [STORED_W-1:0] pivot_index;               // row index of the registered entry

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pivot_port_valid <= 1'b0;
      pivot_index <= '0;
    end else begin
      pivot_port_valid <= pivot_valid;
      if (pivot_port_valid) begin
        if (pivot_port_last) begin
          pivot_index <= '0;
        end else begin
          pivot_index <= pivot_index + 1'b1;
        end
      end
    end
  end

  // The entry and its last flag are taken in every cycle, without a clock
  // gate: every use is qualified by pivot_port_valid. A gate enabled by
  // pivot_valid would take the port's input straight to its latch, which the
  // clock tree reaches about 100 ps ahead of the port registers that the
  // port's budget counts from (setup -2.5 ps at SS, r21).
  always_ff @(posedge clk) begin
    pivot_port_entry <= pivot_entry;
    pivot_port_last <= pivot_last;
  end

  assign pivot_lead_valid = pivot_port_valid && pivot_index == '0;
  assign pivot_lead_column = pivot_port_entry[ENTRY_W-1:VALUE_W];
  assign pivot_done_valid = pivot_port_valid && pivot_port_last;
  assign pivot_stored = pivot_index;

  // WRITE SELECTION
  // Each bank takes the first pending entry of its parity, from the head beat,
  // then the second beat, then the beat in the port register, which starts
  // writing before it reaches the buffer. Pivot entries have priority on their
  // bank. The pivot slot is stored one position up (row entry i at position i,
  // not i - 1), so a pass starts its pivot and target reads on different banks.
  localparam int SOURCES = 3;                     // buffer beats 0 and 1, port beat
  localparam int PORT = 2;

  logic [1:0] pivot_write;
  logic [SOURCES-1:0] source_valid;
  logic [SOURCES-1:0][ENTRIES_PER_BEAT-1:0] source_pending;
  logic [SOURCES-1:0][STORED_W-1:0] source_base;
  logic [SOURCES-1:0][SLOT_W-1:0] source_slot;
  logic [SOURCES-1:0][BEAT_ENTRIES_W-1:0] source_data;
  logic [SOURCES-1:0][1:0][ENTRIES_PER_BEAT-1:0] candidate;  // [source][parity]
  logic [SOURCES-1:0][1:0] candidate_any;
  logic [SOURCES-1:0][1:0][POSITION_W-1:0] candidate_position;
  logic [1:0] load_write;
  logic [1:0][1:0] load_source;
  logic [1:0][POSITION_W-1:0] load_position;
  logic [SOURCES-1:0][1:0][ENTRIES_PER_BEAT-1:0] clear;      // [source][parity]

  assign pivot_write[0] = pivot_port_valid && pivot_index != '0 && !pivot_index[0];
  assign pivot_write[1] = pivot_port_valid && pivot_index != '0 && pivot_index[0];

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      source_valid[k] = buffer_valid[k];
      source_pending[k] = buffer_pending[k];
      source_base[k] = buffer_base[k];
      source_slot[k] = buffer_slot[k];
      source_data[k] = buffer_data[k];
    end
    source_valid[PORT] = port_valid;
    source_pending[PORT] = arrival_pending;
    source_base[PORT] = arrival_base;
    source_slot[PORT] = port_slot;
    source_data[PORT] = port_data;
  end

  always_comb begin
    for (int k = 0; k < SOURCES; k++) begin
      for (int e = 0; e < 2; e++) begin
        for (int p = 0; p < ENTRIES_PER_BEAT; p++) begin
          // stored index base + p - 1 has parity base[0] ^ p[0] ^ 1
          candidate[k][e][p] = source_valid[k] && source_pending[k][p]
                               && ((source_base[k][0] ^ 1'(p) ^ 1'b1) == 1'(e));
        end
        candidate_any[k][e] = |candidate[k][e];
        candidate_position[k][e] = '0;
        for (int p = ENTRIES_PER_BEAT - 1; p >= 0; p--) begin
          if (candidate[k][e][p]) begin
            candidate_position[k][e] = POSITION_W'(p);
          end
        end
      end
    end
  end

  always_comb begin
    clear = '0;
    for (int e = 0; e < 2; e++) begin
      if (candidate_any[buffer_head][e]) begin
        load_source[e] = 2'(buffer_head);
      end else if (candidate_any[!buffer_head][e]) begin
        load_source[e] = 2'(!buffer_head);
      end else begin
        load_source[e] = 2'(PORT);
      end
      load_write[e] = !pivot_write[e] && candidate_any[load_source[e]][e];
      load_position[e] = candidate_position[load_source[e]][e];
      if (load_write[e]) begin
        clear[load_source[e]][e][load_position[e]] = 1'b1;
      end
    end
  end

  for (genvar e = 0; e < 2; e++) begin : g_write
    logic [STORED_W-1:0] load_stored;

    assign load_stored = source_base[load_source[e]] + STORED_W'(load_position[e]) - 1'b1;

    assign write_valid[e] = pivot_write[e] || load_write[e];
    assign write_address[e] = pivot_write[e]
                              ? {2'd0, pivot_index[STORED_W-1:1]}
                              : {source_slot[load_source[e]] + 2'd1, load_stored[STORED_W-1:1]};
    assign write_entry[e] = pivot_write[e]
                            ? pivot_port_entry
                            : source_data[load_source[e]][load_position[e]*ENTRY_W +: ENTRY_W];
  end

  // BUFFER RELEASE
  // Only the head is released, one beat per cycle. Its credit goes back as soon
  // as at most one entry of each parity is left, because those are written
  // within two cycles even when pivot entries take every other cycle of a
  // bank, and the earliest beat that the credit can bring reaches the buffer
  // after that.
  logic [SOURCES-1:0][ENTRIES_PER_BEAT-1:0] pending_left;
  logic [1:0][ENTRIES_PER_BEAT-1:0] head_parity;  // [parity] entries left in the head
  logic head_release;
  logic head_nearly_done;
  logic [1:0] credited;
  logic early_credit;

  always_comb begin
    for (int k = 0; k < SOURCES; k++) begin
      pending_left[k] = source_pending[k] & ~(clear[k][0] | clear[k][1]);
    end
    for (int e = 0; e < 2; e++) begin
      for (int p = 0; p < ENTRIES_PER_BEAT; p++) begin
        head_parity[e][p] = pending_left[buffer_head][p]
                            && ((buffer_base[buffer_head][0] ^ 1'(p) ^ 1'b1) == 1'(e));
      end
    end
  end

  assign head_release = buffer_valid[buffer_head] && pending_left[buffer_head] == '0;
  assign head_nearly_done = (head_parity[0] & (head_parity[0] - 1'b1)) == '0
                            && (head_parity[1] & (head_parity[1] - 1'b1)) == '0;
  assign early_credit = buffer_valid[buffer_head] && !credited[buffer_head] && head_nearly_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_valid <= '0;
      buffer_head <= 1'b0;
      buffer_pending <= '0;
      credited <= '0;
      load_credit <= 1'b0;
    end else begin
      for (int k = 0; k < 2; k++) begin
        if (buffer_fill[k]) begin
          buffer_valid[k] <= 1'b1;
          buffer_pending[k] <= pending_left[PORT];
          credited[k] <= 1'b0;
        end else if (head_release && buffer_head == 1'(k)) begin
          buffer_valid[k] <= 1'b0;
          buffer_pending[k] <= '0;
        end else begin
          buffer_pending[k] <= pending_left[k];
          if (early_credit && buffer_head == 1'(k)) begin
            credited[k] <= 1'b1;
          end
        end
      end
      if (head_release) begin
        buffer_head <= !buffer_head;
      end
      load_credit <= early_credit;
    end
  end

  assign target_loaded_valid = head_release && buffer_last[buffer_head];
  assign target_loaded_slot = buffer_slot[buffer_head];

  // PROTOCOL CHECKS
  // A credit goes back only when its slot will be free before the earliest beat
  // that it can bring, so an arriving beat always finds room.
  beat_room: assert property (@(posedge clk) disable iff (!rst_n | !reset_seen)
    port_valid |-> !(buffer_valid[0] && buffer_valid[1]))
    else $error("load: beat arrives with both beat buffers full");

endmodule
