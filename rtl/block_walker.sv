// Block list walk with descriptor prefetch, operand requests and weight banks.
// The walker reads the selected list into a prefetch queue and loads block k
// into bank k mod 2 once that bank is free, one request per operand beat.
// A bank is ready once its last column is on the tile pins, and free again
// BANK_FREE_DELAY cycles after its block's last beat entered the array.
module block_walker
  import gemm_pkg::*;
  import engine_pkg::*;
(
  input  logic                         core_clk,
  input  logic                         rst_n,

  input  logic                         walk_start,
  input  logic                         order,
  input  logic [ADDR_WIDTH-1:0]        opbase,
  input  logic [COUNT_WIDTH-1:0]       blocks,
  output logic                         walk_done,

  output logic                         desc_read,
  output logic                         trans_read,
  output logic [INDEX_WIDTH-1:0]       read_address,
  input  logic [31:0]                  desc_read_data,
  input  logic [31:0]                  trans_read_data,

  output logic                         request_valid,
  output logic [ADDR_WIDTH-1:0]        request_addr,
  input  logic                         request_ready,
  input  logic [OUTSTANDING_WIDTH-1:0] pending,

  input  logic                         loaded_valid,
  input  logic                         loaded_bank,

  input  logic                         entry_valid,
  input  logic                         entry_last,
  input  logic                         entry_bank,
  output logic [1:0]                   bank_ready
);

  localparam int QUEUE_PTR_WIDTH = ceil_log2(QUEUE_DEPTH);
  localparam int QUEUE_COUNT_WIDTH = QUEUE_PTR_WIDTH + 1;

  logic active_q;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      active_q <= 1'b0;
    end else if (walk_start) begin
      active_q <= (blocks != 0);
    end else if (walk_done) begin
      active_q <= 1'b0;
    end
  end

  // List reads
  // Read data is pushed in the cycle after the read, so the room check counts
  // the read in flight.
  logic [COUNT_WIDTH-1:0]       read_index_q;
  logic                         read_flight_q;
  logic [QUEUE_COUNT_WIDTH-1:0] queue_count_q;
  logic [QUEUE_PTR_WIDTH-1:0]   queue_write_q;
  logic [QUEUE_PTR_WIDTH-1:0]   queue_read_q;
  logic [INDEX_WIDTH-1:0]       queue_q [QUEUE_DEPTH];
  logic                         read_issue;
  logic                         queue_pop;
  logic [INDEX_WIDTH-1:0]       read_entry;

  assign read_issue = active_q
                   && (read_index_q != blocks)
                   && (queue_count_q + QUEUE_COUNT_WIDTH'(read_flight_q) < QUEUE_COUNT_WIDTH'(QUEUE_DEPTH));

  assign desc_read = read_issue && !order;
  assign trans_read = read_issue && order;
  assign read_address = read_index_q[INDEX_WIDTH-1:0];

  // Row order takes the expert of slot k, column order the slot of arrival k
  assign read_entry = order ? trans_read_data[ENTRY_SLOT_LSB +: INDEX_WIDTH]
                            : INDEX_WIDTH'(desc_read_data[WORD_EXPERT_LSB +: EXPERT_WIDTH]);

  always_ff @(posedge core_clk) begin
    if (!rst_n || walk_start) begin
      read_index_q <= '0;
      read_flight_q <= 1'b0;
    end else begin
      read_flight_q <= read_issue;
      if (read_issue) begin
        read_index_q <= read_index_q + 1'b1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (read_flight_q) begin
      queue_q[queue_write_q] <= read_entry;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n || walk_start) begin
      queue_write_q <= '0;
      queue_read_q <= '0;
      queue_count_q <= '0;
    end else begin
      if (read_flight_q) begin
        queue_write_q <= queue_write_q + 1'b1;
      end
      if (queue_pop) begin
        queue_read_q <= queue_read_q + 1'b1;
      end
      queue_count_q <= queue_count_q + QUEUE_COUNT_WIDTH'(read_flight_q) - QUEUE_COUNT_WIDTH'(queue_pop);
    end
  end

  // Block loader
  typedef enum logic [1:0] {
    LOAD_IDLE,
    LOAD_BASE,
    LOAD_REQUEST
  } load_state_t;

  load_state_t                  load_state_q;
  logic [COUNT_WIDTH-1:0]       load_index_q;
  logic                         load_bank_q;
  logic [INDEX_WIDTH-1:0]       load_entry_q;
  logic [COLUMN_WIDTH-1:0]      load_column_q;
  logic [1:0]                   free_q;
  logic                         load_begin;
  logic                         issue;

  assign load_begin = (load_state_q == LOAD_IDLE)
                   && active_q
                   && (load_index_q != blocks)
                   && (queue_count_q != 0)
                   && free_q[load_bank_q];
  assign queue_pop = load_begin;

  assign request_valid = (load_state_q == LOAD_REQUEST)
                      && (pending < OUTSTANDING_WIDTH'(OUTSTANDING_LIMIT));
  assign issue = request_valid && request_ready;

  always_ff @(posedge core_clk) begin
    if (!rst_n || walk_start) begin
      load_state_q <= LOAD_IDLE;
      load_index_q <= '0;
      load_bank_q <= 1'b0;
      load_column_q <= '0;
    end else begin
      case (load_state_q)
        LOAD_IDLE: begin
          if (load_begin) begin
            load_state_q <= LOAD_BASE;
          end
        end
        LOAD_BASE: begin
          load_state_q <= LOAD_REQUEST;
        end
        default: begin
          if (issue) begin
            load_column_q <= load_column_q + 1'b1;
            if (load_column_q == COLUMN_WIDTH'(BLOCK_BEATS - 1)) begin
              load_column_q <= '0;
              load_state_q <= LOAD_IDLE;
              load_index_q <= load_index_q + 1'b1;
              load_bank_q <= !load_bank_q;
            end
          end
        end
      endcase
    end
  end

  always_ff @(posedge core_clk) begin
    if (load_begin) begin
      load_entry_q <= queue_q[queue_read_q];
    end
  end

  // Operand addresses
  // The base's upper part is kept with and without a carry from the low bits,
  // so a beat address needs a short add and a select instead of a 40-bit
  // carry chain. The carried copy lags one cycle, which is early enough
  // because beat 0 never carries.
  localparam int HIGH_WIDTH = ADDR_WIDTH - BLOCK_SHIFT;

  logic [HIGH_WIDTH-1:0]  base_high_q;
  logic [HIGH_WIDTH-1:0]  base_carry_q;
  logic [BLOCK_SHIFT-1:0] base_low_q;
  logic [BLOCK_SHIFT:0]   beat_low;
  logic [ADDR_WIDTH-1:0]  beat_address;

  always_ff @(posedge core_clk) begin
    if (load_state_q == LOAD_BASE) begin
      base_high_q <= opbase[ADDR_WIDTH-1:BLOCK_SHIFT] + HIGH_WIDTH'(load_entry_q);
      base_low_q <= opbase[BLOCK_SHIFT-1:0];
    end
  end

  always_ff @(posedge core_clk) begin
    base_carry_q <= base_high_q + 1'b1;
  end

  assign beat_low = {1'b0, base_low_q} + ((BLOCK_SHIFT + 1)'(load_column_q) << BEAT_SHIFT);
  assign beat_address = {beat_low[BLOCK_SHIFT] ? base_carry_q : base_high_q, beat_low[BLOCK_SHIFT-1:0]};
  assign request_addr = beat_address;

  // Bank state
  logic [1:0]             ready_q;
  logic [TIMER_WIDTH-1:0] timer_q [2];
  logic                   block_end;

  assign block_end = entry_valid && entry_last;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic mine_end;

    assign mine_end = block_end && (entry_bank == 1'(b));

    always_ff @(posedge core_clk) begin
      if (!rst_n || walk_start) begin
        free_q[b] <= 1'b1;
        ready_q[b] <= 1'b0;
        timer_q[b] <= '0;
      end else begin
        if (load_begin && (load_bank_q == 1'(b))) begin
          free_q[b] <= 1'b0;
        end else if (timer_q[b] == TIMER_WIDTH'(1)) begin
          free_q[b] <= 1'b1;
        end

        if (loaded_valid && (loaded_bank == 1'(b))) begin
          ready_q[b] <= 1'b1;
        end else if (mine_end) begin
          ready_q[b] <= 1'b0;
        end

        if (mine_end) begin
          timer_q[b] <= TIMER_WIDTH'(BANK_FREE_DELAY - 1);
        end else if (timer_q[b] != 0) begin
          timer_q[b] <= timer_q[b] - 1'b1;
        end
      end
    end
  end

  assign bank_ready = ready_q;

  // Drain after the last block has entered
  logic [COUNT_WIDTH-1:0] ended_q;
  logic [DRAIN_WIDTH-1:0] drain_q;
  logic                   draining_q;

  always_ff @(posedge core_clk) begin
    if (!rst_n || walk_start) begin
      ended_q <= '0;
      draining_q <= 1'b0;
      drain_q <= '0;
    end else begin
      if (block_end) begin
        ended_q <= ended_q + 1'b1;
      end
      if (block_end && (ended_q + 1'b1 == blocks)) begin
        draining_q <= 1'b1;
        drain_q <= DRAIN_WIDTH'(SOUTH_LATENCY);
      end else if (draining_q) begin
        drain_q <= drain_q - 1'b1;
        if (drain_q == DRAIN_WIDTH'(1)) begin
          draining_q <= 1'b0;
        end
      end
    end
  end

  assign walk_done = active_q && draining_q && (drain_q == DRAIN_WIDTH'(1));

endmodule
