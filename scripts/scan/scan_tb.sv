`timescale 1ns / 1ps

module scan_tb #(
  parameter int CHAINS = 2,
  parameter int CYCLES = 100
);

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  scan_shift dut (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Shift clock of 100 MHz on both clock ports.
  always #5 clk = !clk;

  logic [CHAINS-1:0] stimulus [CYCLES];
  logic [CHAINS-1:0] expected [CYCLES];
  logic [CHAINS-1:0] care [CYCLES];
  int                mismatches [CHAINS];
  int                first_mismatch [CHAINS];
  int                checked [CHAINS];
  string             folder;

  // Each cycle checks scan_out before the rising edge, then applies the next
  // scan_in bit for that edge.
  initial begin
    if (!$value$plusargs("dir=%s", folder)) begin
      $display("SCAN FAIL: no +dir");
      $finish;
    end
    $readmemb({folder, "/stimulus.mem"}, stimulus);
    $readmemb({folder, "/expected.mem"}, expected);
    $readmemb({folder, "/care.mem"}, care);
    for (int k = 0; k < CHAINS; k++) begin
      mismatches[k] = 0;
      first_mismatch[k] = -1;
      checked[k] = 0;
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int k = 0; k < CHAINS; k++) begin
        if (care[cycle][k] === 1'b1) begin
          checked[k]++;
          if (scan_out[k] !== expected[cycle][k]) begin
            mismatches[k]++;
            if (first_mismatch[k] < 0) begin
              first_mismatch[k] = cycle;
            end
          end
        end
      end
      scan_in = stimulus[cycle];
    end

    begin
      int failed;
      failed = 0;
      for (int k = 0; k < CHAINS; k++) begin
        if (checked[k] == 0) begin
          failed++;
          $display("SCAN CHAIN %0d FAIL: not checked", k);
        end else if (mismatches[k] != 0) begin
          failed++;
          $display("SCAN CHAIN %0d FAIL: %0d of %0d bits wrong, first in cycle %0d", k, mismatches[k], checked[k],
                   first_mismatch[k]);
        end else begin
          $display("SCAN CHAIN %0d ok: %0d bits", k, checked[k]);
        end
      end
      if (failed == 0) begin
        $display("SCAN SIMULATION PASS: %0d chains, %0d cycles", CHAINS, CYCLES);
      end else begin
        $display("SCAN SIMULATION FAIL: %0d of %0d chains", failed, CHAINS);
      end
    end
    $finish;
  end

endmodule
