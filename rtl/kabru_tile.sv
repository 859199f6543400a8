// Search tile, one vertical offset and LANES horizontal offsets per pass.
module kabru_tile
  import kabru_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    scan_en,
  input  logic [TILE_CHAINS-1:0]  scan_in,
  output logic [TILE_CHAINS-1:0]  scan_out,

  input  logic                    in_valid,
  input  logic                    in_first,
  input  logic                    in_last,
  input  logic [8*SEGMENT-1:0]    in_window,
  input  logic [8*BLOCK-1:0]      in_reference,
  input  logic [PENALTY_BITS-1:0] penalty,

  output logic                    out_valid,
  output logic [COST_BITS-1:0]    out_cost,
  output logic [LANE_BITS-1:0]    out_lane
);

  // Chains are stitched after synthesis.
  assign scan_out = '0;

  // INPUT REGISTERS
  // No reset here, so that every data and control input lands on a plain
  // flip-flop. The control pipeline is reset from the next stage on.
  logic                    row_valid;
  logic                    row_first;
  logic                    row_last;
  logic [8*SEGMENT-1:0]    row_window;
  logic [8*BLOCK-1:0]      row_reference;
  logic [PENALTY_BITS-1:0] row_penalty;   // static during a bracket, so not staged with the rows

  always_ff @(posedge clk) begin
    row_valid     <= in_valid;
    row_first     <= in_first;
    row_last      <= in_last;
    row_window    <= in_window;
    row_reference <= in_reference;
    row_penalty   <= penalty;
  end

  // CONTROL PIPELINE
  logic terms_valid;
  logic terms_first;
  logic terms_last;
  logic sums_valid;
  logic sums_first;
  logic sums_last;
  logic costs_done;
  logic finalists_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      terms_valid     <= 1'b0;
      terms_first     <= 1'b0;
      terms_last      <= 1'b0;
      sums_valid      <= 1'b0;
      sums_first      <= 1'b0;
      sums_last       <= 1'b0;
      costs_done      <= 1'b0;
      finalists_valid <= 1'b0;
      out_valid       <= 1'b0;
    end else begin
      terms_valid     <= row_valid;
      terms_first     <= row_first;
      terms_last      <= row_last;
      sums_valid      <= terms_valid;
      sums_first      <= terms_first;
      sums_last       <= terms_last;
      costs_done      <= sums_valid && sums_last;
      finalists_valid <= costs_done;
      out_valid       <= finalists_valid;
    end
  end

  // CLOCK GATES
  // Held open during reset, like every gate of the engine.
  logic clk_terms;
  logic clk_sums;
  logic clk_costs;
  logic clk_finalists;
  logic clk_result;

  kabru_clock_gate u_gate_terms (
    .clk         (clk),
    .enable      (row_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_terms)
  );

  kabru_clock_gate u_gate_sums (
    .clk         (clk),
    .enable      (terms_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_sums)
  );

  kabru_clock_gate u_gate_costs (
    .clk         (clk),
    .enable      (sums_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_costs)
  );

  kabru_clock_gate u_gate_finalists (
    .clk         (clk),
    .enable      (costs_done || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_finalists)
  );

  kabru_clock_gate u_gate_result (
    .clk         (clk),
    .enable      (finalists_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_result)
  );

  // EXCLUDED PIXELS
  // Code 255 is found once per pixel and shared by every lane that reads it.
  logic [BLOCK-1:0]   reference_excluded;
  logic [SEGMENT-1:0] window_excluded;

  always_ff @(posedge clk_terms) begin
    for (int pixel = 0; pixel < BLOCK; pixel++)
      reference_excluded[pixel] <= &row_reference[8*pixel +: 8];
    for (int pixel = 0; pixel < SEGMENT; pixel++)
      window_excluded[pixel] <= &row_window[8*pixel +: 8];
  end

  // LANES
  logic [LANES-1:0][COST_BITS-1:0] cost;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    kabru_tile_lane u_lane (
      .clk_terms          (clk_terms),
      .clk_sums           (clk_sums),
      .clk_costs          (clk_costs),
      .reference          (row_reference),
      .segment            (row_window[8*lane +: 8*BLOCK]),
      .reference_excluded (reference_excluded),
      .segment_excluded   (window_excluded[lane +: BLOCK]),
      .penalty            (row_penalty),
      .restart            (sums_first),
      .cost               (cost[lane])
    );
  end

  // LOWEST COST
  kabru_tile_select u_select (
    .clk_finalists (clk_finalists),
    .clk_result    (clk_result),
    .cost          (cost),
    .best_cost     (out_cost),
    .best_lane     (out_lane)
  );

endmodule
