// Self-checking testbench of one lane, driven as the top drives it.
`timescale 1ns / 1ps

module lane_tb;
  import engine_pkg::*;

  localparam int STIMULUS_WORDS = 1 << 18;
  localparam int CAPTURE_NONE = 0;
  localparam int CAPTURE_FILL = 1;
  localparam int CAPTURE_UNKNOWN = 2;
  localparam int CAPTURE_DONE = 3;
  localparam int CAPTURE_READ = 4;
  localparam int CAPTURE_STARTED = 5;
  localparam int CAPTURE_RACE = 6;
  localparam int CAPTURE_HOLD = 7;
  localparam int EITHER = 2;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  longint cycle = 0;

  always #0.5 clk = !clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // DUT
  logic cmd_valid = 1'b0;
  logic [1:0] cmd_op = '0;
  logic [TAG_W-1:0] cmd_tag = '0;
  logic [1:0] cmd_count = '0;
  logic [SLOT_W-1:0] cmd_slot = '0;
  logic [ROW_W-1:0] cmd_row = '0;
  logic [LEN_W-1:0] cmd_len = '0;
  logic [INDEX_W-1:0] cmd_index = '0;
  logic cmd_aligned = 1'b0;
  logic cmd_credit = 1'b0;
  logic load_valid = 1'b0;
  logic [BEAT_W-1:0] load_data = '0;
  logic [SLOT_W-1:0] load_slot = '0;
  logic load_last = 1'b0;
  logic load_credit;
  logic pivot_valid = 1'b0;
  logic [ENTRY_W-1:0] pivot_entry = '0;
  logic pivot_last = 1'b0;
  logic pivot_recip_valid = 1'b0;
  logic [VALUE_W-1:0] pivot_recip = '0;
  logic pivot_error = 1'b0;
  logic out_valid;
  logic [ENTRY_W-1:0] out_entry;
  logic out_eor;
  logic [LEN_W-1:0] out_len;
  logic [1:0] out_error;
  logic [ROW_W-1:0] out_row;
  logic [INDEX_W-1:0] out_index;
  logic out_fwd;
  logic out_first;
  logic [TAG_W-1:0] out_tag;
  logic out_capture_valid;
  logic out_capture_ok;
  logic [1:0] scan_out;

  lane dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .test_mode         (1'b0),
    .scan_in           (2'b00),
    .scan_out          (scan_out),
    .cmd_valid         (cmd_valid),
    .cmd_op            (cmd_op),
    .cmd_tag           (cmd_tag),
    .cmd_count         (cmd_count),
    .cmd_slot          (cmd_slot),
    .cmd_row           (cmd_row),
    .cmd_len           (cmd_len),
    .cmd_index         (cmd_index),
    .cmd_aligned       (cmd_aligned),
    .cmd_credit        (cmd_credit),
    .load_valid        (load_valid),
    .load_data         (load_data),
    .load_slot         (load_slot),
    .load_last         (load_last),
    .load_credit       (load_credit),
    .pivot_valid       (pivot_valid),
    .pivot_entry       (pivot_entry),
    .pivot_last        (pivot_last),
    .pivot_recip_valid (pivot_recip_valid),
    .pivot_recip       (pivot_recip),
    .pivot_error       (pivot_error),
    .out_valid         (out_valid),
    .out_entry         (out_entry),
    .out_eor           (out_eor),
    .out_len           (out_len),
    .out_error         (out_error),
    .out_row           (out_row),
    .out_index         (out_index),
    .out_fwd           (out_fwd),
    .out_first         (out_first),
    .out_tag           (out_tag),
    .out_capture_valid (out_capture_valid),
    .out_capture_ok    (out_capture_ok)
  );

  // SETTINGS
  string case_file;
  int seed = 1;
  int credit_mode = 0;            // 0 prompt, 1 random delay, 2 withheld in long bursts
  int load_gap = 0;               // percent of cycles without a beat
  int pivot_gap = 0;              // percent of cycles without a pivot entry
  int aligned_mode = 1;           // 0 low, 1 high, 2 random level, 3 low for a while after each swap
  int recip_late = 0;             // reciprocal after the last pivot entry
  int command_delay = 0;          // cycles from the free fill pair to the commands
  int pivot_delay = 0;            // cycles from the free fill pair to the broadcast
  int no_bubble = 0;              // no idle output cycle between the first and last output
  int min_rate = 0;               // percent of output cycles over the busy span
  int check_order = 1;
  int beats_early = 0;            // first beat in the cycle of the last TARGET command
  longint timeout = 200000;
  int errors = 0;

  logic [63:0] stimulus [STIMULUS_WORDS];

  // RANDOM NUMBERS
  logic [63:0] random_state;

  function automatic int unsigned random_next();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[31:0];
  endfunction

  function automatic bit chance(int percent);
    return (random_next() % 100) < percent;
  endfunction

  task automatic fail(string message);
    $display("BENCH FAIL at cycle %0d: %s", cycle, message);
    errors++;
    if (errors > 10) begin
      $finish;
    end
  endtask

  // EXPECTED ROWS
  int expect_index [int];
  int expect_length [int];
  int expect_error [int];
  int expect_entries [int];
  int expect_base [int];
  int expect_capture [int];
  int expect_descriptor [int];
  int expect_pass [int];
  int expect_tag [int];
  bit row_done [int];
  bit row_forwarded [int];
  bit row_started [int];
  longint held_until [int];                       // rows held with no CAPTURE to follow
  longint unheld_by [int];                        // rows with an error, which a HOLD must not keep
  int rows_expected = 0;
  int rows_done = 0;

  // COMMAND DRIVER
  typedef struct {
    logic [1:0] op;
    logic [TAG_W-1:0] tag;
    logic [1:0] count;
    logic [SLOT_W-1:0] slot;
    logic [ROW_W-1:0] row;
    logic [LEN_W-1:0] length;
    logic [INDEX_W-1:0] index;
  } command_t;

  command_t command_queue [$];
  int capture_answer [$];
  int capture_row_queue [$];

  task automatic push_capture(int row, int ok);
    command_t command;
    command.op = CMD_CAPTURE;
    command.tag = 4'(random_next());
    command.count = 2'(random_next());
    command.slot = 2'(random_next());
    command.row = ROW_W'(row);
    command.length = 8'(random_next());
    command.index = 5'(random_next());
    command_queue.push_back(command);
    capture_answer.push_back(ok);
    capture_row_queue.push_back(row);
  endtask

  task automatic push_hold(int row, logic [TAG_W-1:0] tag, bit release_row);
    command_t command;
    command.op = CMD_HOLD;
    command.tag = tag;
    command.count = {1'(random_next()), release_row};
    command.slot = 2'(random_next());
    command.row = ROW_W'(row);
    command.length = 8'(random_next());
    command.index = 5'(random_next());
    command_queue.push_back(command);
  endtask

  always @(negedge clk) begin
    if (rst_n && command_queue.size() != 0) begin
      command_t command;
      command = command_queue.pop_front();
      cmd_valid <= 1'b1;
      cmd_op <= command.op;
      cmd_tag <= command.tag;
      cmd_count <= command.count;
      cmd_slot <= command.slot;
      cmd_row <= command.row;
      cmd_len <= command.length;
      cmd_index <= command.index;
    end else begin
      cmd_valid <= 1'b0;
      cmd_op <= 2'(random_next());
      cmd_row <= ROW_W'(random_next());
      cmd_slot <= 2'(random_next());
    end
  end

  // LOAD DRIVER
  typedef struct {
    logic [BEAT_W-1:0] data;
    logic [SLOT_W-1:0] slot;
    logic last;
  } beat_t;

  beat_t beat_queue [$];
  int load_credits = LOAD_CREDITS;

  always @(negedge clk) begin
    if (rst_n && beat_queue.size() != 0 && load_credits > 0 && !chance(load_gap)) begin
      beat_t beat;
      beat = beat_queue.pop_front();
      load_valid <= 1'b1;
      load_data <= beat.data;
      load_slot <= beat.slot;
      load_last <= beat.last;
      load_credits--;
    end else begin
      load_valid <= 1'b0;
      load_data <= {8{random_next()}};
      load_slot <= 2'(random_next());
      load_last <= 1'(random_next());
    end
  end

  always @(posedge clk) begin
    if (rst_n && load_credit) begin
      load_credits++;
      if (load_credits > LOAD_CREDITS) begin
        fail("load credit beyond the reset count");
      end
    end
  end

  // ALIGNED LEVEL
  // Mode 3 stands for other lanes that swap up to 60 cycles after this one.
  // A row captured in the fill pair may leave only once the lanes have been
  // aligned for its descriptor.
  logic [TAG_W-1:0] aligned_tag = '1;
  int aligned_wait = 0;
  bit aligned_seen = 1'b0;

  always @(negedge clk) begin
    if (out_tag != aligned_tag) begin
      aligned_tag <= out_tag;
      if (aligned_mode == 3) begin
        aligned_wait <= int'(random_next() % 61);
      end
      aligned_seen <= 1'b0;
    end else if (aligned_wait > 0) begin
      aligned_wait <= aligned_wait - 1;
    end
    case (aligned_mode)
      0: cmd_aligned <= 1'b0;
      1: cmd_aligned <= 1'b1;
      2: if (chance(5)) cmd_aligned <= !cmd_aligned;
      default: cmd_aligned <= out_tag == aligned_tag && aligned_wait == 0;
    endcase
  end

  always @(posedge clk) begin
    if (cmd_aligned && out_tag == aligned_tag) begin
      aligned_seen <= 1'b1;
    end
  end

  // OUTPUT CREDITS
  int outstanding = 0;
  int owed = 0;
  bit withhold = 1'b0;
  bit draining = 1'b0;                            // all rows seen, return every credit

  always @(negedge clk) begin
    bit give;
    if (credit_mode == 2 && chance(1)) begin
      withhold = !withhold;
    end
    case (credit_mode)
      0: give = 1'b1;
      1: give = chance(60);
      default: give = !withhold;
    endcase
    if (draining) begin
      give = 1'b1;
    end
    if (rst_n && owed > 0 && give) begin
      cmd_credit <= 1'b1;
      owed--;
    end else begin
      cmd_credit <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      outstanding = outstanding + int'(out_valid || out_eor) - int'(cmd_credit);
      if (out_valid || out_eor) begin
        owed++;
      end
      if (outstanding > OUT_CREDITS) begin
        fail($sformatf("%0d output cycles without credit", outstanding));
      end
    end
  end

  // OUTPUT CHECKER
  bit in_row = 1'b0;
  int current_row;
  int current_count;
  longint first_output = -1;
  longint last_output = -1;
  longint output_cycles = 0;
  longint row_start;
  int last_descriptor = -1;
  int last_slot = -1;
  int pass_order [int];           // next expected pass number per descriptor

  always @(posedge clk) begin
    if (rst_n && (out_valid || out_eor)) begin
      if (first_output < 0) begin
        first_output = cycle;
      end
      if (no_bubble && last_output >= 0 && cycle != last_output + 1) begin
        fail($sformatf("output bubble of %0d cycles", cycle - last_output - 1));
      end
      last_output = cycle;
      output_cycles++;

      if (!in_row) begin
        current_row = int'(out_row);
        if (!out_first) begin
          fail("first output of a row without out_first");
        end
        if (!expect_length.exists(current_row)) begin
          fail($sformatf("output for unknown row %05x", current_row));
        end else if (row_done[current_row]) begin
          fail($sformatf("row %05x emitted twice", current_row));
        end else if (int'(out_index) != expect_index[current_row]) begin
          fail($sformatf("row %05x index %0d, expected %0d", current_row, out_index,
                         expect_index[current_row]));
        end
        // A row leaves only after its descriptor has reached the read pair. out_tag
        // may already be further on when the row was held back by credits.
        if (expect_tag.exists(current_row) && TAG_W'(out_tag - expect_tag[current_row]) >= TAG_W'(8)) begin
          fail($sformatf("row %05x of tag %0d leaves while out_tag is %0d", current_row,
                         expect_tag[current_row], out_tag));
        end
        in_row = 1'b1;
        current_count = 0;
        row_start = cycle;
        row_started[current_row] = 1'b1;
        if (held_until.exists(current_row) && cycle < held_until[current_row]) begin
          fail($sformatf("held row %05x leaves %0d cycles before its hold ends", current_row,
                         held_until[current_row] - cycle));
        end
        if (unheld_by.exists(current_row) && cycle > unheld_by[current_row]) begin
          fail($sformatf("row %05x with error %0d was held by its HOLD", current_row,
                         expect_error[current_row]));
        end
      end else begin
        if (out_first) begin
          fail("out_first inside a row");
        end
        if (int'(out_row) != current_row) begin
          fail($sformatf("row changed from %05x to %05x before its token", current_row, out_row));
        end
      end

      if (out_first && expect_capture[current_row] == CAPTURE_STARTED) begin
        push_capture(current_row, 0);
      end

      if (out_first && aligned_mode == 3 && expect_capture[current_row] == CAPTURE_FILL && !aligned_seen) begin
        fail($sformatf("captured row %05x leaves before the lanes are aligned", current_row));
      end

      if (out_fwd !== row_forwarded[current_row]) begin
        fail($sformatf("row %05x out_fwd %0d, expected %0d", current_row, out_fwd,
                       row_forwarded[current_row]));
      end

      if (out_valid) begin
        if (current_count >= expect_entries[current_row]) begin
          fail($sformatf("row %05x has more than %0d entries", current_row,
                         expect_entries[current_row]));
        end else if (out_entry !== stimulus[expect_base[current_row] + current_count][ENTRY_W-1:0]) begin
          fail($sformatf("row %05x entry %0d is %012x, expected %012x", current_row, current_count,
                         out_entry, stimulus[expect_base[current_row] + current_count][ENTRY_W-1:0]));
        end
        current_count++;
      end

      if (out_eor) begin
        if (current_count != expect_entries[current_row]) begin
          fail($sformatf("row %05x ended after %0d entries, expected %0d", current_row,
                         current_count, expect_entries[current_row]));
        end
        if (int'(out_len) != expect_length[current_row] || int'(out_error) != expect_error[current_row]) begin
          fail($sformatf("row %05x token length %0d error %0d, expected %0d and %0d", current_row,
                         out_len, out_error, expect_length[current_row], expect_error[current_row]));
        end
        if (no_bubble && expect_error[current_row] == ERROR_NONE
            && cycle - row_start + 1 != longint'(current_count)
            && current_count != 0) begin
          fail($sformatf("row %05x took %0d cycles for %0d entries", current_row,
                         cycle - row_start + 1, current_count));
        end
        if (check_order) begin
          int descriptor;
          descriptor = expect_descriptor[current_row];
          if (descriptor < last_descriptor) begin
            fail($sformatf("row %05x of descriptor %0d after descriptor %0d", current_row,
                           descriptor, last_descriptor));
          end
          if (expect_pass[current_row] != pass_order[descriptor]) begin
            fail($sformatf("row %05x of slot %0d merged as pass %0d", current_row,
                           expect_pass[current_row], pass_order[descriptor]));
          end
          pass_order[descriptor] = pass_order[descriptor] + 1;
          last_descriptor = descriptor;
        end
        row_done[current_row] = 1'b1;
        rows_done++;
        in_row = 1'b0;
        if (expect_capture[current_row] == CAPTURE_DONE) begin
          push_capture(current_row, 0);
        end
      end
    end
  end

  // CAPTURE ANSWERS
  int captures_answered = 0;
  int captures_accepted = 0;

  always @(posedge clk) begin
    if (rst_n && out_capture_valid) begin
      if (capture_answer.size() == 0) begin
        fail("capture answer without a capture");
      end else begin
        int ok;
        int row;
        ok = capture_answer.pop_front();
        row = capture_row_queue.pop_front();
        if (ok != EITHER && out_capture_ok !== 1'(ok)) begin
          fail($sformatf("capture of row %05x answered %0d, expected %0d", row, out_capture_ok, ok));
        end
        captures_answered++;
        captures_accepted += int'(out_capture_ok);
        if (out_capture_ok) begin
          if (row_started[row]) begin
            fail($sformatf("capture of row %05x accepted after its first output", row));
          end
          row_forwarded[row] = 1'b1;
        end
      end
    end
  end

  // PIVOT BROADCAST
  task automatic broadcast(int base, int length, int tag, logic [31:0] recip, bit error);
    int recip_after;
    recip_after = recip_late ? length - 1 : int'(random_next() % length);
    for (int i = 0; i < length; i++) begin
      while (chance(pivot_gap)) begin
        @(negedge clk);
        pivot_valid <= 1'b0;
        pivot_recip_valid <= 1'b0;
      end
      @(negedge clk);
      pivot_valid <= 1'b1;
      pivot_entry <= stimulus[base + i][ENTRY_W-1:0];
      pivot_last <= i == length - 1;
      pivot_recip_valid <= 1'b0;
      if (i == recip_after + 1) begin
        pivot_recip_valid <= 1'b1;
        pivot_recip <= recip;
        pivot_error <= error;
      end
    end
    @(negedge clk);
    pivot_valid <= 1'b0;
    pivot_entry <= {ENTRY_W{1'b1}};
    pivot_recip_valid <= 1'b0;
    if (recip_after == length - 1) begin
      repeat (int'(random_next() % 4)) @(negedge clk);
      pivot_recip_valid <= 1'b1;
      pivot_recip <= recip;
      pivot_error <= error;
      @(negedge clk);
      pivot_recip_valid <= 1'b0;
    end
  endtask

  // DESCRIPTORS
  int descriptor_count;

  task automatic run_descriptors();
    int position;
    int previous_last_row;
    position = 1;
    previous_last_row = 0;
    for (int d = 0; d < descriptor_count; d++) begin
      logic [63:0] word;
      int tag;
      int count;
      int pivot_length;
      int pivot_base;
      logic [31:0] recip;
      bit error;
      int target_row [3];
      int target_length [3];
      int target_base [3];
      int target_capture [3];
      int target_index [3];
      int captures_pushed;

      word = stimulus[position];
      position++;
      tag = int'(word[3:0]);
      count = int'(word[5:4]);
      pivot_length = int'(word[15:8]);
      error = word[16];
      recip = word[63:32];
      pivot_base = position;
      position += pivot_length;

      for (int s = 0; s < count; s++) begin
        int row;
        int result_length;
        word = stimulus[position];
        position++;
        row = int'(word[19:0]);
        target_row[s] = row;
        target_length[s] = int'(word[27:20]);
        target_index[s] = int'(word[32:28]);
        target_capture[s] = int'(word[35:33]);
        target_base[s] = position;
        position += target_length[s];
        expect_length[row] = int'(word[43:36]);
        expect_error[row] = int'(word[45:44]);
        expect_index[row] = target_index[s];
        expect_capture[row] = target_capture[s];
        expect_descriptor[row] = d;
        expect_tag[row] = tag;
        expect_pass[row] = s;
        expect_base[row] = position;
        result_length = expect_error[row] == ERROR_NONE || expect_error[row] == ERROR_OVERFLOW
                        ? expect_length[row] : 0;
        expect_entries[row] = result_length;
        row_done[row] = 1'b0;
        row_forwarded[row] = 1'b0;
        row_started[row] = 1'b0;
        position += result_length;
        rows_expected++;
      end
      pass_order[d] = 0;

      // Captured rows go first when the lanes are aligned. A row captured in the
      // read pair goes right after the pass that was planned ahead of the swap.
      if (check_order && aligned_mode == 1) begin
        for (int s = 0; s < count; s++) begin
          if (target_capture[s] == CAPTURE_READ && s > 1) begin
            for (int t = 1; t < s; t++) begin
              expect_pass[target_row[t]] = t + 1;
            end
            expect_pass[target_row[s]] = 1;
          end
          if (target_capture[s] == CAPTURE_FILL) begin
            for (int t = 0; t < count; t++) begin
              if (t < s) begin
                expect_pass[target_row[t]] = t + 1;
              end
            end
            expect_pass[target_row[s]] = 0;
          end
        end
      end

      // fill pair free for this descriptor
      while (out_tag != TAG_W'(tag - 1)) begin
        @(posedge clk);
      end

      fork
        begin
          repeat (command_delay) @(negedge clk);
          begin
            command_t command;
            command.op = CMD_HEADER;
            command.tag = TAG_W'(tag);
            command.count = 2'(count);
            command.slot = 2'(random_next());
            command.row = ROW_W'(random_next());
            command.length = 8'(random_next());
            command.index = 5'(random_next());
            command_queue.push_back(command);
            for (int s = 0; s < count; s++) begin
              command.op = CMD_TARGET;
              command.slot = 2'(s);
              command.row = ROW_W'(target_row[s]);
              command.length = 8'(target_length[s]);
              command.index = 5'(target_index[s]);
              command_queue.push_back(command);
            end
            captures_pushed = 0;
            for (int s = 0; s < count; s++) begin
              if (target_capture[s] == CAPTURE_FILL) begin
                push_capture(target_row[s], 1);
                captures_pushed++;
              end
              if (target_capture[s] == CAPTURE_UNKNOWN) begin
                push_capture(0, 0);
                captures_pushed++;
              end
            end
          end
          // Beats follow their TARGET commands, as the top holds them until then.
          // Early beats may share a cycle with the last TARGET command.
          while (command_queue.size() > captures_pushed + int'(beats_early != 0)) begin
            @(negedge clk);
          end
          if (!beats_early) begin
            @(negedge clk);
          end
          for (int s = 0; s < count; s++) begin
            for (int b = 0; b < (target_length[s] + 4) / 5; b++) begin
              beat_t beat;
              beat.data = {8{random_next()}};
              for (int p = 0; p < 5; p++) begin
                if (5 * b + p < target_length[s]) begin
                  beat.data[48 * p +: 48] = stimulus[target_base[s] + 5 * b + p][47:0];
                end
              end
              beat.slot = 2'(s);
              beat.last = b == (target_length[s] + 4) / 5 - 1;
              beat_queue.push_back(beat);
            end
          end
        end
        begin
          repeat (pivot_delay) @(negedge clk);
          broadcast(pivot_base, pivot_length, tag, recip, error);
        end
        begin
          for (int s = 0; s < count; s++) begin
            if (target_capture[s] == CAPTURE_READ || target_capture[s] == CAPTURE_RACE) begin
              while (out_tag != TAG_W'(tag)) begin
                @(posedge clk);
              end
              if (target_capture[s] == CAPTURE_READ) begin
                push_capture(target_row[s], 1);
              end else begin
                repeat (d % 12) @(negedge clk);
                push_capture(target_row[s], EITHER);
              end
            end

            // A HOLD about 20 cycles before the pass ahead of the row ends. In every other
            // pair of descriptors its CAPTURE follows 6 cycles after that pass's token, by
            // which time the row would have started without the hold. Otherwise the row
            // waits for the lane's timer, or, when the HOLD carries the row's own tag, for
            // a CAPTURE three timer lengths later, or for a RELEASE.
            if (target_capture[s] == CAPTURE_HOLD) begin
              int previous;
              logic [TAG_W-1:0] other_tag;
              previous = s > 0 ? target_row[s - 1] : previous_last_row;
              other_tag = TAG_W'(tag + 1 + d % 3);
              while (!row_started[previous]) begin
                @(posedge clk);
              end
              repeat (expect_entries[previous] > 20 ? expect_entries[previous] - 20 : 0) @(negedge clk);
              if (expect_error[target_row[s]] != ERROR_NONE) begin
                push_hold(target_row[s], d % 2 ? TAG_W'(tag) : other_tag, 1'b0);
                unheld_by[target_row[s]] = cycle + 40;
              end else if (d % 8 < 4) begin
                push_hold(target_row[s], d % 2 ? TAG_W'(tag) : other_tag, 1'b0);
                while (!row_done[previous]) begin
                  @(posedge clk);
                end
                repeat (6) @(negedge clk);
                push_capture(target_row[s], 1);
              end else if (d % 8 < 6) begin
                push_hold(target_row[s], other_tag, 1'b0);
                held_until[target_row[s]] = cycle + longint'(HOLD_CYCLES);
              end else begin
                push_hold(target_row[s], TAG_W'(tag), 1'b0);
                held_until[target_row[s]] = cycle + longint'(3 * HOLD_CYCLES);
                repeat (3 * HOLD_CYCLES) @(negedge clk);
                if (d % 8 == 6) begin
                  push_capture(target_row[s], 1);
                end else begin
                  push_hold(target_row[s], TAG_W'(tag), 1'b1);
                end
              end
            end
          end
        end
      join
      previous_last_row = target_row[count - 1];
    end
  endtask

  // MAIN
  initial begin
    if (!$value$plusargs("case=%s", case_file)) begin
      $display("BENCH FAIL: no +case file");
      $finish;
    end
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("credit=%d", credit_mode));
    void'($value$plusargs("load_gap=%d", load_gap));
    void'($value$plusargs("pivot_gap=%d", pivot_gap));
    void'($value$plusargs("aligned=%d", aligned_mode));
    void'($value$plusargs("recip_late=%d", recip_late));
    void'($value$plusargs("command_delay=%d", command_delay));
    void'($value$plusargs("pivot_delay=%d", pivot_delay));
    void'($value$plusargs("no_bubble=%d", no_bubble));
    void'($value$plusargs("min_rate=%d", min_rate));
    void'($value$plusargs("check_order=%d", check_order));
    void'($value$plusargs("beats_early=%d", beats_early));
    void'($value$plusargs("timeout=%d", timeout));
    random_state = 64'h9E3779B97F4A7C15 ^ 64'(seed);

    for (int i = 0; i < STIMULUS_WORDS; i++) begin
      stimulus[i] = '0;
    end
    $readmemh(case_file, stimulus);
    descriptor_count = int'(stimulus[0]);
    if (descriptor_count == 0) begin
      $display("BENCH FAIL: empty case %s", case_file);
      $finish;
    end

    repeat (8) @(posedge clk);
    @(negedge clk);
    rst_n <= 1'b1;
    @(posedge clk);
    if (out_tag !== '1 || out_valid !== 1'b0 || out_eor !== 1'b0 || load_credit !== 1'b0) begin
      fail("outputs after reset");
    end

    run_descriptors();

    while (rows_done < rows_expected || capture_answer.size() != 0 || command_queue.size() != 0) begin
      @(posedge clk);
    end
    draining = 1'b1;
    repeat (40) @(posedge clk);
    if (owed != 0 || outstanding != 0) begin
      fail($sformatf("credits not settled: %0d owed, %0d outstanding", owed, outstanding));
    end
    if (load_credits != LOAD_CREDITS) begin
      fail($sformatf("%0d load credits at the end", load_credits));
    end
    if (out_tag !== TAG_W'(descriptor_count - 1)) begin
      fail($sformatf("out_tag %0d at the end", out_tag));
    end

    begin
      longint span;
      span = last_output - first_output + 1;
      $display("rows %0d, output cycles %0d, busy span %0d, merge_rate %0.4f, captures %0d of %0d",
               rows_done, output_cycles, span, real'(output_cycles) / real'(span),
               captures_accepted, captures_answered);
      if (min_rate > 0 && output_cycles * 100 < longint'(min_rate) * span) begin
        fail($sformatf("merge rate below %0d%%", min_rate));
      end
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  // WATCHDOG
  always @(posedge clk) begin
    if (cycle > timeout) begin
      $display("BENCH FAIL: timeout at cycle %0d, %0d of %0d rows done", cycle, rows_done, rows_expected);
      $finish;
    end
  end

endmodule
