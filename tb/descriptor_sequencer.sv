module descriptor_sequencer (
  input  logic        clk,
  input  logic        rst_n,
  output logic        desc_valid,
  input  logic        desc_ready,
  output logic [63:0] desc_data,
  output logic        desc_last
);

  import bench_pkg::*;

  longint unsigned words_accepted = 0;
  longint unsigned headers_accepted = 0;
  longint unsigned first_header_after_reset = 0;
  longint unsigned last_header_cycle = 0;
  longint unsigned last_word_cycle = 0;

  logic [63:0] random_state;
  logic        valid_q;
  logic [64:0] word_q;
  logic        in_packet;
  logic        header_seen_since_reset;

  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = seed_state(seed, 2);
    valid_q = 1'b0;
    word_q = '0;
    in_packet = 1'b0;
    header_seen_since_reset = 1'b0;
  end

  function automatic bit chance(input int percent);
    random_state = advance(random_state);
    return (scramble(random_state) % 100) < 64'(percent);
  endfunction

  // The word on the port is the head of the queue, which leaves it on acceptance.
  assign desc_valid = valid_q & rst_n;
  assign desc_data = word_q[63:0];
  assign desc_last = word_q[64];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      // The sequencer is reset with the engine, so whatever it still held is lost.
      descriptor_words.delete();
      valid_q <= 1'b0;
      in_packet <= 1'b0;
      header_seen_since_reset <= 1'b0;
    end else begin
      if (desc_valid && desc_ready) begin
        words_accepted++;
        last_word_cycle = cycle;
        if (show_transfers) begin
          $display("cycle %0d: desc word 0x%016h last %0b", cycle, word_q[63:0], word_q[64]);
        end
        if (!in_packet) begin
          headers_accepted++;
          last_header_cycle = cycle;
          if (!header_seen_since_reset) begin
            first_header_after_reset = cycle;
          end
          header_seen_since_reset <= 1'b1;
        end
        in_packet <= !word_q[64];
        void'(descriptor_words.pop_front());
        valid_q <= 1'b0;
      end
      if (!(desc_valid && !desc_ready)) begin
        if (descriptor_words.size() > 0 && !desc_hold && chance(desc_valid_percent)) begin
          valid_q <= 1'b1;
          word_q <= descriptor_words[0];
        end else begin
          valid_q <= 1'b0;
          word_q <= {1'b0, chance(50) ? 64'hFFFF_FFFF_FFFF_FFFF : 64'd0};
        end
      end
    end
  end

endmodule
