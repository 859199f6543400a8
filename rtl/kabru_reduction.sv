// Reduction of the tile results to the running best of a block.
module kabru_reduction
  import kabru_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  input  logic                                tile_valid,
  input  logic [TILES-1:0][COST_BITS-1:0]     tile_cost,
  input  logic [TILES-1:0][LANE_BITS-1:0]     tile_lane,

  output logic                                best_valid,   // the block's winner, one cycle
  output logic [COST_BITS-1:0]                best_cost,
  output logic [INDEX_BITS-1:0]               best_index
);

  // PASS COUNTER
  // Passes arrive in the order (g, k) = (0, 0), (0, 1), (1, 0), (1, 1).
  logic [1:0] pass;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass <= 2'd0;
    end else if (tile_valid) begin
      pass <= pass + 2'd1;
    end
  end

  // EIGHT TO FOUR
  // Only one comparator level sits behind the long wires from the tiles.
  // Within a pass a lower tile has the lower raster index, so a tie goes to it.
  logic [3:0][COST_BITS-1:0] pair_cost;
  logic [3:0][LANE_BITS:0]   pair_pick;     // {tile bit 0, lane}

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      if (tile_cost[2*q] <= tile_cost[2*q+1]) begin
        pair_cost[q] = tile_cost[2*q];
        pair_pick[q] = {1'b0, tile_lane[2*q]};
      end else begin
        pair_cost[q] = tile_cost[2*q+1];
        pair_pick[q] = {1'b1, tile_lane[2*q+1]};
      end
    end
  end

  logic                      pair_valid;
  logic                      pair_first;
  logic                      pair_last;
  logic [1:0]                pair_pass;
  logic [3:0][COST_BITS-1:0] pair_cost_q;
  logic [3:0][LANE_BITS:0]   pair_pick_q;
  logic                      pair_clk;

  kabru_clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (tile_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (pair_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= tile_valid;
    end
  end

  always_ff @(posedge pair_clk) begin
    pair_first  <= pass == 2'd0;
    pair_last   <= pass == 2'd3;
    pair_pass   <= pass;
    pair_cost_q <= pair_cost;
    pair_pick_q <= pair_pick;
  end

  // FOUR AND THE RUNNING BEST
  // Every comparison of the four candidates, with each other and with the
  // running best, is made in parallel to keep one comparator level in this
  // cycle. Candidate q stands for tiles 2 q and 2 q + 1, so a lower q is a
  // lower raster index and wins a tie.
  logic [3:0][INDEX_BITS-1:0] index;
  logic [3:0]                 beats_best;
  logic [3:0]                 wins;
  logic [5:0]                 order;        // cost i <= cost j for the pairs i < j
  logic                       take;
  logic [COST_BITS-1:0]       winner_cost;
  logic [INDEX_BITS-1:0]      winner_index;

  // raster index {g, t, k, lane}
  for (genvar q = 0; q < 4; q++) begin : g_candidate
    logic [LANE_BITS:0] pick;

    assign pick = pair_pick_q[q];
    assign index[q] = {pair_pass[1], 2'(q), pick[LANE_BITS], pair_pass[0], pick[LANE_BITS-1:0]};
    assign beats_best[q] = {pair_cost_q[q], index[q]} < {best_cost, best_index};
  end

  assign order[0] = pair_cost_q[0] <= pair_cost_q[1];
  assign order[1] = pair_cost_q[0] <= pair_cost_q[2];
  assign order[2] = pair_cost_q[0] <= pair_cost_q[3];
  assign order[3] = pair_cost_q[1] <= pair_cost_q[2];
  assign order[4] = pair_cost_q[1] <= pair_cost_q[3];
  assign order[5] = pair_cost_q[2] <= pair_cost_q[3];

  assign wins[0] = order[0] && order[1] && order[2];
  assign wins[1] = !order[0] && order[3] && order[4];
  assign wins[2] = !order[1] && !order[3] && order[5];
  assign wins[3] = !order[2] && !order[4] && !order[5];
  assign take = pair_first || |(wins & beats_best);

  always_comb begin
    winner_cost = '0;
    winner_index = '0;
    for (int q = 0; q < 4; q++) begin
      winner_cost = winner_cost | ({COST_BITS{wins[q]}} & pair_cost_q[q]);
      winner_index = winner_index | ({INDEX_BITS{wins[q]}} & index[q]);
    end
  end

  logic best_clk;

  kabru_clock_gate u_best_gate (
    .clk         (clk),
    .enable      ((pair_valid && take) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (best_clk)
  );

  always_ff @(posedge best_clk) begin
    best_cost  <= winner_cost;
    best_index <= winner_index;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      best_valid <= 1'b0;
    end else begin
      best_valid <= pair_valid && pair_last;
    end
  end

endmodule
