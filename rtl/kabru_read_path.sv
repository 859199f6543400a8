// Set select and segment cut into the bank read registers and the reference register.
module kabru_read_path
  import kabru_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  input  logic                                cut_valid,
  input  logic [1:0]                          cut_select,     // {set, k}, a cycle ahead of cut_valid

  input  logic [1:0][BANKS-1:0][8*WINDOW-1:0] bank_data,      // [set][bank]
  input  logic [1:0][8*BLOCK-1:0]             reference_data, // [set]

  output logic [BANKS-1:0][8*SEGMENT-1:0]     read_register,
  output logic [8*BLOCK-1:0]                  reference_register
);

  // SOURCE SELECT COPIES
  // Each bank read register and the reference register decode the set and
  // segment into a one-hot select of their own, registered beside them. One
  // shared select fanned out to all 1,600 AND-OR inputs and was the read
  // path's longest path at placement.
  localparam int COPIES = BANKS + 1;

  logic [COPIES-1:0][3:0] cut_source;   // one-hot {set 1 k 1, set 1 k 0, set 0 k 1, set 0 k 0}

  for (genvar c = 0; c < COPIES; c++) begin : g_copy
    logic [1:0] select;

    kabru_copy_buffer u_set_buffer (
      .in  (cut_select[1]),
      .out (select[1])
    );

    kabru_copy_buffer u_segment_buffer (
      .in  (cut_select[0]),
      .out (select[0])
    );

    always_ff @(posedge clk) begin
      cut_source[c] <= 4'd1 << select;
    end
  end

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

    assign segment = ({8*SEGMENT{cut_source[b][0]}} & bank_data[0][b][0 +: 8*SEGMENT])
                   | ({8*SEGMENT{cut_source[b][1]}} & bank_data[0][b][8*LANES +: 8*SEGMENT])
                   | ({8*SEGMENT{cut_source[b][2]}} & bank_data[1][b][0 +: 8*SEGMENT])
                   | ({8*SEGMENT{cut_source[b][3]}} & bank_data[1][b][8*LANES +: 8*SEGMENT]);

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
    reference_register <= ({8*BLOCK{cut_source[BANKS][0] || cut_source[BANKS][1]}} & reference_data[0])
                        | ({8*BLOCK{cut_source[BANKS][2] || cut_source[BANKS][3]}} & reference_data[1]);
  end

endmodule
