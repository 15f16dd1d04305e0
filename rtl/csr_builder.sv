// List builder and owner of both list SRAM ports.
// An exclusive scan turns the 64 expert counts into row pointers, written
// back into the counters. The scatter then reads the transpose SRAM in
// arrival order, writes each descriptor at its expert's next slot and writes
// that slot back into the transpose entry. Outside a build the SRAM ports
// follow the intake's writes and the walker's reads.
module csr_builder
  import gemm_pkg::*;
  import engine_pkg::*;
(
  input  logic                           core_clk,
  input  logic                           rst_n,

  input  logic                           build_start,
  output logic                           build_done,
  input  logic [COUNT_WIDTH-1:0]         blocks,

  input  logic [EXPERTS*COUNT_WIDTH-1:0] counts,
  output logic                           update_valid,
  output logic [EXPERT_WIDTH-1:0]        update_index,
  output logic [COUNT_WIDTH-1:0]         update_value,

  input  logic                           intake_write,
  input  logic [INDEX_WIDTH-1:0]         intake_address,
  input  logic [31:0]                    intake_data,

  input  logic                           walker_desc_read,
  input  logic                           walker_trans_read,
  input  logic [INDEX_WIDTH-1:0]         walker_address,

  output logic                           desc_enable,
  output logic                           desc_write,
  output logic [INDEX_WIDTH-1:0]         desc_address,
  output logic [31:0]                    desc_write_data,

  output logic                           trans_enable,
  output logic                           trans_write,
  output logic [INDEX_WIDTH-1:0]         trans_address,
  output logic [31:0]                    trans_write_data,
  input  logic [31:0]                    trans_read_data
);

  typedef enum logic [2:0] {
    IDLE,
    SCAN_READ,
    SCAN_WRITE,
    SCATTER_READ,
    SCATTER_CAPTURE,
    SCATTER_LOOKUP,
    SCATTER_WRITE
  } state_t;

  localparam int SLOT_PAD = ENTRY_SLOT_LSB - ENTRY_WORD_WIDTH;

  state_t                      state_q;
  logic [EXPERT_WIDTH:0]       expert_q;
  logic [COUNT_WIDTH-1:0]      sum_q;
  logic [COUNT_WIDTH-1:0]      count_q;
  logic [COUNT_WIDTH-1:0]      entry_q;
  logic [ENTRY_WORD_WIDTH-1:0] word_q;
  logic [INDEX_WIDTH-1:0]      slot_q;
  logic [COUNT_WIDTH-1:0]      selected_count;
  logic [EXPERT_WIDTH-1:0]     selected_expert;
  logic                        scan_last;
  logic                        scatter_last;

  // The scan selects by its own index, the scatter by the word's expert
  assign selected_expert = (state_q == SCATTER_LOOKUP) ? word_q[WORD_EXPERT_LSB +: EXPERT_WIDTH]
                                                       : expert_q[EXPERT_WIDTH-1:0];
  assign selected_count = counts[COUNT_WIDTH*selected_expert +: COUNT_WIDTH];

  assign scan_last = (expert_q == (EXPERT_WIDTH + 1)'(EXPERTS - 1));
  assign scatter_last = (entry_q + 1'b1 == blocks);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      state_q <= IDLE;
    end else begin
      case (state_q)
        IDLE: begin
          if (build_start) begin
            state_q <= SCAN_READ;
          end
        end
        SCAN_READ: begin
          state_q <= SCAN_WRITE;
        end
        SCAN_WRITE: begin
          if (!scan_last) begin
            state_q <= SCAN_READ;
          end else if (blocks == 0) begin
            state_q <= IDLE;
          end else begin
            state_q <= SCATTER_READ;
          end
        end
        SCATTER_READ: begin
          state_q <= SCATTER_CAPTURE;
        end
        SCATTER_CAPTURE: begin
          state_q <= SCATTER_LOOKUP;
        end
        SCATTER_LOOKUP: begin
          state_q <= SCATTER_WRITE;
        end
        default: begin
          state_q <= scatter_last ? IDLE : SCATTER_READ;
        end
      endcase
    end
  end

  assign build_done = ((state_q == SCAN_WRITE) && scan_last && (blocks == 0))
                   || ((state_q == SCATTER_WRITE) && scatter_last);

  // Prefix scan
  always_ff @(posedge core_clk) begin
    if (build_start) begin
      expert_q <= '0;
      sum_q <= '0;
    end else if (state_q == SCAN_WRITE) begin
      expert_q <= expert_q + 1'b1;
      sum_q <= sum_q + count_q;
    end
  end

  always_ff @(posedge core_clk) begin
    if ((state_q == SCAN_READ) || (state_q == SCATTER_LOOKUP)) begin
      count_q <= selected_count;
    end
  end

  // Scatter
  always_ff @(posedge core_clk) begin
    if (build_start) begin
      entry_q <= '0;
    end else if (state_q == SCATTER_WRITE) begin
      entry_q <= entry_q + 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (state_q == SCATTER_CAPTURE) begin
      word_q <= trans_read_data[ENTRY_WORD_WIDTH-1:0];
    end
  end

  assign slot_q = count_q[INDEX_WIDTH-1:0];

  // Row pointer updates
  // The scan writes rowptr[e], and the scatter moves an expert to its next slot.
  always_comb begin
    update_valid = 1'b0;
    update_index = expert_q[EXPERT_WIDTH-1:0];
    update_value = sum_q;
    if (state_q == SCAN_WRITE) begin
      update_valid = 1'b1;
    end else if (state_q == SCATTER_WRITE) begin
      update_valid = 1'b1;
      update_index = word_q[WORD_EXPERT_LSB +: EXPERT_WIDTH];
      update_value = count_q + 1'b1;
    end
  end

  // SRAM ports
  logic scatter_write;
  logic scatter_read;

  assign scatter_write = (state_q == SCATTER_WRITE);
  assign scatter_read = (state_q == SCATTER_READ);

  always_comb begin
    desc_enable = walker_desc_read;
    desc_write = 1'b0;
    desc_address = walker_address;
    desc_write_data = 32'(word_q);
    if (scatter_write) begin
      desc_enable = 1'b1;
      desc_write = 1'b1;
      desc_address = slot_q;
    end
  end

  always_comb begin
    trans_enable = walker_trans_read || intake_write;
    trans_write = intake_write;
    trans_address = intake_write ? intake_address : walker_address;
    trans_write_data = intake_data;
    if (scatter_write || scatter_read) begin
      trans_enable = 1'b1;
      trans_write = scatter_write;
      trans_address = entry_q[INDEX_WIDTH-1:0];
      trans_write_data = {slot_q, {SLOT_PAD{1'b0}}, word_q};
    end
  end

endmodule
