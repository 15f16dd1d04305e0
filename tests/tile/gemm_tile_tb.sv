// Self-checking testbench of one gemm_tile at its own ports
`timescale 1ns/1ps

module gemm_tile_tb;

  localparam int Columns = gemm_pkg::PE_COLS;
  localparam int SumBits = 32 * Columns;

  // Tile timing, counted from row 0's activation on act_in
  localparam int PsumInDelay = 1;
  localparam int RowSkew = 2;
  localparam int PsumLatency = 6;

  // A beat is lost when tile_rst is high at its capture edge or the next two
  localparam int ResetReach = 2;

  localparam int Ring = 32;
  localparam logic [31:0] QuietNan = 32'h7FC0_0000;

  // Clock and ports
  real period_ns = 1.25;
  logic clk = 1'b0;

  logic               tile_rst;
  logic [1:0]         scan_out;
  logic [SumBits-1:0] psum_in;
  logic [SumBits-1:0] psum_out;
  logic [31:0]        wt_data;
  logic [Columns-1:0] wt_we;
  logic               wt_bank;
  logic [1:0]         act_in_valid;
  logic [1:0]         act_in_bank;
  logic [31:0]        act_in_data;
  logic [1:0]         act_out_valid;
  logic [1:0]         act_out_bank;
  logic [31:0]        act_out_data;

  gemm_tile dut (
    .core_clk     (clk),
    .tile_rst     (tile_rst),
    .scan_en      (1'b0),
    .scan_in      (2'b00),
    .scan_out     (scan_out),
    .psum_in      (psum_in),
    .psum_out     (psum_out),
    .wt_data      (wt_data),
    .wt_we        (wt_we),
    .wt_bank      (wt_bank),
    .act_in_valid (act_in_valid),
    .act_in_bank  (act_in_bank),
    .act_in_data  (act_in_data),
    .act_out_valid(act_out_valid),
    .act_out_bank (act_out_bank),
    .act_out_data (act_out_data)
  );

  // Exact numbers
  // Finite values are integers below 2^24, so every sum is exact in FP32.
  typedef struct {
    bit      nan;
    bit      inf;
    bit      negative;
    longint  magnitude;
  } number_t;

  int errors = 0;
  int error_prints = 0;

  function automatic void fail(string message);
    errors++;
    if (error_prints < 25) begin
      error_prints++;
      $display("ERROR %s", message);
    end
  endfunction

  function automatic number_t read_float(logic [31:0] bits, int fraction_bits);
    number_t value;
    int exponent;
    longint significand;
    int shift;

    value = '{nan: 0, inf: 0, negative: bits[fraction_bits + 8], magnitude: 0};
    exponent = int'((bits >> fraction_bits) & 32'hFF);
    significand = longint'(bits & ((32'd1 << fraction_bits) - 1));
    if (exponent == 255) begin
      value.nan = significand != 0;
      value.inf = significand == 0;
    end else if (exponent != 0) begin
      significand += longint'(1) << fraction_bits;
      shift = exponent - 127 - fraction_bits;
      if (shift >= 0 && shift < 30) begin
        value.magnitude = significand << shift;
      end else if (shift < 0 && shift > -30 && (significand & ((longint'(1) << -shift) - 1)) == 0) begin
        value.magnitude = significand >> -shift;
      end else begin
        fail($sformatf("bench value %h is not a small integer", bits));
      end
    end
    return value;
  endfunction

  function automatic number_t read_bf16(logic [15:0] bits);
    return read_float({16'd0, bits}, 7);
  endfunction

  function automatic number_t read_fp32(logic [31:0] bits);
    return read_float(bits, 23);
  endfunction

  function automatic number_t multiply(number_t a, number_t w);
    number_t product;

    product = '{nan: 0, inf: 0, negative: a.negative ^ w.negative, magnitude: 0};
    if (a.nan || w.nan || (a.inf && !w.inf && w.magnitude == 0) || (w.inf && !a.inf && a.magnitude == 0)) begin
      product.nan = 1;
    end else if (a.inf || w.inf) begin
      product.inf = 1;
    end else begin
      product.magnitude = a.magnitude * w.magnitude;
    end
    return product;
  endfunction

  function automatic number_t accumulate(number_t product, number_t sum);
    number_t result;
    longint total;

    result = '{nan: 0, inf: 0, negative: 0, magnitude: 0};
    if (product.nan || sum.nan || (product.inf && sum.inf && product.negative != sum.negative)) begin
      result.nan = 1;
    end else if (product.inf || sum.inf) begin
      result.inf = 1;
      result.negative = product.inf ? product.negative : sum.negative;
    end else begin
      total = (product.negative ? -product.magnitude : product.magnitude)
            + (sum.negative ? -sum.magnitude : sum.magnitude);
      if (total == 0) begin
        result.negative = product.negative && sum.negative;
      end else begin
        result.negative = total < 0;
        result.magnitude = total < 0 ? -total : total;
      end
    end
    return result;
  endfunction

  function automatic logic [31:0] write_fp32(number_t value);
    int top;

    if (value.nan) return QuietNan;
    if (value.inf) return {value.negative, 8'hFF, 23'd0};
    if (value.magnitude == 0) return {value.negative, 31'd0};
    if (value.magnitude >= (longint'(1) << 24)) begin
      fail($sformatf("bench sum %0d is too large to be exact", value.magnitude));
      return 32'hx;
    end
    top = 0;
    while ((value.magnitude >> (top + 1)) != 0) top++;
    return {value.negative, 8'(127 + top), 23'((value.magnitude << (23 - top)) & 64'h7F_FFFF)};
  endfunction

  function automatic logic [15:0] integer_bf16(int number);
    int magnitude;
    int top;

    if (number == 0) return 16'h0000;
    magnitude = number < 0 ? -number : number;
    top = 0;
    while ((magnitude >> (top + 1)) != 0) top++;
    return {number < 0, 8'(127 + top), 7'(top <= 7 ? magnitude << (7 - top) : magnitude >> (top - 7))};
  endfunction

  // Operand generators
  int special_percent = 6;

  function automatic logic [15:0] special_bf16();
    logic sign;

    sign = 1'($urandom);
    case ($urandom_range(0, 5))
      0, 1: return {sign, 15'd0};
      2: return {sign, 8'd0, 7'($urandom_range(1, 127))};
      3: return {sign, 8'hFF, 7'd0};
      4: return {sign, 8'hFF, 7'($urandom_range(1, 127))};
      default: return {sign, 15'd0};
    endcase
  endfunction

  function automatic logic [15:0] random_bf16();
    if ($urandom_range(0, 99) < special_percent) return special_bf16();
    if ($urandom_range(0, 7) == 0) return integer_bf16($urandom_range(0, 512) - 256);
    return integer_bf16($urandom_range(0, 30) - 15);
  endfunction

  function automatic logic [31:0] random_fp32();
    logic sign;

    sign = 1'($urandom);
    if ($urandom_range(0, 99) < special_percent) begin
      case ($urandom_range(0, 5))
        0, 1: return {sign, 31'd0};
        2: return {sign, 8'd0, 23'($urandom_range(1, 32'h7F_FFFF))};
        3: return {sign, 8'hFF, 23'd0};
        4: return {sign, 8'hFF, 23'($urandom_range(1, 32'h7F_FFFF))};
        default: return {sign, 31'd0};
      endcase
    end
    if ($urandom_range(0, 3) == 0) return write_fp32('{nan: 0, inf: 0, negative: sign,
                                                       magnitude: longint'($urandom_range(0, 1 << 22))});
    return write_fp32('{nan: 0, inf: 0, negative: sign, magnitude: longint'($urandom_range(0, 2000))});
  endfunction

  function automatic logic [SumBits-1:0] random_bits();
    logic [SumBits-1:0] bits;
    for (int c = 0; c < Columns; c++) bits[32*c +: 32] = $urandom;
    return bits;
  endfunction

  function automatic logic [SumBits-1:0] random_sums();
    logic [SumBits-1:0] sums;
    for (int c = 0; c < Columns; c++) sums[32*c +: 32] = random_fp32();
    return sums;
  endfunction

  // Planned inputs of the coming cycles
  bit                 plan_valid [2][Ring];
  logic [15:0]        plan_data  [2][Ring];
  bit                 plan_bank  [2][Ring];
  bit                 plan_psum_set [Ring];
  logic [SumBits-1:0] plan_psum  [Ring];
  bit                 plan_reset [Ring];

  // Model state, indexed by edge
  logic [15:0] weights [2][2][Columns];
  bit          beat_kept [2][Ring];
  number_t     beat_product [2][Ring][Columns];
  number_t     row0_sum [Ring][Columns];
  bit          load_due [Ring];
  bit          load_known [Ring];
  logic [SumBits-1:0] load_value [Ring];

  // Inputs of the previous cycle, for act_out
  logic [1:0]  last_valid;
  logic [1:0]  last_bank;
  logic [31:0] last_data;
  logic        last_reset;

  // Weight write of the next cycle
  logic [Columns-1:0] next_we;
  logic               next_bank;
  logic [31:0]        next_weights;

  logic [SumBits-1:0] held;
  int cycle = 0;
  int checked_loads = 0;
  int unknown_loads = 0;
  int dropped_rows = 0;
  int special_sums = 0;

  function automatic int slot_of(int edge_number);
    return (edge_number + Ring) % Ring;
  endfunction

  // Apply this cycle's inputs to the model at the edge that captures them
  function automatic void model_edge(int edge_number);
    int slot;
    int row1;
    int row0;
    number_t sum;
    logic [SumBits-1:0] value;

    slot = slot_of(edge_number);

    // Reset drops beats captured at this edge and the two before
    if (tile_rst)
      for (int back = 1; back <= ResetReach; back++)
        for (int r = 0; r < 2; r++) begin
          if (beat_kept[r][slot_of(edge_number - back)]) dropped_rows++;
          beat_kept[r][slot_of(edge_number - back)] = 0;
        end

    // Weight writes land at this edge
    for (int c = 0; c < Columns; c++)
      if (wt_we[c]) begin
        weights[wt_bank][0][c] = wt_data[15:0];
        weights[wt_bank][1][c] = wt_data[31:16];
      end

    // Capture, with the weights as they stand after this edge
    for (int r = 0; r < 2; r++) begin
      beat_kept[r][slot] = act_in_valid[r] && !tile_rst;
      if (beat_kept[r][slot])
        for (int c = 0; c < Columns; c++)
          beat_product[r][slot][c] = multiply(read_bf16(act_in_data[16*r +: 16]),
                                              read_bf16(weights[act_in_bank[r]][r][c]));
    end

    // Row 0 adds psum_in one cycle after its activation
    row0 = slot_of(edge_number - PsumInDelay);
    if (beat_kept[0][row0])
      for (int c = 0; c < Columns; c++)
        row0_sum[row0][c] = accumulate(beat_product[0][row0][c], read_fp32(psum_in[32*c +: 32]));

    // A row 1 beat past the reset window loads psum_out at the next edge
    row1 = slot_of(edge_number - ResetReach);
    row0 = slot_of(edge_number - ResetReach - RowSkew);
    load_due[slot_of(edge_number + 1)] = beat_kept[1][row1];
    load_known[slot_of(edge_number + 1)] = beat_kept[1][row1] && beat_kept[0][row0];
    if (beat_kept[1][row1] && beat_kept[0][row0]) begin
      for (int c = 0; c < Columns; c++) begin
        sum = accumulate(beat_product[1][row1][c], row0_sum[row0][c]);
        if (sum.nan || sum.inf || sum.magnitude == 0) special_sums++;
        value[32*c +: 32] = write_fp32(sum);
      end
      load_value[slot_of(edge_number + 1)] = value;
    end
  endfunction

  // Outputs of the cycle after edge cycle_number
  function automatic void check_outputs(int cycle_number);
    int slot;
    logic [1:0] valid_expected;

    slot = slot_of(cycle_number);

    // act_out repeats act_in
    valid_expected = last_reset ? 2'b00 : last_valid;
    if (act_out_valid !== valid_expected || act_out_bank !== last_bank || act_out_data !== last_data)
      fail($sformatf("cycle %0d: act_out valid %b bank %b data %h, expected %b %b %h", cycle_number,
                     act_out_valid, act_out_bank, act_out_data, valid_expected, last_bank, last_data));

    // psum_out takes a token's sums at their edge and holds otherwise
    if (cycle_number < 2) begin
      held = psum_out;
    end else if (load_due[slot] && load_known[slot]) begin
      checked_loads++;
      for (int c = 0; c < Columns; c++)
        if (psum_out[32*c +: 32] !== load_value[slot][32*c +: 32])
          fail($sformatf("cycle %0d: psum_out column %0d is %h, expected %h", cycle_number, c,
                         psum_out[32*c +: 32], load_value[slot][32*c +: 32]));
    end else if (load_due[slot]) begin
      unknown_loads++;
    end else if (psum_out !== held) begin
      fail($sformatf("cycle %0d: psum_out changed with no sums due, %h after %h", cycle_number,
                     psum_out, held));
    end
    held = psum_out;
  endfunction

  // One cycle of checks, planned inputs and model
  task automatic step();
    int slot;

    @(negedge clk);
    cycle++;
    check_outputs(cycle);

    slot = slot_of(cycle);
    tile_rst = plan_reset[slot];
    for (int r = 0; r < 2; r++) begin
      act_in_valid[r] = plan_valid[r][slot];
      act_in_bank[r] = plan_valid[r][slot] ? plan_bank[r][slot] : 1'($urandom);
      act_in_data[16*r +: 16] = plan_valid[r][slot] ? plan_data[r][slot] : 16'($urandom);
      plan_valid[r][slot] = 0;
    end
    psum_in = plan_psum_set[slot] ? plan_psum[slot] : random_bits();
    plan_psum_set[slot] = 0;
    plan_reset[slot] = 0;
    wt_we = next_we;
    wt_bank = next_we != 0 ? next_bank : 1'($urandom);
    wt_data = next_we != 0 ? next_weights : $urandom;
    next_we = '0;
    last_valid = act_in_valid;
    last_bank = act_in_bank;
    last_data = act_in_data;
    last_reset = tile_rst;

    model_edge(cycle + 1);
  endtask

  task automatic idle(int cycles);
    repeat (cycles) step();
  endtask

  // A token whose row 0 activation is driven `ahead` cycles from the next one
  localparam int Full = 0;
  localparam int Row0Only = 1;
  localparam int Row1Only = 2;

  function automatic void plan_token(int ahead, int kind, bit bank0, bit bank1);
    int first;

    first = cycle + 1 + ahead;
    if (kind != Row1Only) begin
      plan_valid[0][slot_of(first)] = 1;
      plan_bank[0][slot_of(first)] = bank0;
      plan_data[0][slot_of(first)] = random_bf16();
    end
    plan_psum_set[slot_of(first + PsumInDelay)] = 1;
    plan_psum[slot_of(first + PsumInDelay)] = random_sums();
    if (kind != Row0Only) begin
      plan_valid[1][slot_of(first + RowSkew)] = 1;
      plan_bank[1][slot_of(first + RowSkew)] = bank1;
      plan_data[1][slot_of(first + RowSkew)] = random_bf16();
    end
  endfunction

  // Weight writes go out with the next step
  function automatic void write_column(int column, bit bank);
    next_we = '0;
    next_we[column] = 1'b1;
    next_bank = bank;
    next_weights = {random_bf16(), random_bf16()};
  endfunction

  task automatic load_bank(bit bank);
    for (int c = 0; c < Columns; c++) begin
      write_column(c, bank);
      step();
    end
  endtask

  // Directed cases
  task automatic reset_sweep();
    bit bank;

    // A reset pulse at every offset around one token, with a fresh token before it
    for (int offset = -2; offset <= PsumLatency + 2; offset++) begin
      for (int width = 1; width <= 3; width += 2) begin
        bank = 1'($urandom);
        plan_token(0, Full, bank, bank);
        idle(PsumLatency + 2);
        plan_token(2, Full, bank, bank);
        for (int k = 0; k < width; k++)
          plan_reset[slot_of(cycle + 3 + offset + k)] = 1;
        idle(PsumLatency + 12);
      end
    end
  endtask

  task automatic half_tokens();
    bit bank;

    for (int k = 0; k < 40; k++) begin
      bank = 1'($urandom);
      plan_token(0, Full, bank, bank);
      idle($urandom_range(1, 8));
      plan_token(0, $urandom_range(0, 1) ? Row0Only : Row1Only, bank, bank);
      idle($urandom_range(1, 8));
    end
    // Row 0 alone, back to back, then a long gap
    for (int k = 0; k < 30; k++) begin
      plan_token(0, Row0Only, 1'($urandom), 1'($urandom));
      step();
    end
    idle(300);
  endtask

  task automatic reset_with_beats();
    // Beats on both rows while tile_rst stays high
    for (int k = 0; k < 24; k++) begin
      if (k >= 4 && k < 20) plan_reset[slot_of(cycle + 1)] = 1;
      plan_token(0, Full, 1'($urandom), 1'($urandom));
      step();
    end
    idle(PsumLatency + 4);
  endtask

  // Random traffic in blocks, each block's bank written while the other one streams
  task automatic random_traffic(int tokens);
    bit bank;
    int block_left;
    int start_percent;
    int mode_left;
    int sent;
    int width;

    bank = 0;
    block_left = 0;
    mode_left = 0;
    start_percent = 90;
    sent = 0;
    while (sent < tokens) begin
      if (block_left == 0) begin
        bank = !bank;
        block_left = $urandom_range(1, 60);
      end
      if (mode_left == 0) begin
        mode_left = $urandom_range(20, 200);
        case ($urandom_range(0, 5))
          0: start_percent = 100;
          1, 2: start_percent = 90;
          3: start_percent = 40;
          4: start_percent = 10;
          default: begin
            start_percent = 0;
            mode_left = $urandom_range(50, 600);
          end
        endcase
      end
      mode_left--;

      if ($urandom_range(0, 99) < start_percent) begin
        case ($urandom_range(0, 39))
          0: plan_token(0, Row0Only, bank, bank);
          1: plan_token(0, Row1Only, bank, bank);
          2: plan_token(0, Full, 1'($urandom), 1'($urandom));
          default: plan_token(0, Full, bank, bank);
        endcase
        sent++;
        block_left--;
      end

      // The other bank is rewritten while this one streams, and now and then the streaming one
      if ($urandom_range(0, 3) == 0)
        write_column($urandom_range(0, Columns - 1), $urandom_range(0, 9) == 0 ? bank : !bank);
      if ($urandom_range(0, 499) == 0) begin
        width = $urandom_range(0, 3) == 0 ? $urandom_range(2, 20) : 1;
        for (int k = 1; k <= width; k++) plan_reset[slot_of(cycle + k)] = 1;
      end
      step();
    end
    idle(PsumLatency + 4);
  endtask

  // Watchdog
  initial begin
    #(2ms);
    $display("BENCH FAIL watchdog");
    $finish;
  end

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = !clk;
  end

  initial begin
    int seed;
    int tokens;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    tokens = 30000;
    void'($value$plusargs("tokens=%d", tokens));
    void'($urandom(seed));

    tile_rst = 1'b1;
    act_in_valid = 2'b00;
    act_in_bank = 2'b00;
    act_in_data = '0;
    psum_in = '0;
    wt_we = '0;
    wt_bank = 1'b0;
    wt_data = '0;
    next_we = '0;
    next_bank = 1'b0;
    next_weights = '0;
    last_reset = 1'b1;
    last_valid = 2'b00;
    last_bank = 2'b00;
    last_data = '0;
    foreach (plan_valid[r, k]) plan_valid[r][k] = 0;
    foreach (plan_reset[k]) begin
      plan_reset[k] = 0;
      plan_psum_set[k] = 0;
      load_due[k] = 0;
      load_known[k] = 0;
      beat_kept[0][k] = 0;
      beat_kept[1][k] = 0;
    end
    foreach (weights[b, r, c]) weights[b][r][c] = 16'h0000;

    // Reset for the first four edges
    for (int k = 1; k < 4; k++) plan_reset[k] = 1;
    model_edge(1);
    idle(6);

    special_percent = 0;
    load_bank(0);
    load_bank(1);
    for (int k = 0; k < 20; k++) begin
      plan_token(0, Full, k[1], k[1]);
      step();
    end
    idle(PsumLatency + 4);

    special_percent = 6;
    reset_sweep();
    half_tokens();
    reset_with_beats();
    random_traffic(tokens);

    $display("cycles %0d, sums checked %0d, row 1 beats without row 0 %0d, rows dropped by reset %0d, special sums %0d",
             cycle, checked_loads, unknown_loads, dropped_rows, special_sums);
    if (errors != 0 || checked_loads < tokens / 2) begin
      $display("BENCH FAIL %0d errors", errors);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
