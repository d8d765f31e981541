module write_packer_tb;
  import engine_pkg::*;

  localparam int ROWS_PER_LANE = 300;

  logic                          clk = 1'b0;
  logic                          rst_n = 1'b0;
  logic [LANES-1:0]              out_valid = '0;
  logic [LANES-1:0][ENTRY_W-1:0] out_entry = '0;
  logic [LANES-1:0]              out_eor = '0;
  logic [LANES-1:0][1:0]         out_error = '0;
  logic [LANES-1:0][INDEX_W-1:0] out_index = '0;
  logic [LANES-1:0]              cmd_credit;
  logic [LANES-1:0][LOCAL_W-1:0] region_local;
  logic [LANES-1:0][21:0]        region;
  logic                          row_wr_valid;
  logic                          row_wr_ready = 1'b0;
  logic [31:0]                   row_wr_addr;
  logic [BEAT_W-1:0]             row_wr_data;
  logic [4:0]                    row_wr_mask;
  logic [LANES-1:0]              release_valid;
  logic [LANES-1:0][LOCAL_W-1:0] release_local;
  logic [LANES-1:0][1:0]         release_error;
  logic [LANES-1:0][LEN_W-1:0]   release_length;
  logic [LANES-1:0]              release_pop = '0;

  write_packer dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (1'b0),
    .lane_out_valid (out_valid),
    .lane_out_entry (out_entry),
    .lane_out_eor   (out_eor),
    .lane_out_error (out_error),
    .lane_out_index (out_index),
    .cmd_credit     (cmd_credit),
    .region_local   (region_local),
    .region         (region),
    .row_wr_valid   (row_wr_valid),
    .row_wr_ready   (row_wr_ready),
    .row_wr_addr    (row_wr_addr),
    .row_wr_data    (row_wr_data),
    .row_wr_mask    (row_wr_mask),
    .release_valid  (release_valid),
    .release_local  (release_local),
    .release_error  (release_error),
    .release_length (release_length),
    .release_pop    (release_pop)
  );

  always #1 clk = !clk;

  int errors = 0;

  task automatic check(input logic condition, input string message);
    if (!condition) begin
      if (errors < 20) $display("FAIL: %s", message);
      errors++;
    end
  endtask

  // ROWS
  // Each row has a unique region; the lane emits `sent` entries and a token.
  typedef struct {
    int          lane;
    int          local_index;
    logic [21:0] region;
    int          sent;
    logic [1:0]  error;
    logic [47:0] entries [$];
    int          beats_expected;
    int          beats_seen;
    bit          released;
  } row_t;

  row_t rows [$];
  int   region_row [int];
  int   lane_rows [LANES][$];
  logic [21:0] region_table [LANES][IN_FLIGHT];
  bit   local_busy [LANES][IN_FLIGHT];
  int   written_count [4];

  for (genvar l = 0; l < LANES; l++) begin : g_region
    assign region[l] = region_table[l][region_local[l]];
  end

  function automatic int written_entries(input row_t row);
    if (row.error == ERROR_LEAD || row.error == ERROR_PIVOT) return 0;
    return row.sent > MAX_LEN ? MAX_LEN : row.sent;
  endfunction

  // LANE MODELS
  int credits [LANES];
  int credit_total_returned [LANES];

  always @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (cmd_credit[l]) begin
        credits[l]++;
        check(credits[l] <= OUT_CREDITS, $sformatf("lane %0d credit above OUT_CREDITS", l));
      end
    end
  end

  task automatic lane_driver(input int l);
    int serial;
    serial = 0;
    for (int r = 0; r < ROWS_PER_LANE; r++) begin
      row_t row;
      int   local_index;
      int   kind;
      int   outputs;
      local_index = r % IN_FLIGHT;
      while (local_busy[l][local_index]) @(negedge clk);
      kind = $urandom_range(99);
      row.lane = l;
      row.local_index = local_index;
      row.region = 22'(l * 4096 + r);
      row.error = ERROR_NONE;
      row.released = 1'b0;
      row.beats_seen = 0;
      if (kind < 5) begin
        row.sent = 0;
      end else if (kind < 10) begin
        row.sent = 0;
        row.error = ERROR_LEAD;
      end else if (kind < 13) begin
        row.sent = 0;
        row.error = ERROR_PIVOT;
      end else if (kind < 20) begin
        row.sent = MAX_LEN + $urandom_range(7);
        row.error = ERROR_OVERFLOW;
      end else if (kind < 30) begin
        row.sent = $urandom_range(1, 6);
      end else begin
        row.sent = $urandom_range(1, MAX_LEN);
      end
      for (int i = 0; i < row.sent; i++) begin
        row.entries.push_back({$urandom, 16'($urandom)});
      end
      row.beats_expected = (written_entries(row) + 4) / 5;
      region_table[l][local_index] = row.region;
      local_busy[l][local_index] = 1'b1;
      rows.push_back(row);
      region_row[int'(row.region)] = rows.size() - 1;
      lane_rows[l].push_back(rows.size() - 1);

      // Entries, with the token on the last one unless the row ends alone.
      outputs = (row.sent == 0 || row.error == ERROR_OVERFLOW) ? row.sent + 1 : row.sent;
      for (int i = 0; i < outputs; i++) begin
        while (credits[l] == 0 || $urandom_range(99) < 15) begin
          out_valid[l] = 1'b0;
          out_eor[l] = 1'b0;
          @(negedge clk);
        end
        out_valid[l] = i < row.sent;
        out_entry[l] = i < row.sent ? row.entries[i] : 48'($urandom);
        out_eor[l] = i == outputs - 1;
        out_error[l] = i == outputs - 1 ? row.error : 2'($urandom);
        out_index[l] = {2'(l), LOCAL_W'(local_index)};
        credits[l]--;
        @(negedge clk);
      end
      out_valid[l] = 1'b0;
      out_eor[l] = 1'b0;
    end
  endtask

  // WRITE PORT CHECK
  always @(posedge clk) begin
    if (rst_n && row_wr_valid && row_wr_ready) begin
      int          key;
      int          beat;
      logic [4:0]  mask;
      logic [255:0] data;
      logic [255:0] compared;
      key = int'(row_wr_addr[31:10]);
      beat = int'(row_wr_addr[9:5]);
      check(row_wr_addr[4:0] == '0, "beat address aligned");
      if (!region_row.exists(key)) begin
        check(1'b0, $sformatf("write to unknown region %0x", key));
      end else begin
        int index;
        index = region_row[key];
        check(!rows[index].released, "write after release");
        check(beat == rows[index].beats_seen, $sformatf("region %0x: beat %0d, expected %0d", key, beat, rows[index].beats_seen));
        check(beat < 26, "at most 26 beats");
        mask = '0;
        data = '0;
        compared = {16'hffff, 240'b0};
        for (int p = 0; p < 5; p++) begin
          int i;
          i = 5 * beat + p;
          if (i < written_entries(rows[index])) begin
            mask[p] = 1'b1;
            data[48 * p +: 48] = rows[index].entries[i];
            compared[48 * p +: 48] = '1;
          end
        end
        check(row_wr_mask == mask, $sformatf("region %0x beat %0d: mask %b, expected %b", key, beat, row_wr_mask, mask));
        // Positions whose mask bit is 0 carry unspecified data.
        check((row_wr_data & compared) == data, $sformatf("region %0x beat %0d: data\n got %060x\n exp %060x", key, beat, row_wr_data[239:0], data[239:0]));
        rows[index].beats_seen++;
      end
    end
  end

  // RELEASES
  task automatic release_driver(input int l);
    int next;
    next = 0;
    forever begin
      @(negedge clk);
      release_pop[l] = 1'b0;
      if (release_valid[l] && $urandom_range(99) < 60) begin
        int   index;
        row_t row;
        index = lane_rows[l][next];
        row = rows[index];
        check(release_local[l] == LOCAL_W'(row.local_index), $sformatf("lane %0d release local", l));
        check(release_error[l] == row.error, $sformatf("lane %0d release error", l));
        check(int'(release_length[l]) == written_entries(row) || (row.error != ERROR_NONE && row.error != ERROR_OVERFLOW),
              $sformatf("lane %0d release length %0d, expected %0d", l, release_length[l], written_entries(row)));
        check(row.beats_seen == row.beats_expected,
              $sformatf("lane %0d region %0x released after %0d of %0d beats", l, row.region, row.beats_seen, row.beats_expected));
        rows[index].released = 1'b1;
        local_busy[l][row.local_index] = 1'b0;
        written_count[l]++;
        next++;
        release_pop[l] = 1'b1;
      end
    end
  endtask

  // COVERAGE
  int fifo_full_seen [LANES];
  int capped_rows;

  for (genvar l = 0; l < LANES; l++) begin : g_cover
    always @(posedge clk) begin
      if (dut.g_lane[l].u_packer_lane.fill == 5'(OUT_CREDITS)) fifo_full_seen[l]++;
    end
  end

  // WRITE READY
  int ready_percent = 70;

  always @(negedge clk) begin
    row_wr_ready = $urandom_range(99) < ready_percent;
  end

  initial begin
    for (int l = 0; l < LANES; l++) begin
      credits[l] = OUT_CREDITS;
    end
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    fork
      lane_driver(0);
      lane_driver(1);
      lane_driver(2);
      lane_driver(3);
      release_driver(0);
      release_driver(1);
      release_driver(2);
      release_driver(3);
      begin
        // Long write stalls fill every FIFO to its credit limit.
        repeat (2000) @(negedge clk);
        ready_percent = 0;
        repeat (300) @(negedge clk);
        ready_percent = 100;
        repeat (3000) @(negedge clk);
        ready_percent = 30;
      end
      begin
        wait (written_count[0] == ROWS_PER_LANE && written_count[1] == ROWS_PER_LANE
              && written_count[2] == ROWS_PER_LANE && written_count[3] == ROWS_PER_LANE);
        repeat (10) @(negedge clk);
        check(!row_wr_valid, "write port idle at the end");
        for (int l = 0; l < LANES; l++) begin
          check(credits[l] == OUT_CREDITS, $sformatf("lane %0d got every credit back", l));
          check(fifo_full_seen[l] > 0, $sformatf("lane %0d FIFO never filled", l));
        end
        foreach (rows[i]) begin
          if (rows[i].sent > MAX_LEN) capped_rows++;
        end
        check(capped_rows > 10, "too few rows above 128 entries");
        $display("rows %0d, rows above 128 entries %0d", rows.size(), capped_rows);
        if (errors == 0) begin
          $display("PASS write_packer");
        end else begin
          $display("FAIL write_packer: %0d errors", errors);
        end
        $finish;
      end
    join
  end

  initial begin
    #10000000;
    $display("FAIL write_packer: watchdog (rows released %0d %0d %0d %0d)", written_count[0], written_count[1],
             written_count[2], written_count[3]);
    $finish;
  end

endmodule
