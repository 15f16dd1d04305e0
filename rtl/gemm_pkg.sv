// Erythrite-GEMM array constants
package gemm_pkg;

  // Array size
  localparam int PE_COLS = 5;
  localparam int TILE_PE_ROWS = 2;
  localparam int TILE_ROWS = 4;
  localparam int TILE_COLS = 4;
  localparam int ARRAY_ROWS = TILE_ROWS * TILE_PE_ROWS;
  localparam int ARRAY_COLS = TILE_COLS * PE_COLS;

  // PE pipeline
  // Register stages from the product register to the sum register, 2 or 3.
  localparam int SUM_STAGES = 2;

  // Tile timing in core_clk cycles at the tile pins
  // For a token whose row 0 activation is on act_in in cycle p, psum_in must
  // carry its sum in cycle p + PSUM_IN_DELAY and row k's activation must be on
  // act_in in cycle p + k * ROW_SKEW. The token's sum is on psum_out in cycle
  // p + PSUM_LATENCY. The edge register and the product register take one
  // cycle each, and every PE row adds SUM_STAGES more.
  localparam int PSUM_IN_DELAY = 1;
  localparam int ROW_SKEW = SUM_STAGES;
  localparam int PSUM_LATENCY = TILE_PE_ROWS * SUM_STAGES + 2;

  // Array timing in cycles after the row 0 activation at tile (0, 0)
  // psum_out drives the next tile row's psum_in and act_out drives the next
  // tile column's act_in, both without a register in between.
  localparam int TILE_ROW_SKEW = PSUM_LATENCY - PSUM_IN_DELAY;
  localparam int TILE_COL_SKEW = 1;
  localparam int ARRAY_PSUM_LATENCY = (TILE_ROWS - 1) * TILE_ROW_SKEW + PSUM_LATENCY;

  // The last PE multiplies by the token's weight in this cycle. A write to
  // the same bank may be on the wt_* pins of every tile from this cycle on.
  localparam int LAST_WEIGHT_READ = (TILE_ROWS - 1) * TILE_ROW_SKEW
                                  + (TILE_PE_ROWS - 1) * ROW_SKEW
                                  + (TILE_COLS - 1) * TILE_COL_SKEW
                                  + 1;

endpackage
