// Self-checking bench of the FP32 units against vectors from the reference model.
`timescale 1ns / 1ps

module fp_units_tb;

  localparam int MAX_VECTORS = 1 << 19;
  localparam int FMS_LATENCY = 4;
  localparam int MUL_LATENCY = 3;
  localparam int RECIP_LATENCY = 14;
  localparam int RESET_CYCLES = 8;
  localparam int MID_RESET = 100000;                // cycle of a reset with full pipelines
  localparam int REPORT_LIMIT = 10;

  // VECTORS
  logic [127:0] fms_vectors [MAX_VECTORS];
  logic [95:0]  mul_vectors [MAX_VECTORS];
  logic [95:0]  recip_vectors [MAX_VECTORS];
  logic [31:0]  counts [3];
  string        directory;

  // CLOCK
  logic clk = 1'b0;

  always #0.5 clk = ~clk;

  // UNITS
  logic        fms_in_valid = 1'b0;
  logic [31:0] fms_addend = '0;
  logic [31:0] fms_multiplier = '0;
  logic [31:0] fms_multiplicand = '0;
  logic        fms_out_valid;
  logic [31:0] fms_result;

  logic        mul_in_valid = 1'b0;
  logic [31:0] mul_a = '0;
  logic [31:0] mul_b = '0;
  logic        mul_out_valid;
  logic [31:0] mul_product;

  logic        rst_n = 1'b0;
  logic        recip_in_valid = 1'b0;
  logic [31:0] recip_operand = '0;
  logic        recip_out_valid;
  logic [31:0] recip_result;
  logic        recip_error;

  multiply_subtract u_multiply_subtract (
    .clk          (clk),
    .in_valid     (fms_in_valid),
    .addend       (fms_addend),
    .multiplier   (fms_multiplier),
    .multiplicand (fms_multiplicand),
    .out_valid    (fms_out_valid),
    .result       (fms_result)
  );

  fp_multiply u_fp_multiply (
    .clk       (clk),
    .in_valid  (mul_in_valid),
    .a         (mul_a),
    .b         (mul_b),
    .out_valid (mul_out_valid),
    .product   (mul_product)
  );

  reciprocal u_reciprocal (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (recip_in_valid),
    .operand   (recip_operand),
    .out_valid (recip_out_valid),
    .result    (recip_result),
    .error     (recip_error)
  );

  // ISSUE AND EXPECTATION PIPES
  // Each unit gets a new vector on about seven cycles in eight, and its index travels
  // beside the unit in a pipe of the unit's latency, so that both the latency and the
  // result are checked. Idle cycles carry random operands.
  int fms_next = 0;
  int mul_next = 0;
  int recip_next = 0;
  int fms_index_in = -1;
  int mul_index_in = -1;
  int recip_index_in = -1;
  int fms_checked = 0;
  int mul_checked = 0;
  int recip_checked = 0;
  int fms_lost = 0;
  int mul_lost = 0;
  int recip_lost = 0;
  int errors = 0;
  int cycles = 0;

  int fms_pipe [FMS_LATENCY];
  int mul_pipe [MUL_LATENCY];
  int recip_pipe [RECIP_LATENCY];

  function automatic int pipe_count(input int pipe []);
    int count = 0;
    foreach (pipe[i]) count += int'(pipe[i] >= 0);
    return count;
  endfunction

  task automatic report(input string unit, input string text);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $display("MISMATCH %s %s", unit, text);
    end
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", directory)) begin
      directory = "build/fp";
    end
    $readmemh({directory, "/counts.hex"}, counts);
    if (counts[0] == 0 || counts[1] == 0 || counts[2] == 0 || counts[0] > MAX_VECTORS
        || counts[1] > MAX_VECTORS || counts[2] > MAX_VECTORS) begin
      $display("BENCH FAIL bad vector counts %0d %0d %0d", counts[0], counts[1], counts[2]);
      $fatal(1);
    end
    $readmemh({directory, "/fms.hex"}, fms_vectors, 0, counts[0] - 1);
    $readmemh({directory, "/mul.hex"}, mul_vectors, 0, counts[1] - 1);
    $readmemh({directory, "/recip.hex"}, recip_vectors, 0, counts[2] - 1);
    for (int i = 0; i < FMS_LATENCY; i++) fms_pipe[i] = -1;
    for (int i = 0; i < MUL_LATENCY; i++) mul_pipe[i] = -1;
    for (int i = 0; i < RECIP_LATENCY; i++) recip_pipe[i] = -1;
  end

  // RESET
  // The bench holds rst_n low for the minimum reset time at the start and once more with
  // full pipelines. Work in flight is lost, in_valid stays low, and every out_valid must be
  // clean from the first cycle after reset.
  always @(posedge clk) begin
    if (cycles == RESET_CYCLES - 1 || cycles == MID_RESET + RESET_CYCLES - 1) begin
      rst_n <= 1'b1;
    end else if (cycles == MID_RESET - 1) begin
      rst_n <= 1'b0;
    end
  end

  // CHECK
  always @(posedge clk) begin
    int index;

    cycles <= cycles + 1;

    if (rst_n) begin
      index = fms_pipe[FMS_LATENCY-1];
      if (fms_out_valid !== (index >= 0)) begin
        report("fms", $sformatf("out_valid %b at cycle %0d", fms_out_valid, cycles));
      end else if (index >= 0) begin
        if (fms_result !== fms_vectors[index][31:0]) begin
          report("fms", $sformatf("#%0d t=%h m=%h p=%h got %h expected %h", index,
                 fms_vectors[index][127:96], fms_vectors[index][95:64], fms_vectors[index][63:32],
                 fms_result, fms_vectors[index][31:0]));
        end
        fms_checked <= fms_checked + 1;
      end

      index = mul_pipe[MUL_LATENCY-1];
      if (mul_out_valid !== (index >= 0)) begin
        report("mul", $sformatf("out_valid %b at cycle %0d", mul_out_valid, cycles));
      end else if (index >= 0) begin
        if (mul_product !== mul_vectors[index][31:0]) begin
          report("mul", $sformatf("#%0d a=%h b=%h got %h expected %h", index,
                 mul_vectors[index][95:64], mul_vectors[index][63:32], mul_product,
                 mul_vectors[index][31:0]));
        end
        mul_checked <= mul_checked + 1;
      end

      index = recip_pipe[RECIP_LATENCY-1];
      if (recip_out_valid !== (index >= 0)) begin
        report("recip", $sformatf("out_valid %b at cycle %0d", recip_out_valid, cycles));
      end else if (index >= 0) begin
        if (recip_result !== recip_vectors[index][63:32] || recip_error !== recip_vectors[index][0]) begin
          report("recip", $sformatf("#%0d operand=%h got %h error %b expected %h error %b", index,
                 recip_vectors[index][95:64], recip_result, recip_error,
                 recip_vectors[index][63:32], recip_vectors[index][0]));
        end
        recip_checked <= recip_checked + 1;
      end
    end
  end

  // EXPECTATION PIPES
  always @(posedge clk) begin
    if (!rst_n) begin
      fms_lost <= fms_lost + int'(fms_in_valid) + pipe_count(fms_pipe);
      mul_lost <= mul_lost + int'(mul_in_valid) + pipe_count(mul_pipe);
      recip_lost <= recip_lost + int'(recip_in_valid) + pipe_count(recip_pipe);
      for (int i = 0; i < FMS_LATENCY; i++) fms_pipe[i] <= -1;
      for (int i = 0; i < MUL_LATENCY; i++) mul_pipe[i] <= -1;
      for (int i = 0; i < RECIP_LATENCY; i++) recip_pipe[i] <= -1;
    end else begin
      fms_pipe[0] <= fms_in_valid ? fms_index_in : -1;
      mul_pipe[0] <= mul_in_valid ? mul_index_in : -1;
      recip_pipe[0] <= recip_in_valid ? recip_index_in : -1;
      for (int i = 1; i < FMS_LATENCY; i++) fms_pipe[i] <= fms_pipe[i-1];
      for (int i = 1; i < MUL_LATENCY; i++) mul_pipe[i] <= mul_pipe[i-1];
      for (int i = 1; i < RECIP_LATENCY; i++) recip_pipe[i] <= recip_pipe[i-1];
    end
  end

  // STIMULUS
  always @(posedge clk) begin
    if (rst_n && fms_next < counts[0] && $urandom % 8 != 0) begin
      fms_in_valid <= 1'b1;
      {fms_addend, fms_multiplier, fms_multiplicand} <= fms_vectors[fms_next][127:32];
      fms_index_in <= fms_next;
      fms_next <= fms_next + 1;
    end else begin
      fms_in_valid <= 1'b0;
      {fms_addend, fms_multiplier, fms_multiplicand} <= {$urandom, $urandom, $urandom};
    end

    if (rst_n && mul_next < counts[1] && $urandom % 8 != 0) begin
      mul_in_valid <= 1'b1;
      {mul_a, mul_b} <= mul_vectors[mul_next][95:32];
      mul_index_in <= mul_next;
      mul_next <= mul_next + 1;
    end else begin
      mul_in_valid <= 1'b0;
      {mul_a, mul_b} <= {$urandom, $urandom};
    end

    if (rst_n && recip_next < counts[2] && $urandom % 8 != 0) begin
      recip_in_valid <= 1'b1;
      recip_operand <= recip_vectors[recip_next][95:64];
      recip_index_in <= recip_next;
      recip_next <= recip_next + 1;
    end else begin
      recip_in_valid <= 1'b0;
      recip_operand <= $urandom;
    end
  end

  // END OF TEST
  always @(posedge clk) begin
    if (fms_checked + fms_lost == counts[0] && mul_checked + mul_lost == counts[1]
        && recip_checked + recip_lost == counts[2] && counts[0] != 0) begin
      $display("checked fms %0d, mul %0d, recip %0d vectors in %0d cycles, %0d errors",
               fms_checked, mul_checked, recip_checked, cycles, errors);
      $display("lost to the reset in flight: fms %0d, mul %0d, recip %0d", fms_lost, mul_lost, recip_lost);
      if (recip_lost < RECIP_LATENCY / 2) begin
        $display("MISMATCH the reset found no reciprocal work in flight");
        errors++;
      end
      if (errors == 0) begin
        $display("BENCH PASS");
        $finish;
      end else begin
        $display("BENCH FAIL");
        $fatal(1);
      end
    end
    if (cycles > 2 * MAX_VECTORS) begin
      $display("BENCH FAIL watchdog at cycle %0d", cycles);
      $fatal(1);
    end
  end

endmodule
