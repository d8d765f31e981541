// Leading zero count by a binary tree over a power-of-two width.
module leading_zero_count #(
  parameter int COUNT_W = 7
) (
  input  logic [2**COUNT_W-1:0] value,
  output logic [COUNT_W-1:0]    count
);

  localparam int WIDTH = 2 ** COUNT_W;

  // Node j of level l covers bits [(j+1)*2^l-1 : j*2^l] and counts into its low l bits.
  logic [COUNT_W-1:0] node_count [COUNT_W+1][WIDTH];
  logic               node_zero  [COUNT_W+1][WIDTH];

  for (genvar j = 0; j < WIDTH; j++) begin : g_leaf
    assign node_zero[0][j] = ~value[j];
    assign node_count[0][j] = '0;
  end

  for (genvar l = 0; l < COUNT_W; l++) begin : g_level
    for (genvar j = 0; j < (WIDTH >> (l + 1)); j++) begin : g_node
      logic upper_zero;

      assign upper_zero = node_zero[l][2*j+1];
      assign node_zero[l+1][j] = upper_zero & node_zero[l][2*j];
      assign node_count[l+1][j] = upper_zero ? (node_count[l][2*j] | COUNT_W'(1 << l))
                                             : node_count[l][2*j+1];
    end
  end

  assign count = node_count[COUNT_W][0];

endmodule
