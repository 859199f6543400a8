// Rotator from the bank read registers into the tiles' input flops.
module kabru_rotator
  import kabru_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,

  input  logic                               cut_valid,
  input  logic [3:0]                         cut_row,

  input  logic [BANKS-1:0][8*SEGMENT-1:0]    read_register,

  output logic                               tile_valid,
  output logic                               tile_first,
  output logic                               tile_last,
  output logic [TILES-1:0][8*SEGMENT-1:0]    tile_window
);

  // SELECT REGISTERS
  // Each tile has its own one-hot copy of (r + t) mod 8, so that the only logic
  // between the read registers and the tile inputs is one AND-OR level. The
  // copies of tiles t and t + 4 decode the same row with one bit inverted,
  // which synthesis found equal and merged, so that one register served two
  // tiles and the proof against the RTL could not pair them (tiles 0 and 4 in
  // the second pass). Each tile's decoder reads the row through copy buffers
  // of its own, which keeps the copies apart.
  logic [TILES-1:0][BANKS-1:0] select;

  for (genvar t = 0; t < TILES; t++) begin : g_select
    logic [2:0] row;

    for (genvar i = 0; i < 3; i++) begin : g_bit
      kabru_copy_buffer u_row_buffer (
        .in  (cut_row[i]),
        .out (row[i])
      );
    end

    always_ff @(posedge clk) begin
      select[t] <= BANKS'(1) << 3'(row + 3'(t));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_valid <= 1'b0;
      tile_first <= 1'b0;
      tile_last  <= 1'b0;
    end else begin
      tile_valid <= cut_valid;
      tile_first <= cut_valid && cut_row == 4'd0;
      tile_last  <= cut_valid && cut_row == 4'd15;
    end
  end

  // ROTATION
  for (genvar t = 0; t < TILES; t++) begin : g_tile
    logic [BANKS-1:0]     tile_select;
    logic [8*SEGMENT-1:0] window;

    assign tile_select = select[t];

    always_comb begin
      window = '0;
      for (int b = 0; b < BANKS; b++) begin
        window = window | ({8*SEGMENT{tile_select[b]}} & read_register[b]);
      end
    end

    assign tile_window[t] = window;
  end

endmodule
