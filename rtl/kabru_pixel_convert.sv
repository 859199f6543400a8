// Conversion of one 12-bit luma sample to an 8-bit code, over two cycles.
module kabru_pixel_convert (
  input  logic        clk,
  input  logic [11:0] sample,
  input  logic [11:0] white,
  input  logic [3:0]  shift,
  output logic [7:0]  code
);

  logic [26:0] shifted;
  logic        excluded;
  logic [11:0] value;

  // EXCLUDE, SCALE AND SATURATE
  assign shifted = {15'd0, sample} << shift;

  always_ff @(posedge clk) begin
    excluded <= sample >= white;
    value    <= (|shifted[26:12]) ? 12'hFFF : shifted[11:0];
  end

  // ROUND
  // (value + 8) >> 4 is the top byte plus the bit below it.
  logic [8:0] rounded;

  assign rounded = {1'b0, value[11:4]} + {8'd0, value[3]};

  // CLAMP
  always_comb begin
    if (excluded) begin
      code = 8'd255;
    end else if (rounded > 9'd254) begin
      code = 8'd254;
    end else begin
      code = rounded[7:0];
    end
  end

endmodule
