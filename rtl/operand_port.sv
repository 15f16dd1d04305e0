// Operand request and return registers at the north pins.
// Requests from the walker pass a two-entry skid buffer whose output stage
// drives the pins, so op_req_ready only steers one register load. Returns are
// captured every cycle, and a return is kept only with a request outstanding.
// A return that finds nothing outstanding is dropped and flagged.
// Each kept return is numbered by its position in the block and its bank.
module operand_port
  import gemm_pkg::*;
  import engine_pkg::*;
(
  input  logic                         core_clk,
  input  logic                         rst_n,

  input  logic                         walk_start,
  input  logic                         start_take,

  input  logic                         request_valid,
  input  logic [ADDR_WIDTH-1:0]        request_addr,
  output logic                         request_ready,
  output logic [OUTSTANDING_WIDTH-1:0] pending,

  output logic                         op_req_valid,
  output logic [ADDR_WIDTH-1:0]        op_req_addr,
  input  logic                         op_req_ready,

  input  logic                         op_rsp_valid,
  input  logic [BEAT_WIDTH-1:0]        op_rsp_data,

  output logic                         return_valid,
  output logic [COLUMN_WIDTH-1:0]      return_column,
  output logic                         return_bank,
  output logic [BEAT_WIDTH-1:0]        return_data,

  output logic                         err_return
);

  // Skid buffer and pin registers
  logic                  out_valid_q;
  logic [ADDR_WIDTH-1:0] out_addr_q;
  logic                  skid_valid_q;
  logic [ADDR_WIDTH-1:0] skid_addr_q;
  logic                  out_load;
  logic                  take;

  assign request_ready = !skid_valid_q;
  assign take = request_valid && !skid_valid_q;
  assign out_load = !out_valid_q || op_req_ready;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
    end else if (out_load) begin
      out_valid_q <= skid_valid_q || take;
      skid_valid_q <= 1'b0;
    end else if (take) begin
      skid_valid_q <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (out_load) begin
      out_addr_q <= skid_valid_q ? skid_addr_q : request_addr;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!skid_valid_q) begin
      skid_addr_q <= request_addr;
    end
  end

  assign op_req_valid = out_valid_q && rst_n;
  assign op_req_addr = out_addr_q;

  // Accepted requests, counted one cycle late to keep op_req_ready short
  logic accepted_q;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      accepted_q <= 1'b0;
    end else begin
      accepted_q <= out_valid_q && op_req_ready;
    end
  end

  // Return pin registers
  logic                  rsp_valid_q;
  logic [BEAT_WIDTH-1:0] rsp_data_q;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      rsp_valid_q <= 1'b0;
    end else begin
      rsp_valid_q <= op_rsp_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    rsp_data_q <= op_rsp_data;
  end

  // Outstanding counts
  // outstanding holds requests that the memory accepted, pending also those
  // still in the skid buffer, and the walker issues only below the limit.
  logic [OUTSTANDING_WIDTH-1:0] outstanding_q;
  logic [OUTSTANDING_WIDTH-1:0] pending_q;
  logic                         keep;

  assign keep = rsp_valid_q && (outstanding_q != 0);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      outstanding_q <= '0;
      pending_q <= '0;
    end else begin
      outstanding_q <= outstanding_q + OUTSTANDING_WIDTH'(accepted_q) - OUTSTANDING_WIDTH'(keep);
      pending_q <= pending_q + OUTSTANDING_WIDTH'(take) - OUTSTANDING_WIDTH'(keep);
    end
  end

  assign pending = pending_q;

  // Column and bank of each kept return
  logic [COLUMN_WIDTH-1:0] column_q;
  logic                    bank_q;

  always_ff @(posedge core_clk) begin
    if (!rst_n || walk_start) begin
      column_q <= '0;
      bank_q <= 1'b0;
    end else if (keep) begin
      column_q <= column_q + 1'b1;
      if (column_q == COLUMN_WIDTH'(BLOCK_BEATS - 1)) begin
        column_q <= '0;
        bank_q <= !bank_q;
      end
    end
  end

  // Stray returns
  // A return that arrives with nothing outstanding is still dropped, but it
  // sets a flag that stays until the next accepted start or a core reset.
  logic err_return_q;

  always_ff @(posedge core_clk) begin
    if (!rst_n || start_take) begin
      err_return_q <= 1'b0;
    end else if (rsp_valid_q && (outstanding_q == 0)) begin
      err_return_q <= 1'b1;
    end
  end

  assign err_return = err_return_q;

  assign return_valid = keep;
  assign return_column = column_q;
  assign return_bank = bank_q;
  assign return_data = rsp_data_q;

  // Outstanding limit
  outstanding_in_limit: assert property (@(posedge core_clk) disable iff (!rst_n)
    (pending_q <= OUTSTANDING_WIDTH'(OUTSTANDING_LIMIT)) && (outstanding_q <= pending_q));

endmodule
