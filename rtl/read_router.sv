// Read data routing of beats to the lanes by load credits and of pivot beats to the fill port.
module read_router
  import engine_pkg::*;
#(
  localparam int CHUNKS = 32,                     // covers the read latency at one beat per cycle
  localparam int POINTER_W = $clog2(CHUNKS),
  localparam int DATA_W = ENTRIES_PER_BEAT * ENTRY_W
)
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_mode,

  // chunk descriptions, in request order
  output logic                   chunk_space,
  input  logic                   chunk_push,
  input  logic [2:0]             chunk_dest,
  input  logic                   chunk_two,
  input  logic [SLOT_W-1:0]      chunk_slot,
  input  logic [LOCAL_W-1:0]     chunk_local,
  input  logic                   chunk_row_last,
  input  logic [2:0]             chunk_last_entries,
  input  logic                   chunk_buffer,

  // read data port
  input  logic                   row_rdata_valid,
  output logic                   row_rdata_ready,
  input  logic [BEAT_W-1:0]      row_rdata_data,
  input  logic                   row_rdata_last,

  // lane loads
  output logic [LANES-1:0]       load_valid,
  output logic [BEAT_W-1:0]      load_data,
  output logic [SLOT_W-1:0]      load_slot,
  output logic                   load_last,
  input  logic [LANES-1:0]       load_credit,
  input  logic [(1 << INDEX_W)-1:0] commanded,   // TARGET command sent, by scoreboard index

  // last beat of a target loaded
  output logic                   resident_valid,
  output logic [1:0]             resident_lane,
  output logic [LOCAL_W-1:0]     resident_local,

  // pivot entries from memory
  output logic                   memory_valid,
  output logic [ENTRY_W-1:0]     memory_entry,
  output logic                   memory_last,
  output logic                   memory_buffer,
  output logic                   memory_fill_done,
  input  logic                   memory_hold,
  output logic                   pivot_beat_done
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

  localparam logic [2:0] DEST_PIVOT = 3'(LANES);
  localparam int CHUNK_W = 3 + 1 + SLOT_W + LOCAL_W + 1 + 3 + 1;

  // CHUNK QUEUE
  typedef struct packed {
    logic [2:0]         dest;
    logic               two;
    logic [SLOT_W-1:0]  slot;
    logic [LOCAL_W-1:0] local_index;
    logic               row_last;
    logic [2:0]         last_entries;
    logic               buffer;
  } chunk_t;

  logic                  accept;
  logic                  chunk_done;
  logic                  to_pivot;
  chunk_t                chunks [CHUNKS];
  chunk_t                pushed;
  chunk_t                head;
  chunk_t                second;
  logic [POINTER_W-1:0]  head_pointer;
  logic [POINTER_W-1:0]  tail_pointer;
  logic [POINTER_W:0]    chunk_count;
  logic                  second_beat;

  assign pushed = '{dest: chunk_dest, two: chunk_two, slot: chunk_slot, local_index: chunk_local,
                    row_last: chunk_row_last, last_entries: chunk_last_entries, buffer: chunk_buffer};

  // HEAD AND SECOND REGISTERS
  // The first two chunks of the queue are kept in registers, so that the
  // ready decision starts from flip-flops instead of a read of the whole
  // queue. Only the third chunk is read from the queue, for a chunk that
  // ends in this cycle, and a chunk pushed into either place is taken
  // straight from the push.
  logic [POINTER_W-1:0] second_pointer;
  logic [POINTER_W-1:0] third_pointer;
  chunk_t               third;
  chunk_t               head_next;
  chunk_t               second_next;

  assign second_pointer = head_pointer + 1'b1;
  assign third_pointer = head_pointer + 2'd2;

  always_comb begin
    third = '0;
    for (int i = 0; i < CHUNKS; i++) begin
      third = third | (chunks[i] & {CHUNK_W{third_pointer == POINTER_W'(i)}});
    end
  end

  always_comb begin
    if (chunk_done) begin
      head_next = (chunk_push & (tail_pointer == second_pointer)) ? pushed : second;
      second_next = (chunk_push & (tail_pointer == third_pointer)) ? pushed : third;
    end else begin
      head_next = (chunk_push & (tail_pointer == head_pointer)) ? pushed : head;
      second_next = (chunk_push & (tail_pointer == second_pointer)) ? pushed : second;
    end
  end

  always_ff @(posedge clk) begin
    head <= head_next;
    second <= second_next;
  end

  assign chunk_space = chunk_count != (POINTER_W + 1)'(CHUNKS);

  for (genvar i = 0; i < CHUNKS; i++) begin : g_chunk
    logic   chunk_clk;
    chunk_t chunk;

    // chunk entry gate
    clock_gate u_chunk_gate (
      .clk       (clk),
      .enable    (chunk_push & (tail_pointer == POINTER_W'(i))),
      .test_mode (test_mode),
      .gated_clk (chunk_clk)
    );

    always_ff @(posedge chunk_clk) begin
      chunk <= pushed;
    end

    assign chunks[i] = chunk;
  end

  // BEAT ACCEPTANCE
  assign accept = row_rdata_valid & row_rdata_ready;
  assign chunk_done = accept & row_rdata_last;
  assign to_pivot = head.dest == DEST_PIVOT;

  // Counts after a finished chunk and without one, formed before the beat arrives
  logic [POINTER_W:0] count_done;
  logic [POINTER_W:0] count_kept;

  assign count_done = chunk_count - 1'b1 + (POINTER_W + 1)'(chunk_push);
  assign count_kept = chunk_count + (POINTER_W + 1)'(chunk_push);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_pointer <= '0;
      tail_pointer <= '0;
      chunk_count <= '0;
      second_beat <= 1'b0;
    end else begin
      if (chunk_done) begin
        head_pointer <= second_pointer;
        chunk_count <= count_done;
      end else begin
        chunk_count <= count_kept;
      end
      tail_pointer <= tail_pointer + POINTER_W'(chunk_push);
      if (accept) begin
        second_beat <= !row_rdata_last;
      end
    end
  end

  // LOAD CREDITS
  logic [LANES-1:0][1:0] credit;
  logic [LANES-1:0][1:0] credit_next;

  for (genvar l = 0; l < LANES; l++) begin : g_credit
    assign credit_next[l] = credit[l] - 2'(accept & (head.dest == 3'(l))) + 2'(load_credit[l]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit[l] <= 2'(LOAD_CREDITS);
      end else begin
        credit[l] <= credit_next[l];
      end
    end

    credit_overrun: assert property (@(posedge clk) disable iff (!rst_n | !reset_seen)
      credit[l] <= 2'(LOAD_CREDITS))
      else $error("read_router: lane %0d returned more load credits than it had", l);
  end

  // PIVOT BEAT BUFFER
  logic [1:0]        beat_count;
  logic [1:0]        beat_count_next;
  logic              beat_write;
  logic              beat_free;
  logic              write_slot;
  logic              read_slot;
  logic [2:0]        position;
  logic [DATA_W-1:0] beat_data [2];
  logic [2:0]        beat_entries [2];
  logic [1:0]        beat_last;
  logic [1:0]        beat_buffer;
  logic              unpack;
  logic              entry_final;
  logic              spare_valid;

  assign beat_write = accept & to_pivot;
  assign unpack = (beat_count != '0) & !spare_valid;
  assign entry_final = position == beat_entries[read_slot] - 1'b1;
  assign beat_free = unpack & entry_final;
  assign beat_count_next = beat_count + 2'(beat_write) - 2'(beat_free);
  assign pivot_beat_done = beat_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_count <= '0;
      write_slot <= 1'b0;
      read_slot <= 1'b0;
      position <= '0;
    end else begin
      beat_count <= beat_count_next;
      write_slot <= write_slot ^ beat_write;
      read_slot <= read_slot ^ beat_free;
      if (beat_free) begin
        position <= '0;
      end else if (unpack) begin
        position <= position + 1'b1;
      end
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_beat
    logic              slot_clk;
    logic [DATA_W-1:0] slot_data;
    logic [2:0]        slot_entries;
    logic              slot_last;
    logic              slot_buffer;

    // pivot beat gate
    clock_gate u_beat_gate (
      .clk       (clk),
      .enable    (beat_write & (write_slot == 1'(b))),
      .test_mode (test_mode),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_data <= row_rdata_data[DATA_W-1:0];
      slot_entries <= (head.row_last & row_rdata_last) ? head.last_entries : 3'(ENTRIES_PER_BEAT);
      slot_last <= head.row_last & row_rdata_last;
      slot_buffer <= head.buffer;
    end

    assign beat_data[b] = slot_data;
    assign beat_entries[b] = slot_entries;
    assign beat_last[b] = slot_last;
    assign beat_buffer[b] = slot_buffer;
  end

  // ENTRY SELECT
  logic [ENTRY_W-1:0] selected_entry;

  always_comb begin
    selected_entry = '0;
    for (int b = 0; b < 2; b++) begin
      for (int p = 0; p < ENTRIES_PER_BEAT; p++) begin
        selected_entry = selected_entry
                       | (beat_data[b][ENTRY_W * p +: ENTRY_W] & {ENTRY_W{(read_slot == 1'(b)) & (position == 3'(p))}});
      end
    end
  end

  // FILL AND SPARE REGISTERS
  // An entry that the fill port did not take stays in the fill register, and
  // an entry unpacked in that cycle waits in the spare register. Unpacking
  // then stops on the spare register alone, so that the captured lane's
  // claim on the fill port never reaches the beat count or the ready.
  logic               next_last;
  logic               spare_last;
  logic               spare_buffer;
  logic [ENTRY_W-1:0] spare_entry;

  assign next_last = beat_last[read_slot] & entry_final;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      memory_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (!memory_hold) begin
      memory_valid <= spare_valid | unpack;
      spare_valid <= 1'b0;
    end else if (unpack) begin
      spare_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!memory_hold & spare_valid) begin
      memory_entry <= spare_entry;
      memory_last <= spare_last;
      memory_buffer <= spare_buffer;
    end else if (!memory_hold & unpack) begin
      memory_entry <= selected_entry;
      memory_last <= next_last;
      memory_buffer <= beat_buffer[read_slot];
    end
  end

  always_ff @(posedge clk) begin
    if (memory_hold & unpack) begin
      spare_entry <= selected_entry;
      spare_last <= next_last;
      spare_buffer <= beat_buffer[read_slot];
    end
  end

  assign memory_fill_done = memory_valid & memory_last & !memory_hold;

  // READY
  // The ready register looks one beat ahead. The beat after this cycle belongs
  // to the chunk at the head then, and needs a credit or a free pivot beat.
  // Target reads are requested ahead of their lane commands, so a lane beat
  // also waits until the TARGET command of its row has been sent. The decision
  // is formed for no beat, a beat and a last beat, and row_rdata_valid and
  // row_rdata_last only select among the three, because they arrive late. A
  // chunk pushed in this cycle is left out, because its first beat cannot
  // arrive before the cycle after next.
  logic [2:0] ready_case;

  for (genvar c = 0; c < 3; c++) begin : g_ready_case
    logic               case_accept;
    logic               case_done;
    logic [POINTER_W:0] case_count;
    chunk_t             case_upcoming;
    logic               case_upcoming_valid;
    logic [1:0]         case_lane;
    logic [1:0]         case_credit;
    logic [1:0]         case_beat_count;
    logic               case_destination_ready;

    assign case_accept = c != 0;
    assign case_done = c == 2;
    assign case_count = chunk_count - (POINTER_W + 1)'(case_done);

    assign case_upcoming = case_done ? second : head;
    assign case_upcoming_valid = case_count != '0;

    assign case_lane = case_upcoming.dest[1:0];
    assign case_credit = credit[case_lane] - 2'(case_accept & (head.dest == 3'(case_lane)))
                       + 2'(load_credit[case_lane]);
    assign case_beat_count = beat_count + 2'(case_accept & to_pivot) - 2'(beat_free);

    always_comb begin
      if (case_upcoming.dest == DEST_PIVOT) begin
        case_destination_ready = case_beat_count != 2'd2;
      end else begin
        case_destination_ready = (case_credit != '0) & commanded[{case_lane, case_upcoming.local_index}];
      end
    end

    assign ready_case[c] = case_upcoming_valid & case_destination_ready;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_rdata_ready <= 1'b0;
    end else if (!accept) begin
      row_rdata_ready <= ready_case[0];
    end else if (!row_rdata_last) begin
      row_rdata_ready <= ready_case[1];
    end else begin
      row_rdata_ready <= ready_case[2];
    end
  end

  // LANE LOAD REGISTER
  logic              lane_write;
  logic              load_clk;
  logic [DATA_W-1:0] load_entries;

  assign lane_write = accept & !to_pivot;

  // load data gate
  clock_gate u_load_gate (
    .clk       (clk),
    .enable    (lane_write),
    .test_mode (test_mode),
    .gated_clk (load_clk)
  );

  always_ff @(posedge load_clk) begin
    load_entries <= row_rdata_data[DATA_W-1:0];
    load_slot <= head.slot;
    load_last <= head.row_last & row_rdata_last;
  end

  // Bits 255:240 carry no entry.
  assign load_data = {{(BEAT_W - DATA_W){1'b0}}, load_entries};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_valid <= '0;
      resident_valid <= 1'b0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        load_valid[l] <= lane_write & (head.dest == 3'(l));
      end
      resident_valid <= lane_write & head.row_last & row_rdata_last;
    end
  end

  always_ff @(posedge clk) begin
    if (lane_write) begin
      resident_lane <= head.dest[1:0];
      resident_local <= head.local_index;
    end
  end

  // PROTOCOL CHECKS
  beat_expected: assert property (@(posedge clk) disable iff (!rst_n | !reset_seen)
    accept |-> chunk_count != '0)
    else $error("read_router: read beat with no request outstanding");

  chunk_length: assert property (@(posedge clk) disable iff (!rst_n | !reset_seen)
    accept |-> row_rdata_last == (second_beat | !head.two))
    else $error("read_router: row_rdata_last does not match the requested beat count");

endmodule
