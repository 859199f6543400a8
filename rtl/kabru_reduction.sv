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

  // EIGHT TO TWO
  // Within a pass a lower tile has the lower raster index, so a tie goes to it.
  logic [3:0][COST_BITS-1:0] pair_cost;
  logic [3:0][LANE_BITS:0]   pair_pick;     // {tile bit 0, lane}
  logic [1:0][COST_BITS-1:0] half_cost;
  logic [1:0][LANE_BITS+1:0] half_pick;     // {tile bits 1:0, lane}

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
    for (int h = 0; h < 2; h++) begin
      if (pair_cost[2*h] <= pair_cost[2*h+1]) begin
        half_cost[h] = pair_cost[2*h];
        half_pick[h] = {1'b0, pair_pick[2*h]};
      end else begin
        half_cost[h] = pair_cost[2*h+1];
        half_pick[h] = {1'b1, pair_pick[2*h+1]};
      end
    end
  end

  logic                      half_valid;
  logic                      half_first;
  logic                      half_last;
  logic [1:0]                half_pass;
  logic [1:0][COST_BITS-1:0] half_cost_q;
  logic [1:0][LANE_BITS+1:0] half_pick_q;
  logic                      half_clk;

  kabru_clock_gate u_half_gate (
    .clk         (clk),
    .enable      (tile_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (half_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half_valid <= 1'b0;
    end else begin
      half_valid <= tile_valid;
    end
  end

  always_ff @(posedge half_clk) begin
    half_first  <= pass == 2'd0;
    half_last   <= pass == 2'd3;
    half_pass   <= pass;
    half_cost_q <= half_cost;
    half_pick_q <= half_pick;
  end

  // TWO AND THE RUNNING BEST
  // Both halves are compared with the running best in parallel with each
  // other, to keep a single comparator level in this cycle.
  logic [INDEX_BITS-1:0] index_a;
  logic [INDEX_BITS-1:0] index_b;
  logic                  a_wins;
  logic                  a_beats_best;
  logic                  b_beats_best;

  // raster index {g, t, k, lane}
  assign index_a = {half_pass[1], 1'b0, half_pick_q[0][LANE_BITS+1:LANE_BITS], half_pass[0], half_pick_q[0][LANE_BITS-1:0]};
  assign index_b = {half_pass[1], 1'b1, half_pick_q[1][LANE_BITS+1:LANE_BITS], half_pass[0], half_pick_q[1][LANE_BITS-1:0]};
  assign a_wins = half_cost_q[0] <= half_cost_q[1];
  assign a_beats_best = {half_cost_q[0], index_a} < {best_cost, best_index};
  assign b_beats_best = {half_cost_q[1], index_b} < {best_cost, best_index};

  logic best_clk;

  kabru_clock_gate u_best_gate (
    .clk         (clk),
    .enable      (half_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (best_clk)
  );

  always_ff @(posedge best_clk) begin
    if (a_wins && (half_first || a_beats_best)) begin
      best_cost  <= half_cost_q[0];
      best_index <= index_a;
    end else if (!a_wins && (half_first || b_beats_best)) begin
      best_cost  <= half_cost_q[1];
      best_index <= index_b;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      best_valid <= 1'b0;
    end else begin
      best_valid <= half_valid && half_last;
    end
  end

endmodule
