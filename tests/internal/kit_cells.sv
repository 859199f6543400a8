// Simulation models of the two kit cells that the RTL names.

module ICGx1_ASAP7_75t_L (
  output logic GCLK,
  input  logic CLK,
  input  logic ENA,
  input  logic SE
);

  logic open;

  always_latch begin
    if (!CLK) open = ENA || SE;
  end

  assign GCLK = CLK && open;

endmodule

module BUFx2_ASAP7_75t_R (
  output logic Y,
  input  logic A
);

  assign Y = A;

endmodule
