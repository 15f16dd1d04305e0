// West activation intake, array entry and the forward path to the east port.
// West beats wait in a small FIFO whose head register is the west stage of
// the forward path. The head leaves into the array and into the centre
// register together, and only when its block's bank is loaded and the east
// FIFO has a credit, so nothing after the head ever stalls.
module act_ingress
  import gemm_pkg::*;
  import engine_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  rst_n,

  input  logic                  walk_start,
  input  logic [1:0]            bank_ready,

  input  logic                  west_act_valid,
  input  logic                  west_act_last,
  input  logic [BEAT_WIDTH-1:0] west_act_data,
  output logic                  west_act_ready,

  output logic                  east_act_valid,
  output logic                  east_act_last,
  output logic [BEAT_WIDTH-1:0] east_act_data,
  input  logic                  east_act_ready,

  output logic                  entry_valid,
  output logic                  entry_bank,
  output logic                  entry_last,
  output logic [BEAT_WIDTH-1:0] entry_data
);

  localparam int WEST_STORE = WEST_DEPTH - 1;
  localparam int EAST_STORE = EAST_DEPTH - 1;
  localparam int WEST_PTR_WIDTH = ceil_log2(WEST_STORE);
  localparam int EAST_PTR_WIDTH = ceil_log2(EAST_STORE);
  localparam int WEST_COUNT_WIDTH = ceil_log2(WEST_DEPTH + 1);
  localparam int CREDIT_WIDTH = ceil_log2(EAST_DEPTH + 1);

  typedef logic [BEAT_WIDTH:0] beat_t;

  // West FIFO, a head register and a store
  logic                        ready_q;
  logic                        head_valid_q;
  beat_t                       head_q;
  beat_t                       west_store_q [WEST_STORE];
  logic [WEST_PTR_WIDTH-1:0]   west_read_q;
  logic [WEST_PTR_WIDTH-1:0]   west_write_q;
  logic [WEST_COUNT_WIDTH-1:0] west_count_q;

  logic                        push;
  logic                        pop;
  logic                        head_load;
  logic                        west_store_empty;
  logic                        west_store_push;
  logic                        west_store_pop;
  logic [WEST_COUNT_WIDTH-1:0] west_count_after_pop;
  beat_t                       west_beat;

  // Array entry state
  logic                        bank_q;
  logic [CREDIT_WIDTH-1:0]     credit_q;
  logic                        credit_return_east_q;
  logic                        credit_return_west_q;

  assign west_beat = {west_act_last, west_act_data};
  assign push = west_act_valid && ready_q;
  assign west_store_empty = (west_count_q <= 1);

  assign pop = head_valid_q && bank_ready[bank_q] && (credit_q != 0);
  assign head_load = pop || !head_valid_q;
  assign west_store_pop = head_load && !west_store_empty;
  assign west_store_push = push && !(head_load && west_store_empty);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
    end else if (head_load) begin
      head_valid_q <= push || !west_store_empty;
    end
  end

  // Store head, defined for every pointer value
  beat_t west_store_head;

  always_comb begin
    west_store_head = west_store_q[0];
    for (int i = 1; i < WEST_STORE; i++) begin
      if (west_read_q == WEST_PTR_WIDTH'(i)) begin
        west_store_head = west_store_q[i];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (west_store_pop) begin
      head_q <= west_store_head;
    end else if (head_load) begin
      head_q <= west_beat;
    end
  end

  always_ff @(posedge core_clk) begin
    if (west_store_push) begin
      west_store_q[west_write_q] <= west_beat;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      west_read_q <= '0;
      west_write_q <= '0;
    end else begin
      if (west_store_pop) begin
        west_read_q <= (west_read_q == WEST_PTR_WIDTH'(WEST_STORE - 1)) ? '0 : west_read_q + 1'b1;
      end
      if (west_store_push) begin
        west_write_q <= (west_write_q == WEST_PTR_WIDTH'(WEST_STORE - 1)) ? '0 : west_write_q + 1'b1;
      end
    end
  end

  // Ready assumes a beat arrives in this cycle, so the one that can still
  // arrive after ready falls always finds room.
  assign west_count_after_pop = west_count_q - WEST_COUNT_WIDTH'(pop);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      west_count_q <= '0;
      ready_q <= 1'b0;
    end else begin
      west_count_q <= west_count_after_pop + WEST_COUNT_WIDTH'(push);
      ready_q <= (west_count_after_pop < WEST_COUNT_WIDTH'(WEST_DEPTH - 1));
    end
  end

  assign west_act_ready = ready_q && rst_n;

  // Bank of the block at the head
  always_ff @(posedge core_clk) begin
    if (!rst_n || walk_start) begin
      bank_q <= 1'b0;
    end else if (pop && head_q[BEAT_WIDTH]) begin
      bank_q <= !bank_q;
    end
  end

  assign entry_valid = pop;
  assign entry_bank = bank_q;
  assign entry_last = head_q[BEAT_WIDTH];
  assign entry_data = head_q[BEAT_WIDTH-1:0];

  // Centre register
  logic  centre_valid_q;
  beat_t centre_q;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      centre_valid_q <= 1'b0;
    end else begin
      centre_valid_q <= pop;
    end
  end

  always_ff @(posedge core_clk) begin
    centre_q <= head_q;
  end

  // East FIFO, an output register and a store
  logic                      east_valid_q;
  logic                      east_last_q;
  logic [BEAT_WIDTH-1:0]     east_data_q;
  beat_t                     east_store_q [EAST_STORE];
  logic [EAST_PTR_WIDTH-1:0] east_read_q;
  logic [EAST_PTR_WIDTH-1:0] east_write_q;
  logic [EAST_PTR_WIDTH:0]   east_store_count_q;

  logic                      east_take;
  logic                      east_load;
  logic                      east_store_empty;
  logic                      east_store_push;
  logic                      east_store_pop;

  assign east_take = east_valid_q && east_act_ready;
  assign east_load = east_take || !east_valid_q;
  assign east_store_empty = (east_store_count_q == 0);
  assign east_store_pop = east_load && !east_store_empty;
  assign east_store_push = centre_valid_q && !(east_load && east_store_empty);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      east_valid_q <= 1'b0;
    end else if (east_load) begin
      east_valid_q <= centre_valid_q || !east_store_empty;
    end
  end

  // The output register takes only beats, so east_act_last is known from reset on
  beat_t east_next;

  assign east_next = east_store_empty ? centre_q : east_store_q[east_read_q];

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      east_last_q <= 1'b0;
    end else if (east_load && (centre_valid_q || !east_store_empty)) begin
      east_last_q <= east_next[BEAT_WIDTH];
    end
  end

  always_ff @(posedge core_clk) begin
    if (east_load && (centre_valid_q || !east_store_empty)) begin
      east_data_q <= east_next[BEAT_WIDTH-1:0];
    end
  end

  always_ff @(posedge core_clk) begin
    if (east_store_push) begin
      east_store_q[east_write_q] <= centre_q;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      east_read_q <= '0;
      east_write_q <= '0;
      east_store_count_q <= '0;
    end else begin
      if (east_store_pop) begin
        east_read_q <= (east_read_q == EAST_PTR_WIDTH'(EAST_STORE - 1)) ? '0 : east_read_q + 1'b1;
      end
      if (east_store_push) begin
        east_write_q <= (east_write_q == EAST_PTR_WIDTH'(EAST_STORE - 1)) ? '0 : east_write_q + 1'b1;
      end
      east_store_count_q <= east_store_count_q + (EAST_PTR_WIDTH + 1)'(east_store_push) - (EAST_PTR_WIDTH + 1)'(east_store_pop);
    end
  end

  assign east_act_valid = east_valid_q && rst_n;
  assign east_act_last = east_last_q;
  assign east_act_data = east_data_q;

  // Credit loop
  // One credit per east FIFO entry. A credit leaves with every pop and comes
  // back through a register at each end after the east transfer.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      credit_return_east_q <= 1'b0;
      credit_return_west_q <= 1'b0;
      credit_q <= CREDIT_WIDTH'(EAST_DEPTH);
    end else begin
      credit_return_east_q <= east_take;
      credit_return_west_q <= credit_return_east_q;
      credit_q <= credit_q - CREDIT_WIDTH'(pop) + CREDIT_WIDTH'(credit_return_west_q);
    end
  end

  // Overflow checks
  west_no_overflow: assert property (@(posedge core_clk) disable iff (!rst_n)
    !(west_store_push && !west_store_pop && (west_count_q == WEST_COUNT_WIDTH'(WEST_DEPTH))));

  east_no_overflow: assert property (@(posedge core_clk) disable iff (!rst_n)
    !(east_store_push && !east_store_pop && (east_store_count_q == (EAST_PTR_WIDTH + 1)'(EAST_STORE))));

endmodule
