// Shared sizes and word layouts of the motion-estimation engine.
package kabru_pkg;

  // SEARCH GEOMETRY
  localparam int LANES = 8;                        // horizontal offsets per tile per cycle
  localparam int LANE_BITS = $clog2(LANES);
  localparam int TILES = 8;                        // one vertical offset per tile
  localparam int BLOCK = 16;                       // block edge in pixels
  localparam int WINDOW = 31;                      // window edge in pixels
  localparam int SEGMENT = LANES + BLOCK - 1;      // window pixels a tile needs per cycle
  localparam int PASSES = 2 * (BLOCK / LANES);     // vertical groups x horizontal groups
  localparam int BLOCK_CYCLES = PASSES * BLOCK;    // 512 / LANES

  // SCHEDULE
  localparam int SEARCH_DELAY = 4;                 // D: last beat to first search read
  localparam int TILE_LATENCY = 6;                 // tile port cycle of the last row to out_valid
  localparam int VECTOR_LATENCY = 78;              // last beat handshake to vec_valid

  // STREAM
  localparam int BEATS = 47;                       // 16 reference rows, then 31 window rows
  localparam int REFERENCE_ROWS = 16;

  // MEMORIES
  localparam int BANKS = 8;
  localparam int BANK_WORDS = 64;
  localparam int BANK_BITS = 256;
  localparam int REFERENCE_WORDS = 256;
  localparam int REFERENCE_BITS = 128;
  localparam int FIELD_WORDS = 256;
  localparam int FIELD_BITS = 64;

  // SCAN
  localparam int TILE_CHAINS = 4;
  localparam int TOP_CLK_CHAINS = 4;
  localparam int SCAN_CHAINS = TILES * TILE_CHAINS + TOP_CLK_CHAINS + 1;

  // COST
  localparam int COST_BITS = 16;
  localparam int PENALTY_BITS = 12;
  localparam int INDEX_BITS = 8;                   // raster index (dy + 8) * 16 + (dx + 8)

endpackage
