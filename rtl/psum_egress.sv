// De-skew of the bottom tile row's sums and the south port registers
module psum_egress
  import gemm_pkg::*;
  import engine_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   rst_n,

  input  logic                   entry_valid,
  input  logic                   entry_last,
  input  logic [SOUTH_WIDTH-1:0] array_sum,

  output logic                   south_psum_valid,
  output logic                   south_psum_last,
  output logic [SOUTH_WIDTH-1:0] south_psum_data
);

  // Token marks from array entry to the south registers
  logic [SOUTH_LATENCY:0] valid_line;
  logic [SOUTH_LATENCY:0] last_line;

  assign valid_line[0] = entry_valid;
  assign last_line[0] = entry_last;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      valid_line[SOUTH_LATENCY:1] <= '0;
      last_line[SOUTH_LATENCY:1] <= '0;
    end else begin
      valid_line[SOUTH_LATENCY:1] <= valid_line[SOUTH_LATENCY-1:0];
      last_line[SOUTH_LATENCY:1] <= last_line[SOUTH_LATENCY-1:0];
    end
  end

  assign south_psum_valid = valid_line[SOUTH_LATENCY] && rst_n;
  assign south_psum_last = last_line[SOUTH_LATENCY];

  // Column de-skew, then the south registers
  for (genvar j = 0; j < TILE_COLS; j++) begin : g_col
    localparam int DELAY = egress_delay(j);

    logic [TILE_SUM_WIDTH-1:0] aligned;
    logic [TILE_SUM_WIDTH-1:0] south_q;

    if (DELAY == 0) begin : g_direct
      assign aligned = array_sum[TILE_SUM_WIDTH*j +: TILE_SUM_WIDTH];
    end else begin : g_delay
      logic [TILE_SUM_WIDTH-1:0] line_q [DELAY];

      always_ff @(posedge core_clk) begin
        line_q[0] <= array_sum[TILE_SUM_WIDTH*j +: TILE_SUM_WIDTH];
        for (int s = 1; s < DELAY; s++) begin
          line_q[s] <= line_q[s-1];
        end
      end

      assign aligned = line_q[DELAY-1];
    end

    always_ff @(posedge core_clk) begin
      south_q <= aligned;
    end

    assign south_psum_data[TILE_SUM_WIDTH*j +: TILE_SUM_WIDTH] = south_q;
  end

endmodule
