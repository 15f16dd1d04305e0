// Operand return to the tile weight pins.
// The distributor register splits a kept return into one slice per tile row
// with a one-hot column write enable, and a register set per tile row drives
// the four tiles of that row. The PE weight register captures from there.
// A bank counts as loaded once its last column has reached the tile pins.
module weight_distributor
  import gemm_pkg::*;
  import engine_pkg::*;
(
  input  logic                             core_clk,
  input  logic                             rst_n,

  input  logic                             return_valid,
  input  logic [COLUMN_WIDTH-1:0]          return_column,
  input  logic                             return_bank,
  input  logic [BEAT_WIDTH-1:0]            return_data,

  input  logic                             entry_valid,
  input  logic                             entry_bank,

  output logic [TILE_ROWS*SLICE_WIDTH-1:0] wt_data,
  output logic [TILE_ROWS*ARRAY_COLS-1:0]  wt_we,
  output logic [TILE_ROWS-1:0]             wt_bank,

  output logic                             loaded_valid,
  output logic                             loaded_bank
);

  // Distributor register
  logic [ARRAY_COLS-1:0] split_we_q;
  logic                  split_bank_q;
  logic [BEAT_WIDTH-1:0] split_data_q;
  logic [ARRAY_COLS-1:0] return_we;

  assign return_we = return_valid ? (ARRAY_COLS'(1) << return_column) : '0;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      split_we_q <= '0;
    end else begin
      split_we_q <= return_we;
    end
  end

  always_ff @(posedge core_clk) begin
    split_bank_q <= return_bank;
    split_data_q <= return_data;
  end

  // Tile-row registers
  logic [ARRAY_COLS-1:0]  row_we_q [TILE_ROWS];
  logic                   row_bank_q [TILE_ROWS];
  logic [SLICE_WIDTH-1:0] row_data_q [TILE_ROWS];

  for (genvar i = 0; i < TILE_ROWS; i++) begin : g_row
    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        row_we_q[i] <= '0;
      end else begin
        row_we_q[i] <= split_we_q;
      end
    end

    always_ff @(posedge core_clk) begin
      row_bank_q[i] <= split_bank_q;
      row_data_q[i] <= split_data_q[SLICE_WIDTH*i +: SLICE_WIDTH];
    end

    assign wt_we[ARRAY_COLS*i +: ARRAY_COLS] = row_we_q[i];
    assign wt_bank[i] = row_bank_q[i];
    assign wt_data[SLICE_WIDTH*i +: SLICE_WIDTH] = row_data_q[i];
  end

  assign loaded_valid = row_we_q[0][ARRAY_COLS-1];
  assign loaded_bank = row_bank_q[0];

  // Bank hazard check
  // A beat entering in cycle p reads its bank up to cycle p + LAST_WEIGHT_READ,
  // so no write to that bank may reach any tile row's pins before then.
  localparam int FLIGHT = LAST_WEIGHT_READ - 1;

  logic [FLIGHT-1:0]           flight_valid_q;
  logic [FLIGHT-1:0]           flight_bank_q;
  logic [5:0]                  flight_count_q [2];
  logic [1:0]                  in_flight;
  logic [1:0]                  bank_written;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      flight_valid_q <= '0;
    end else begin
      flight_valid_q <= {flight_valid_q[FLIGHT-2:0], entry_valid};
    end
  end

  always_ff @(posedge core_clk) begin
    flight_bank_q <= {flight_bank_q[FLIGHT-2:0], entry_bank};
  end

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic enter;
    logic leave;
    logic [TILE_ROWS-1:0] row_write;

    assign enter = entry_valid && (entry_bank == 1'(b));
    assign leave = flight_valid_q[FLIGHT-1] && (flight_bank_q[FLIGHT-1] == 1'(b));

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        flight_count_q[b] <= '0;
      end else begin
        flight_count_q[b] <= flight_count_q[b] + 6'(enter) - 6'(leave);
      end
    end

    for (genvar i = 0; i < TILE_ROWS; i++) begin : g_row
      assign row_write[i] = (row_we_q[i] != '0) && (row_bank_q[i] == 1'(b));
    end

    assign in_flight[b] = enter || (flight_count_q[b] != 0);
    assign bank_written[b] = (row_write != '0);
  end

  bank_not_in_use: assert property (@(posedge core_clk) disable iff (!rst_n)
    (bank_written & in_flight) == 2'b00);

endmodule
