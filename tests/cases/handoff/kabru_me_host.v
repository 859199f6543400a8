// The engine between a launch and a capture flop of each of its clocks.
module kabru_me_host (
  input  clk,
  input  ring_clk,
  input  ready,
  input  ring_ready,
  output valid,
  output ring_valid
);

  wire req_ready;
  wire vec_valid;
  wire ring_out_ready;
  wire ring_out_valid;

  DFFHQNx1_ASAP7_75t_L launch (.CLK(clk), .D(ready), .QN(req_ready));
  DFFHQNx1_ASAP7_75t_L ring_launch (.CLK(ring_clk), .D(ring_ready), .QN(ring_out_ready));

  kabru_me u_engine (
    .clk(clk),
    .ring_clk(ring_clk),
    .req_ready(req_ready),
    .vec_valid(vec_valid),
    .ring_out_ready(ring_out_ready),
    .ring_out_valid(ring_out_valid)
  );

  DFFHQNx1_ASAP7_75t_L capture (.CLK(clk), .D(vec_valid), .QN(valid));
  DFFHQNx1_ASAP7_75t_L ring_capture (.CLK(ring_clk), .D(ring_out_valid), .QN(ring_valid));

endmodule
