module intake_tb;
  import engine_pkg::*;

  logic              clk = 1'b0;
  logic              rst_n = 1'b0;
  logic              desc_valid = 1'b0;
  logic              desc_ready;
  logic [63:0]       desc_data = '0;
  logic              desc_last = 1'b0;
  logic              enable = 1'b1;
  logic [21:0]       row_base = 22'h000123;
  logic              held;
  logic [ROW_W-1:0]  pivot_row;
  logic [LEN_W-1:0]  pivot_len;
  logic [3:0]        target_count;
  logic [21:0]       base;
  logic [3:0]        target_select = '0;
  logic [ROW_W-1:0]  target_row;
  logic [LEN_W-1:0]  target_len;
  logic [MAX_TARGETS-1:0][LEN_W-1:0] target_lens;
  logic              take = 1'b0;
  logic              reject_valid;
  logic [ROW_W-1:0]  reject_row;
  logic              busy;

  intake dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (1'b0),
    .desc_valid    (desc_valid),
    .desc_ready    (desc_ready),
    .desc_data     (desc_data),
    .desc_last     (desc_last),
    .enable        (enable),
    .row_base      (row_base),
    .held          (held),
    .pivot_row     (pivot_row),
    .pivot_len     (pivot_len),
    .target_count  (target_count),
    .base          (base),
    .target_select (target_select),
    .target_row    (target_row),
    .target_len    (target_len),
    .target_lens   (target_lens),
    .take          (take),
    .reject_valid  (reject_valid),
    .reject_row    (reject_row),
    .busy          (busy)
  );

  always #1 clk = !clk;

  int errors = 0;
  int rejects_seen = 0;
  int accepted_words = 0;
  logic [ROW_W-1:0] last_reject_row;

  always @(posedge clk) begin
    if (reject_valid) begin
      rejects_seen++;
      last_reject_row = reject_row;
    end
    if (desc_valid & desc_ready) begin
      accepted_words++;
    end
    if (!rst_n & desc_ready) begin
      $display("FAIL: desc_ready high in reset");
      errors++;
    end
  end

  task automatic check(input logic condition, input string message);
    if (!condition) begin
      $display("FAIL: %s", message);
      errors++;
    end
  endtask

  // One descriptor, words given as {len, row}; gaps between words at random.
  // Inputs change at the falling edge, where the registered ready is stable.
  task automatic send(input logic [27:0] words [$], input int gap_percent);
    for (int i = 0; i < words.size(); i++) begin
      while ($urandom_range(99) < gap_percent) begin
        desc_valid = 1'b0;
        @(negedge clk);
      end
      desc_valid = 1'b1;
      desc_data = {$urandom, 4'($urandom), words[i]};
      desc_last = (i == words.size() - 1);
      while (!desc_ready) @(negedge clk);
      @(negedge clk);
    end
    desc_valid = 1'b0;
    desc_last = 1'b0;
  endtask

  function automatic logic expect_reject(input logic [27:0] words [$]);
    logic [19:0] rows [$];
    if (words.size() < 2 || words.size() > 13) return 1'b1;
    for (int i = 0; i < words.size(); i++) begin
      if (words[i][27:20] == 0 || words[i][27:20] > 128) return 1'b1;
    end
    for (int i = 1; i < words.size(); i++) begin
      if (words[i][19:0] == words[0][19:0]) return 1'b1;
      for (int j = 1; j < i; j++) begin
        if (words[i][19:0] == words[j][19:0]) return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Sends, then checks the outcome and takes the descriptor.
  task automatic run_case(input logic [27:0] words [$], input string name, input int gap_percent);
    int rejects_before;
    int words_before;
    logic reject;
    logic [21:0] base_at_header;
    reject = expect_reject(words);
    rejects_before = rejects_seen;
    words_before = accepted_words;
    base_at_header = row_base;
    send(words, gap_percent);
    repeat (4) @(negedge clk);
    check(accepted_words - words_before == words.size(), {name, ": every word consumed"});
    if (reject) begin
      check(rejects_seen == rejects_before + 1, {name, ": one rejection"});
      check(last_reject_row == words[0][19:0], {name, ": rejection names the pivot"});
      check(!held, {name, ": rejected descriptor not held"});
    end else begin
      check(rejects_seen == rejects_before, {name, ": no rejection"});
      check(held, {name, ": descriptor held"});
      check(!desc_ready, {name, ": not ready while held"});
      check(pivot_row == words[0][19:0] && pivot_len == words[0][27:20], {name, ": pivot fields"});
      check(target_count == 4'(words.size() - 1), {name, ": target count"});
      check(base == base_at_header, {name, ": ROW_BASE sampled with the header"});
      for (int i = 1; i < words.size(); i++) begin
        target_select = 4'(i - 1);
        #0.1;
        check(target_row == words[i][19:0] && target_len == words[i][27:20], {name, ": target fields"});
        check(target_lens[i - 1] == words[i][27:20], {name, ": target length in the length vector"});
      end
      @(negedge clk);
      take = 1'b1;
      @(negedge clk);
      take = 1'b0;
      @(negedge clk);
      check(!held, {name, ": buffer free after take"});
    end
  endtask

  function automatic logic [27:0] word(input int row, input int len);
    return {8'(len), 20'(row)};
  endfunction

  initial begin
    logic [27:0] words [$];

    // RESET
    repeat (5) @(negedge clk);
    check(!desc_ready, "desc_ready low in reset");
    rst_n = 1'b1;
    @(negedge clk);
    check(!desc_ready, "desc_ready low in the first cycle after reset");
    @(negedge clk);
    check(desc_ready, "desc_ready up two cycles after the reset ends");

    // DIRECTED CASES
    words = '{word(5, 10), word(6, 20), word(7, 128)};
    run_case(words, "three targets", 0);
    words = '{word(5, 10)};
    run_case(words, "no target", 0);
    words = '{word(1, 4)};
    for (int i = 0; i < 13; i++) words.push_back(word(100 + i, 3));
    run_case(words, "thirteen targets", 0);
    words = '{word(1, 4)};
    for (int i = 0; i < 12; i++) words.push_back(word(100 + i, 3));
    run_case(words, "twelve targets", 0);
    words = '{word(1, 4)};
    for (int i = 0; i < 20; i++) words.push_back(word(100 + i, 3));
    run_case(words, "twenty targets", 30);
    words = '{word(5, 10), word(6, 0)};
    run_case(words, "target length 0", 0);
    words = '{word(5, 10), word(6, 129)};
    run_case(words, "target length 129", 0);
    words = '{word(5, 0), word(6, 10)};
    run_case(words, "pivot length 0", 0);
    words = '{word(5, 200), word(6, 10)};
    run_case(words, "pivot length 200", 0);
    words = '{word(5, 10), word(6, 3), word(7, 3), word(6, 3)};
    run_case(words, "duplicate target", 0);
    words = '{word(5, 10), word(6, 3), word(5, 3)};
    run_case(words, "pivot as target", 0);
    words = '{word(5, 10)};
    for (int i = 0; i < 11; i++) words.push_back(word(200 + i, 9));
    words.push_back(word(200, 9));
    run_case(words, "duplicate in slot 11", 0);

    // ENABLE
    enable = 1'b0;
    repeat (3) @(negedge clk);
    check(!desc_ready, "no header accepted without ENABLE");
    enable = 1'b1;
    repeat (2) @(negedge clk);
    fork
      begin
        words = '{word(9, 1), word(10, 1), word(11, 1), word(12, 1)};
        run_case(words, "ENABLE dropped inside a packet", 0);
      end
      begin
        repeat (2) @(negedge clk);
        enable = 1'b0;
      end
    join
    enable = 1'b1;

    // ROW_BASE CHANGES AFTER THE HEADER
    fork
      begin
        words = '{word(30, 5), word(31, 5), word(32, 5)};
        run_case(words, "ROW_BASE sampled with header", 0);
      end
      begin
        @(negedge clk);
        @(negedge clk);
        row_base = 22'h3ABCDE;
      end
    join

    // RANDOM DESCRIPTORS
    for (int n = 0; n < 400; n++) begin
      int targets;
      targets = $urandom_range(14);
      words = '{word($urandom_range(40), $urandom_range(100) < 5 ? 0 : $urandom_range(1, 128))};
      for (int i = 0; i < targets; i++) begin
        int length;
        length = $urandom_range(1, 128);
        if ($urandom_range(99) < 3) length = 0;
        if ($urandom_range(99) < 3) length = 129 + $urandom_range(126);
        words.push_back(word($urandom_range(60), length));
      end
      row_base = 22'($urandom);
      run_case(words, $sformatf("random %0d", n), 20);
    end

    if (errors == 0) begin
      $display("PASS intake");
    end else begin
      $display("FAIL intake: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #200000;
    $display("FAIL intake: watchdog");
    $finish;
  end

endmodule
