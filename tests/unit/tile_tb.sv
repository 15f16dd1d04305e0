// Array test: TILE_ROWS x TILE_COLS tiles wired as in the engine, driven on the
// schedule that the package constants give, checked bit for bit
module tile_tb;
  import gemm_pkg::*;

  localparam int MAX_TOKENS = 16384;
  localparam int MAX_BLOCKS = 8192;
  localparam int MAX_CYCLES = 1 << 17;
  localparam int WEIGHTS_PER_BLOCK = ARRAY_ROWS * ARRAY_COLS;
  localparam int SUM_BITS = 32 * ARRAY_COLS;

  logic clk = 1'b0;
  logic tile_rst;

  always #5 clk = ~clk;

  // Tile ports
  logic [1:0]            act_in_valid  [TILE_ROWS][TILE_COLS];
  logic [1:0]            act_in_bank   [TILE_ROWS][TILE_COLS];
  logic [31:0]           act_in_data   [TILE_ROWS][TILE_COLS];
  logic [1:0]            act_out_valid [TILE_ROWS][TILE_COLS];
  logic [1:0]            act_out_bank  [TILE_ROWS][TILE_COLS];
  logic [31:0]           act_out_data  [TILE_ROWS][TILE_COLS];
  logic [32*PE_COLS-1:0] psum_in       [TILE_ROWS][TILE_COLS];
  logic [32*PE_COLS-1:0] psum_out      [TILE_ROWS][TILE_COLS];
  logic [31:0]           wt_data       [TILE_ROWS][TILE_COLS];
  logic [PE_COLS-1:0]    wt_we;
  logic                  wt_bank;

  // Stimulus at the array edges
  logic [1:0]            west_valid [TILE_ROWS];
  logic [1:0]            west_bank  [TILE_ROWS];
  logic [31:0]           west_data  [TILE_ROWS];
  logic [32*PE_COLS-1:0] north_psum [TILE_COLS];

  for (genvar i = 0; i < TILE_ROWS; i++) begin : g_tile_row
    for (genvar j = 0; j < TILE_COLS; j++) begin : g_tile_col
      if (j == 0) begin : g_west
        assign act_in_valid[i][j] = west_valid[i];
        assign act_in_bank[i][j] = west_bank[i];
        assign act_in_data[i][j] = west_data[i];
      end else begin : g_chain
        assign act_in_valid[i][j] = act_out_valid[i][j-1];
        assign act_in_bank[i][j] = act_out_bank[i][j-1];
        assign act_in_data[i][j] = act_out_data[i][j-1];
      end

      if (i == 0) begin : g_north
        assign psum_in[i][j] = north_psum[j];
      end else begin : g_stack
        assign psum_in[i][j] = psum_out[i-1][j];
      end

      gemm_tile u_tile (
        .core_clk     (clk),
        .tile_rst     (tile_rst),
        .scan_en      (1'b0),
        .scan_in      (2'b00),
        .scan_out     (),
        .psum_in      (psum_in[i][j]),
        .psum_out     (psum_out[i][j]),
        .wt_data      (wt_data[i][j]),
        .wt_we        (wt_we),
        .wt_bank      (wt_bank),
        .act_in_valid (act_in_valid[i][j]),
        .act_in_bank  (act_in_bank[i][j]),
        .act_in_data  (act_in_data[i][j]),
        .act_out_valid(act_out_valid[i][j]),
        .act_out_bank (act_out_bank[i][j]),
        .act_out_data (act_out_data[i][j])
      );
    end
  end

  // Vectors
  logic [143:0]        tokens   [MAX_TOKENS];
  logic [SUM_BITS-1:0] inits    [MAX_TOKENS];
  logic [SUM_BITS-1:0] expects  [MAX_TOKENS];
  logic [15:0]         weights  [MAX_BLOCKS * WEIGHTS_PER_BLOCK];

  // Schedule
  int token_at   [MAX_CYCLES];
  int write_at   [MAX_CYCLES];
  int write_col  [MAX_CYCLES];
  int block_first[MAX_BLOCKS];
  int block_last [MAX_BLOCKS];

  int token_count;
  int block_count;
  int last_cycle;
  int early;
  int eager;
  int gap_percent;
  int seed;
  int errors;
  int checked;

  // Previous cycle's tile inputs, for the act_out check
  logic [1:0]  last_valid [TILE_ROWS][TILE_COLS];
  logic [1:0]  last_bank  [TILE_ROWS][TILE_COLS];
  logic [31:0] last_data  [TILE_ROWS][TILE_COLS];
  logic        last_rst;

  function automatic int block_of(int token);
    return int'(tokens[token][143:128]);
  endfunction

  function automatic logic [15:0] act_of(int token, int row);
    return tokens[token][16*row +: 16];
  endfunction

  function automatic logic [15:0] weight_of(int block, int row, int col);
    return weights[block * WEIGHTS_PER_BLOCK + row * ARRAY_COLS + col];
  endfunction

  function automatic int lookup(int cycle);
    if (cycle < 0 || cycle >= MAX_CYCLES) begin
      return -1;
    end
    return token_at[cycle];
  endfunction

  int issue_of [MAX_TOKENS];

  function automatic int token_issue(int token);
    return issue_of[token];
  endfunction

  // Mark one block's weight writes from the given cycle on
  task automatic plan_writes(int block, int start);
    for (int c = 0; c < PE_COLS; c++) begin
      write_at[start + c] = block;
      write_col[start + c] = c;
    end
  endtask

  // Issue cycles and weight writes
  // A block's bank may be rewritten LAST_WEIGHT_READ cycles after the last
  // token that used it, and a token may issue in the cycle of the last write
  // of its weights.
  task automatic plan();
    int cycle;
    int write_end;
    int previous_end;

    for (int c = 0; c < MAX_CYCLES; c++) begin
      token_at[c] = -1;
      write_at[c] = -1;
      write_col[c] = 0;
    end
    for (int b = 0; b < MAX_BLOCKS; b++) begin
      block_first[b] = -1;
      block_last[b] = -1;
    end
    for (int t = 0; t < token_count; t++) begin
      if (block_first[block_of(t)] < 0) begin
        block_first[block_of(t)] = t;
      end
      block_last[block_of(t)] = t;
    end

    plan_writes(0, 0);
    plan_writes(1, PE_COLS);
    previous_end = 2 * PE_COLS - 1;
    cycle = 2 * PE_COLS + 2;
    for (int t = 0; t < token_count; t++) begin
      int b;
      b = block_of(t);
      if (t > 0) begin
        cycle++;
        while ($urandom_range(99) < gap_percent) begin
          cycle++;
        end
      end
      if (t == block_first[b] && b >= 2) begin
        int start;
        start = token_issue(block_last[b - 2]) + LAST_WEIGHT_READ - early;
        if (start <= previous_end) begin
          start = previous_end + 1;
        end
        plan_writes(b, start);
        write_end = start + PE_COLS - 1;
        previous_end = write_end;
        if (cycle < write_end - eager) begin
          cycle = write_end - eager;
        end
      end
      if (cycle + ARRAY_PSUM_LATENCY + TILE_COLS >= MAX_CYCLES) begin
        $fatal(1, "schedule longer than %0d cycles", MAX_CYCLES);
      end
      token_at[cycle] = t;
      issue_of[t] = cycle;
      last_cycle = cycle;
    end
  endtask

  // Drive the inputs of one cycle
  task automatic drive(int cycle);
    tile_rst = (cycle < 3);

    for (int i = 0; i < TILE_ROWS; i++) begin
      for (int k = 0; k < TILE_PE_ROWS; k++) begin
        int t;
        t = lookup(cycle - i * TILE_ROW_SKEW - k * ROW_SKEW);
        if (t >= 0) begin
          west_valid[i][k] = 1'b1;
          west_bank[i][k] = 1'(block_of(t) % 2);
          west_data[i][16*k +: 16] = act_of(t, TILE_PE_ROWS * i + k);
        end else begin
          west_valid[i][k] = (cycle < 3) ? 1'($urandom()) : 1'b0;
          west_bank[i][k] = 1'($urandom());
          west_data[i][16*k +: 16] = 16'($urandom());
        end
      end
    end

    for (int j = 0; j < TILE_COLS; j++) begin
      int t;
      t = lookup(cycle - j * TILE_COL_SKEW - PSUM_IN_DELAY);
      if (t >= 0) begin
        north_psum[j] = inits[t][32*PE_COLS*j +: 32*PE_COLS];
      end else begin
        for (int c = 0; c < PE_COLS; c++) begin
          north_psum[j][32*c +: 32] = $urandom();
        end
      end
    end

    if (write_at[cycle] >= 0) begin
      int b;
      int c;
      b = write_at[cycle];
      c = write_col[cycle];
      wt_we = PE_COLS'(1) << c;
      wt_bank = 1'(b % 2);
      for (int i = 0; i < TILE_ROWS; i++) begin
        for (int j = 0; j < TILE_COLS; j++) begin
          for (int k = 0; k < TILE_PE_ROWS; k++) begin
            wt_data[i][j][16*k +: 16] = weight_of(b, TILE_PE_ROWS * i + k, PE_COLS * j + c);
          end
        end
      end
    end else begin
      wt_we = '0;
      wt_bank = 1'($urandom());
      for (int i = 0; i < TILE_ROWS; i++) begin
        for (int j = 0; j < TILE_COLS; j++) begin
          wt_data[i][j] = $urandom();
        end
      end
    end
  endtask

  // Check the outputs of one cycle
  task automatic check(int cycle);
    for (int j = 0; j < TILE_COLS; j++) begin
      int t;
      t = lookup(cycle - ARRAY_PSUM_LATENCY - j * TILE_COL_SKEW);
      if (t >= 0) begin
        for (int c = 0; c < PE_COLS; c++) begin
          logic [31:0] got;
          logic [31:0] want;
          got = psum_out[TILE_ROWS-1][j][32*c +: 32];
          want = expects[t][32*(PE_COLS*j + c) +: 32];
          if (got !== want) begin
            if (errors < 20) begin
              $error("token %0d column %0d: got %08h, expected %08h in cycle %0d",
                     t, PE_COLS * j + c, got, want, cycle);
            end
            errors++;
          end
          checked++;
        end
      end
    end

    for (int i = 0; i < TILE_ROWS; i++) begin
      for (int j = 0; j < TILE_COLS; j++) begin
        logic [1:0] want_valid;
        want_valid = last_rst ? 2'b00 : last_valid[i][j];
        if (act_out_valid[i][j] !== want_valid) begin
          $error("tile %0d,%0d: act_out_valid %b, expected %b in cycle %0d",
                 i, j, act_out_valid[i][j], want_valid, cycle);
          errors++;
        end
        if (!last_rst && (act_out_bank[i][j] !== last_bank[i][j]
                       || act_out_data[i][j] !== last_data[i][j])) begin
          $error("tile %0d,%0d: act_out differs from last cycle's act_in in cycle %0d",
                 i, j, cycle);
          errors++;
        end
      end
    end
  endtask

  task automatic remember();
    last_rst = tile_rst;
    for (int i = 0; i < TILE_ROWS; i++) begin
      for (int j = 0; j < TILE_COLS; j++) begin
        last_valid[i][j] = act_in_valid[i][j];
        last_bank[i][j] = act_in_bank[i][j];
        last_data[i][j] = act_in_data[i][j];
      end
    end
  endtask

  // Constants for the default pipeline, as written in the tile's timing contract
  initial begin
    if (SUM_STAGES == 2) begin
      if (ROW_SKEW != 2 || PSUM_LATENCY != 6 || TILE_ROW_SKEW != 5
          || ARRAY_PSUM_LATENCY != 21 || LAST_WEIGHT_READ != 21) begin
        $fatal(1, "derived constants differ from the contract for SUM_STAGES = 2");
      end
    end
    if (SUM_STAGES == 3) begin
      if (ROW_SKEW != 3 || PSUM_LATENCY != 8 || TILE_ROW_SKEW != 7
          || ARRAY_PSUM_LATENCY != 29 || LAST_WEIGHT_READ != 28) begin
        $fatal(1, "derived constants differ from the general formula for SUM_STAGES = 3");
      end
    end
  end

  initial begin
    string prefix;

    if (!$value$plusargs("prefix=%s", prefix)) begin
      $fatal(1, "no +prefix=PATH given");
    end
    if (!$value$plusargs("tokens=%d", token_count)) begin
      $fatal(1, "no +tokens=N given");
    end
    if (!$value$plusargs("blocks=%d", block_count)) begin
      $fatal(1, "no +blocks=N given");
    end
    if (!$value$plusargs("early=%d", early)) begin
      early = 0;
    end
    if (!$value$plusargs("eager=%d", eager)) begin
      eager = 0;
    end
    if (!$value$plusargs("gap=%d", gap_percent)) begin
      gap_percent = 10;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (token_count < 1 || token_count > MAX_TOKENS || block_count > MAX_BLOCKS) begin
      $fatal(1, "too many tokens or blocks");
    end
    void'($urandom(seed));

    $readmemh({prefix, "_tokens.hex"}, tokens, 0, token_count - 1);
    $readmemh({prefix, "_init.hex"}, inits, 0, token_count - 1);
    $readmemh({prefix, "_expect.hex"}, expects, 0, token_count - 1);
    $readmemh({prefix, "_weights.hex"}, weights, 0, block_count * WEIGHTS_PER_BLOCK - 1);

    plan();
    errors = 0;
    checked = 0;
    last_rst = 1'b1;

    for (int cycle = 0; cycle <= last_cycle + ARRAY_PSUM_LATENCY + TILE_COLS + 2; cycle++) begin
      @(negedge clk);
      if (cycle > 0) begin
        check(cycle);
      end
      drive(cycle);
      #1;
      remember();
    end

    if (checked != token_count * ARRAY_COLS) begin
      $fatal(1, "checked %0d sums, expected %0d", checked, token_count * ARRAY_COLS);
    end
    if (errors == 0) begin
      $display("PASS: %0d tokens, %0d sums, SUM_STAGES %0d, last issue in cycle %0d",
               token_count, checked, SUM_STAGES, last_cycle);
      $finish;
    end else begin
      $fatal(1, "FAIL: %0d errors in %0d sums", errors, checked);
    end
  end

endmodule
