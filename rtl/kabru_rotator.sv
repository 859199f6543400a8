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
  // between the read registers and the tile inputs is one AND-OR level.
  logic [TILES-1:0][BANKS-1:0] select;

  always_ff @(posedge clk) begin
    for (int t = 0; t < TILES; t++) begin
      select[t] <= BANKS'(1) << 3'(cut_row[2:0] + 3'(t));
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
