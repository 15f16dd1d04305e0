// Per-row activation delay lines in front of tile column 0
module act_skew
  import gemm_pkg::*;
  import engine_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  rst_n,

  input  logic                  entry_valid,
  input  logic                  entry_bank,
  input  logic [BEAT_WIDTH-1:0] entry_data,

  output logic [ARRAY_ROWS-1:0] row_valid,
  output logic [ARRAY_ROWS-1:0] row_bank,
  output logic [BEAT_WIDTH-1:0] row_data
);

  // Valid and bank, tapped for every row
  logic [MAX_ROW_SKEW:0] valid_line;
  logic [MAX_ROW_SKEW:0] bank_line;

  assign valid_line[0] = entry_valid;
  assign bank_line[0] = entry_bank;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      valid_line[MAX_ROW_SKEW:1] <= '0;
    end else begin
      valid_line[MAX_ROW_SKEW:1] <= valid_line[MAX_ROW_SKEW-1:0];
    end
  end

  always_ff @(posedge core_clk) begin
    bank_line[MAX_ROW_SKEW:1] <= bank_line[MAX_ROW_SKEW-1:0];
  end

  // Data, one line per row
  for (genvar r = 0; r < ARRAY_ROWS; r++) begin : g_row
    localparam int DELAY = row_skew(r);

    assign row_valid[r] = valid_line[DELAY];
    assign row_bank[r] = bank_line[DELAY];

    if (DELAY == 0) begin : g_direct
      assign row_data[ACT_BITS*r +: ACT_BITS] = entry_data[ACT_BITS*r +: ACT_BITS];
    end else begin : g_delay
      logic [ACT_BITS-1:0] line_q [DELAY];

      always_ff @(posedge core_clk) begin
        line_q[0] <= entry_data[ACT_BITS*r +: ACT_BITS];
        for (int s = 1; s < DELAY; s++) begin
          line_q[s] <= line_q[s-1];
        end
      end

      assign row_data[ACT_BITS*r +: ACT_BITS] = line_q[DELAY-1];
    end
  end

endmodule
