// Lowest cost of the lanes and its lane, ties to the lower lane, over two cycles.
module kabru_tile_select
  import kabru_pkg::*;
(
  input  logic                            clk_finalists,
  input  logic                            clk_result,
  input  logic [LANES-1:0][COST_BITS-1:0] cost,
  output logic [COST_BITS-1:0]            best_cost,
  output logic [LANE_BITS-1:0]            best_lane
);

  // The first cycle takes half of the comparison levels, rounded up.
  localparam int EARLY_LEVELS = (LANE_BITS + 1) / 2;
  localparam int FINALISTS = LANES >> EARLY_LEVELS;

  // EARLY LEVELS
  logic [LANES-1:0][COST_BITS-1:0] early_cost;
  logic [LANES-1:0][LANE_BITS-1:0] early_lane;

  always_comb begin
    for (int node = 0; node < LANES; node++) begin
      early_cost[node] = cost[node];
      early_lane[node] = LANE_BITS'(node);
    end
    for (int level = 0; level < EARLY_LEVELS; level++) begin
      for (int node = 0; node < (LANES >> (level + 1)); node++) begin
        if (early_cost[2*node+1] < early_cost[2*node]) begin
          early_cost[node] = early_cost[2*node+1];
          early_lane[node] = early_lane[2*node+1];
        end else begin
          early_cost[node] = early_cost[2*node];
          early_lane[node] = early_lane[2*node];
        end
      end
    end
  end

  // FINALISTS
  logic [FINALISTS-1:0][COST_BITS-1:0] finalist_cost;
  logic [FINALISTS-1:0][LANE_BITS-1:0] finalist_lane;

  always_ff @(posedge clk_finalists) begin
    finalist_cost <= early_cost[FINALISTS-1:0];
    finalist_lane <= early_lane[FINALISTS-1:0];
  end

  // LATE LEVELS
  logic [FINALISTS-1:0][COST_BITS-1:0] late_cost;
  logic [FINALISTS-1:0][LANE_BITS-1:0] late_lane;

  always_comb begin
    late_cost = finalist_cost;
    late_lane = finalist_lane;
    for (int level = EARLY_LEVELS; level < LANE_BITS; level++) begin
      for (int node = 0; node < (LANES >> (level + 1)); node++) begin
        if (late_cost[2*node+1] < late_cost[2*node]) begin
          late_cost[node] = late_cost[2*node+1];
          late_lane[node] = late_lane[2*node+1];
        end else begin
          late_cost[node] = late_cost[2*node];
          late_lane[node] = late_lane[2*node];
        end
      end
    end
  end

  always_ff @(posedge clk_result) begin
    best_cost <= late_cost[0];
    best_lane <= late_lane[0];
  end

endmodule
