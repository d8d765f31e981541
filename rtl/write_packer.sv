// Row writes with per-lane beat assembly and the row_wr arbiter over the lanes.
module write_packer
  import engine_pkg::*;
#(
  localparam int DATA_W = ENTRIES_PER_BEAT * ENTRY_W
)
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_mode,

  // lane outputs
  input  logic [LANES-1:0]              lane_out_valid,
  input  logic [LANES-1:0][ENTRY_W-1:0] lane_out_entry,
  input  logic [LANES-1:0]              lane_out_eor,
  input  logic [LANES-1:0][1:0]         lane_out_error,
  input  logic [LANES-1:0][INDEX_W-1:0] lane_out_index,
  output logic [LANES-1:0]              cmd_credit,

  // row regions
  output logic [LANES-1:0][LOCAL_W-1:0] region_local,
  input  logic [LANES-1:0][21:0]        region,

  // write port
  output logic                          row_wr_valid,
  input  logic                          row_wr_ready,
  output logic [31:0]                   row_wr_addr,
  output logic [BEAT_W-1:0]             row_wr_data,
  output logic [ENTRIES_PER_BEAT-1:0]   row_wr_mask,

  // finished rows
  output logic [LANES-1:0]              release_valid,
  output logic [LANES-1:0][LOCAL_W-1:0] release_local,
  output logic [LANES-1:0][1:0]         release_error,
  output logic [LANES-1:0][LEN_W-1:0]   release_length,
  input  logic [LANES-1:0]              release_pop
);

  // Assertions are judged once this module's reset has been low for
  // RESET_SEEN_EDGES edges in a row. From a random start the synchronizer and
  // partition registers can pass a reset pulse of up to three edges before the
  // port's own reset arrives, too short to clear the pipelines. No logic reads
  // reset_seen, so synthesis removes it.
  logic [2:0] reset_edges = '0;
  logic       reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    reset_edges <= rst_n ? 3'd0 : reset_edges + 3'(reset_edges < 3'(RESET_SEEN_EDGES));
    reset_seen <= reset_seen | (!rst_n & (reset_edges == 3'(RESET_SEEN_EDGES - 1)));
  end

  // LANES
  logic [LANES-1:0]                             beat_ready;
  logic [LANES-1:0][DATA_W-1:0]                 beat_data;
  logic [LANES-1:0][ENTRIES_PER_BEAT-1:0]       beat_mask;
  logic [LANES-1:0][21:0]                       beat_region;
  logic [LANES-1:0][4:0]                        beat_number;
  logic [LANES-1:0]                             beat_release;
  logic [LANES-1:0]                             beat_grant;
  logic [LANES-1:0]                             release_beat_accepted;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    packer_lane u_packer_lane (
      .clk                   (clk),
      .rst_n                 (rst_n),
      .test_mode             (test_mode),
      .out_valid             (lane_out_valid[l]),
      .out_entry             (lane_out_entry[l]),
      .out_eor               (lane_out_eor[l]),
      .out_error             (lane_out_error[l]),
      .out_local             (lane_out_index[l][LOCAL_W-1:0]),
      .cmd_credit            (cmd_credit[l]),
      .region_local          (region_local[l]),
      .region                (region[l]),
      .beat_ready            (beat_ready[l]),
      .beat_data             (beat_data[l]),
      .beat_mask             (beat_mask[l]),
      .beat_region           (beat_region[l]),
      .beat_number           (beat_number[l]),
      .beat_release          (beat_release[l]),
      .beat_grant            (beat_grant[l]),
      .release_beat_accepted (release_beat_accepted[l]),
      .release_valid         (release_valid[l]),
      .release_local         (release_local[l]),
      .release_error         (release_error[l]),
      .release_length        (release_length[l]),
      .release_pop           (release_pop[l])
    );

    lane_index: assert property (@(posedge clk) disable iff (!rst_n | !reset_seen)
      lane_out_valid[l] | lane_out_eor[l] |-> lane_out_index[l][INDEX_W-1 -: 2] == 2'(l))
      else $error("write_packer: lane %0d output carries another lane's index", l);
  end

  // ARBITER
  logic [1:0] pointer;
  logic [1:0] pick;
  logic       pick_valid;
  logic       load;
  logic       space;                            // the skid register is empty

  always_comb begin
    pick = '0;
    pick_valid = 1'b0;
    for (int step = LANES - 1; step >= 0; step--) begin
      logic [1:0] candidate;
      candidate = pointer + 2'(step);
      if (beat_ready[candidate]) begin
        pick = candidate;
        pick_valid = 1'b1;
      end
    end
  end

  // A beat is taken while the skid register is empty, so that row_wr_ready
  // reaches only the output registers.
  assign load = space;

  for (genvar l = 0; l < LANES; l++) begin : g_grant
    assign beat_grant[l] = load & pick_valid & (pick == 2'(l));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= '0;
    end else if (load & pick_valid) begin
      pointer <= pick + 1'b1;
    end
  end

  // Positions without an entry carry whatever the lane's beat register holds.
  logic [LANES-1:0]            picked;
  logic [DATA_W-1:0]           selected_data;
  logic [26:0]                 selected_address;
  logic [ENTRIES_PER_BEAT-1:0] selected_mask;
  logic                        selected_release;

  // Lane select as an AND-OR over the one-hot pick
  always_comb begin
    selected_data = '0;
    selected_address = '0;
    selected_mask = '0;
    selected_release = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      picked[l] = pick == 2'(l);
      selected_data = selected_data | (beat_data[l] & {DATA_W{picked[l]}});
      selected_address = selected_address | ({beat_region[l], beat_number[l]} & {27{picked[l]}});
      selected_mask = selected_mask | (beat_mask[l] & {ENTRIES_PER_BEAT{picked[l]}});
      selected_release = selected_release | (beat_release[l] & picked[l]);
    end
  end

  // OUTPUT AND SKID REGISTERS
  // The output registers drive the port. A beat picked while the port stalls
  // waits in the skid register, and the pick stops until it has moved on.
  logic                        push;
  logic                        output_load;
  logic                        skid_load;
  logic                        skid_valid;
  logic                        skid_valid_next;
  logic                        skid_clk;
  logic [DATA_W-1:0]           skid_entries;
  logic [26:0]                 skid_beat_address;
  logic [ENTRIES_PER_BEAT-1:0] skid_mask;
  logic [1:0]                  skid_lane;
  logic                        skid_release;
  logic                        write_clk;
  logic [DATA_W-1:0]           write_entries;
  logic [26:0]                 write_beat_address;
  logic [1:0]                  write_lane;
  logic                        write_release;

  assign push = space & pick_valid;
  assign output_load = !row_wr_valid | row_wr_ready;
  assign skid_load = push & !output_load;
  assign skid_valid_next = (skid_valid & !output_load) | skid_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_wr_valid <= 1'b0;
      skid_valid <= 1'b0;
      space <= 1'b0;
    end else begin
      if (output_load) begin
        row_wr_valid <= skid_valid | push;
      end
      skid_valid <= skid_valid_next;
      space <= !skid_valid_next;
    end
  end

  // skid data gate
  clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (skid_load),
    .test_mode (test_mode),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_entries <= selected_data;
    skid_beat_address <= selected_address;
    skid_mask <= selected_mask;
    skid_lane <= pick;
    skid_release <= selected_release;
  end

  // write data gate
  clock_gate u_write_gate (
    .clk       (clk),
    .enable    (output_load & (skid_valid | push)),
    .test_mode (test_mode),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (skid_valid) begin
      write_entries <= skid_entries;
      write_beat_address <= skid_beat_address;
      write_lane <= skid_lane;
      write_release <= skid_release;
    end else begin
      write_entries <= selected_data;
      write_beat_address <= selected_address;
      write_lane <= pick;
      write_release <= selected_release;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_wr_mask <= '0;
    end else if (output_load & skid_valid) begin
      row_wr_mask <= skid_mask;
    end else if (output_load & push) begin
      row_wr_mask <= selected_mask;
    end
  end

  // Bits 255:240 and the byte offset within a beat are always zero.
  assign row_wr_data = {{(BEAT_W - DATA_W){1'b0}}, write_entries};
  assign row_wr_addr = {write_beat_address, 5'b0};

  for (genvar l = 0; l < LANES; l++) begin : g_accepted
    assign release_beat_accepted[l] = row_wr_valid & row_wr_ready & write_release & (write_lane == 2'(l));
  end

  // PROTOCOL CHECKS
  beat_limit: assert property (@(posedge clk) disable iff (!rst_n | !reset_seen)
    row_wr_valid |-> write_beat_address[4:0] < 5'd26)
    else $error("write_packer: more than 26 beats in one row");

endmodule
