// Conversion of one 12-bit luma sample to an 8-bit code.
module kabru_pixel_convert (
  input  logic [11:0] sample,
  input  logic [11:0] white,
  input  logic [3:0]  shift,
  output logic [7:0]  code
);

  logic [26:0] shifted;
  logic [11:0] value;
  logic [8:0]  rounded;

  // SCALE AND SATURATE
  assign shifted = {15'd0, sample} << shift;
  assign value = (|shifted[26:12]) ? 12'hFFF : shifted[11:0];

  // ROUND
  // (value + 8) >> 4 is the top byte plus the bit below it.
  assign rounded = {1'b0, value[11:4]} + {8'd0, value[3]};

  // CLAMP AND EXCLUDE
  always_comb begin
    if (sample >= white) begin
      code = 8'd255;
    end else if (rounded > 9'd254) begin
      code = 8'd254;
    end else begin
      code = rounded[7:0];
    end
  end

endmodule
