// Self-checking testbench of one gemm_tile at its own ports
`timescale 1ns/1ps

module gemm_tile_tb;

  localparam int Columns = 5;
  localparam int SumBits = 32 * Columns;

  // Tile schedule of the interface specification
  localparam int RowSkew = 2;
  localparam int Row1ToPsumOut = 4;
  localparam int ResetReach = 2;

  // psum_out is judged from this cycle on, once the opening reset has acted
  localparam int FirstJudged = 5;

  localparam int MaxLines = 8192;
  localparam int LineBits = 400;
  localparam logic [3:0] KindCycle = 4'h0;
  localparam logic [3:0] KindCount = 4'hA;
  localparam logic [3:0] KindEnd = 4'hE;

  // Clock and ports
  real period_ns = 1.25;
  logic clk = 1'b0;

  logic               tile_rst = 1'b1;
  logic [1:0]         scan_out;
  logic [SumBits-1:0] psum_in = '0;
  logic [SumBits-1:0] psum_out;
  logic [31:0]        wt_data = '0;
  logic [Columns-1:0] wt_we = '0;
  logic               wt_bank = 1'b0;
  logic [1:0]         act_in_valid = '0;
  logic [1:0]         act_in_bank = '0;
  logic [31:0]        act_in_data = '0;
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

  // Cycle lines from model/gen_tile_cases.py
  logic [LineBits-1:0] lines [MaxLines];
  int cycles = 0;

  function automatic logic [15:0] control_of(int cycle);
    return lines[cycle + 1][399:384];
  endfunction

  function automatic bit reset_in(int cycle);
    return cycle >= 0 && cycle < cycles && control_of(cycle)[0];
  endfunction

  function automatic bit valid_in(int cycle, int row);
    return cycle >= 0 && cycle < cycles && control_of(cycle)[1 + row];
  endfunction

  // A beat is lost when tile_rst is high at its capture edge or at one of the next two
  function automatic bit kept(int cycle, int row);
    if (!valid_in(cycle, row)) return 0;
    for (int k = 0; k <= ResetReach; k++)
      if (reset_in(cycle + k)) return 0;
    return 1;
  endfunction

  int errors = 0;
  int sums_checked = 0;
  int sums_undefined = 0;
  int holds_checked = 0;
  int first_write = -1;
  int last_load = -1;
  logic [SumBits-1:0] held = '0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) $display("ERROR %s", message);
  endfunction

  task automatic drive(int cycle);
    logic [15:0] control;
    logic [LineBits-1:0] line;

    line = lines[cycle + 1];
    control = line[399:384];
    if (control[15:12] != KindCycle) fail($sformatf("line of cycle %0d has kind %h", cycle, control[15:12]));
    tile_rst = control[0];
    act_in_valid = control[2:1];
    act_in_bank = control[4:3];
    wt_we = control[9:5];
    wt_bank = control[10];
    act_in_data = line[383:352];
    wt_data = line[351:320];
    psum_in = line[319:160];
    if (wt_we != '0 && first_write < 0) first_write = cycle;
  endtask

  // Outputs in cycle n, after edge n
  task automatic check(int cycle);
    logic [1:0] valid_expected;
    logic [LineBits-1:0] previous;
    logic [SumBits-1:0] sums;
    int row1;

    // act_out repeats the inputs of the cycle before
    previous = lines[cycle];
    valid_expected = reset_in(cycle - 1) ? 2'b00 : previous[386:385];
    if (act_out_valid !== valid_expected || act_out_bank !== previous[388:387] || act_out_data !== previous[383:352])
      fail($sformatf("cycle %0d: act_out valid %b bank %b data %h, expected %b %b %h", cycle, act_out_valid,
                     act_out_bank, act_out_data, valid_expected, previous[388:387], previous[383:352]));

    // psum_out loads a token's sums four cycles after its row 1 beat and holds otherwise
    row1 = cycle - Row1ToPsumOut;
    if (cycle < FirstJudged) begin
      held = psum_out;
    end else if (kept(row1, 1) && kept(row1 - RowSkew, 0)) begin
      sums = lines[row1 + 1][159:0];
      sums_checked++;
      last_load = cycle;
      for (int c = 0; c < Columns; c++)
        if (psum_out[32*c +: 32] !== sums[32*c +: 32])
          fail($sformatf("cycle %0d: psum_out column %0d is %h, expected %h", cycle, c,
                         psum_out[32*c +: 32], sums[32*c +: 32]));
    end else if (kept(row1, 1)) begin
      sums_undefined++;
    end else begin
      holds_checked++;
      if (psum_out !== held)
        fail($sformatf("cycle %0d: psum_out changed with no sums due, %h after %h", cycle, psum_out, held));
    end
    held = psum_out;
  endtask

  // Watchdog
  initial begin
    #(200us);
    $display("BENCH FAIL watchdog");
    $finish;
  end

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = !clk;
  end

  initial begin
    string test;
    string folder;
    int seed;
    int tokens;

    test = "workload";
    folder = "tests/cases/tile";
    seed = 0;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("cases=%s", folder));
    if ($value$plusargs("seed=%d", seed)) test = $sformatf("%s_%0d", test, seed);

    // Load and frame the cycle lines
    foreach (lines[k]) lines[k] = '1;
    $readmemh($sformatf("%s/%s.hex", folder, test), lines);
    if (lines[0][399:396] != KindCount || lines[0][383:352] >= MaxLines - 2) begin
      $display("BENCH FAIL %s/%s.hex has no cycle count", folder, test);
      $finish;
    end
    cycles = int'(lines[0][383:352]);
    if (lines[cycles + 1][399:396] != KindEnd) begin
      $display("BENCH FAIL %s/%s.hex does not end after %0d cycles", folder, test, cycles);
      $finish;
    end
    tokens = 0;
    for (int n = 0; n < cycles; n++)
      if (valid_in(n, 1) && valid_in(n - RowSkew, 0)) tokens++;

    // Cycle 0 is driven from time zero, and every later cycle after the check of its outputs
    drive(0);
    for (int n = 1; n < cycles; n++) begin
      @(negedge clk);
      check(n);
      drive(n);
    end
    @(negedge clk);
    check(cycles);

    $display("%s: %0d cycles, %0d of %0d token sums checked, %0d undefined, %0d holds checked",
             test, cycles, sums_checked, tokens, sums_undefined, holds_checked);
    if (test == "workload" && last_load > first_write && first_write >= 0)
      $display("FIGURE mac_utilization_pct %0.2f", 100.0 * sums_checked / (last_load - first_write));
    $display("FIGURE cycles %0d", cycles);
    if (errors != 0 || sums_checked < tokens / 2) begin
      $display("BENCH FAIL %0d errors", errors);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
