// Set select and segment cut into the bank read registers and the reference register.
module kabru_read_path
  import kabru_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  input  logic                                cut_valid,
  input  logic [3:0]                          cut_source,     // one-hot {set, k}

  input  logic [1:0][BANKS-1:0][8*WINDOW-1:0] bank_data,      // [set][bank]
  input  logic [1:0][8*BLOCK-1:0]             reference_data, // [set]

  output logic [BANKS-1:0][8*SEGMENT-1:0]     read_register,
  output logic [8*BLOCK-1:0]                  reference_register
);

  // BANK READ REGISTERS
  // Segment k starts at pixel k * LANES of the row. The set and segment are
  // chosen by a one-hot AND-OR, which maps to fewer cells than a mux tree.
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic                  read_clk;
    logic [8*SEGMENT-1:0]  segment;
    logic [8*SEGMENT-1:0]  segment_q;

    kabru_clock_gate u_gate (
      .clk         (clk),
      .enable      (cut_valid || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (read_clk)
    );

    assign segment = ({8*SEGMENT{cut_source[0]}} & bank_data[0][b][0 +: 8*SEGMENT])
                   | ({8*SEGMENT{cut_source[1]}} & bank_data[0][b][8*LANES +: 8*SEGMENT])
                   | ({8*SEGMENT{cut_source[2]}} & bank_data[1][b][0 +: 8*SEGMENT])
                   | ({8*SEGMENT{cut_source[3]}} & bank_data[1][b][8*LANES +: 8*SEGMENT]);

    always_ff @(posedge read_clk) begin
      segment_q <= segment;
    end

    assign read_register[b] = segment_q;
  end

  // REFERENCE REGISTER
  logic reference_clk;

  kabru_clock_gate u_reference_gate (
    .clk         (clk),
    .enable      (cut_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (reference_clk)
  );

  always_ff @(posedge reference_clk) begin
    reference_register <= ({8*BLOCK{cut_source[0] || cut_source[1]}} & reference_data[0])
                        | ({8*BLOCK{cut_source[2] || cut_source[3]}} & reference_data[1]);
  end

endmodule
