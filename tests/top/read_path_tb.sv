module read_path_tb;
  import engine_pkg::*;

  localparam int ROUNDS = 150;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  // DESIGN
  logic                          push = 1'b0;
  logic [1:0]                    push_lane = '0;
  logic [LOCAL_W-1:0]            push_local = '0;
  logic [LEN_W-1:0]              push_len = '0;
  logic [SLOT_W-1:0]             push_slot = '0;
  logic [TAG_W-1:0]              push_tag = '0;
  logic                          push_open = 1'b0;
  logic [(1 << INDEX_W)-1:0]     commanded = '0;
  logic                          memory_hold = 1'b0;
  logic                          pivot_busy;
  logic                          pivot_beat_done;
  logic [LANES-1:0][LOCAL_W-1:0] reader_local;
  logic [LANES-1:0][21:0]        reader_region;
  logic                          pivot_valid = 1'b0;
  logic [21:0]                   pivot_region = '0;
  logic [LEN_W-1:0]              pivot_len = '0;
  logic                          pivot_buffer = 1'b0;
  logic                          pivot_accept;
  logic                          row_rreq_valid;
  logic                          row_rreq_ready = 1'b0;
  logic [31:0]                   row_rreq_addr;
  logic [1:0]                    row_rreq_beats;
  logic                          chunk_space;
  logic                          chunk_push;
  logic [2:0]                    chunk_dest;
  logic                          chunk_two;
  logic [SLOT_W-1:0]             chunk_slot;
  logic [LOCAL_W-1:0]            chunk_local;
  logic                          chunk_row_last;
  logic [2:0]                    chunk_last_entries;
  logic                          chunk_buffer;
  logic                          row_rdata_valid = 1'b0;
  logic                          row_rdata_ready;
  logic [BEAT_W-1:0]             row_rdata_data = '0;
  logic                          row_rdata_last = 1'b0;
  logic [LANES-1:0]              load_valid;
  logic [BEAT_W-1:0]             load_data;
  logic [SLOT_W-1:0]             load_slot;
  logic                          load_last;
  logic [LANES-1:0]              load_credit = '0;
  logic                          resident_valid;
  logic [1:0]                    resident_lane;
  logic [LOCAL_W-1:0]            resident_local;
  logic                          memory_valid;
  logic [ENTRY_W-1:0]            memory_entry;
  logic                          memory_last;
  logic                          memory_buffer;
  logic                          memory_fill_done;

  read_request u_read_request (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_mode          (1'b0),
    .push               (push),
    .push_lane          (push_lane),
    .push_local         (push_local),
    .push_len           (push_len),
    .push_slot          (push_slot),
    .push_tag           (push_tag),
    .push_open          (push_open),
    .open_valid         (1'b0),
    .open_tag           ('0),
    .reader_local       (reader_local),
    .reader_region      (reader_region),
    .pivot_valid        (pivot_valid),
    .pivot_region       (pivot_region),
    .pivot_len          (pivot_len),
    .pivot_buffer       (pivot_buffer),
    .pivot_accept       (pivot_accept),
    .pivot_busy         (pivot_busy),
    .pivot_beat_done    (pivot_beat_done),
    .pivot_hold         (1'b0),
    .row_rreq_valid     (row_rreq_valid),
    .row_rreq_ready     (row_rreq_ready),
    .row_rreq_addr      (row_rreq_addr),
    .row_rreq_beats     (row_rreq_beats),
    .chunk_space        (chunk_space),
    .chunk_push         (chunk_push),
    .chunk_dest         (chunk_dest),
    .chunk_two          (chunk_two),
    .chunk_slot         (chunk_slot),
    .chunk_local        (chunk_local),
    .chunk_row_last     (chunk_row_last),
    .chunk_last_entries (chunk_last_entries),
    .chunk_buffer       (chunk_buffer)
  );

  read_router u_read_router (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_mode          (1'b0),
    .chunk_space        (chunk_space),
    .chunk_push         (chunk_push),
    .chunk_dest         (chunk_dest),
    .chunk_two          (chunk_two),
    .chunk_slot         (chunk_slot),
    .chunk_local        (chunk_local),
    .chunk_row_last     (chunk_row_last),
    .chunk_last_entries (chunk_last_entries),
    .chunk_buffer       (chunk_buffer),
    .row_rdata_valid    (row_rdata_valid),
    .row_rdata_ready    (row_rdata_ready),
    .row_rdata_data     (row_rdata_data),
    .row_rdata_last     (row_rdata_last),
    .load_valid         (load_valid),
    .load_data          (load_data),
    .load_slot          (load_slot),
    .load_last          (load_last),
    .load_credit        (load_credit),
    .commanded          (commanded),
    .resident_valid     (resident_valid),
    .resident_lane      (resident_lane),
    .resident_local     (resident_local),
    .memory_valid       (memory_valid),
    .memory_entry       (memory_entry),
    .memory_last        (memory_last),
    .memory_buffer      (memory_buffer),
    .memory_fill_done   (memory_fill_done),
    .memory_hold        (memory_hold),
    .pivot_beat_done    (pivot_beat_done)
  );

  always #1 clk = !clk;

  int errors = 0;

  task automatic check(input logic condition, input string message);
    if (!condition) begin
      if (errors < 20) $display("FAIL: %s", message);
      errors++;
    end
  endtask

  // MEMORY CONTENTS
  // Every beat holds entries that name their own address, so misrouted beats show.
  function automatic logic [47:0] entry_at(input logic [31:0] address, input int position);
    return {address[31:5], 3'(position), 18'h2A5A5} ^ {16'h0, address};
  endfunction

  function automatic logic [255:0] beat_at(input logic [31:0] address);
    logic [255:0] data;
    data = {16'hDEAD, 240'b0};
    for (int p = 0; p < 5; p++) data[48 * p +: 48] = entry_at(address, p);
    return data;
  endfunction

  // MEMORY
  logic [31:0] pending_address [$];
  int          pending_beats [$];
  int          request_count;

  always @(posedge clk) begin
    if (rst_n && row_rreq_valid && row_rreq_ready) begin
      check(row_rreq_addr[4:0] == '0, "request address aligned");
      check(row_rreq_beats == 2'd1 || row_rreq_beats == 2'd2, "request of one or two beats");
      check(row_rreq_beats == 2'd1 || row_rreq_addr[5] == 1'b0, "two-beat request starts on an even beat");
      pending_address.push_back(row_rreq_addr);
      pending_beats.push_back(row_rreq_beats);
      request_count++;
    end
  end

  int rdata_percent = 80;

  initial begin
    forever begin
      @(negedge clk);
      row_rreq_ready = $urandom_range(99) < 75;
      if (pending_address.size() > 0 && $urandom_range(99) < rdata_percent) begin
        logic [31:0] address;
        int beats;
        address = pending_address.pop_front();
        beats = pending_beats.pop_front();
        repeat ($urandom_range(6)) @(negedge clk);
        for (int b = 0; b < beats; b++) begin
          row_rdata_valid = 1'b1;
          row_rdata_data = beat_at(address + 32 * b);
          row_rdata_last = b == beats - 1;
          while (!row_rdata_ready) @(negedge clk);
          @(negedge clk);
          row_rdata_valid = $urandom_range(99) < 0;
        end
        row_rdata_valid = 1'b0;
        row_rdata_last = 1'b0;
      end
    end
  end

  // LANE TARGETS
  typedef struct {
    int          local_index;
    int          slot;
    int          len;
    logic [21:0] region;
  } target_t;

  target_t lane_targets [LANES][$];
  int      lane_beat [LANES];
  logic [21:0] region_table [LANES][IN_FLIGHT];
  int      resident_seen [LANES];
  int      targets_done [LANES];

  for (genvar l = 0; l < LANES; l++) begin : g_region
    assign reader_region[l] = region_table[l][reader_local[l]];
  end

  // LANE MODELS
  int lane_credit_held [LANES];

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    int return_queue [$];

    always @(posedge clk) begin
      if (rst_n && load_valid[l]) begin
        target_t target;
        int beats;
        check(lane_targets[l].size() > 0, $sformatf("lane %0d beat with no target", l));
        target = lane_targets[l][0];
        beats = (target.len + 4) / 5;
        check(load_slot == SLOT_W'(target.slot), $sformatf("lane %0d slot %0d, expected %0d", l, load_slot, target.slot));
        check(load_data == {16'h0, beat_at({target.region, 5'(lane_beat[l]), 5'b0})[239:0]},
              $sformatf("lane %0d data of beat %0d", l, lane_beat[l]));
        check(load_last == (lane_beat[l] == beats - 1), $sformatf("lane %0d load_last", l));
        check(commanded[{2'(l), LOCAL_W'(target.local_index)}], $sformatf("lane %0d beat before its TARGET command", l));
        lane_credit_held[l]++;
        check(lane_credit_held[l] <= LOAD_CREDITS, $sformatf("lane %0d beat beyond its load credits", l));
        return_queue.push_back($urandom_range(1, 8));
        lane_beat[l]++;
        if (lane_beat[l] == beats) begin
          commanded[{2'(l), LOCAL_W'(target.local_index)}] <= 1'b0;
          lane_beat[l] = 0;
          void'(lane_targets[l].pop_front());
          targets_done[l]++;
        end
      end
      if (rst_n && resident_valid && resident_lane == 2'(l)) begin
        resident_seen[l]++;
      end
    end

    always @(negedge clk) begin
      load_credit[l] = 1'b0;
      if (return_queue.size() > 0) begin
        return_queue[0]--;
        if (return_queue[0] <= 0) begin
          void'(return_queue.pop_front());
          load_credit[l] = 1'b1;
          lane_credit_held[l]--;
        end
      end
    end
  end

  // PIVOT CHECK
  logic [21:0] pivot_regions [$];
  int          pivot_lengths [$];
  logic        pivot_buffers [$];
  int          pivot_entry_index;
  int          pivots_done;

  always @(posedge clk) begin
    if (rst_n && memory_valid && !memory_hold) begin
      logic [31:0] address;
      check(pivot_regions.size() > 0, "pivot entry with no pivot read");
      address = {pivot_regions[0], 5'(pivot_entry_index / 5), 5'b0};
      check(memory_entry == entry_at(address, pivot_entry_index % 5), $sformatf("pivot entry %0d", pivot_entry_index));
      check(memory_buffer == pivot_buffers[0], "pivot buffer");
      check(memory_last == (pivot_entry_index == pivot_lengths[0] - 1), "pivot last");
      check(memory_fill_done == memory_last, "fill done with the last entry");
      pivot_entry_index++;
      if (pivot_entry_index == pivot_lengths[0]) begin
        pivot_entry_index = 0;
        void'(pivot_regions.pop_front());
        void'(pivot_lengths.pop_front());
        void'(pivot_buffers.pop_front());
        pivots_done++;
      end
    end
  end

  // The fill port is taken by a captured row now and then, and the memory
  // entry waits. The second half runs without such stalls.
  int hold_percent = 20;

  always @(negedge clk) begin
    memory_hold = memory_valid && $urandom_range(99) < hold_percent;
  end

  // ROTATION CHECK
  // Requesters take turns. A pivot chunk follows at least eight lane beats,
  // or, when no lane has a read to make, at most two pivot beats that have
  // not yet been unpacked.
  logic [2:0] last_pick = 3'd4;
  int         lane_beats_since = 8;
  int         pivot_beats_open;
  int         pivot_paced_chunks;

  always @(posedge clk) begin
    if (rst_n && u_read_request.take) begin
      logic [2:0] expected;
      logic [4:0] eligible;
      eligible = u_read_request.current_valid;
      if (lane_beats_since < 8 && ((|u_read_request.current_valid[3:0]) || pivot_beats_open > 2)) begin
        eligible[4] = 1'b0;
      end
      expected = last_pick;
      for (int step = 1; step <= 5; step++) begin
        logic [2:0] candidate;
        candidate = 3'((int'(last_pick) + step) % 5);
        if (eligible[candidate]) begin
          expected = candidate;
          break;
        end
      end
      check(u_read_request.pick == expected, $sformatf("rotation: picked %0d, expected %0d", u_read_request.pick, expected));
      last_pick = u_read_request.pick;
      if (u_read_request.pick == 3'd4) begin
        if (lane_beats_since < 8) pivot_paced_chunks++;
        lane_beats_since = 0;
        pivot_beats_open += u_read_request.pick_two ? 2 : 1;
      end else begin
        lane_beats_since += u_read_request.pick_two ? 2 : 1;
      end
    end
    if (rst_n && pivot_beat_done) begin
      pivot_beats_open--;
    end
  end

  // RESERVATION CHECK
  // A round starts only once every earlier target is loaded, so any lane
  // chunk taken during an open reservation belongs to the descriptor still
  // being reserved.
  always @(posedge clk) begin
    if (rst_n && chunk_push && chunk_dest != 3'(LANES)) begin
      check(!push_open, $sformatf("lane %0d read taken before its descriptor's targets are all reserved", chunk_dest));
    end
  end

  // STIMULUS
  // Each round gives every lane up to three targets and reads one pivot, as
  // dispatch does once the lanes' fill pairs are free.
  int targets_pushed [LANES];

  // The reservation holds push_open over a choice cycle and a few cycles
  // waiting for the grant before each push. Only the push's own cycle
  // carries a valid lane and entry, so the other cycles drive random ones.
  task automatic reservation_cycles();
    repeat (1 + $urandom_range(2)) begin
      push_lane = 2'($urandom);
      push_local = LOCAL_W'($urandom);
      push_len = LEN_W'($urandom);
      push_slot = SLOT_W'($urandom);
      @(negedge clk);
    end
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    for (int round = 0; round < ROUNDS; round++) begin
      int counts [LANES];
      for (int l = 0; l < LANES; l++) counts[l] = $urandom_range(3);
      for (int s = 0; s < 3; s++) begin
        for (int l = 0; l < LANES; l++) begin
          if (s < counts[l]) begin
            target_t target;
            target.local_index = (targets_pushed[l] * 3 + s) % IN_FLIGHT;
            target.slot = s;
            target.len = $urandom_range(100) < 20 ? $urandom_range(1, 10) : $urandom_range(1, MAX_LEN);
            target.region = 22'($urandom);
            region_table[l][target.local_index] = target.region;
            lane_targets[l].push_back(target);
            push_open = 1'b1;
            push_tag = TAG_W'(round);
            reservation_cycles();
            push = 1'b1;
            push_lane = 2'(l);
            push_local = LOCAL_W'(target.local_index);
            push_len = LEN_W'(target.len);
            push_slot = SLOT_W'(s);
            // The TARGET command follows the read request after a while.
            fork
              automatic int index = (l << LOCAL_W) + target.local_index;
              begin
                repeat ($urandom_range(40)) @(negedge clk);
                commanded[index] = 1'b1;
              end
            join_none
            @(negedge clk);
            push = 1'b0;
          end
        end
      end
      push_open = 1'b0;
      for (int l = 0; l < LANES; l++) targets_pushed[l] += counts[l];
      if ($urandom_range(99) < 80) begin
        pivot_valid = 1'b1;
        pivot_region = 22'($urandom);
        pivot_len = LEN_W'($urandom_range(1, MAX_LEN));
        pivot_buffer = 1'($urandom);
        #0.1;
        while (!pivot_accept) begin
          @(negedge clk);
          #0.1;
        end
        pivot_regions.push_back(pivot_region);
        pivot_lengths.push_back(int'(pivot_len));
        pivot_buffers.push_back(pivot_buffer);
        @(negedge clk);
        pivot_valid = 1'b0;
      end
      if (round == ROUNDS / 2) begin
        rdata_percent = 100;
        hold_percent = 0;
      end
      // The next round waits until every lane has its targets loaded.
      while (lane_targets[0].size() + lane_targets[1].size() + lane_targets[2].size() + lane_targets[3].size() > 0)
        @(negedge clk);
    end
    while (pivot_regions.size() > 0) @(negedge clk);
    repeat (10) @(negedge clk);
    for (int l = 0; l < LANES; l++) begin
      check(resident_seen[l] == targets_pushed[l], $sformatf("lane %0d: %0d resident events for %0d targets", l, resident_seen[l], targets_pushed[l]));
    end
    check(!row_rreq_valid && pending_address.size() == 0, "no request left");
    $display("requests %0d, pivots %0d, pivot chunks alone %0d, targets %0d %0d %0d %0d", request_count, pivots_done,
             pivot_paced_chunks, targets_done[0], targets_done[1], targets_done[2], targets_done[3]);
    if (errors == 0) begin
      $display("PASS read_path");
    end else begin
      $display("FAIL read_path: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #10000000;
    $display("FAIL read_path: watchdog");
    $finish;
  end

endmodule
