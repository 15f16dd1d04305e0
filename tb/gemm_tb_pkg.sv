// Vector case storage and shared helpers of the engine testbench
`timescale 1ns/1ps

package gemm_tb_pkg;

  // Array shape: PE_COLS of the design, four tiles across
  localparam int PeCols = 5;
  localparam int Columns = 4 * PeCols;
  localparam int SouthBits = 32 * Columns;
  localparam int Stride = 1 << $clog2(16 * Columns);

  localparam int Experts = 64;
  localparam int MaxWords = 512;
  localparam int MaxBeats = 8192;
  localparam int MaxBlocks = 256;
  localparam int RowLines = Experts * Columns;
  localparam int ColLines = MaxBlocks * Columns;

  localparam int ORDER_ROW = 0;
  localparam int ORDER_COL = 1;

  // cfg.hex fields
  localparam int CFG_WORDS = 0;
  localparam int CFG_BLOCKS = 1;
  localparam int CFG_ERRORS = 2;
  localparam int CFG_BASE_ROW_LO = 3;
  localparam int CFG_BASE_ROW_HI = 4;
  localparam int CFG_BASE_COL_LO = 5;
  localparam int CFG_BASE_COL_HI = 6;
  localparam int CFG_BEATS_ROW = 7;
  localparam int CFG_BEATS_COL = 8;
  localparam int CFG_WALK_BLOCKS = 10;

  logic [31:0] cfg [0:15];
  logic [31:0] asg [0:MaxWords-1];
  logic [127:0] oprow [0:RowLines-1];
  logic [127:0] opcol [0:ColLines-1];
  logic [128:0] west_row [0:MaxBeats-1];
  logic [128:0] west_col [0:MaxBeats-1];
  logic [SouthBits:0] south_row [0:MaxBeats-1];
  logic [SouthBits:0] south_col [0:MaxBeats-1];
  logic [39:0] addr_row [0:Columns*MaxBlocks-1];
  logic [39:0] addr_col [0:Columns*MaxBlocks-1];
  logic [31:0] blocks_row [0:MaxBlocks-1];
  logic [31:0] blocks_col [0:MaxBlocks-1];

  int errors;
  int error_prints;
  string cases_root = "tests/cases";

  function automatic void fail(string message);
    errors++;
    if (error_prints < 30) begin
      error_prints++;
      $display("[%t] ERROR %s", $realtime, message);
    end
  endfunction

  function automatic void note(string message);
    $display("[%t] %s", $realtime, message);
  endfunction

  // Loading

  function automatic bit readable(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) return 0;
    $fclose(fd);
    return 1;
  endfunction

  function automatic bit load_case(string name);
    string dir;
    string files [12];
    dir = {cases_root, "/", name};
    files = '{"cfg", "asg", "oprow", "opcol", "west_row", "west_col",
              "south_row", "south_col", "addr_row", "addr_col", "blocks_row", "blocks_col"};
    foreach (files[i])
      if (!readable({dir, "/", files[i], ".hex"})) begin
        fail({"missing vector file ", dir, "/", files[i], ".hex"});
        return 0;
      end

    for (int i = 0; i < 16; i++) cfg[i] = 32'hx;
    $readmemh({dir, "/cfg.hex"}, cfg);
    $readmemh({dir, "/asg.hex"}, asg);
    $readmemh({dir, "/oprow.hex"}, oprow);
    $readmemh({dir, "/opcol.hex"}, opcol);
    $readmemh({dir, "/west_row.hex"}, west_row);
    $readmemh({dir, "/west_col.hex"}, west_col);
    $readmemh({dir, "/south_row.hex"}, south_row);
    $readmemh({dir, "/south_col.hex"}, south_col);
    $readmemh({dir, "/addr_row.hex"}, addr_row);
    $readmemh({dir, "/addr_col.hex"}, addr_col);
    $readmemh({dir, "/blocks_row.hex"}, blocks_row);
    $readmemh({dir, "/blocks_col.hex"}, blocks_col);

    // sanity of the case itself
    if ($isunknown(cfg[CFG_WALK_BLOCKS]) || cfg[CFG_WORDS] == 0 || cfg[CFG_WORDS] > MaxWords
        || cfg[CFG_BLOCKS] > MaxBlocks || cfg[CFG_BEATS_ROW] > MaxBeats || cfg[CFG_BEATS_COL] > MaxBeats
        || cfg[CFG_WALK_BLOCKS] != cfg[CFG_BLOCKS]) begin
      fail({"vector case ", name, " has a bad cfg.hex"});
      return 0;
    end
    if ($isunknown(asg[cfg[CFG_WORDS]-1]) || $isunknown(south_row[cfg[CFG_BEATS_ROW]-1])
        || $isunknown(south_col[cfg[CFG_BEATS_COL]-1]) || $isunknown(addr_col[Columns*cfg[CFG_BLOCKS]-1])
        || !asg[cfg[CFG_WORDS]-1][31]) begin
      fail({"vector case ", name, " is shorter than its cfg.hex says"});
      return 0;
    end
    // the blocks files against the streams and addresses
    for (int order = ORDER_ROW; order <= ORDER_COL; order++) begin
      int tokens;
      logic [31:0] block;
      logic [39:0] base;
      tokens = 0;
      for (int k = 0; k < cfg[CFG_BLOCKS]; k++) begin
        block = order == ORDER_ROW ? blocks_row[k] : blocks_col[k];
        base = base_of(order) + 40'(Stride * (order == ORDER_ROW ? block[31:24] : block[23:16]));
        tokens += block[7:0];
        if (request_addr(order, Columns * k) !== base) begin
          fail($sformatf("vector case %s: block %0d of walk order %0d has no matching address", name, k, order));
          return 0;
        end
      end
      if (tokens != beats_of(order)) begin
        fail($sformatf("vector case %s: blocks file of walk order %0d counts %0d tokens", name, order, tokens));
        return 0;
      end
    end

    note($sformatf("case %s: %0d words, %0d blocks, %0d/%0d west beats", name, cfg[CFG_WORDS],
                   cfg[CFG_BLOCKS], cfg[CFG_BEATS_ROW], cfg[CFG_BEATS_COL]));
    return 1;
  endfunction

  // Case views

  function automatic logic [39:0] base_of(int order);
    return order == ORDER_ROW ? {cfg[CFG_BASE_ROW_HI][7:0], cfg[CFG_BASE_ROW_LO]}
                              : {cfg[CFG_BASE_COL_HI][7:0], cfg[CFG_BASE_COL_LO]};
  endfunction

  function automatic int beats_of(int order);
    return order == ORDER_ROW ? cfg[CFG_BEATS_ROW] : cfg[CFG_BEATS_COL];
  endfunction

  function automatic logic [128:0] west_beat(int order, int index);
    return order == ORDER_ROW ? west_row[index] : west_col[index];
  endfunction

  function automatic logic [SouthBits:0] south_beat(int order, int index);
    return order == ORDER_ROW ? south_row[index] : south_col[index];
  endfunction

  function automatic logic [39:0] request_addr(int order, int index);
    return order == ORDER_ROW ? addr_row[index] : addr_col[index];
  endfunction

  // Operand memory image, found from the offset to each base modulo 2^40. With rotate k, column c
  // of a block returns the case's column c - k, which moves every result column k places up.
  function automatic logic [127:0] operand_at(logic [39:0] addr, int rotate);
    logic [39:0] offset;
    int block;
    int column;

    offset = addr - base_of(ORDER_ROW);
    block = int'(offset / Stride);
    column = int'(offset % Stride) / 16;
    if (offset < 40'(Experts * Stride) && column < Columns)
      return oprow[block * Columns + (column + Columns - rotate) % Columns];
    offset = addr - base_of(ORDER_COL);
    block = int'(offset / Stride);
    column = int'(offset % Stride) / 16;
    if (offset < 40'(MaxBlocks * Stride) && column < Columns)
      return opcol[block * Columns + (column + Columns - rotate) % Columns];
    return {8{16'h7FA5}};
  endfunction

  function automatic logic [SouthBits:0] rotate_south(logic [SouthBits:0] beat, int rotate);
    logic [SouthBits:0] moved;
    moved[SouthBits] = beat[SouthBits];
    for (int c = 0; c < Columns; c++)
      moved[32*c +: 32] = beat[32*((c + Columns - rotate) % Columns) +: 32];
    return moved;
  endfunction

  // Skewed list, made here rather than by the model. Three experts take 160, 40 and 33 of 256
  // words, so that per-expert counts pass 32 and 128. With every weight +0.0 and finite
  // activations every sum is +0.0, so the south beats and both walks follow from the list alone.
  function automatic void make_skewed_case();
    int experts [MaxBlocks];
    int counts [Experts];
    int first [Experts];
    int fill [Experts];
    int slot [MaxBlocks];
    int k;
    int j;
    int swap;
    logic [127:0] data;

    for (int e = 0; e < Experts; e++) counts[e] = 0;
    for (k = 0; k < 160; k++) experts[k] = 63;
    for (; k < 200; k++) experts[k] = 45;
    for (; k < 233; k++) experts[k] = 0;
    for (; k < MaxBlocks; k++) experts[k] = 1 + $urandom_range(43);
    for (k = MaxBlocks - 1; k > 0; k--) begin
      j = $urandom_range(k);
      swap = experts[k];
      experts[k] = experts[j];
      experts[j] = swap;
    end

    for (k = 0; k < MaxBlocks; k++) begin
      asg[k] = {k == MaxBlocks - 1, 9'd0, 6'(experts[k]), 16'(k / 2)};
      counts[experts[k]]++;
    end
    first[0] = 0;
    for (int e = 1; e < Experts; e++) first[e] = first[e-1] + counts[e-1];
    for (int e = 0; e < Experts; e++) fill[e] = first[e];
    for (k = 0; k < MaxBlocks; k++) slot[k] = fill[experts[k]]++;

    // Column walk in arrival order, row walk in slot order
    for (k = 0; k < MaxBlocks; k++) begin
      for (int c = 0; c < Columns; c++) begin
        addr_col[Columns * k + c] = base_of(ORDER_COL) + 40'(Stride * slot[k] + 16 * c);
        addr_row[Columns * slot[k] + c] = base_of(ORDER_ROW) + 40'(Stride * experts[k] + 16 * c);
      end
      for (int r = 0; r < 8; r++) data[16*r +: 16] = {1'($urandom_range(1)), 8'(1 + $urandom_range(253)), 7'($urandom_range(127))};
      west_col[k] = {1'b1, data};
      west_row[slot[k]] = {1'b1, data};
      south_col[k] = {1'b1, {SouthBits{1'b0}}};
      south_row[k] = {1'b1, {SouthBits{1'b0}}};
    end
    for (k = 0; k < RowLines; k++) oprow[k] = '0;
    for (k = 0; k < ColLines; k++) opcol[k] = '0;

    cfg[CFG_WORDS] = MaxBlocks;
    cfg[CFG_BLOCKS] = MaxBlocks;
    cfg[CFG_ERRORS] = 0;
    cfg[CFG_BEATS_ROW] = MaxBlocks;
    cfg[CFG_BEATS_COL] = MaxBlocks;
    cfg[CFG_WALK_BLOCKS] = MaxBlocks;
    note("skewed list of 256 words made, with 160, 40 and 33 words on experts 63, 45 and 0");
  endfunction

endpackage
