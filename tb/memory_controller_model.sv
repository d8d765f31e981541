module memory_controller_model (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         row_rreq_valid,
  output logic         row_rreq_ready,
  input  logic [31:0]  row_rreq_addr,
  input  logic [1:0]   row_rreq_beats,

  output logic         row_rdata_valid,
  input  logic         row_rdata_ready,
  output logic [255:0] row_rdata_data,
  output logic         row_rdata_last,

  input  logic         row_wr_valid,
  output logic         row_wr_ready,
  input  logic [31:0]  row_wr_addr,
  input  logic [255:0] row_wr_data,
  input  logic [4:0]   row_wr_mask
);

  import bench_pkg::*;
  import row_reference_pkg::*;

  // STATISTICS
  longint unsigned entries_written = 0;
  longint unsigned last_activity_cycle = 0;     // any transfer on the three streams
  int row_reads [int unsigned];                 // requests at the first beat of a row, by region
  longint unsigned first_beat_written [int unsigned];  // cycle of the latest beat 0 written, by region
  longint unsigned last_beat_read [int unsigned];      // cycle of the latest read beat taken, by region

  // Rate window, set by the test
  bit rate_armed = 0;
  longint unsigned rate_low_mark = 0;
  longint unsigned rate_high_mark = 0;
  longint unsigned rate_low_cycle = 0;
  longint unsigned rate_high_cycle = 0;
  longint unsigned rate_low_entries = 0;
  longint unsigned rate_high_entries = 0;
  bit rate_low_seen = 0;
  bit rate_high_seen = 0;

  logic [63:0] random_state;
  logic        rreq_ready_q;
  logic        rdata_valid_q;
  logic [255:0] rdata_q;
  logic        rdata_last_q;
  logic        wr_ready_q;

  // Beats owed to the engine, in request order.
  logic [255:0] pending_data [$];
  logic         pending_last [$];
  longint unsigned pending_time [$];
  int unsigned  pending_region [$];
  longint unsigned last_ready_time;

  // Previous cycle, for the stream rules
  logic        held_rreq;
  logic [33:0] held_rreq_payload;
  logic        held_wr;
  logic [292:0] held_wr_payload;

  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = seed_state(seed, 1);
    rreq_ready_q = 1'b0;
    rdata_valid_q = 1'b0;
    rdata_q = 256'd0;
    rdata_last_q = 1'b0;
    wr_ready_q = 1'b0;
    last_ready_time = 0;
    held_rreq = 1'b0;
    held_rreq_payload = '0;
    held_wr = 1'b0;
    held_wr_payload = '0;
  end

  function automatic logic [31:0] random32();
    random_state = advance(random_state);
    return scramble(random_state) >> 32;
  endfunction

  function automatic bit chance(input int percent);
    return (random32() % 100) < 32'(percent);
  endfunction

  // Ports are quiet while the controller is in reset.
  assign row_rreq_ready = rreq_ready_q & rst_n;
  assign row_rdata_valid = rdata_valid_q & rst_n;
  assign row_rdata_data = rdata_q;
  assign row_rdata_last = rdata_last_q;
  assign row_wr_ready = wr_ready_q & rst_n;

  // READ REQUESTS
  task automatic accept_request();
    int unsigned region;
    int unsigned first_beat;
    int latency;
    int reads;
    longint unsigned ready_time;
    if (show_transfers) begin
      $display("cycle %0d: row_rreq address 0x%08h beats %0d", cycle, row_rreq_addr, row_rreq_beats);
    end
    region = row_rreq_addr >> 10;
    first_beat = (row_rreq_addr >> 5) & 31;
    if (row_rreq_addr[4:0] != 5'd0 || row_rreq_beats == 2'd0 || row_rreq_beats == 2'd3) begin
      fail($sformatf("row_rreq: address 0x%08h, beats %0d; expected a 32-byte aligned address and 1 or 2 beats",
                     row_rreq_addr, row_rreq_beats));
    end
    if (!row_reference::region_named.exists(region) || first_beat + row_rreq_beats > ROW_BEATS) begin
      fail($sformatf("row_rreq: address 0x%08h, beats %0d lies outside the first %0d beats of every named row",
                     row_rreq_addr, row_rreq_beats, ROW_BEATS));
    end

    if (first_beat == 0) begin
      reads = 0;
      if (row_reads.exists(region)) begin
        reads = row_reads[region];
      end
      row_reads[region] = reads + 1;
    end

    latency = read_latency_min + int'(random32() % 32'(read_latency_max - read_latency_min + 1));
    ready_time = cycle + longint'(latency);
    if (ready_time < last_ready_time) begin
      ready_time = last_ready_time;
    end
    for (int b = 0; b < int'(row_rreq_beats); b++) begin
      // Data is taken at acceptance, the earliest that the read-after-write rule allows.
      pending_data.push_back(row_reference::memory_beat((row_rreq_addr >> 5) + 32'(b)));
      pending_last.push_back(b == int'(row_rreq_beats) - 1);
      pending_time.push_back(ready_time + longint'(b));
      pending_region.push_back(region);
    end
    last_ready_time = ready_time + longint'(row_rreq_beats);
  endtask

  // WRITES
  function automatic void store_write(input int unsigned beat_address);
    row_reference::set_memory_beat(beat_address, merge_beat(row_reference::memory_beat(beat_address), row_wr_data,
                                                            row_wr_mask));
  endfunction

  task automatic accept_write();
    int unsigned region;
    int unsigned beat_index;
    int unsigned beat_address;
    int record;
    logic [255:0] expected;
    logic [4:0] expected_mask;
    if (show_transfers) begin
      $display("cycle %0d: row_wr address 0x%08h mask %05b", cycle, row_wr_addr, row_wr_mask);
    end
    for (int p = 0; p < 5; p++) begin
      entries_written += longint'(row_wr_mask[p]);
    end
    if (rate_armed && !rate_low_seen && entries_written >= rate_low_mark) begin
      rate_low_seen = 1;
      rate_low_cycle = cycle;
      rate_low_entries = entries_written;
    end
    if (rate_armed && !rate_high_seen && entries_written >= rate_high_mark) begin
      rate_high_seen = 1;
      rate_high_cycle = cycle;
      rate_high_entries = entries_written;
    end
    region = row_wr_addr >> 10;
    beat_index = (row_wr_addr >> 5) & 31;
    beat_address = row_wr_addr >> 5;
    if (beat_index == 0) begin
      first_beat_written[region] = cycle;
    end

    if (row_wr_addr[4:0] != 5'd0) begin
      fail($sformatf("row_wr: address 0x%08h is not 32-byte aligned", row_wr_addr));
      return;
    end
    if (row_wr_data[255:240] != 16'd0) begin
      fail($sformatf("row_wr: address 0x%08h, bits 255:240 are 0x%04h; expected 0", row_wr_addr, row_wr_data[255:240]));
    end

    if (row_reference::region_loose.exists(region)) begin
      if (beat_index >= ROW_BEATS) begin
        fail($sformatf("row_wr: address 0x%08h is beat %0d of its row; expected below %0d", row_wr_addr,
                       beat_index, ROW_BEATS));
      end
      store_write(beat_address);
      return;
    end

    if (!row_reference::writeback_queue.exists(region) || row_reference::writeback_queue[region].size() == 0) begin
      fail($sformatf("row_wr: address 0x%08h (row region 0x%06h, beat %0d): no write-back of this row is due",
                     row_wr_addr, region, beat_index));
      store_write(beat_address);
      return;
    end

    record = row_reference::writeback_queue[region][0];
    expected_mask = mask_of(row_reference::writeback_length[record], row_reference::writeback_sent[record]);
    if (beat_index != 32'(row_reference::writeback_sent[record])) begin
      fail($sformatf("row_wr: address 0x%08h is beat %0d of its row; expected beat %0d of a %0d-entry write-back",
                     row_wr_addr, beat_index, row_reference::writeback_sent[record], row_reference::writeback_length[record]));
    end else begin
      expected = row_reference::writeback_pool[row_reference::writeback_first[record] + row_reference::writeback_sent[record]];
      if (row_wr_mask != expected_mask) begin
        fail($sformatf("row_wr: address 0x%08h, mask %05b; expected %05b (%0d-entry result)", row_wr_addr,
                       row_wr_mask, expected_mask, row_reference::writeback_length[record]));
      end
      for (int p = 0; p < 5; p++) begin
        if (expected_mask[p] && row_wr_data[48*p +: 48] != expected[48*p +: 48]) begin
          fail($sformatf("row_wr: address 0x%08h, entry %0d: expected column %0d value 0x%08h, seen column %0d value 0x%08h",
                         row_wr_addr, 5 * beat_index + p, expected[48*p+32 +: 16], expected[48*p +: 32],
                         row_wr_data[48*p+32 +: 16], row_wr_data[48*p +: 32]));
        end
      end
    end
    store_write(beat_address);

    row_reference::writeback_sent[record] = row_reference::writeback_sent[record] + 1;
    if (row_reference::writeback_sent[record] >= beats_of(row_reference::writeback_length[record])) begin
      void'(row_reference::writeback_queue[region].pop_front());
      if (row_reference::writeback_queue[region].size() == 0) begin
        row_reference::writeback_queue.delete(region);
      end
      row_reference::writebacks_open--;
    end
  endtask

  // PORT MODEL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_data.delete();
      pending_last.delete();
      pending_time.delete();
      pending_region.delete();
      last_ready_time <= 0;
      rreq_ready_q <= 1'b0;
      rdata_valid_q <= 1'b0;
      wr_ready_q <= 1'b0;
      held_rreq <= 1'b0;
      held_wr <= 1'b0;
    end else begin
      // Stream rules on the engine's side
      if (held_rreq && (!row_rreq_valid || {row_rreq_addr, row_rreq_beats} != held_rreq_payload)) begin
        fail("row_rreq: valid or payload changed while valid and not ready");
      end
      if (held_wr && (!row_wr_valid || {row_wr_addr, row_wr_data, row_wr_mask} != held_wr_payload)) begin
        fail("row_wr: valid or payload changed while valid and not ready");
      end
      held_rreq <= row_rreq_valid && !row_rreq_ready;
      held_rreq_payload <= {row_rreq_addr, row_rreq_beats};
      held_wr <= row_wr_valid && !row_wr_ready;
      held_wr_payload <= {row_wr_addr, row_wr_data, row_wr_mask};

      if (row_rreq_valid && row_rreq_ready) begin
        accept_request();
      end
      if (row_wr_valid && row_wr_ready) begin
        accept_write();
      end
      if ((row_rreq_valid && row_rreq_ready) || (row_wr_valid && row_wr_ready) || (row_rdata_valid && row_rdata_ready)) begin
        last_activity_cycle = cycle;
      end

      // Read data
      if (row_rdata_valid && row_rdata_ready) begin
        void'(pending_data.pop_front());
        void'(pending_last.pop_front());
        void'(pending_time.pop_front());
        last_beat_read[pending_region.pop_front()] = cycle;
        rdata_valid_q <= 1'b0;
      end
      if (!(row_rdata_valid && !row_rdata_ready)) begin
        if (pending_data.size() > 0 && pending_time[0] <= cycle + 1 && !rdata_hold && chance(rdata_valid_percent)) begin
          rdata_valid_q <= 1'b1;
          rdata_q <= pending_data[0];
          rdata_last_q <= pending_last[0];
        end else begin
          rdata_valid_q <= 1'b0;
          rdata_q <= {random32(), random32(), random32(), random32(), random32(), random32(), random32(), random32()};
          rdata_last_q <= random32() % 2 == 0;
        end
      end

      rreq_ready_q <= !rreq_hold && (pending_data.size() + 2 <= read_queue_beats) && chance(rreq_ready_percent);
      wr_ready_q <= !wr_hold && chance(wr_ready_percent);
    end
  end

  function automatic void arm_rate(input longint unsigned total);
    rate_armed = 1;
    rate_low_seen = 0;
    rate_high_seen = 0;
    rate_low_mark = entries_written + total / 10;
    rate_high_mark = entries_written + (total * 9) / 10;
  endfunction

  function automatic int beats_owed();
    return pending_data.size();
  endfunction

endmodule
