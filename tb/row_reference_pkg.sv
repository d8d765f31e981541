package row_reference_pkg;

  import fp32_reference_pkg::*;
  import bench_pkg::*;

  typedef logic [47:0] entry_t;

  localparam int MAX_LEN = 128;
  localparam int MAX_TARGETS = 12;
  localparam int ROW_BEATS = 26;

  function automatic logic [15:0] column_of(input entry_t entry);
    return entry[47:32];
  endfunction

  function automatic logic [31:0] value_of(input entry_t entry);
    return entry[31:0];
  endfunction

  function automatic int beats_of(input int length);
    return (length + 4) / 5;
  endfunction

  // A beat never written reads its background, a fixed hash of its address.
  function automatic logic [255:0] background_beat(input int unsigned beat_address);
    logic [255:0] beat;
    for (int i = 0; i < 4; i++) begin
      beat[64*i +: 64] = scramble({32'(beat_address), 32'(i + 77)});
    end
    return beat;
  endfunction

  function automatic int unsigned row_address(input logic [31:0] base, input int unsigned row);
    logic [31:0] address;
    address = base + 32'(row) * 32'd1024;
    return address;
  endfunction

  // Beats written by the engine: entries under the mask replace the old ones, and bits
  // 255:240 are always written.
  function automatic logic [255:0] merge_beat(input logic [255:0] old_beat, input logic [255:0] new_beat,
                                              input logic [4:0] mask);
    logic [255:0] beat;
    beat = old_beat;
    for (int p = 0; p < 5; p++) begin
      if (mask[p]) begin
        beat[48*p +: 48] = new_beat[48*p +: 48];
      end
    end
    beat[255:240] = new_beat[255:240];
    return beat;
  endfunction

  function automatic logic [4:0] mask_of(input int length, input int beat);
    logic [4:0] mask;
    for (int p = 0; p < 5; p++) begin
      mask[p] = (5 * beat + p) < length;
    end
    return mask;
  endfunction

  // REFERENCE MODEL
  // Class methods keep the simulator from expanding these bodies at every call.
  class row_reference;

    // MEMORY IMAGES
    // Keys are byte addresses divided by 32. Each image maps a key to a slot in a queue
    // of beats, because Verilator 5.046 creates the entry when a wide element of an
    // associative array is read next to an exists() test, and then returns zeros.
    static int memory_slot [int unsigned];          // held by the memory controller model
    static logic [255:0] memory_beats [$];
    static int expected_slot [int unsigned];        // sequential semantics
    static logic [255:0] expected_beats [$];

    static function logic [255:0] memory_beat(input int unsigned beat_address);
      logic [255:0] beat;
      int slot;
      slot = -1;
      if (memory_slot.exists(beat_address)) begin
        slot = memory_slot[beat_address];
      end
      if (slot < 0) begin
        beat = background_beat(beat_address);
      end else begin
        beat = memory_beats[slot];
      end
      return beat;
    endfunction

    static function logic [255:0] expected_beat(input int unsigned beat_address);
      logic [255:0] beat;
      int slot;
      slot = -1;
      if (expected_slot.exists(beat_address)) begin
        slot = expected_slot[beat_address];
      end
      if (slot < 0) begin
        beat = background_beat(beat_address);
      end else begin
        beat = expected_beats[slot];
      end
      return beat;
    endfunction

    static function void set_memory_beat(input int unsigned beat_address, input logic [255:0] beat);
      int slot;
      slot = -1;
      if (memory_slot.exists(beat_address)) begin
        slot = memory_slot[beat_address];
      end
      if (slot < 0) begin
        memory_slot[beat_address] = memory_beats.size();
        memory_beats.push_back(beat);
      end else begin
        memory_beats[slot] = beat;
      end
    endfunction

    static function void set_expected_beat(input int unsigned beat_address, input logic [255:0] beat);
      int slot;
      slot = -1;
      if (expected_slot.exists(beat_address)) begin
        slot = expected_slot[beat_address];
      end
      if (slot < 0) begin
        expected_slot[beat_address] = expected_beats.size();
        expected_beats.push_back(beat);
      end else begin
        expected_beats[slot] = beat;
      end
    endfunction

    static function void read_expected_row(input int unsigned address, input int length, output entry_t row[$]);
      logic [255:0] beat;
      row = {};
      for (int i = 0; i < length; i++) begin
        beat = expected_beat((address >> 5) + 32'(i / 5));
        row.push_back(beat[48*(i%5) +: 48]);
      end
    endfunction

    // Rows that the bench places in memory fill their beats completely, with unused
    // positions and bits 255:240 random, since the engine must ignore them.
    static function void place_row(input int unsigned address, input entry_t row[$], input logic [63:0] noise);
      logic [255:0] beat;
      int unsigned beat_address;
      for (int b = 0; b < beats_of(row.size()); b++) begin
        for (int i = 0; i < 4; i++) begin
          beat[64*i +: 64] = scramble(noise ^ {32'(b), 32'(i)});
        end
        for (int p = 0; p < 5; p++) begin
          if (5 * b + p < row.size()) begin
            beat[48*p +: 48] = row[5*b+p];
          end
        end
        beat_address = (address >> 5) + 32'(b);
        set_memory_beat(beat_address, beat);
        set_expected_beat(beat_address, beat);
      end
    endfunction

    // ROW STATE
    // Keyed by region, the byte address divided by 1024.
    static int row_length [int unsigned];           // current length in sequential semantics
    static bit region_named [int unsigned];         // named by a descriptor since the image was placed
    static bit region_excluded [int unsigned];      // contents unknown, left out of the final comparison
    static bit region_loose [int unsigned];         // lengths disagree with memory, so any write inside is allowed

    // EXPECTED WRITE-BACKS
    // Each row's write-backs leave in descriptor order, so each region keeps a queue.
    static int writeback_queue [int unsigned][$];
    static int writeback_length [$];
    static int writeback_first [$];                 // first beat in the beat pool
    static int writeback_sent [$];                  // beats accepted so far
    static logic [255:0] writeback_pool [$];
    static int writebacks_open = 0;
    static longint unsigned entries_expected = 0;

    // EXPECTED COUNTERS AND EVENTS
    static int unsigned expected_desc_done = 0;
    static int unsigned expected_rows_done = 0;
    static int unsigned expected_err_desc = 0;
    static int unsigned expected_err_pivot = 0;
    static int unsigned expected_err_lead = 0;
    static int unsigned expected_err_overflow = 0;
    static int expected_events [logic [31:0]];
    static int expected_event_total = 0;
    static bit trace_enabled = 0;
    static int descriptors_executed = 0;
    static int descriptors_rejected = 0;

    // FORWARDING CANDIDATES
    // Pivots that were targets of the descriptor run just before, and how often each
    // region has been named as a target, to tell forwarded pivots from ones read again.
    static int unsigned forward_candidates [$];
    static int target_uses [int unsigned];
    static bit previous_targets [int unsigned];

    static function void expect_event(input logic [3:0] code, input logic [27:0] payload);
      logic [31:0] event_word;
      if (!trace_enabled) begin
        return;
      end
      event_word = {code, payload};
      if (expected_events.exists(event_word)) begin
        expected_events[event_word] = expected_events[event_word] + 1;
      end else begin
        expected_events[event_word] = 1;
      end
      expected_event_total++;
    endfunction

    static function void clear_expectations();
      expected_desc_done = 0;
      expected_rows_done = 0;
      expected_err_desc = 0;
      expected_err_pivot = 0;
      expected_err_lead = 0;
      expected_err_overflow = 0;
      expected_events.delete();
      expected_event_total = 0;
    endfunction

    // ROW UPDATE
    // Returns the error kind: -1 none, else KIND_LEAD or KIND_OVERFLOW. The result holds
    // at most MAX_LEN entries.
    static function int update_row(input entry_t pivot[$], input logic [31:0] reciprocal_value,
                                      input entry_t target[$], output entry_t result[$]);
      logic [31:0] multiplier;
      int i;
      int j;
      entry_t merged[$];

      result = {};
      if (column_of(target[0]) != column_of(pivot[0])) begin
        return KIND_LEAD;
      end
      multiplier = multiply(value_of(target[0]), reciprocal_value);
      i = 1;
      j = 1;
      while (i < target.size() || j < pivot.size()) begin
        if (j >= pivot.size() || (i < target.size() && column_of(target[i]) < column_of(pivot[j]))) begin
          merged.push_back(target[i]);
          i++;
        end else if (i >= target.size() || column_of(pivot[j]) < column_of(target[i])) begin
          merged.push_back({column_of(pivot[j]), multiply_subtract(32'd0, multiplier, value_of(pivot[j]))});
          j++;
        end else begin
          merged.push_back({column_of(pivot[j]),
                            multiply_subtract(value_of(target[i]), multiplier, value_of(pivot[j]))});
          i++;
          j++;
        end
      end
      for (int k = 0; k < merged.size() && k < MAX_LEN; k++) begin
        result.push_back(merged[k]);
      end
      return (merged.size() > MAX_LEN) ? KIND_OVERFLOW : -1;
    endfunction

    static function void expect_writeback(input int unsigned address, input entry_t result[$]);
      int record;
      int unsigned region;
      logic [255:0] beat;
      int unsigned beat_address;

      region = address >> 10;
      record = writeback_length.size();
      writeback_length.push_back(result.size());
      writeback_first.push_back(writeback_pool.size());
      writeback_sent.push_back(0);
      for (int b = 0; b < beats_of(result.size()); b++) begin
        beat = 256'd0;
        for (int p = 0; p < 5; p++) begin
          if (5 * b + p < result.size()) begin
            beat[48*p +: 48] = result[5*b+p];
          end
        end
        writeback_pool.push_back(beat);
        beat_address = (address >> 5) + 32'(b);
        set_expected_beat(beat_address, merge_beat(expected_beat(beat_address), beat, mask_of(result.size(), b)));
      end
      writeback_queue[region].push_back(record);
      writebacks_open++;
      entries_expected += longint'(result.size());
    endfunction

    // DESCRIPTOR EXECUTION
    // Runs one descriptor, as the engine sees its words, on the expected image. Returns
    // 1 if it is rejected.
    static function bit execute(input logic [63:0] words[$], input logic [31:0] base);
      int count;
      int unsigned pivot_id;
      int pivot_length;
      int unsigned target_id [$];
      int target_length [$];
      bit rejected;
      entry_t pivot[$];
      entry_t target[$];
      entry_t result[$];
      logic [31:0] reciprocal_value;
      int kind;
      int unsigned address;
      int unsigned region;
      int uses;

      count = words.size() - 1;
      pivot_id = words[0][19:0];
      pivot_length = words[0][27:20];
      for (int k = 1; k < words.size(); k++) begin
        target_id.push_back(words[k][19:0]);
        target_length.push_back(words[k][27:20]);
      end

      // Rejection rules
      rejected = (count == 0) || (count > MAX_TARGETS) || (pivot_length == 0) || (pivot_length > MAX_LEN);
      for (int k = 0; k < count; k++) begin
        if (target_length[k] == 0 || target_length[k] > MAX_LEN || target_id[k] == pivot_id) begin
          rejected = 1;
        end
        for (int l = 0; l < k; l++) begin
          if (target_id[l] == target_id[k]) begin
            rejected = 1;
          end
        end
      end
      if (rejected) begin
        if (expected_err_desc != 32'hFFFF_FFFF) begin
          expected_err_desc++;
        end
        expect_event(EVENT_REJECTED, {8'd0, pivot_id[19:0]});
        descriptors_rejected++;
        return 1;
      end

      region_named[row_address(base, pivot_id) >> 10] = 1;
      for (int k = 0; k < count; k++) begin
        region_named[row_address(base, target_id[k]) >> 10] = 1;
      end
      if (previous_targets.exists(row_address(base, pivot_id) >> 10)) begin
        forward_candidates.push_back(row_address(base, pivot_id) >> 10);
      end
      previous_targets.delete();
      for (int k = 0; k < count; k++) begin
        region = row_address(base, target_id[k]) >> 10;
        previous_targets[region] = 1;
        uses = 0;
        if (target_uses.exists(region)) begin
          uses = target_uses[region];
        end
        target_uses[region] = uses + 1;
      end

      read_expected_row(row_address(base, pivot_id), pivot_length, pivot);
      if (is_pivot_error(value_of(pivot[0]))) begin
        expected_err_pivot++;
        for (int k = 0; k < count; k++) begin
          expected_rows_done++;
          expect_event(EVENT_ROW_ERROR, {6'd0, 2'(KIND_PIVOT), target_id[k][19:0]});
        end
      end else begin
        reciprocal_value = reciprocal(value_of(pivot[0]));
        for (int k = 0; k < count; k++) begin
          address = row_address(base, target_id[k]);
          read_expected_row(address, target_length[k], target);
          kind = update_row(pivot, reciprocal_value, target, result);
          expected_rows_done++;
          if (kind == KIND_LEAD) begin
            expected_err_lead++;
            expect_event(EVENT_ROW_ERROR, {6'd0, 2'(KIND_LEAD), target_id[k][19:0]});
            continue;
          end
          if (kind == KIND_OVERFLOW) begin
            expected_err_overflow++;
            expect_event(EVENT_ROW_ERROR, {6'd0, 2'(KIND_OVERFLOW), target_id[k][19:0]});
          end else begin
            expect_event(EVENT_ROW_DONE, {8'(result.size()), target_id[k][19:0]});
          end
          row_length[address >> 10] = result.size();
          if (result.size() > 0) begin
            expect_writeback(address, result);
          end
        end
      end
      expected_desc_done++;
      expect_event(EVENT_DESC_DONE, {8'd0, pivot_id[19:0]});
      descriptors_executed++;
      return 0;
    endfunction

    // A descriptor whose lengths disagree with memory has no defined result, so the rows
    // it names are only held to their own regions.
    static function void execute_loose(input logic [63:0] words[$], input logic [31:0] base);
      int unsigned region;
      region_named[row_address(base, words[0][19:0]) >> 10] = 1;
      for (int k = 1; k < words.size(); k++) begin
        region = row_address(base, words[k][19:0]) >> 10;
        region_named[region] = 1;
        region_excluded[region] = 1;
        region_loose[region] = 1;
        row_length[region] = 0;
      end
      expected_desc_done++;
      expected_rows_done += words.size() - 1;
      descriptors_executed++;
    endfunction

    // After a reset of the engine the rows named since the last check are unknown. Their
    // write-backs are dropped and any later write to them is an error.
    static function void taint(input int unsigned region);
      region_excluded[region] = 1;
      region_named.delete(region);
      region_loose.delete(region);
      row_length[region] = 0;
      if (writeback_queue.exists(region)) begin
        writebacks_open -= writeback_queue[region].size();
        writeback_queue.delete(region);
      end
    endfunction

    // FINAL COMPARISON
    static function int compare_images(input bit report);
      int mismatches;
      int unsigned keys [int unsigned];
      mismatches = 0;
      foreach (memory_slot[key]) begin
        keys[key] = 1;
      end
      foreach (expected_slot[key]) begin
        keys[key] = 1;
      end
      foreach (keys[key]) begin
        if (region_excluded.exists(key >> 5)) begin
          continue;
        end
        if (memory_beat(key) !== expected_beat(key)) begin
          mismatches++;
          if (report && mismatches <= 4) begin
            fail($sformatf("memory at 0x%08h (row region 0x%06h, beat %0d): expected %h, seen %h",
                           key << 5, key >> 5, key & 31, expected_beat(key), memory_beat(key)));
          end
        end
      end
      return mismatches;
    endfunction

  endclass

endpackage
