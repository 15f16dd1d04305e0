// Assignment stream intake.
// Words are registered at the pins, then checked against the last kept word
// and the list size, and each kept word is counted for its expert and written
// to the transpose SRAM at its arrival index. The builder later rewrites the
// counters in place with the row pointers.
module asg_intake
  import gemm_pkg::*;
  import engine_pkg::*;
(
  input  logic                           core_clk,
  input  logic                           rst_n,

  input  logic                           intake_start,
  output logic                           intake_done,

  input  logic                           asg_valid,
  input  logic [31:0]                    asg_data,
  output logic                           asg_ready,

  output logic [COUNT_WIDTH-1:0]         kept_count,
  output logic                           err_order,
  output logic                           err_overflow,

  output logic [EXPERTS*COUNT_WIDTH-1:0] counts,
  input  logic                           update_valid,
  input  logic [EXPERT_WIDTH-1:0]        update_index,
  input  logic [COUNT_WIDTH-1:0]         update_value,

  output logic                           write_valid,
  output logic [INDEX_WIDTH-1:0]         write_address,
  output logic [31:0]                    write_data
);

  // Pin registers
  // Ready falls in the cycle after a word with LAST is taken.
  logic                         ready_q;
  logic                         in_valid_q;
  logic                         in_last_q;
  logic [EXPERT_WIDTH-1:0]      in_expert_q;
  logic [TOKEN_BLOCK_WIDTH-1:0] in_block_q;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else if (intake_start) begin
      ready_q <= 1'b1;
    end else if (asg_valid && asg_data[WORD_LAST]) begin
      ready_q <= 1'b0;
    end
  end

  assign asg_ready = ready_q && rst_n;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= asg_valid && ready_q;
    end
  end

  always_ff @(posedge core_clk) begin
    in_last_q <= asg_data[WORD_LAST];
    in_expert_q <= asg_data[WORD_EXPERT_LSB +: EXPERT_WIDTH];
    in_block_q <= asg_data[TOKEN_BLOCK_WIDTH-1:0];
  end

  // Keep or drop
  logic                         any_kept_q;
  logic [TOKEN_BLOCK_WIDTH-1:0] last_block_q;
  logic [COUNT_WIDTH-1:0]       kept_q;
  logic                         out_of_order;
  logic                         full;
  logic                         keep;

  assign out_of_order = any_kept_q && (in_block_q < last_block_q);
  assign full = kept_q[INDEX_WIDTH];
  assign keep = in_valid_q && !out_of_order && !full;

  always_ff @(posedge core_clk) begin
    if (!rst_n || intake_start) begin
      any_kept_q <= 1'b0;
      kept_q <= '0;
      err_order <= 1'b0;
      err_overflow <= 1'b0;
    end else begin
      if (keep) begin
        any_kept_q <= 1'b1;
        kept_q <= kept_q + 1'b1;
      end
      if (in_valid_q && out_of_order && !full) begin
        err_order <= 1'b1;
      end
      if (in_valid_q && full) begin
        err_overflow <= 1'b1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (keep) begin
      last_block_q <= in_block_q;
    end
  end

  assign kept_count = kept_q;

  // Count and write stage
  logic                         write_valid_q;
  logic                         end_q;
  logic [INDEX_WIDTH-1:0]       write_address_q;
  logic [EXPERT_WIDTH-1:0]      write_expert_q;
  logic [TOKEN_BLOCK_WIDTH-1:0] write_block_q;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      write_valid_q <= 1'b0;
      end_q <= 1'b0;
    end else begin
      write_valid_q <= keep;
      end_q <= in_valid_q && in_last_q;
    end
  end

  always_ff @(posedge core_clk) begin
    write_address_q <= kept_q[INDEX_WIDTH-1:0];
    write_expert_q <= in_expert_q;
    write_block_q <= in_block_q;
  end

  assign write_valid = write_valid_q;
  assign write_address = write_address_q;
  assign write_data = 32'({write_expert_q, write_block_q});
  assign intake_done = end_q;

  // Per-expert counters, rewritten in place by the builder
  for (genvar e = 0; e < EXPERTS; e++) begin : g_expert
    logic [COUNT_WIDTH-1:0] count_q;

    always_ff @(posedge core_clk) begin
      if (!rst_n || intake_start) begin
        count_q <= '0;
      end else if (update_valid && (update_index == EXPERT_WIDTH'(e))) begin
        count_q <= update_value;
      end else if (write_valid_q && (write_expert_q == EXPERT_WIDTH'(e))) begin
        count_q <= count_q + 1'b1;
      end
    end

    assign counts[COUNT_WIDTH*e +: COUNT_WIDTH] = count_q;
  end

endmodule
