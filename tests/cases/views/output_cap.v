// One tile view whose scan_out[0] drives one buffer, for output_cap.tcl.
module output_cap (clk, y);
  input clk;
  output y;
  wire s, x1, x2, x3;
  kabru_tile u_tile (.clk(clk), .scan_out({x3, x2, x1, s}));
  BUFx2_ASAP7_75t_R u_load (.A(s), .Y(y));
endmodule
