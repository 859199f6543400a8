// Wallace tree of 3:2 compressors that reduces COUNT operands to a sum and a carry vector.
module kabru_tile_tree
  import kabru_pkg::*;
#(
  parameter int COUNT = BLOCK
) (
  input  logic [COUNT-1:0][COST_BITS-1:0] operand,
  output logic [COST_BITS-1:0]            sum,
  output logic [COST_BITS-1:0]            carry
);

  localparam int GROUPS = COUNT / 3;
  localparam int REST = COUNT % 3;
  localparam int NEXT = 2 * GROUPS + REST;

  if (COUNT == 1) begin : g_single
    assign sum = operand[0];
    assign carry = '0;
  end else if (COUNT == 2) begin : g_pair
    assign sum = operand[0];
    assign carry = operand[1];
  end else begin : g_level
    logic [NEXT-1:0][COST_BITS-1:0] reduced;

    // 3:2 COMPRESSORS
    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic [COST_BITS-1:0] first;
      logic [COST_BITS-1:0] second;
      logic [COST_BITS-1:0] third;
      logic [COST_BITS-2:0] majority;     // top carry is dropped

      assign first = operand[3*group];
      assign second = operand[3*group+1];
      assign third = operand[3*group+2];
      assign majority = (first[COST_BITS-2:0] & second[COST_BITS-2:0])
                      | (first[COST_BITS-2:0] & third[COST_BITS-2:0])
                      | (second[COST_BITS-2:0] & third[COST_BITS-2:0]);
      assign reduced[2*group] = first ^ second ^ third;
      assign reduced[2*group+1] = {majority, 1'b0};
    end

    // OPERANDS PASSED DOWN
    for (genvar index = 0; index < REST; index++) begin : g_rest
      assign reduced[2*GROUPS+index] = operand[3*GROUPS+index];
    end

    kabru_tile_tree #(
      .COUNT (NEXT)
    ) u_next (
      .operand (reduced),
      .sum     (sum),
      .carry   (carry)
    );
  end

endmodule
