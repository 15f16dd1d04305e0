// One vector case of tests/cases, shared by both engines of the chain
`timescale 1ns/1ps

package chain_case_pkg;

  localparam int Columns = 20;
  localparam int SouthBits = 32 * Columns;
  localparam int Stride = 512;
  localparam int Experts = 64;
  localparam int MaxWords = 512;
  localparam int MaxBeats = 8192;
  localparam int MaxBlocks = 256;

  localparam int OrderRow = 0;
  localparam int OrderColumn = 1;

  logic [31:0]        cfg        [0:15];
  logic [31:0]        asg        [0:MaxWords-1];
  logic [127:0]       oprow      [0:Experts*Columns-1];
  logic [127:0]       opcol      [0:MaxBlocks*Columns-1];
  logic [128:0]       west_row   [0:MaxBeats-1];
  logic [128:0]       west_col   [0:MaxBeats-1];
  logic [SouthBits:0] south_row  [0:MaxBeats-1];
  logic [SouthBits:0] south_col  [0:MaxBeats-1];
  logic [39:0]        addr_row   [0:Columns*MaxBlocks-1];
  logic [39:0]        addr_col   [0:Columns*MaxBlocks-1];

  int errors = 0;
  int error_prints = 0;

  function automatic void fail(string message);
    errors++;
    if (error_prints < 30) begin
      error_prints++;
      $display("[%0.2f ns] ERROR %s", $realtime, message);
    end
  endfunction

  function automatic void note(string message);
    $display("[%0.2f ns] %s", $realtime, message);
  endfunction

  // A missing or short file leaves unknown words where the case needs data
  function automatic bit load_case(string root, string name);
    string folder;

    folder = {root, "/", name, "/"};
    foreach (cfg[i]) cfg[i] = 'x;
    foreach (asg[i]) asg[i] = 'x;
    foreach (south_row[i]) south_row[i] = 'x;
    foreach (south_col[i]) south_col[i] = 'x;
    foreach (addr_row[i]) addr_row[i] = 'x;
    foreach (addr_col[i]) addr_col[i] = 'x;
    $readmemh({folder, "cfg.hex"}, cfg);
    $readmemh({folder, "asg.hex"}, asg);
    $readmemh({folder, "oprow.hex"}, oprow);
    $readmemh({folder, "opcol.hex"}, opcol);
    $readmemh({folder, "west_row.hex"}, west_row);
    $readmemh({folder, "west_col.hex"}, west_col);
    $readmemh({folder, "south_row.hex"}, south_row);
    $readmemh({folder, "south_col.hex"}, south_col);
    $readmemh({folder, "addr_row.hex"}, addr_row);
    $readmemh({folder, "addr_col.hex"}, addr_col);

    if ($isunknown(cfg[10]) || cfg[0] == 0 || cfg[0] > MaxWords || cfg[7] > MaxBeats || cfg[8] > MaxBeats
        || $isunknown(asg[cfg[0] - 1]) || $isunknown(south_row[cfg[7] - 1])
        || $isunknown(south_col[cfg[8] - 1]) || $isunknown(addr_col[Columns * cfg[1] - 1])) begin
      fail({"vector case ", folder, " is missing or shorter than its cfg.hex says"});
      return 0;
    end
    note($sformatf("case %s: %0d words, %0d blocks, %0d west beats a walk", name, cfg[0], cfg[1], cfg[7]));
    return 1;
  endfunction

  function automatic int blocks();
    return int'(cfg[1]);
  endfunction

  function automatic int beats(int order);
    return int'(order == OrderRow ? cfg[7] : cfg[8]);
  endfunction

  function automatic logic [39:0] base(int order);
    return order == OrderRow ? {cfg[4][7:0], cfg[3]} : {cfg[6][7:0], cfg[5]};
  endfunction

  function automatic logic [128:0] west_beat(int order, int index);
    return order == OrderRow ? west_row[index] : west_col[index];
  endfunction

  function automatic logic [SouthBits:0] south_beat(int order, int index);
    return order == OrderRow ? south_row[index] : south_col[index];
  endfunction

  function automatic logic [39:0] request_address(int order, int index);
    return order == OrderRow ? addr_row[index] : addr_col[index];
  endfunction

  // Operand line of an address, found from its offset to either base modulo 2^40
  function automatic logic [127:0] operand(logic [39:0] address);
    logic [39:0] offset;

    offset = address - base(OrderRow);
    if (offset < 40'(Experts * Stride) && offset % Stride < 16 * Columns)
      return oprow[int'(offset / Stride) * Columns + int'(offset % Stride) / 16];
    offset = address - base(OrderColumn);
    if (offset < 40'(MaxBlocks * Stride) && offset % Stride < 16 * Columns)
      return opcol[int'(offset / Stride) * Columns + int'(offset % Stride) / 16];
    return {8{16'h7FA5}};
  endfunction

endpackage
