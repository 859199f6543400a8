// One horizontal offset of the tile, from pixel pairs to its saturated cost.
module kabru_tile_lane
  import kabru_pkg::*;
(
  input  logic                    clk_terms,
  input  logic                    clk_sums,
  input  logic                    clk_costs,

  input  logic [8*BLOCK-1:0]      reference,
  input  logic [8*BLOCK-1:0]      segment,
  input  logic [BLOCK-1:0]        reference_excluded,
  input  logic [BLOCK-1:0]        segment_excluded,
  input  logic [PENALTY_BITS-1:0] penalty,
  input  logic                    restart,

  output logic [COST_BITS-1:0]    cost
);

  // ABSOLUTE DIFFERENCES
  logic [BLOCK-1:0][7:0] difference;

  always_ff @(posedge clk_terms) begin
    for (int pixel = 0; pixel < BLOCK; pixel++) begin
      if (reference[8*pixel +: 8] > segment[8*pixel +: 8])
        difference[pixel] <= reference[8*pixel +: 8] - segment[8*pixel +: 8];
      else
        difference[pixel] <= segment[8*pixel +: 8] - reference[8*pixel +: 8];
    end
  end

  // PAIR TERMS
  logic [BLOCK-1:0][COST_BITS-1:0] term;

  always_comb begin
    for (int pixel = 0; pixel < BLOCK; pixel++) begin
      if (reference_excluded[pixel] || segment_excluded[pixel])
        term[pixel] = COST_BITS'(penalty);
      else
        term[pixel] = COST_BITS'(difference[pixel]);
    end
  end

  // ROW SUM, CARRY-SAVE
  // Vectors are cut to COST_BITS without loss. Every partial vector is at most
  // the row sum, and 16 terms of 4095 stay below 65536.
  logic [COST_BITS-1:0] tree_sum;
  logic [COST_BITS-1:0] tree_carry;
  logic [COST_BITS-1:0] row_sum;
  logic [COST_BITS-1:0] row_carry;

  kabru_tile_tree #(
    .COUNT (BLOCK)
  ) u_tree (
    .operand (term),
    .sum     (tree_sum),
    .carry   (tree_carry)
  );

  always_ff @(posedge clk_sums) begin
    row_sum   <= tree_sum;
    row_carry <= tree_carry;
  end

  // ACCUMULATION
  // The row stays in carry-save form into the accumulator. The total is below
  // 2^17 (cost 65535 plus a row of at most 65520), so bit 16 alone marks overflow.
  logic [COST_BITS-1:0] base;
  logic [COST_BITS-1:0] merged_sum;
  logic [COST_BITS:0]   merged_carry;
  logic [COST_BITS:0]   total;

  assign base = restart ? '0 : cost;
  assign merged_sum = base ^ row_sum ^ row_carry;
  assign merged_carry = {(base & row_sum) | (base & row_carry) | (row_sum & row_carry), 1'b0};
  assign total = {1'b0, merged_sum} + merged_carry;

  always_ff @(posedge clk_costs)
    cost <= total[COST_BITS] ? '1 : total[COST_BITS-1:0];

endmodule
