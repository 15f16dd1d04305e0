// AHB-Lite slave with the configuration registers and the status display.
// Reads and writes complete with no wait state. A write to CTRL waits one
// cycle for its data, then either completes or, for a start that cannot be
// taken, answers with the two-cycle ERROR response. An accepted start is
// handed to the bridge with the configuration of that moment.
module ahb_regs
  import gemm_pkg::*;
  import engine_pkg::*;
(
  input  logic                   fabric_clk,
  input  logic                   fabric_rst_n,

  input  logic                   ahb_hsel,
  input  logic [11:0]            ahb_haddr,
  input  logic [1:0]             ahb_htrans,
  input  logic                   ahb_hwrite,
  input  logic [2:0]             ahb_hsize,
  input  logic [31:0]            ahb_hwdata,
  input  logic                   ahb_hready,
  output logic                   ahb_hreadyout,
  output logic                   ahb_hresp,
  output logic [31:0]            ahb_hrdata,

  output logic                   start_request,
  output logic                   request_build,
  output logic                   request_walk,
  output logic                   request_order,
  output logic [ADDR_WIDTH-1:0]  request_opbase,
  input  logic                   start_waiting,
  input  logic                   core_in_reset,
  input  logic                   status_update,
  input  logic                   status_busy,
  input  logic                   status_done,
  input  logic                   status_list_valid,
  input  logic                   status_err_order,
  input  logic                   status_err_overflow,
  input  logic                   status_err_no_list,
  input  logic [COUNT_WIDTH-1:0] status_blocks,
  input  logic                   status_err_return
);

  localparam logic [11:0] OFFSET_ID = 12'h000;
  localparam logic [11:0] OFFSET_CTRL = 12'h004;
  localparam logic [11:0] OFFSET_STATUS = 12'h008;
  localparam logic [11:0] OFFSET_ROW_LO = 12'h010;
  localparam logic [11:0] OFFSET_ROW_HI = 12'h014;
  localparam logic [11:0] OFFSET_COL_LO = 12'h018;
  localparam logic [11:0] OFFSET_COL_HI = 12'h01C;

  localparam int HIGH_WIDTH = ADDR_WIDTH - 32;

  typedef enum logic [2:0] {
    IDLE,
    CTRL_WAIT,
    CTRL_OKAY,
    ERROR_FIRST,
    ERROR_LAST
  } state_t;

  state_t                state_q;
  state_t                state_d;
  logic                  hreadyout_q;
  logic                  hresp_q;
  logic [31:0]           hrdata_q;
  logic                  write_q;
  logic [11:0]           write_offset_q;

  logic [2:0]            ctrl_q;
  logic [ADDR_WIDTH-1:0] opbase_row_q;
  logic [ADDR_WIDTH-1:0] opbase_col_q;
  logic [ADDR_WIDTH-1:0] opbase_row_d;
  logic [ADDR_WIDTH-1:0] opbase_col_d;

  logic                  status_shown_q;
  logic                  busy_q;
  logic                  done_q;
  logic                  list_valid_q;
  logic                  err_order_q;
  logic                  err_overflow_q;
  logic                  err_no_list_q;
  logic                  err_return_q;
  logic [COUNT_WIDTH-1:0] blocks_q;

  logic                  access;
  logic                  size_ok;
  logic                  busy;
  logic                  start_write;
  logic                  start_refused;
  logic                  start_accept;
  logic [31:0]           status_word;
  logic [31:0]           read_word;

  assign access = ahb_hsel && ahb_hready && ahb_htrans[1] && hreadyout_q;
  assign size_ok = (ahb_hsize == 3'd2);
  assign busy = busy_q || start_waiting;

  // CTRL data phase
  assign start_write = (state_q == CTRL_WAIT) && ahb_hwdata[0];
  assign start_refused = busy || !status_shown_q || core_in_reset || !(ahb_hwdata[1] || ahb_hwdata[2]);
  assign start_accept = start_write && !start_refused;

  assign start_request = start_accept && fabric_rst_n;
  assign request_build = ahb_hwdata[1];
  assign request_walk = ahb_hwdata[2];
  assign request_order = ahb_hwdata[3];
  assign request_opbase = ahb_hwdata[3] ? opbase_col_q : opbase_row_q;

  // Slave state
  always_comb begin
    state_d = IDLE;
    case (state_q)
      CTRL_WAIT: begin
        state_d = (start_write && start_refused) ? ERROR_FIRST : CTRL_OKAY;
      end
      ERROR_FIRST: begin
        state_d = ERROR_LAST;
      end
      default: begin
        if (access && !size_ok) begin
          state_d = ERROR_FIRST;
        end else if (access && ahb_hwrite && (ahb_haddr == OFFSET_CTRL)) begin
          state_d = CTRL_WAIT;
        end
      end
    endcase
  end

  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      state_q <= IDLE;
      hreadyout_q <= 1'b1;
      hresp_q <= 1'b0;
      write_q <= 1'b0;
    end else begin
      state_q <= state_d;
      hreadyout_q <= (state_d != CTRL_WAIT) && (state_d != ERROR_FIRST);
      hresp_q <= (state_d == ERROR_FIRST) || (state_d == ERROR_LAST);
      write_q <= access && size_ok && ahb_hwrite && (ahb_haddr != OFFSET_CTRL);
    end
  end

  always_ff @(posedge fabric_clk) begin
    if (access) begin
      write_offset_q <= ahb_haddr;
    end
  end

  assign ahb_hreadyout = hreadyout_q;
  assign ahb_hresp = hresp_q;

  // Configuration registers
  always_comb begin
    opbase_row_d = opbase_row_q;
    opbase_col_d = opbase_col_q;
    if (write_q) begin
      case (write_offset_q)
        OFFSET_ROW_LO: opbase_row_d[31:0] = ahb_hwdata;
        OFFSET_ROW_HI: opbase_row_d[ADDR_WIDTH-1:32] = ahb_hwdata[HIGH_WIDTH-1:0];
        OFFSET_COL_LO: opbase_col_d[31:0] = ahb_hwdata;
        OFFSET_COL_HI: opbase_col_d[ADDR_WIDTH-1:32] = ahb_hwdata[HIGH_WIDTH-1:0];
        default: ;
      endcase
    end
  end

  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      ctrl_q <= '0;
      opbase_row_q <= '0;
      opbase_col_q <= '0;
    end else begin
      opbase_row_q <= opbase_row_d;
      opbase_col_q <= opbase_col_d;
      if (start_accept) begin
        ctrl_q <= ahb_hwdata[3:1];
      end
    end
  end

  // Status display
  // A fabric reset blanks BUSY while the core may still run a job, so starts
  // are refused until the first snapshot after the reset has been applied.
  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      status_shown_q <= 1'b0;
    end else if (status_update) begin
      status_shown_q <= 1'b1;
    end
  end

  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n || core_in_reset) begin
      busy_q <= 1'b0;
      done_q <= 1'b0;
      list_valid_q <= 1'b0;
      err_order_q <= 1'b0;
      err_overflow_q <= 1'b0;
      err_no_list_q <= 1'b0;
      err_return_q <= 1'b0;
      blocks_q <= '0;
    end else if (start_accept) begin
      busy_q <= 1'b1;
      done_q <= 1'b0;
    end else if (status_update) begin
      busy_q <= status_busy;
      done_q <= status_done;
      list_valid_q <= status_list_valid;
      err_order_q <= status_err_order;
      err_overflow_q <= status_err_overflow;
      err_no_list_q <= status_err_no_list;
      err_return_q <= status_err_return;
      blocks_q <= status_blocks;
    end
  end

  assign status_word = {15'd0, blocks_q, err_return_q, err_no_list_q, err_overflow_q, err_order_q,
                        list_valid_q, core_in_reset, done_q, busy};

  // Read data, with a write in its data phase already applied
  always_comb begin
    case (ahb_haddr)
      OFFSET_ID: read_word = ENGINE_ID;
      OFFSET_CTRL: read_word = {28'd0, ctrl_q, 1'b0};
      OFFSET_STATUS: read_word = status_word;
      OFFSET_ROW_LO: read_word = opbase_row_d[31:0];
      OFFSET_ROW_HI: read_word = 32'(opbase_row_d[ADDR_WIDTH-1:32]);
      OFFSET_COL_LO: read_word = opbase_col_d[31:0];
      OFFSET_COL_HI: read_word = 32'(opbase_col_d[ADDR_WIDTH-1:32]);
      default: read_word = 32'd0;
    endcase
  end

  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      hrdata_q <= '0;
    end else if (access && !ahb_hwrite && size_ok) begin
      hrdata_q <= read_word;
    end
  end

  assign ahb_hrdata = hrdata_q;

endmodule
