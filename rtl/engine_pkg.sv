// Engine constants derived from the tile's timing
package engine_pkg;

  import gemm_pkg::*;

  function automatic int ceil_log2(input int value);
    int width;
    width = 0;
    while ((1 << width) < value) begin
      width = width + 1;
    end
    return width;
  endfunction

  // Block list
  localparam int EXPERTS = 64;
  localparam int EXPERT_WIDTH = ceil_log2(EXPERTS);
  localparam int LIST_ENTRIES = 256;
  localparam int INDEX_WIDTH = ceil_log2(LIST_ENTRIES);
  localparam int COUNT_WIDTH = INDEX_WIDTH + 1;
  localparam int TOKEN_BLOCK_WIDTH = 16;

  // Assignment word and list entry fields
  localparam int WORD_LAST = 31;
  localparam int WORD_EXPERT_LSB = 16;
  localparam int ENTRY_SLOT_LSB = 24;
  localparam int ENTRY_WORD_WIDTH = WORD_EXPERT_LSB + EXPERT_WIDTH;

  // Number formats (BF16 activations and weights, FP32 sums)
  localparam int ACT_BITS = 16;
  localparam int PSUM_BITS = 32;

  // Beats and operand addresses
  localparam int BEAT_WIDTH = ARRAY_ROWS * ACT_BITS;
  localparam int SOUTH_WIDTH = ARRAY_COLS * PSUM_BITS;
  localparam int TILE_SUM_WIDTH = PE_COLS * PSUM_BITS;
  localparam int SLICE_WIDTH = TILE_PE_ROWS * ACT_BITS;
  localparam int ADDR_WIDTH = 40;
  localparam int BLOCK_BEATS = ARRAY_COLS;
  localparam int COLUMN_WIDTH = ceil_log2(BLOCK_BEATS);
  localparam int BEAT_BYTES = BEAT_WIDTH / 8;
  localparam int BLOCK_BYTES = BLOCK_BEATS * BEAT_BYTES;
  localparam int BEAT_SHIFT = ceil_log2(BEAT_BYTES);
  localparam int BLOCK_SHIFT = ceil_log2(BLOCK_BYTES);

  // Requests outstanding never exceed what one bank holds
  localparam int OUTSTANDING_LIMIT = BLOCK_BEATS;
  localparam int OUTSTANDING_WIDTH = ceil_log2(OUTSTANDING_LIMIT + 1);
  localparam int QUEUE_DEPTH = 16;

  // Activation skew at tile column 0, relative to array row 0
  function automatic int row_skew(input int row);
    return (row / TILE_PE_ROWS) * TILE_ROW_SKEW + (row % TILE_PE_ROWS) * ROW_SKEW;
  endfunction

  localparam int MAX_ROW_SKEW = row_skew(ARRAY_ROWS - 1);

  // De-skew of tile row 3's sums so that every column leaves together
  function automatic int egress_delay(input int tile_col);
    return (TILE_COLS - 1 - tile_col) * TILE_COL_SKEW;
  endfunction

  // Cycles from array entry to the south pins (one south register)
  localparam int SOUTH_LATENCY = ARRAY_PSUM_LATENCY + egress_delay(0) + 1;

  // A block's last beat enters in cycle p. Its bank may be written at the
  // tile pins from cycle p + LAST_WEIGHT_READ on, and the walker frees it then.
  localparam int BANK_FREE_DELAY = LAST_WEIGHT_READ;
  localparam int TIMER_WIDTH = ceil_log2(BANK_FREE_DELAY + 1);
  localparam int DRAIN_WIDTH = ceil_log2(SOUTH_LATENCY + 1);

  // The operand return passes the distributor and tile-row registers on its
  // way from the op_rsp pin register to the tile pins. Counted from the op_rsp
  // pins, with one repeater stage to spare, the write enables must arrive
  // within WEIGHT_PIN_LIMIT stages, so the PE weight register is the fifth.
  localparam int WEIGHT_PIN_DELAY = 2;
  localparam int WEIGHT_PIN_LIMIT = WEIGHT_PIN_DELAY + 2;

  // West input buffer and east credit loop
  // The credit loop is pop, centre, east transfer, then the return stages.
  localparam int WEST_DEPTH = 4;
  localparam int CREDIT_RETURN_STAGES = 2;
  localparam int EAST_DEPTH = 3 + CREDIT_RETURN_STAGES;

  // Configuration
  localparam logic [31:0] ENGINE_ID = 32'h4552_4702;

endpackage
