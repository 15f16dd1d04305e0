// Hardened tile of two PE rows by PE_COLS columns.
// Each row's activation is registered at the west edge and broadcast to all
// PEs of the row, and the same register drives the east outputs. Column sums
// enter through an edge register into row 0, pass from row 0 to row 1, and
// leave from row 1's sum registers.
module gemm_tile
  import gemm_pkg::*;
(
  input  logic                    core_clk,
  input  logic                    tile_rst,
  input  logic                    scan_en,
  input  logic [1:0]              scan_in,
  output logic [1:0]              scan_out,

  input  logic [32*PE_COLS-1:0]   psum_in,
  output logic [32*PE_COLS-1:0]   psum_out,

  input  logic [31:0]             wt_data,
  input  logic [PE_COLS-1:0]      wt_we,
  input  logic                    wt_bank,

  input  logic [1:0]              act_in_valid,
  input  logic [1:0]              act_in_bank,
  input  logic [31:0]             act_in_data,
  output logic [1:0]              act_out_valid,
  output logic [1:0]              act_out_bank,
  output logic [31:0]             act_out_data
);

  // The layout flow stitches the scan chains and replaces this tie
  assign scan_out = 2'b00;

  // Activation edge registers
  logic [1:0]  act_valid;
  logic [1:0]  act_bank;
  logic [31:0] act_data;

  always_ff @(posedge core_clk) begin
    if (tile_rst) begin
      act_valid <= 2'b00;
    end else begin
      act_valid <= act_in_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    act_bank <= act_in_bank;
    act_data <= act_in_data;
  end

  assign act_out_valid = act_valid;
  assign act_out_bank = act_bank;
  assign act_out_data = act_data;

  // Partial-sum edge register
  // psum_in comes one cycle after row 0's activation, which is the cycle in
  // which row 0's edge valid is set.
  logic                   psum_clk;
  logic [32*PE_COLS-1:0]  psum_edge;

  clock_gate u_psum_gate (
    .clk        (core_clk),
    .enable     (act_valid[0]),
    .test_enable(scan_en),
    .gated_clk  (psum_clk)
  );

  always_ff @(posedge psum_clk) begin
    psum_edge <= psum_in;
  end

  // PE array
  logic [1:0][PE_COLS-1:0][31:0] row_sum;

  for (genvar r = 0; r < 2; r++) begin : g_row
    for (genvar c = 0; c < PE_COLS; c++) begin : g_col
      logic [31:0] sum_in;

      if (r == 0) begin : g_first
        assign sum_in = psum_edge[32*c +: 32];
      end else begin : g_next
        assign sum_in = row_sum[r-1][c];
      end

      pe u_pe (
        .clk      (core_clk),
        .rst      (tile_rst),
        .scan_en  (scan_en),
        .wt_we    (wt_we[c]),
        .wt_bank  (wt_bank),
        .wt_data  (wt_data[16*r +: 16]),
        .act_valid(act_valid[r]),
        .act_bank (act_bank[r]),
        .act_data (act_data[16*r +: 16]),
        .sum_in   (sum_in),
        .sum_valid(),
        .sum_out  (row_sum[r][c])
      );
    end
  end

  assign psum_out = row_sum[1];

endmodule
