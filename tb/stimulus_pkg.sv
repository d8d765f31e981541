package stimulus_pkg;

  import bench_pkg::*;
  import row_reference_pkg::*;

  // Class methods keep the simulator from expanding these bodies at every call.
  class stimulus;

    static logic [63:0] random_state = 64'd1;
    static logic [31:0] current_base = 32'd0;
    static int row_serial = 0;
    static int unsigned row_offset = 0;
    static int special_percent = 0;              // share of non-leading values drawn from the special set
    static int segment_regions [int unsigned];   // regions named since the last checkpoint

    // RANDOM NUMBERS
    static function void seed_stimulus(input int seed);
      random_state = seed_state(seed, 4);
      row_offset = scramble(random_state) & 64'hF_FFFF;
    endfunction

    static function logic [31:0] random32();
      random_state = advance(random_state);
      return scramble(random_state) >> 32;
    endfunction

    static function int random_range(input int low, input int high);
      if (high <= low) begin
        return low;
      end
      return low + int'(random32() % 32'(high - low + 1));
    endfunction

    static function bit chance(input int percent);
      return (random32() % 100) < 32'(percent);
    endfunction

    // VALUES
    static function logic [31:0] normal_value();
      return {random32() % 2 == 0, 8'(random_range(115, 139)), 23'(random32())};
    endfunction

    static function logic [31:0] special_value();
      logic sign;
      sign = random32() % 2 == 0;
      case (random_range(0, 9))
        0: return {sign, 31'd0};
        1: return {sign, 8'd0, 23'(random_range(1, 32'h7F_FFFF))};
        2: return {sign, 8'hFF, 23'd0};
        3: return {sign, 8'hFF, 23'(random_range(1, 32'h7F_FFFF))};
        4: return {sign, 8'(random_range(250, 254)), 23'(random32())};
        5: return {sign, 8'(random_range(1, 4)), 23'(random32())};
        6: return {sign, 8'(random_range(60, 68)), 23'(random32())};
        7: return {sign, 8'(random_range(186, 194)), 23'(random32())};
        8: return {sign, 8'd1, 23'd0};
        default: return {sign, 8'(random_range(125, 129)), 23'(random32() & 32'h7F_0000)};
      endcase
    endfunction

    static function logic [31:0] entry_value();
      if (special_percent > 0 && chance(special_percent)) begin
        return special_value();
      end
      return normal_value();
    endfunction

    // COLUMNS
    // Sorted distinct columns drawn from [low, high], leaving out those in skip.
    static function void choose_columns(input int low, input int high, input int count, input int skip[$],
                                           output int columns[$]);
      int candidates[$];
      bit skipped [int];
      int pick;
      int swap;
      foreach (skip[i]) begin
        skipped[skip[i]] = 1;
      end
      for (int c = low; c <= high && c < 65536; c++) begin
        if (!skipped.exists(c)) begin
          candidates.push_back(c);
        end
      end
      for (int i = 0; i < count && i < candidates.size(); i++) begin
        pick = random_range(i, candidates.size() - 1);
        swap = candidates[i];
        candidates[i] = candidates[pick];
        candidates[pick] = swap;
      end
      columns = {};
      for (int i = 0; i < count && i < candidates.size(); i++) begin
        columns.push_back(candidates[i]);
      end
      columns.sort();
    endfunction

    static function void subset(input int from[$], input int count, output int columns[$]);
      int pool[$];
      int pick;
      int swap;
      pool = from;
      for (int i = 0; i < count && i < pool.size(); i++) begin
        pick = random_range(i, pool.size() - 1);
        swap = pool[i];
        pool[i] = pool[pick];
        pool[pick] = swap;
      end
      columns = {};
      for (int i = 0; i < count && i < pool.size(); i++) begin
        columns.push_back(pool[i]);
      end
      columns.sort();
    endfunction

    static function void merge_columns(input int a[$], input int b[$], output int columns[$]);
      columns = a;
      foreach (b[i]) begin
        columns.push_back(b[i]);
      end
      columns.sort();
      columns = columns.unique();
    endfunction

    // ROWS
    static function int unsigned fresh_row_id();
      int unsigned id;
      id = (32'(row_serial) * 32'd40503 + row_offset) & 32'hF_FFFF;
      row_serial++;
      return id;
    endfunction

    static function int unsigned region_of(input int unsigned id);
      return row_address(current_base, id) >> 10;
    endfunction

    static function int unsigned place_entries(input entry_t row[$]);
      int unsigned id;
      id = fresh_row_id();
      row_reference::place_row(row_address(current_base, id), row, {random32(), random32()});
      row_reference::row_length[region_of(id)] = row.size();
      return id;
    endfunction

    static function int unsigned create_row(input int lead_column, input logic [31:0] lead_value, input int columns[$]);
      entry_t row[$];
      row.push_back({16'(lead_column), lead_value});
      foreach (columns[i]) begin
        row.push_back({16'(columns[i]), entry_value()});
      end
      return place_entries(row);
    endfunction

    static function int length_of(input int unsigned id);
      int length;
      length = 0;
      if (row_reference::row_length.exists(region_of(id))) begin
        length = row_reference::row_length[region_of(id)];
      end
      return length;
    endfunction

    static function void current_row(input int unsigned id, output entry_t row[$]);
      row_reference::read_expected_row(row_address(current_base, id), length_of(id), row);
    endfunction

    static function int lead_of(input int unsigned id);
      entry_t row[$];
      current_row(id, row);
      return column_of(row[0]);
    endfunction

    // Columns after the leading one
    static function void tail_columns(input int unsigned id, output int columns[$]);
      entry_t row[$];
      current_row(id, row);
      columns = {};
      for (int i = 1; i < row.size(); i++) begin
        columns.push_back(column_of(row[i]));
      end
    endfunction

    // A pivot of the given length whose second column follows its leading one, so every
    // result of it leads with that column.
    static function int unsigned make_pivot(input int lead, input int length, input int span);
      int columns[$];
      int rest[$];
      int none[$];
      choose_columns(lead + 2, lead + span, length - 2, none, rest);
      columns.push_back(lead + 1);
      foreach (rest[i]) begin
        columns.push_back(rest[i]);
      end
      return create_row(lead, normal_value(), columns);
    endfunction

    // Targets that all give the same result columns: every extra column, and a random
    // part of the pivot's columns.
    static function void make_targets(input int unsigned pivot, input int count, input int extra,
                                         input int keep_low, input int keep_high, input int span,
                                         output int unsigned targets[$]);
      int lead;
      int pivot_columns[$];
      int extra_columns[$];
      int kept[$];
      int columns[$];
      lead = lead_of(pivot);
      tail_columns(pivot, pivot_columns);
      choose_columns(lead + 1, lead + span, extra, pivot_columns, extra_columns);
      targets = {};
      for (int k = 0; k < count; k++) begin
        subset(pivot_columns, random_range(keep_low, keep_high), kept);
        merge_columns(extra_columns, kept, columns);
        targets.push_back(create_row(lead, normal_value(), columns));
      end
    endfunction

    // Targets for a pivot with results of at most 127 entries. Uneven targets differ in
    // length, so the lanes get uneven work.
    static function void targets_for(input int unsigned pivot, input int count, input bit uneven,
                                        output int unsigned targets[$]);
      int pivot_size;
      int room;
      int unsigned one[$];
      pivot_size = length_of(pivot) - 1;
      room = 127 - pivot_size;
      if (room > 60) begin
        room = 60;
      end
      if (!uneven) begin
        make_targets(pivot, count, random_range(0, room), 0, pivot_size, 200, targets);
        return;
      end
      targets = {};
      for (int k = 0; k < count; k++) begin
        make_targets(pivot, 1, random_range(0, room), 0, pivot_size, 200, one);
        targets.push_back(one[0]);
      end
    endfunction

    // DESCRIPTORS
    // Bits 63:28 carry no field, so they are filled at random.
    static function logic [63:0] word_of(input int unsigned id, input int length);
      return {random32(), 4'(random32()), 8'(length), 20'(id)};
    endfunction

    static function void note_rows(input logic [63:0] words[$]);
      foreach (words[k]) begin
        segment_regions[row_address(current_base, words[k][19:0]) >> 10] = 1;
      end
    endfunction

    static function void queue_words(input logic [63:0] words[$]);
      foreach (words[k]) begin
        descriptor_words.push_back({k == words.size() - 1, words[k]});
      end
    endfunction

    // Queues a descriptor and runs it on the reference. Returns 1 if it is rejected.
    static function bit send_words(input logic [63:0] words[$]);
      note_rows(words);
      queue_words(words);
      return row_reference::execute(words, current_base);
    endfunction

    // Queues the header alone and runs the whole packet on the reference. The caller
    // queues the other words later with queue_words, so the packet pauses after its header.
    static function bit send_header_first(input logic [63:0] words[$]);
      note_rows(words);
      descriptor_words.push_back({1'b0, words[0]});
      return row_reference::execute(words, current_base);
    endfunction

    static function void send_loose(input logic [63:0] words[$]);
      note_rows(words);
      queue_words(words);
      row_reference::execute_loose(words, current_base);
    endfunction

    static function void send(input int unsigned pivot, input int unsigned targets[$]);
      logic [63:0] words[$];
      words.push_back(word_of(pivot, length_of(pivot)));
      foreach (targets[k]) begin
        words.push_back(word_of(targets[k], length_of(targets[k])));
      end
      void'(send_words(words));
    endfunction

    // Sends a pivot's targets as descriptors of at most twelve, continuations first.
    static function void send_split(input int unsigned pivot, input int unsigned targets[$]);
      int unsigned part[$];
      foreach (targets[k]) begin
        part.push_back(targets[k]);
        if (part.size() == MAX_TARGETS || k == targets.size() - 1) begin
          send(pivot, part);
          part = {};
        end
      end
    endfunction

    // WORKLOAD
    // Descriptors of independent fresh targets on pivots of 16 to 128 entries. Some passes
    // match every column, some pivots have a continuation, and some next pivots are
    // targets of the descriptor before.
    static function void workload(input int descriptors, input int forward_percent, input int match_percent,
                                     input int continue_percent);
      int unsigned pivot;
      int unsigned targets[$];
      int pivot_size;
      int extra;
      int count;
      int sent;
      int limit;
      int keep_low;
      pivot = make_pivot(random_range(16, 40000), random_range(16, 128), 300);
      sent = 0;
      while (sent < descriptors) begin
        pivot_size = length_of(pivot) - 1;
        count = (chance(continue_percent) && sent + 2 <= descriptors) ? random_range(20, 24) : 12;
        if (chance(match_percent)) begin
          make_targets(pivot, count, 0, pivot_size, pivot_size, 300, targets);
        end else begin
          limit = 127 - pivot_size;
          extra = random_range(0, (limit < 48) ? limit : 48);
          if (pivot_size + extra < 16) begin
            extra = 16 - pivot_size;
          end
          keep_low = (15 - extra > 0) ? 15 - extra : 0;
          make_targets(pivot, count, extra, keep_low, pivot_size, 300, targets);
        end
        send_split(pivot, targets);
        sent += (count + MAX_TARGETS - 1) / MAX_TARGETS;
        if (chance(forward_percent) && lead_of(targets[targets.size() - 1]) < 60000) begin
          pivot = targets[targets.size() - 1];
        end else begin
          pivot = make_pivot(random_range(16, 40000), random_range(16, 128), 300);
        end
      end
    endfunction

    // DEPENDENT DESCRIPTORS
    // Each descriptor's targets are mostly the targets of the one before, updated.
    static function void dependent(input int descriptors, input int share_low, input int width);
      int lead;
      int unsigned pivot;
      int unsigned targets[$];
      int unsigned next[$];
      int unsigned fresh[$];
      int share;
      lead = random_range(16, 30000);
      pivot = make_pivot(lead, random_range(24, 64), width);
      make_targets(pivot, 12, random_range(4, 24), 10, 30, width, targets);
      for (int d = 0; d < descriptors; d++) begin
        send(pivot, targets);
        lead = lead_of(targets[0]);
        pivot = make_pivot(lead, random_range(24, 64), width);
        share = random_range(share_low, 12);
        next = {};
        for (int k = 0; k < share; k++) begin
          next.push_back(targets[k]);
        end
        if (share < 12) begin
          make_targets(pivot, 12 - share, random_range(4, 16), 10, 30, width, fresh);
          foreach (fresh[k]) begin
            next.push_back(fresh[k]);
          end
        end
        targets = next;
      end
    endfunction

    // FORWARDING SCENARIOS
    // Each next pivot is a target of the descriptor before, at a random place in it.
    static function void chain(input int descriptors, input int count_low, input int count_high, input bit uneven);
      int unsigned pivot;
      int unsigned targets[$];
      pivot = make_pivot(random_range(16, 30000), random_range(16, 100), 200);
      for (int d = 0; d < descriptors; d++) begin
        targets_for(pivot, random_range(count_low, count_high), uneven, targets);
        send(pivot, targets);
        pivot = targets[random_range(0, targets.size() - 1)];
      end
    endfunction

    static function void continuations();
      int unsigned pivot;
      int unsigned targets[$];
      int unsigned next;

      // Next pivot in the last descriptor of its pivot
      pivot = make_pivot(random_range(16, 30000), random_range(20, 60), 200);
      targets_for(pivot, 20, 0, targets);
      next = targets[random_range(12, 19)];
      send_split(pivot, targets);
      pivot = next;
      targets_for(pivot, 16, 1, targets);
      next = targets[random_range(12, 15)];
      send_split(pivot, targets);
      pivot = next;
      targets_for(pivot, 5, 1, targets);
      send(pivot, targets);

      // A continued pivot, then a new pivot from memory, then one forwarded from it
      pivot = make_pivot(random_range(16, 30000), random_range(20, 60), 200);
      targets_for(pivot, 24, 0, targets);
      send_split(pivot, targets);
      pivot = make_pivot(random_range(16, 30000), random_range(20, 60), 200);
      targets_for(pivot, 12, 1, targets);
      next = targets[random_range(0, 11)];
      send(pivot, targets);
      targets_for(next, 12, 0, targets);
      send(next, targets);

      // Next pivot in the first descriptor of its pivot. Its row is merged while the
      // continuation fills every lane, so it is captured but stored.
      pivot = make_pivot(random_range(16, 30000), random_range(20, 60), 200);
      targets_for(pivot, 22, 0, targets);
      next = targets[random_range(0, 11)];
      send_split(pivot, targets);
      targets_for(next, 20, 1, targets);
      send_split(next, targets);
    endfunction

    // One row is a target of three descriptors in turn and then the next pivot.
    static function void one_row_chain();
      int unsigned pivot;
      int unsigned row;
      int unsigned targets[$];
      int unsigned others[$];
      pivot = make_pivot(random_range(16, 30000), random_range(20, 50), 120);
      targets_for(pivot, 12, 0, targets);
      row = targets[random_range(0, 11)];
      send(pivot, targets);
      for (int d = 0; d < 2; d++) begin
        pivot = make_pivot(lead_of(row), random_range(16, 40), 120);
        targets_for(pivot, 11, 1, others);
        targets = {};
        foreach (others[k]) begin
          targets.push_back(others[k]);
        end
        targets.insert(random_range(0, 11), row);
        send(pivot, targets);
      end
      targets_for(row, 12, 1, targets);
      send(row, targets);
      pivot = targets[random_range(0, 11)];
      targets_for(pivot, 7, 1, targets);
      send(pivot, targets);
    endfunction

    // Next pivots that end with an error or an overflow
    static function void error_pivots();
      int unsigned pivot;
      int unsigned row;
      int unsigned targets[$];
      int columns[$];
      int none[$];

      // Lead error on the next pivot
      pivot = make_pivot(random_range(16, 30000), random_range(20, 60), 200);
      targets_for(pivot, 6, 1, targets);
      choose_columns(lead_of(pivot) + 4, lead_of(pivot) + 200, random_range(16, 80), none, columns);
      row = create_row(lead_of(pivot) + 3, normal_value(), columns);
      targets.push_back(row);
      send(pivot, targets);
      targets_for(row, 8, 1, targets);
      send(row, targets);

      // Pivot error on the descriptor that holds the next pivot
      pivot = make_pivot(random_range(16, 30000), random_range(20, 60), 200);
      targets_for(pivot, 5, 1, targets);
      row = targets[random_range(0, 4)];
      void'(set_lead_value(pivot, 32'd0));
      send(pivot, targets);
      targets_for(row, 6, 0, targets);
      send(row, targets);

      // Overflow on the next pivot
      pivot = make_pivot(random_range(16, 30000), random_range(90, 110), 200);
      make_targets(pivot, 3, 60, 40, 60, 300, targets);
      row = targets[2];
      send(pivot, targets);
      targets_for(row, 6, 1, targets);
      send(row, targets);
    endfunction

    static function bit set_lead_value(input int unsigned id, input logic [31:0] value);
      entry_t row[$];
      current_row(id, row);
      row[0] = {column_of(row[0]), value};
      row_reference::place_row(row_address(current_base, id), row, {random32(), random32()});
      return 1'b1;
    endfunction

    // PROTOCOL CASES
    // A fitting target holds only pivot columns, so its pass emits the pivot's tail. A wide
    // target adds columns that the pivot lacks, so its pass is longer than its length, which
    // is what dispatch balances the lanes on.
    static function int unsigned fitting_target(input int unsigned pivot, input int kept);
      int unsigned one[$];
      make_targets(pivot, 1, 0, kept, kept, 300, one);
      return one[0];
    endfunction

    static function int unsigned wide_target(input int unsigned pivot, input int extra);
      int unsigned one[$];
      make_targets(pivot, 1, extra, 0, 0, 300, one);
      return one[0];
    endfunction

    // Three fitting targets of 60 entries take lanes 0 to 2, and the wide one of 40 takes
    // lane 3, which then also gets the short last target behind its long pass.
    static function void uneven_lanes(input int unsigned pivot, output int unsigned targets[$],
                                      output int unsigned fitting[$], output int unsigned behind);
      fitting = {};
      for (int k = 0; k < 3; k++) begin
        fitting.push_back(fitting_target(pivot, 59));
      end
      targets = fitting;
      targets.push_back(wide_target(pivot, 39));
      behind = fitting_target(pivot, 4);
      targets.insert(random_range(0, 4), behind);
    endfunction

    // The captured row waits behind the wide pass on lane 3 while lanes 1 and 2, which the
    // continuation gives no target, move on to it. The caller sends the descriptor of the
    // captured row once the lanes have started.
    static function void lane_ahead(output int unsigned captured, output int unsigned ahead);
      int unsigned pivot;
      int unsigned targets[$];
      int unsigned fitting[$];
      pivot = make_pivot(random_range(16, 30000), 60, 200);
      uneven_lanes(pivot, targets, fitting, captured);
      send(pivot, targets);
      ahead = fitting_target(pivot, 59);
      send(pivot, '{ahead});
    endfunction

    // Two targets of one descriptor are the next two pivots. The second is captured only
    // after the first captured fill has ended, while it waits behind the wide pass.
    static function void sibling_pivots(output int unsigned first, output int unsigned second);
      int unsigned pivot;
      int unsigned targets[$];
      int unsigned fitting[$];
      pivot = make_pivot(random_range(16, 30000), 60, 200);
      uneven_lanes(pivot, targets, fitting, second);
      first = fitting[0];
      send(pivot, targets);
      targets_for(first, 6, 1'b1, targets);
      send(first, targets);
      targets_for(second, 6, 1'b1, targets);
      send(second, targets);
    endfunction

    // The first pivot is read again from memory after its write-back, because its descriptor
    // comes once it is written, and it fills beside the capture of the second, which waits
    // behind the wide pass. The caller sends both descriptors.
    static function void memory_beside_capture(output int unsigned reread, output int unsigned captured);
      int unsigned pivot;
      int unsigned targets[$];
      int unsigned fitting[$];
      pivot = make_pivot(random_range(16, 30000), 60, 200);
      uneven_lanes(pivot, targets, fitting, captured);
      reread = fitting[0];
      send(pivot, targets);
    endfunction

    // Two targets of one descriptor that are the first passes of lanes 0 and 1 are the next
    // two pivots. Both rows leave their lanes together, so the second capture, which waits
    // for the first captured fill to end, finds its row started and reads it from memory.
    static function void sibling_pivots_together(output int unsigned first, output int unsigned second);
      int unsigned pivot;
      int unsigned targets[$];
      int unsigned fitting[$];
      int unsigned behind;
      pivot = make_pivot(random_range(16, 30000), 60, 200);
      uneven_lanes(pivot, targets, fitting, behind);
      first = fitting[0];
      second = fitting[1];
      send(pivot, targets);
      targets_for(first, 6, 1'b1, targets);
      send(first, targets);
      targets_for(second, 6, 1'b1, targets);
      send(second, targets);
    endfunction

    // D0 = (A; B, C), D1 = (B; D), D2 = (C; A). The long row B goes to lane 0 and the short
    // row C to lane 1, where it takes index 0. D1 captures B, which cannot start before lane 0
    // has loaded it, so D2's capture of C waits in the job slot while C is merged, written and
    // released. Lane 1 is then empty, and A, reserved once lane 0 has loaded B, goes there.
    // A leads with the column that D0 removes from C, so it ends with a lead error.
    static function void index_reuse(input int pivot_length, input int long_extra, input int short_kept,
                                     output int unsigned long_row, output int unsigned short_row);
      int unsigned pivot;
      index_reuse_first(pivot_length, long_extra, short_kept, pivot, long_row, short_row);
      index_reuse_rest(pivot, long_row, short_row);
    endfunction

    static function void index_reuse_first(input int pivot_length, input int long_extra, input int short_kept,
                                           output int unsigned pivot, output int unsigned long_row,
                                           output int unsigned short_row);
      pivot = make_pivot(random_range(16, 30000), pivot_length, 200);
      long_row = wide_target(pivot, long_extra);
      short_row = fitting_target(pivot, short_kept);
      send(pivot, '{long_row, short_row});
    endfunction

    static function void index_reuse_rest(input int unsigned pivot, input int unsigned long_row,
                                          input int unsigned short_row);
      int unsigned targets[$];
      targets_for(long_row, 1, 1'b0, targets);
      send(long_row, targets);
      send(short_row, '{pivot});
    endfunction

    // A target whose leading column is not the pivot's, so it ends with a lone token. Its
    // length is fixed, which fixes when that token comes.
    static function int unsigned lead_error_target(input int unsigned pivot);
      int columns[$];
      int none[$];
      choose_columns(lead_of(pivot) + 4, lead_of(pivot) + 120, 20, none, columns);
      return create_row(lead_of(pivot) + 3, normal_value(), columns);
    endfunction

    // ERRORS
    static function void good_descriptor();
      int unsigned pivot;
      int unsigned targets[$];
      pivot = make_pivot(random_range(16, 30000), random_range(16, 60), 200);
      targets_for(pivot, random_range(1, 4), 1'b1, targets);
      send(pivot, targets);
    endfunction

    static function void rejections();
      int unsigned pivot;
      int unsigned targets[$];
      logic [63:0] words[$];

      pivot = make_pivot(random_range(16, 30000), random_range(16, 60), 200);
      targets_for(pivot, 20, 1'b0, targets);

      // No targets
      words = {word_of(pivot, length_of(pivot))};
      expect_rejected(words);
      good_descriptor();

      // Thirteen and twenty targets
      for (int n = 13; n <= 20; n += 7) begin
        words = {word_of(pivot, length_of(pivot))};
        for (int k = 0; k < n; k++) begin
          words.push_back(word_of(targets[k], length_of(targets[k])));
        end
        expect_rejected(words);
        good_descriptor();
      end

      // Lengths 0 and above 128, on the pivot and on a target
      foreach (targets[k]) begin
        if (k < 6) begin
          words = {word_of(pivot, (k == 0) ? 0 : (k == 1) ? 129 : (k == 2) ? 255 : length_of(pivot))};
          words.push_back(word_of(targets[0], length_of(targets[0])));
          words.push_back(word_of(targets[1], (k == 3) ? 0 : (k == 4) ? 200 : (k == 5) ? 129 : length_of(targets[1])));
          words.push_back(word_of(targets[2], length_of(targets[2])));
          expect_rejected(words);
          good_descriptor();
        end
      end

      // A row named twice, and the pivot named as a target
      words = {word_of(pivot, length_of(pivot)), word_of(targets[0], length_of(targets[0])),
               word_of(targets[1], length_of(targets[1])), word_of(targets[0], length_of(targets[0]))};
      expect_rejected(words);
      words = {word_of(pivot, length_of(pivot)), word_of(targets[3], length_of(targets[3])),
               word_of(targets[3], length_of(targets[3]))};
      expect_rejected(words);
      good_descriptor();
      words = {word_of(pivot, length_of(pivot)), word_of(pivot, length_of(pivot))};
      expect_rejected(words);
      words = {word_of(pivot, length_of(pivot))};
      for (int k = 0; k < 11; k++) begin
        words.push_back(word_of(targets[k], length_of(targets[k])));
      end
      words.push_back(word_of(pivot, length_of(pivot)));
      expect_rejected(words);
      good_descriptor();

      // The same pivot and targets, well formed, still run afterwards
      send(pivot, targets[0:11]);
    endfunction

    static function void expect_rejected(input logic [63:0] words[$]);
      if (!send_words(words)) begin
        fail("bench: a descriptor meant to be rejected passes the reference's rules");
      end
    endfunction

    static function void pivot_errors();
      logic [31:0] leads[$];
      int unsigned pivot;
      int unsigned targets[$];
      leads = '{32'h0000_0000, 32'h8000_0000, 32'h0000_0001, 32'h807F_FFFF, 32'h7F80_0000, 32'hFF80_0000,
                32'h7FC0_0000, 32'h7F80_0001, 32'hFFFF_FFFF, 32'h7F7F_FFFF, 32'h0080_0000, 32'h8080_0001,
                32'h7F00_0001, 32'h3F80_0000};
      foreach (leads[i]) begin
        pivot = make_pivot(random_range(16, 30000), random_range(16, 60), 200);
        void'(set_lead_value(pivot, leads[i]));
        targets_for(pivot, random_range(1, 5), 1'b1, targets);
        send(pivot, targets);
      end
    endfunction

    static function void lead_mismatches();
      int unsigned pivot;
      int unsigned targets[$];
      int columns[$];
      int none[$];
      int lead;
      for (int d = 0; d < 4; d++) begin
        pivot = make_pivot(random_range(16, 30000), random_range(16, 60), 200);
        lead = lead_of(pivot);
        targets_for(pivot, random_range(2, 9), 1'b1, targets);
        for (int k = 0; k < 3; k++) begin
          choose_columns(lead + 3, lead + 150, random_range(1, 40), none, columns);
          targets.insert(random_range(0, targets.size()), create_row((k == 0) ? lead + 1 : (k == 1) ? lead - 1 : lead + 2,
                                                                     normal_value(), columns));
        end
        send(pivot, targets);
      end
    endfunction

    // Results of exactly 128 entries, of 129 and beyond
    static function void overflows();
      int unsigned pivot;
      int unsigned targets[$];
      int unsigned one[$];
      int extras[$];
      pivot = make_pivot(random_range(16, 30000), 100, 120);
      extras = '{28, 29, 30, 60, 100};
      targets = {};
      foreach (extras[i]) begin
        make_targets(pivot, 1, extras[i], 99, 99, 400, one);
        targets.push_back(one[0]);
      end
      make_targets(pivot, 2, 127, 0, 20, 400, one);
      targets.push_back(one[0]);
      targets.push_back(one[1]);
      send(pivot, targets);

      pivot = make_pivot(random_range(16, 30000), 128, 140);
      make_targets(pivot, 4, 127, 0, 127, 600, targets);
      send(pivot, targets);
    endfunction

    // Results with no entries, and pivots or targets of one entry
    static function void short_rows();
      int unsigned pivot;
      int unsigned targets[$];
      int columns[$];
      int none[$];
      int lead;
      lead = random_range(16, 30000);
      pivot = create_row(lead, normal_value(), none);
      targets = {};
      for (int k = 0; k < 4; k++) begin
        targets.push_back(create_row(lead, normal_value(), none));
      end
      choose_columns(lead + 1, lead + 100, 30, none, columns);
      targets.push_back(create_row(lead, normal_value(), columns));
      send(pivot, targets);

      pivot = make_pivot(random_range(16, 30000), 40, 100);
      targets = {};
      for (int k = 0; k < 3; k++) begin
        targets.push_back(create_row(lead_of(pivot), normal_value(), none));
      end
      send(pivot, targets);
    endfunction

    // Values that round, cancel exactly or flush
    static function void special_values();
      int unsigned pivot;
      int unsigned targets[$];
      entry_t pivot_row[$];
      entry_t target_row[$];
      int none[$];
      int columns[$];
      int lead;
      special_percent = 25;
      for (int d = 0; d < 4; d++) begin
        pivot = make_pivot(random_range(16, 30000), random_range(16, 80), 200);
        targets_for(pivot, 12, 1'b1, targets);
        send(pivot, targets);
      end
      special_percent = 0;

      // Targets twice the pivot cancel to +0 in every shared column
      pivot = make_pivot(random_range(16, 30000), random_range(20, 60), 150);
      void'(set_lead_value(pivot, 32'h4080_0000));
      current_row(pivot, pivot_row);
      targets = {};
      for (int k = 0; k < 3; k++) begin
        target_row = {};
        foreach (pivot_row[i]) begin
          target_row.push_back({column_of(pivot_row[i]), fp32_reference_pkg::multiply(value_of(pivot_row[i]),
                                                                                       32'h4000_0000)});
        end
        targets.push_back(place_entries(target_row));
      end
      send(pivot, targets);

      // A pivot near the smallest normal value, with a multiplier of 1, so differences
      // fall below 2^-126 and flush
      lead = random_range(16, 30000);
      choose_columns(lead + 1, lead + 120, random_range(20, 60), none, columns);
      pivot_row = {};
      pivot_row.push_back({16'(lead), 32'h4080_0000});
      foreach (columns[i]) begin
        pivot_row.push_back({16'(columns[i]), {random32() % 2 == 0, 8'(random_range(1, 3)), 23'(random32())}});
      end
      pivot = place_entries(pivot_row);
      targets = {};
      for (int k = 0; k < 4; k++) begin
        target_row = {};
        target_row.push_back({16'(lead), 32'h4080_0000});
        for (int i = 1; i < pivot_row.size(); i++) begin
          case (k)
            0: target_row.push_back({pivot_row[i][47:8], 8'(random32())});
            1: target_row.push_back({pivot_row[i][47:23], 23'(random32())});
            2: target_row.push_back({pivot_row[i][47:32], ~pivot_row[i][31], pivot_row[i][30:0]});
            default: target_row.push_back({pivot_row[i][47:32], pivot_row[i][31], 8'(random_range(0, 2)),
                                           23'(random32())});
          endcase
        end
        targets.push_back(place_entries(target_row));
      end
      send(pivot, targets);
    endfunction

    // Differences that are exact ties after a left shift of up to 15 bits, so the rounding
    // depends on which bits below the guard bit the sticky mask takes. Each pair is a target
    // value and a pivot value, for a pivot lead of 1.0 and a target lead of 1.0 or 3.0, so
    // the multiplier is exactly the target lead.
    static function void rounding_ties();
      logic [31:0] pairs[$];
      int unsigned pivot;
      int unsigned targets[$];
      entry_t pivot_row[$];
      entry_t target_row[$];
      int columns[$];
      int none[$];
      int lead;
      for (int d = 0; d < 2; d++) begin
        if (d == 0) begin
          pairs = '{
            32'hBF80_00CC, 32'hC180_4208, 32'h4340_4010, 32'hC206_0202, 32'hBC80_0805, 32'h3D00_1048,
            32'hC000_8240, 32'hBD80_0818, 32'h4320_2002, 32'hC200_0042, 32'hC0A0_4041, 32'h40C0_000C,
            32'h4000_2000, 32'hBF02_4042, 32'h3E80_0820, 32'hBE20_0401, 32'h3F00_0022, 32'hBE80_0001,
            32'hC342_8000, 32'h4080_0050, 32'h3D80_0A10, 32'hC01A_4000, 32'h3E10_0910, 32'hC0C4_4002,
            32'hBF80_0000, 32'h3FC2_0041, 32'hC290_6000, 32'hC180_0903, 32'h3C80_6081, 32'hBD20_1000,
            32'hBD00_0100, 32'h41A0_0040, 32'hBC80_8020, 32'h3C20_0401, 32'hBC80_4C00, 32'hC280_0200,
            32'hBFC0_0818, 32'hC200_0840, 32'hC258_0020, 32'h3EC0_6040, 32'h4200_0000, 32'h4118_0003,
            32'h4208_0120, 32'hBEE0_0040, 32'hC1C0_0004, 32'h3FC4_0008, 32'hC100_0000, 32'hC000_0203,
            32'h4282_0800, 32'h4180_8003, 32'h3E80_000C, 32'h4081_0000, 32'hBE00_0270, 32'h3D00_0092,
            32'hC181_0000, 32'hBE80_A030, 32'hBF00_4060, 32'hC280_0000, 32'h3E82_02C0, 32'h4280_0002};
        end else begin
          pairs = '{
            32'hBD0A_0006, 32'hBD90_1000, 32'hC080_0020, 32'hBD90_2010, 32'h4180_0000, 32'h3F20_0228,
            32'hBE60_4100, 32'hC190_C001, 32'hC180_0000, 32'hBF80_8804, 32'h42E0_0005, 32'hC042_0010,
            32'hBF04_A080, 32'h4280_0020, 32'hC100_0088, 32'h4290_0080, 32'hC200_0000, 32'hBEA2_0020,
            32'hC180_4005, 32'hBE88_0290, 32'h3E88_0412, 32'hBF00_0280, 32'hBC0A_0800, 32'h4184_8080,
            32'h4100_0894, 32'hC200_8080, 32'h4200_4004, 32'h3E81_0020, 32'hC084_0000, 32'hBE80_8414,
            32'h3F80_0400, 32'h3C80_0010, 32'h3E10_0908, 32'hBF80_0080, 32'h4183_0048, 32'h3E42_0420,
            32'h3C82_0400, 32'hC180_1010, 32'hC2A0_0080, 32'hC100_2802, 32'hC301_0000, 32'hC000_0010,
            32'hC200_C002, 32'hBE86_0420, 32'h3C80_8100, 32'hC080_5010, 32'h4200_8010, 32'h3F80_1408,
            32'hBC10_0811, 32'hBC40_0202, 32'hC348_0204, 32'hBF02_0080, 32'hBE02_2014, 32'h3F00_2848,
            32'hBC00_0200, 32'h4088_02A0, 32'h42A0_0000, 32'h4100_0002, 32'hC180_0000, 32'hBE84_0010};
        end
        lead = random_range(16, 30000);
        choose_columns(lead + 1, lead + 120, pairs.size() / 2, none, columns);
        pivot_row = {};
        pivot_row.push_back({16'(lead), 32'h3F80_0000});
        foreach (columns[i]) begin
          pivot_row.push_back({16'(columns[i]), pairs[2*i+1]});
        end
        pivot = place_entries(pivot_row);
        targets = {};
        for (int k = 0; k < 8; k++) begin
          target_row = {};
          target_row.push_back({16'(lead), (d == 0) ? 32'h3F80_0000 : 32'h4040_0000});
          foreach (columns[i]) begin
            target_row.push_back({16'(columns[i]), pairs[2*i]});
          end
          targets.push_back(place_entries(target_row));
        end
        send(pivot, targets);
      end
    endfunction

    // One-entry pivots of value zero, each with one one-entry target
    static function void pivot_error_run(input int count);
      int unsigned pivot;
      int unsigned targets[$];
      int none[$];
      int lead;
      for (int d = 0; d < count; d++) begin
        lead = random_range(16, 30000);
        pivot = create_row(lead, 32'h0000_0000, none);
        targets = {create_row(lead, normal_value(), none)};
        send(pivot, targets);
      end
    endfunction

    // Rows whose stated lengths disagree with memory: the result is undefined, but the
    // engine finishes and writes nowhere else.
    static function void loose_rows();
      int unsigned pivot;
      int unsigned targets[$];
      logic [63:0] words[$];
      entry_t row[$];
      for (int d = 0; d < 4; d++) begin
        pivot = make_pivot(random_range(16, 30000), random_range(16, 40), 150);
        targets_for(pivot, random_range(2, 8), 1'b1, targets);
        words = {word_of(pivot, (d == 1) ? 128 : length_of(pivot))};
        foreach (targets[k]) begin
          words.push_back(word_of(targets[k], (k % 2 == 0) ? 128 : 1 + (length_of(targets[k]) / 2)));
        end
        send_loose(words);
      end
      row = {};
      for (int i = 0; i < 40; i++) begin
        row.push_back({16'(random32()), normal_value()});
      end
      pivot = place_entries(row);
      targets = {};
      for (int k = 0; k < 5; k++) begin
        row[0] = {row[0][47:32], normal_value()};
        for (int i = 1; i < 40; i++) begin
          row[i] = {16'(random32()), normal_value()};
        end
        targets.push_back(place_entries(row));
      end
      words = {word_of(pivot, 40)};
      foreach (targets[k]) begin
        words.push_back(word_of(targets[k], 40));
      end
      send_loose(words);
    endfunction

  endclass

endpackage
