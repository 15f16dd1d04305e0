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
  localparam int CFG_LARGEST = 9;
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
  string case_name;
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
    case_name = name;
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

endpackage
