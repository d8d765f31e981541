module pivot_tb;
  import engine_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = ~clk;

  int cycle = 0;

  always @(posedge clk) begin
    cycle = cycle + 1;
  end

  // DUT
  logic               scan_en = 1'b0;
  logic               test_mode = 1'b0;
  logic [1:0]         scan_in = '0;
  logic [1:0]         scan_out;
  logic               fill_valid = 1'b0;
  logic [ENTRY_W-1:0] fill_entry = '0;
  logic               fill_last = 1'b0;
  logic               fill_empty = 1'b0;
  logic               fill_buffer = 1'b0;
  logic               fill_direct = 1'b0;
  logic               sb_valid = 1'b0;
  logic [2:0]         sb_op = '0;
  logic [ROW_W-1:0]   sb_row = '0;
  logic [INDEX_W-1:0] sb_index = '0;
  logic [1:0]         sb_state = '0;
  logic               sb_buffer = 1'b0;
  logic               sb_resp_valid;
  logic               sb_resp_hit;
  logic [INDEX_W-1:0] sb_resp_index;
  logic [1:0]         sb_resp_state;
  logic [1:0]         sb_buffer_free;
  logic               sb_bcast_busy;
  logic               pivot_valid;
  logic [ENTRY_W-1:0] pivot_entry;
  logic               pivot_last;
  logic               pivot_recip_valid;
  logic [VALUE_W-1:0] pivot_recip;
  logic               pivot_error;
  logic               pivot_error_event;

  pivot dut (.*);

  // FAILURES
  int failures = 0;
  int test_failures = 0;
  int tests_passed = 0;
  int tests_failed = 0;

  function automatic void fail(string message);
    failures++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  // REFERENCE RECIPROCAL
  // Correctly rounded 1/x with flush to zero, through double precision.
  function automatic logic [32:0] reference_recip(input logic [31:0] value);
    logic [63:0] wide;
    logic [63:0] bits;
    int          exponent;
    logic [24:0] mantissa;
    if (value[30:23] == 8'd0 || value[30:23] == 8'hff) begin
      return {1'b1, 32'd0};
    end
    wide = {value[31], 11'(int'(value[30:23]) + 896), value[22:0], 29'd0};
    bits = $realtobits(1.0 / $bitstoreal(wide));
    exponent = int'(bits[62:52]) - 896;
    mantissa = {2'b01, bits[51:29]};
    if (bits[28] && ((|bits[27:0]) || mantissa[0])) begin
      mantissa = mantissa + 1;
    end
    if (mantissa[24]) begin
      mantissa = mantissa >> 1;
      exponent = exponent + 1;
    end
    if (exponent <= 0) begin
      return {1'b0, value[31], 31'd0};
    end
    if (exponent >= 255) begin
      return {1'b0, value[31], 8'hff, 23'd0};
    end
    return {1'b0, value[31], 8'(exponent), mantissa[22:0]};
  endfunction

  // EXPECTED BROADCASTS
  class Broadcast;
    bit                 buffer;
    logic [TAG_W-1:0]   tag;
    logic [ENTRY_W-1:0] entries[$];
    logic [VALUE_W-1:0] recip;
    bit                 error;
    bit                 direct;
    bit                 placeholder;
    int                 drive_cycles[$];
  endclass

  Broadcast expected_broadcasts[$];
  Broadcast current;
  int       current_count = 0;
  int       broadcasts_seen = 0;

  // BUFFER MODEL
  // A broadcast that starts while its buffer still fills sends the whole row
  // that is being written.
  logic [ENTRY_W-1:0] model_entries [2][$];
  logic [ENTRY_W-1:0] filling_row [2][$];
  bit                 filling_row_valid [2];
  bit                 model_empty [2];
  int                 model_claims [2];
  int                 recip_requests = 0;
  int                 expected_requests = 0;

  function automatic Broadcast expect_from_entries(bit buffer, logic [TAG_W-1:0] tag,
                                                   logic [ENTRY_W-1:0] entries[$], bit empty_row);
    Broadcast    item;
    logic [32:0] recip;
    item = new;
    item.buffer = buffer;
    item.tag = tag;
    if (empty_row) begin
      item.entries.push_back('0);
      item.placeholder = 1'b1;
      item.error = 1'b1;
    end else begin
      item.entries = entries;
      recip = reference_recip(entries[0][VALUE_W-1:0]);
      item.error = recip[32];
      item.recip = recip[31:0];
    end
    return item;
  endfunction

  // SCOREBOARD MODEL
  localparam int CODES = 1 << INDEX_W;

  bit               model_valid [CODES];
  logic [ROW_W-1:0] model_row [CODES];
  logic [1:0]       model_state [CODES];

  function automatic logic [INDEX_W-1:0] index_code(int entry);
    return {2'(entry / IN_FLIGHT), LOCAL_W'(entry % IN_FLIGHT)};
  endfunction

  typedef struct {
    int                 cycle;
    bit                 hit;
    logic [INDEX_W-1:0] index;
    logic [1:0]         state;
  } response_t;

  response_t expected_responses[$];

  // COMMAND QUEUE
  typedef struct {
    logic [2:0]         op;
    logic [ROW_W-1:0]   row;
    logic [INDEX_W-1:0] index;
    logic [1:0]         state;
    bit                 buffer;
    logic [TAG_W-1:0]   tag;
  } command_t;

  command_t command_queue[$];
  bit       drivers_enabled = 1'b0;

  function automatic void push_command(logic [2:0] op, logic [ROW_W-1:0] row = '0,
                                       logic [INDEX_W-1:0] index = '0, logic [1:0] state = '0,
                                       bit buffer = 1'b0, logic [TAG_W-1:0] tag = '0);
    command_t command;
    command.op = op;
    command.row = row;
    command.index = index;
    command.state = state;
    command.buffer = buffer;
    command.tag = tag;
    command_queue.push_back(command);
  endfunction

  function automatic void apply_command(command_t command);
    response_t response;
    case (command.op)
      SB_LOOKUP: begin
        response.cycle = cycle + 3;
        response.hit = 1'b0;
        response.index = '0;
        response.state = '0;
        for (int i = 0; i < CODES; i++) begin
          if (model_valid[i] && model_row[i] == command.row) begin
            response.hit = 1'b1;
            response.index = INDEX_W'(i);
            response.state = model_state[i];
          end
        end
        expected_responses.push_back(response);
      end
      SB_RESERVE: begin
        model_valid[command.index] = 1'b1;
        model_row[command.index] = command.row;
        model_state[command.index] = STATE_WAITING;
      end
      SB_STATE: begin
        model_state[command.index] = command.state;
      end
      SB_RELEASE: begin
        model_valid[command.index] = 1'b0;
      end
      SB_CLAIM: begin
        model_claims[command.buffer]++;
      end
      SB_BROADCAST: begin
        if (filling_row_valid[command.buffer]) begin
          expected_broadcasts.push_back(expect_from_entries(command.buffer, command.tag,
                                        filling_row[command.buffer], 1'b0));
          filling_row_valid[command.buffer] = 1'b0;
        end else begin
          expected_broadcasts.push_back(expect_from_entries(command.buffer, command.tag,
                                        model_entries[command.buffer], model_empty[command.buffer]));
        end
      end
      default: begin
        fail("testbench: bad command");
      end
    endcase
  endfunction

  // Idle cycles carry random fields, which the partition must ignore.
  always @(negedge clk) begin
    if (drivers_enabled && command_queue.size() > 0) begin
      command_t command;
      command = command_queue.pop_front();
      sb_valid = 1'b1;
      sb_op = command.op;
      sb_row = command.row;
      sb_index = command.index;
      sb_state = command.state;
      sb_buffer = command.buffer;
      apply_command(command);
    end else begin
      sb_valid = 1'b0;
      sb_op = 3'($urandom);
      sb_row = ROW_W'($urandom);
      sb_index = INDEX_W'($urandom);
      sb_state = 2'($urandom);
      sb_buffer = 1'($urandom);
    end
  end

  // FILL QUEUE
  typedef struct {
    bit                 valid;
    bit                 empty;
    logic [ENTRY_W-1:0] entry;
    bit                 last;
    bit                 buffer;
    bit                 direct;
    bit                 first;
    Broadcast           item;
  } beat_t;

  beat_t fill_queue[$];

  always @(negedge clk) begin
    if (drivers_enabled && fill_queue.size() > 0) begin
      beat_t beat;
      beat = fill_queue.pop_front();
      fill_valid = beat.valid;
      fill_empty = beat.empty;
      fill_entry = beat.entry;
      fill_last = beat.last;
      fill_buffer = beat.buffer;
      fill_direct = beat.direct;
      if (beat.valid && !beat.empty) begin
        if (beat.first) begin
          model_entries[beat.buffer].delete();
          model_empty[beat.buffer] = 1'b0;
          expected_requests++;
          if (beat.direct) begin
            expected_broadcasts.push_back(beat.item);
          end
        end
        model_entries[beat.buffer].push_back(beat.entry);
        if (beat.direct) begin
          beat.item.drive_cycles.push_back(cycle);
        end
      end
      if (beat.empty) begin
        model_entries[beat.buffer].delete();
        model_empty[beat.buffer] = 1'b1;
      end
    end else begin
      fill_valid = 1'b0;
      fill_empty = 1'b0;
      fill_entry = ENTRY_W'({$urandom, $urandom});
      fill_last = 1'($urandom);
      fill_buffer = 1'($urandom);
      fill_direct = 1'($urandom);
    end
  end

  function automatic beat_t idle_beat();
    beat_t beat;
    beat.valid = 1'b0;
    beat.empty = 1'b0;
    beat.entry = ENTRY_W'({$urandom, $urandom});
    beat.last = 1'($urandom);
    beat.buffer = 1'($urandom);
    beat.direct = 1'($urandom);
    beat.first = 1'b0;
    beat.item = null;
    return beat;
  endfunction

  // Columns ascend from a random start; values are random finite numbers with
  // a normal leading value unless the caller gives one.
  function automatic void make_row(output logic [ENTRY_W-1:0] entries[$], input int length,
                                   input bit set_lead = 1'b0, input logic [31:0] lead = '0);
    logic [COL_W-1:0]   column;
    logic [VALUE_W-1:0] value;
    entries.delete();
    column = COL_W'($urandom_range(0, 200));
    for (int i = 0; i < length; i++) begin
      value = {1'($urandom), 8'($urandom_range(1, 254)), 23'($urandom)};
      if (i == 0 && set_lead) begin
        value = lead;
      end
      entries.push_back({column, value});
      column = column + COL_W'($urandom_range(1, 40));
    end
  endfunction

  function automatic void queue_fill(bit buffer, logic [ENTRY_W-1:0] entries[$], bit direct,
                                     logic [TAG_W-1:0] tag, int gap_percent = 0,
                                     bit mark_last = 1'b1);
    Broadcast item;
    beat_t    beat;
    item = null;
    if (direct) begin
      item = expect_from_entries(buffer, tag, entries, 1'b0);
      item.direct = 1'b1;
    end
    foreach (entries[i]) begin
      while (gap_percent > 0 && $urandom_range(0, 99) < gap_percent) begin
        fill_queue.push_back(idle_beat());
      end
      beat = idle_beat();
      beat.valid = 1'b1;
      beat.entry = entries[i];
      beat.last = mark_last && (i == entries.size() - 1);
      beat.buffer = buffer;
      beat.direct = direct;
      beat.first = (i == 0);
      beat.item = item;
      fill_queue.push_back(beat);
    end
  endfunction

  function automatic void queue_empty_fill(bit buffer, bit with_valid, bit direct);
    beat_t beat;
    beat = idle_beat();
    beat.valid = with_valid;
    beat.empty = 1'b1;
    beat.buffer = buffer;
    beat.direct = direct;
    fill_queue.push_back(beat);
  endfunction

  // MONITORS
  bit monitors_enabled = 1'b0;

  always @(negedge clk) begin
    if (monitors_enabled) begin
      if (dut.recip_request) begin
        recip_requests++;
      end

      if (sb_resp_valid) begin
        if (expected_responses.size() == 0) begin
          fail("unexpected lookup response");
        end else begin
          response_t response;
          response = expected_responses.pop_front();
          if (cycle != response.cycle) begin
            fail($sformatf("lookup response in cycle %0d, expected %0d", cycle, response.cycle));
          end
          if (sb_resp_hit !== response.hit) begin
            fail($sformatf("lookup hit %0d, expected %0d", sb_resp_hit, response.hit));
          end else if (response.hit && (sb_resp_index !== response.index || sb_resp_state !== response.state)) begin
            fail($sformatf("lookup index %0d state %0d, expected %0d state %0d",
                           sb_resp_index, sb_resp_state, response.index, response.state));
          end
        end
      end
      if (expected_responses.size() > 0 && expected_responses[0].cycle < cycle) begin
        fail("lookup response missing");
        void'(expected_responses.pop_front());
      end

      if (pivot_valid) begin
        if (current == null) begin
          if (expected_broadcasts.size() == 0) begin
            fail("unexpected pivot entry");
          end else begin
            current = expected_broadcasts.pop_front();
            current_count = 0;
          end
        end
        if (current != null) begin
          if (!sb_bcast_busy) begin
            fail("pivot entry while sb_bcast_busy is low");
          end
          // The entries tell broadcasts apart except for an empty pivot, so
          // the buffer being read is checked against the command as well.
          if (dut.broadcast_buffer !== current.buffer) begin
            fail($sformatf("broadcast %0d reads buffer %0d, expected %0d", current.tag,
                           dut.broadcast_buffer, current.buffer));
          end
          if (current_count >= current.entries.size()) begin
            fail("more pivot entries than the row has");
          end else begin
            if (!current.placeholder && pivot_entry !== current.entries[current_count]) begin
              fail($sformatf("pivot entry %0d of broadcast %0d is %h, expected %h", current_count,
                             current.tag, pivot_entry, current.entries[current_count]));
            end
            if (pivot_last !== (current_count == current.entries.size() - 1)) begin
              fail($sformatf("pivot_last %0d on entry %0d of %0d", pivot_last, current_count,
                             current.entries.size()));
            end
            if (current.direct && cycle != current.drive_cycles[current_count] + 2) begin
              fail($sformatf("direct entry %0d broadcast %0d cycles after the fill port, expected 2",
                             current_count, cycle - current.drive_cycles[current_count]));
            end
          end
          current_count++;
        end
      end

      if (pivot_recip_valid) begin
        if (current == null || current_count != current.entries.size()) begin
          fail("reciprocal before all entries of its broadcast");
        end else begin
          if (pivot_error !== current.error) begin
            fail($sformatf("pivot_error %0d, expected %0d", pivot_error, current.error));
          end else if (!current.error && pivot_recip !== current.recip) begin
            fail($sformatf("pivot_recip %h, expected %h", pivot_recip, current.recip));
          end
          if (pivot_error_event !== current.error) begin
            fail("pivot_error_event does not match the pivot error");
          end
          if (sb_bcast_busy) begin
            fail("sb_bcast_busy still high after the reciprocal");
          end
          model_claims[current.buffer]--;
          broadcasts_seen++;
          current = null;
        end
      end else if (pivot_error_event) begin
        fail("pivot_error_event without pivot_recip_valid");
      end
    end
  end

  // SUPPORT TASKS
  task automatic idle(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic drain();
    while (command_queue.size() > 0 || fill_queue.size() > 0) begin
      @(negedge clk);
    end
    idle(4);
  endtask

  // Waits until every expected broadcast has ended, as the top would before
  // starting the next one.
  task automatic wait_broadcasts(int limit = 400);
    int waited;
    waited = 0;
    drain();
    while ((expected_broadcasts.size() > 0 || current != null || sb_bcast_busy) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= limit) begin
      fail("broadcast did not finish");
    end
    idle(2);
  endtask

  task automatic broadcast_now(bit buffer, logic [TAG_W-1:0] tag);
    push_command(SB_BROADCAST, '0, '0, '0, buffer, tag);
    wait_broadcasts();
  endtask

  task automatic check_free(string where);
    logic [1:0] expected;
    expected[0] = model_claims[0] == 0;
    expected[1] = model_claims[1] == 0;
    if (sb_buffer_free !== expected) begin
      fail($sformatf("%s: sb_buffer_free %b, expected %b", where, sb_buffer_free, expected));
    end
  endtask

  task automatic check_idle(string where);
    if (expected_responses.size() > 0) begin
      fail($sformatf("%s: %0d lookup responses missing", where, expected_responses.size()));
    end
    if (expected_broadcasts.size() > 0 || current != null) begin
      fail($sformatf("%s: broadcasts missing", where));
    end
    if (recip_requests != expected_requests) begin
      fail($sformatf("%s: %0d reciprocal requests, expected %0d", where, recip_requests, expected_requests));
    end
    check_free(where);
  endtask

  function automatic logic [ROW_W-1:0] random_row();
    return ROW_W'($urandom);
  endfunction

  // TEST: SCOREBOARD BACK TO BACK
  task automatic test_scoreboard_back_to_back();
    logic [ROW_W-1:0] row_a;
    logic [ROW_W-1:0] row_b;
    row_a = 20'h12345;
    row_b = 20'h12344;
    push_command(SB_RESERVE, row_a, index_code(5));
    push_command(SB_LOOKUP, row_a);
    push_command(SB_STATE, '0, index_code(5), STATE_RESIDENT);
    push_command(SB_LOOKUP, row_a);
    push_command(SB_STATE, '0, index_code(5), STATE_EMITTING);
    push_command(SB_LOOKUP, row_a);
    push_command(SB_STATE, '0, index_code(5), STATE_WRITING);
    push_command(SB_LOOKUP, row_a);
    push_command(SB_LOOKUP, row_b);
    push_command(SB_RELEASE, '0, index_code(5));
    push_command(SB_LOOKUP, row_a);
    push_command(SB_RESERVE, row_a, index_code(SB_ENTRIES - 2));
    push_command(SB_RESERVE, row_b, index_code(0));
    push_command(SB_LOOKUP, row_a);
    push_command(SB_LOOKUP, row_b);
    push_command(SB_RELEASE, '0, index_code(SB_ENTRIES - 2));
    push_command(SB_STATE, '0, index_code(0), STATE_RESIDENT);
    push_command(SB_LOOKUP, row_a);
    push_command(SB_LOOKUP, row_b);
    push_command(SB_RELEASE, '0, index_code(0));
    push_command(SB_LOOKUP, row_b);
    drain();
    check_idle("scoreboard back to back");
  endtask

  // TEST: SCOREBOARD FULL
  task automatic test_scoreboard_full();
    logic [ROW_W-1:0] rows [SB_ENTRIES];
    for (int i = 0; i < SB_ENTRIES; i++) begin
      rows[i] = ROW_W'(32'h5a000 + i * 32'h1111);
      push_command(SB_RESERVE, rows[i], index_code(i));
    end
    for (int i = SB_ENTRIES - 1; i >= 0; i--) begin
      push_command(SB_STATE, '0, index_code(i), 2'(i));
      push_command(SB_LOOKUP, rows[i]);
    end
    for (int i = 0; i < SB_ENTRIES; i++) begin
      for (int bit_index = 0; bit_index < ROW_W; bit_index++) begin
        push_command(SB_LOOKUP, rows[i] ^ (ROW_W'(1) << bit_index));
      end
    end
    for (int i = 0; i < SB_ENTRIES; i++) begin
      push_command(SB_RELEASE, '0, index_code(i));
      push_command(SB_LOOKUP, rows[i]);
      push_command(SB_LOOKUP, rows[(i + 1) % SB_ENTRIES]);
    end
    drain();
    check_idle("scoreboard full");
  endtask

  // TEST: SCOREBOARD RANDOM
  task automatic test_scoreboard_random(int count);
    bit               plan_valid [SB_ENTRIES];
    logic [ROW_W-1:0] plan_row [SB_ENTRIES];
    logic [ROW_W-1:0] pool [12];
    foreach (pool[i]) begin
      pool[i] = random_row();
    end
    for (int n = 0; n < count; n++) begin
      int choice;
      int index;
      logic [ROW_W-1:0] row;
      bit used;
      choice = $urandom_range(0, 9);
      index = $urandom_range(0, SB_ENTRIES - 1);
      row = pool[$urandom_range(0, 11)];
      if (choice < 4) begin
        push_command(SB_LOOKUP, $urandom_range(0, 7) == 0 ? random_row() : row);
      end else if (choice < 6) begin
        used = plan_valid[index];
        for (int i = 0; i < SB_ENTRIES; i++) begin
          if (plan_valid[i] && plan_row[i] == row) begin
            used = 1'b1;
          end
        end
        if (!used) begin
          plan_valid[index] = 1'b1;
          plan_row[index] = row;
          push_command(SB_RESERVE, row, index_code(index));
        end
      end else if (choice < 8) begin
        if (plan_valid[index]) begin
          push_command(SB_STATE, '0, index_code(index), 2'($urandom));
        end
      end else begin
        if (plan_valid[index]) begin
          plan_valid[index] = 1'b0;
          push_command(SB_RELEASE, '0, index_code(index));
        end
      end
      if ($urandom_range(0, 3) == 0) begin
        drain();
      end
    end
    drain();
    for (int i = 0; i < SB_ENTRIES; i++) begin
      if (plan_valid[i]) begin
        push_command(SB_RELEASE, '0, index_code(i));
      end
    end
    drain();
    check_idle("scoreboard random");
  endtask

  // TEST: CONTINUATION CLAIMS
  task automatic test_continuation();
    logic [ENTRY_W-1:0] row[$];
    check_free("continuation start");
    push_command(SB_CLAIM, '0, '0, '0, 1'b0);
    push_command(SB_CLAIM, '0, '0, '0, 1'b0);
    drain();
    check_free("after two claims");
    make_row(row, 7);
    queue_fill(1'b0, row, 1'b0, '0);
    drain();
    check_free("after the fill");
    broadcast_now(1'b0, 4'd1);
    if (sb_buffer_free[0] !== 1'b0) begin
      fail("buffer 0 free after the first of two broadcasts");
    end
    check_free("after the first broadcast");
    broadcast_now(1'b0, 4'd2);
    check_idle("after the second broadcast");

    // Three claims, one of them arriving during the first broadcast.
    push_command(SB_CLAIM, '0, '0, '0, 1'b1);
    push_command(SB_CLAIM, '0, '0, '0, 1'b1);
    make_row(row, 40);
    queue_fill(1'b1, row, 1'b0, '0, 20);
    drain();
    push_command(SB_BROADCAST, '0, '0, '0, 1'b1, 4'd3);
    push_command(SB_CLAIM, '0, '0, '0, 1'b1);
    wait_broadcasts();
    check_free("two claims left");
    broadcast_now(1'b1, 4'd4);
    check_free("one claim left");
    broadcast_now(1'b1, 4'd5);
    check_idle("continuation end");
  endtask

  // TEST: DIRECT FILL
  task automatic test_direct();
    logic [ENTRY_W-1:0] row[$];
    push_command(SB_CLAIM, '0, '0, '0, 1'b1);
    drain();
    make_row(row, 9);
    queue_fill(1'b1, row, 1'b1, 4'd6);
    wait_broadcasts();
    check_idle("direct fill");

    // Continuation of the directly broadcast row, from the stored copy.
    push_command(SB_CLAIM, '0, '0, '0, 1'b1);
    drain();
    broadcast_now(1'b1, 4'd7);
    check_idle("rebroadcast of a direct fill");

    // Gaps, a one-entry pivot and a full row.
    push_command(SB_CLAIM, '0, '0, '0, 1'b0);
    drain();
    make_row(row, 25);
    queue_fill(1'b0, row, 1'b1, 4'd8, 40);
    wait_broadcasts();
    push_command(SB_CLAIM, '0, '0, '0, 1'b0);
    drain();
    make_row(row, 1);
    queue_fill(1'b0, row, 1'b1, 4'd9);
    wait_broadcasts();
    push_command(SB_CLAIM, '0, '0, '0, 1'b1);
    drain();
    make_row(row, MAX_LEN);
    queue_fill(1'b1, row, 1'b1, 4'd10);
    wait_broadcasts();
    check_idle("direct fills");
  endtask

  // TEST: STORED BROADCAST DURING A FILL
  task automatic test_stored_during_fill();
    logic [ENTRY_W-1:0] row0[$];
    logic [ENTRY_W-1:0] row1[$];
    beat_t              beat;
    Broadcast           direct_item;
    push_command(SB_CLAIM, '0, '0, '0, 1'b0);
    push_command(SB_CLAIM, '0, '0, '0, 1'b1);
    make_row(row0, 30);
    queue_fill(1'b0, row0, 1'b0, '0);
    drain();
    make_row(row1, 60);
    queue_fill(1'b1, row1, 1'b0, '0, 25);
    push_command(SB_BROADCAST, '0, '0, '0, 1'b0, 4'd11);
    wait_broadcasts();
    broadcast_now(1'b1, 4'd12);
    check_idle("stored broadcast during a fill");

    // Two fills interleaved entry by entry.
    push_command(SB_CLAIM, '0, '0, '0, 1'b0);
    push_command(SB_CLAIM, '0, '0, '0, 1'b1);
    drain();
    make_row(row0, 17);
    make_row(row1, 23);
    for (int i = 0; i < 23; i++) begin
      for (int b = 0; b < 2; b++) begin
        if (b == 1 || i < 17) begin
          beat = idle_beat();
          beat.valid = 1'b1;
          beat.buffer = 1'(b);
          beat.entry = (b == 0) ? row0[i] : row1[i];
          beat.last = (b == 0) ? (i == 16) : (i == 22);
          beat.direct = 1'b0;
          beat.first = (i == 0);
          fill_queue.push_back(beat);
        end
      end
    end
    drain();
    broadcast_now(1'b1, 4'd13);
    broadcast_now(1'b0, 4'd14);
    check_idle("interleaved fills");

    // A direct fill of buffer 0 interleaved with a memory fill of buffer 1.
    push_command(SB_CLAIM, '0, '0, '0, 1'b0);
    push_command(SB_CLAIM, '0, '0, '0, 1'b1);
    drain();
    make_row(row0, 21);
    make_row(row1, 14);
    direct_item = expect_from_entries(1'b0, 4'd15, row0, 1'b0);
    direct_item.direct = 1'b1;
    for (int i = 0; i < 21; i++) begin
      beat = idle_beat();
      beat.valid = 1'b1;
      beat.buffer = 1'b0;
      beat.entry = row0[i];
      beat.last = (i == 20);
      beat.direct = 1'b1;
      beat.first = (i == 0);
      beat.item = direct_item;
      fill_queue.push_back(beat);
      if (i % 3 != 2 && i / 3 * 2 + i % 3 < 14) begin
        beat = idle_beat();
        beat.valid = 1'b1;
        beat.buffer = 1'b1;
        beat.entry = row1[i / 3 * 2 + i % 3];
        beat.last = (i / 3 * 2 + i % 3 == 13);
        beat.direct = 1'b0;
        beat.first = (i == 0);
        fill_queue.push_back(beat);
      end
    end
    wait_broadcasts();
    broadcast_now(1'b1, 4'd0);
    check_idle("direct fill interleaved with a memory fill");
  endtask

  // TEST: EMPTY FILLS
  task automatic test_fill_empty();
    logic [ENTRY_W-1:0] row[$];

    // A cancelled capture leaves the claim and is refilled from memory.
    push_command(SB_CLAIM, '0, '0, '0, 1'b0);
    drain();
    queue_empty_fill(1'b0, 1'b1, 1'b1);
    drain();
    idle(20);
    check_idle("cancelled capture");
    if (sb_buffer_free[0] !== 1'b0) begin
      fail("buffer freed by a cancelled fill");
    end
    make_row(row, 5);
    queue_fill(1'b0, row, 1'b0, '0);
    drain();
    broadcast_now(1'b0, 4'd15);
    check_idle("refill after a cancel");

    // An empty pivot broadcasts as a pivot error.
    push_command(SB_CLAIM, '0, '0, '0, 1'b1);
    push_command(SB_CLAIM, '0, '0, '0, 1'b1);
    drain();
    queue_empty_fill(1'b1, 1'b0, 1'b0);
    drain();
    broadcast_now(1'b1, 4'd0);
    broadcast_now(1'b1, 4'd1);
    check_idle("empty pivot");
  endtask

  // TEST: PIVOT ERRORS
  task automatic test_pivot_error();
    logic [ENTRY_W-1:0] row[$];
    logic [31:0]        leads [6];
    leads[0] = 32'h00000000;
    leads[1] = 32'h80000000;
    leads[2] = 32'h00012345;
    leads[3] = 32'h7f800000;
    leads[4] = 32'hff800000;
    leads[5] = 32'h7fc00000;
    foreach (leads[i]) begin
      push_command(SB_CLAIM, '0, '0, '0, 1'(i));
      drain();
      make_row(row, 1 + i * 3, 1'b1, leads[i]);
      if (i % 2 == 0) begin
        queue_fill(1'(i), row, 1'b1, 4'(i));
        wait_broadcasts();
      end else begin
        queue_fill(1'(i), row, 1'b0, '0);
        drain();
        broadcast_now(1'(i), 4'(i));
      end
    end
    check_idle("pivot errors");

    // An erroneous pivot that serves two descriptors reports twice.
    push_command(SB_CLAIM, '0, '0, '0, 1'b0);
    push_command(SB_CLAIM, '0, '0, '0, 1'b0);
    drain();
    make_row(row, 4, 1'b1, 32'h80000000);
    queue_fill(1'b0, row, 1'b1, 4'd2);
    wait_broadcasts();
    broadcast_now(1'b0, 4'd3);
    check_idle("continued pivot error");

    // Results that round to the limits of the format.
    make_row(row, 2, 1'b1, 32'h7f7fffff);
    push_command(SB_CLAIM, '0, '0, '0, 1'b1);
    drain();
    queue_fill(1'b1, row, 1'b0, '0);
    drain();
    broadcast_now(1'b1, 4'd4);
    make_row(row, 2, 1'b1, 32'h00800000);
    push_command(SB_CLAIM, '0, '0, '0, 1'b1);
    drain();
    queue_fill(1'b1, row, 1'b0, '0);
    drain();
    broadcast_now(1'b1, 4'd5);
    check_idle("reciprocal limits");
  endtask

  // TEST: FULL ROWS
  task automatic test_full_rows();
    logic [ENTRY_W-1:0] row[$];
    beat_t              token;

    // An overflowed capture has no fill_last: the 128th entry ends it.
    push_command(SB_CLAIM, '0, '0, '0, 1'b0);
    push_command(SB_CLAIM, '0, '0, '0, 1'b0);
    drain();
    make_row(row, MAX_LEN);
    queue_fill(1'b0, row, 1'b1, 4'd6, 10, 1'b0);
    token = idle_beat();
    token.last = 1'b1;
    token.buffer = 1'b0;
    fill_queue.push_back(token);
    wait_broadcasts();
    broadcast_now(1'b0, 4'd7);
    check_idle("overflowed capture");

    push_command(SB_CLAIM, '0, '0, '0, 1'b1);
    drain();
    make_row(row, MAX_LEN);
    queue_fill(1'b1, row, 1'b0, '0);
    drain();
    broadcast_now(1'b1, 4'd8);
    check_idle("full stored row");
  endtask

  // TEST: RANDOM DESCRIPTORS
  // Descriptor stream as the top drives it, with scoreboard traffic mixed in.
  task automatic test_random_descriptors(int count);
    logic [ENTRY_W-1:0] row[$];
    bit                 buffer;
    int                 claims;
    bit                 direct;
    logic [TAG_W-1:0]   tag;
    buffer = 1'b0;
    tag = '0;
    for (int n = 0; n < count; n++) begin
      buffer = ~buffer;
      claims = $urandom_range(1, 3);
      direct = $urandom_range(0, 1);
      for (int c = 0; c < claims; c++) begin
        push_command(SB_CLAIM, '0, '0, '0, buffer);
      end
      for (int i = 0; i < 4; i++) begin
        push_command(SB_LOOKUP, random_row());
      end
      drain();
      make_row(row, $urandom_range(1, MAX_LEN), $urandom_range(0, 9) == 0, 32'h0);
      queue_fill(buffer, row, direct, tag, $urandom_range(0, 50));
      for (int i = 0; i < 8; i++) begin
        push_command(SB_LOOKUP, random_row());
      end
      if (direct) begin
        tag = tag + 1'b1;
        claims--;
        wait_broadcasts();
      end
      drain();
      for (int c = 0; c < claims; c++) begin
        push_command(SB_BROADCAST, '0, '0, '0, buffer, tag);
        push_command(SB_LOOKUP, random_row());
        tag = tag + 1'b1;
        wait_broadcasts();
      end
      check_idle($sformatf("random descriptor %0d", n));
    end
  endtask

  // TEST: RESET IN TRAFFIC
  task automatic test_reset();
    logic [ENTRY_W-1:0] row[$];
    push_command(SB_RESERVE, 20'hbeef, index_code(9));
    push_command(SB_CLAIM, '0, '0, '0, 1'b0);
    push_command(SB_CLAIM, '0, '0, '0, 1'b1);
    make_row(row, 80);
    queue_fill(1'b0, row, 1'b0, '0);
    drain();
    make_row(row, 60);
    queue_fill(1'b1, row, 1'b0, '0, 30);
    push_command(SB_BROADCAST, '0, '0, '0, 1'b0, 4'd1);
    idle(20);

    // Eight cycles of reset in the middle of a broadcast and a fill.
    drivers_enabled = 1'b0;
    monitors_enabled = 1'b0;
    rst_n = 1'b0;
    idle(2);
    if (pivot_valid || sb_bcast_busy || sb_resp_valid || sb_buffer_free !== 2'b00) begin
      fail("outputs not quiet two cycles into reset");
    end
    idle(6);
    rst_n = 1'b1;
    command_queue.delete();
    fill_queue.delete();
    expected_broadcasts.delete();
    expected_responses.delete();
    current = null;
    model_claims[0] = 0;
    model_claims[1] = 0;
    foreach (model_valid[i]) begin
      model_valid[i] = 1'b0;
    end
    idle(2);
    if (sb_buffer_free !== 2'b11 || sb_bcast_busy || pivot_valid) begin
      fail("partition not idle after reset");
    end

    // The reciprocal unit has no reset, so a new fill waits out its latency.
    idle(16);
    recip_requests = 0;
    expected_requests = 0;
    drivers_enabled = 1'b1;
    monitors_enabled = 1'b1;
    push_command(SB_LOOKUP, 20'hbeef);
    push_command(SB_CLAIM, '0, '0, '0, 1'b1);
    drain();
    make_row(row, 3);
    queue_fill(1'b1, row, 1'b0, '0);
    drain();
    broadcast_now(1'b1, 4'd2);
    check_idle("after reset");

    // An empty pivot as the first use of a buffer since reset.
    push_command(SB_CLAIM, '0, '0, '0, 1'b0);
    drain();
    queue_empty_fill(1'b0, 1'b1, 1'b0);
    drain();
    broadcast_now(1'b0, 4'd3);
    check_idle("empty pivot after reset");

    // A reset at each stage of a reciprocal, and a fill as soon as the reset ends. A
    // stage that kept its valid through the reset would answer the new fill.
    for (int delay = 0; delay <= 14; delay++) begin
      push_command(SB_CLAIM, '0, '0, '0, 1'b0);
      drain();
      make_row(row, 1);
      queue_fill(1'b0, row, 1'b0, '0);
      while (fill_queue.size() > 0) begin
        @(negedge clk);
      end
      idle(delay);
      reset_partition();
      idle(1);
      push_command(SB_CLAIM, '0, '0, '0, 1'b1);
      while (command_queue.size() > 0) begin
        @(negedge clk);
      end
      make_row(row, 4);
      queue_fill(1'b1, row, 1'b0, '0);
      drain();
      broadcast_now(1'b1, 4'(delay));
      check_idle("fill right after a reset in the reciprocal");
    end
  endtask

  task automatic reset_partition();
    drivers_enabled = 1'b0;
    monitors_enabled = 1'b0;
    rst_n = 1'b0;
    idle(8);
    rst_n = 1'b1;
    command_queue.delete();
    fill_queue.delete();
    expected_broadcasts.delete();
    expected_responses.delete();
    current = null;
    model_claims[0] = 0;
    model_claims[1] = 0;
    foreach (model_valid[i]) begin
      model_valid[i] = 1'b0;
    end
    recip_requests = 0;
    expected_requests = 0;
    drivers_enabled = 1'b1;
    monitors_enabled = 1'b1;
  endtask

  // TEST: BROADCAST DURING ITS OWN FILL
  // The top may start a broadcast once the first entry of its buffer's fill
  // is on the fill port. The broadcast waits for the entries still to come.
  task automatic test_broadcast_during_own_fill();
    logic [ENTRY_W-1:0] row[$];
    int                 lengths[$];
    int                 gaps[$];
    lengths = '{1, 2, 17, 60, MAX_LEN};
    gaps = '{0, 50, 0, 70, 30};
    foreach (lengths[k]) begin
      bit buffer;
      int queued;
      buffer = 1'(k);
      push_command(SB_CLAIM, '0, '0, '0, buffer);
      drain();
      make_row(row, lengths[k]);
      queue_fill(buffer, row, 1'b0, '0, gaps[k]);
      queued = fill_queue.size();
      while (fill_queue.size() > 0 && !(model_entries[buffer].size() == 1 && !model_empty[buffer]
                                        && fill_queue.size() < queued)) begin
        @(negedge clk);
      end
      filling_row[buffer] = row;
      filling_row_valid[buffer] = 1'b1;
      push_command(SB_BROADCAST, '0, '0, '0, buffer, 4'(k + 12));
      wait_broadcasts(600);
    end
    check_idle("broadcasts during their fills");
  endtask

  // SEQUENCE
  task automatic run_test(string name);
    int failures_before;
    int start;
    failures_before = failures;
    start = cycle;
    case (name)
      "scoreboard_back_to_back": test_scoreboard_back_to_back();
      "scoreboard_full": test_scoreboard_full();
      "scoreboard_random": test_scoreboard_random(3000);
      "continuation": test_continuation();
      "direct": test_direct();
      "stored_during_fill": test_stored_during_fill();
      "broadcast_during_own_fill": test_broadcast_during_own_fill();
      "fill_empty": test_fill_empty();
      "pivot_error": test_pivot_error();
      "full_rows": test_full_rows();
      "random_descriptors": test_random_descriptors(60);
      "reset": test_reset();
      default: fail("unknown test");
    endcase
    if (failures == failures_before) begin
      tests_passed++;
      $display("PASS %s (%0d cycles)", name, cycle - start);
    end else begin
      tests_failed++;
      $display("FAIL %s (%0d errors)", name, failures - failures_before);
    end
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    rst_n = 1'b0;
    idle(10);
    rst_n = 1'b1;
    idle(3);
    drivers_enabled = 1'b1;
    monitors_enabled = 1'b1;
    run_test("scoreboard_back_to_back");
    run_test("scoreboard_full");
    run_test("scoreboard_random");
    run_test("continuation");
    run_test("direct");
    run_test("stored_during_fill");
    run_test("broadcast_during_own_fill");
    run_test("fill_empty");
    run_test("pivot_error");
    run_test("full_rows");
    run_test("random_descriptors");
    run_test("reset");
    $display("broadcasts checked: %0d", broadcasts_seen);
    $display("%0d passed, %0d failed", tests_passed, tests_failed);
    if (tests_failed == 0) begin
      $display("PIVOT TB PASS");
    end else begin
      $display("PIVOT TB FAIL");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #1000000;
    fail("watchdog expired");
    $display("%0d passed, %0d failed", tests_passed, tests_failed + 1);
    $display("PIVOT TB FAIL");
    $finish;
  end

endmodule
