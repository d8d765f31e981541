// Reset synchronizer that asserts and releases a reset port through two flops of its clock.
module reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  output logic reset_out_n
);

  sync_2ff u_sync (
    .clk      (clk),
    .data_in  (reset_in_n),
    .data_out (reset_out_n)
  );

endmodule
