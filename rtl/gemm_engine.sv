// Erythrite-GEMM engine top
module gemm_engine
  import gemm_pkg::*;
  import engine_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   fabric_clk,
  input  logic                   fabric_rst_n,

  input  logic                   west_act_valid,
  input  logic                   west_act_last,
  input  logic [BEAT_WIDTH-1:0]  west_act_data,
  output logic                   west_act_ready,

  output logic                   east_act_valid,
  output logic                   east_act_last,
  output logic [BEAT_WIDTH-1:0]  east_act_data,
  input  logic                   east_act_ready,

  output logic                   south_psum_valid,
  output logic                   south_psum_last,
  output logic [SOUTH_WIDTH-1:0] south_psum_data,

  output logic                   op_req_valid,
  output logic [ADDR_WIDTH-1:0]  op_req_addr,
  input  logic                   op_req_ready,
  input  logic                   op_rsp_valid,
  input  logic [BEAT_WIDTH-1:0]  op_rsp_data,

  input  logic                   asg_valid,
  input  logic [31:0]            asg_data,
  output logic                   asg_ready,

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

  input  logic                   scan_en,
  input  logic [8:0]             scan_in,
  output logic [8:0]             scan_out
);

  // Core reset
  logic core_reset_n;

  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .rst_n_sync(core_reset_n)
  );

  // One reset register per tile, so the reset tree ends in a register next to each tile
  logic [TILE_ROWS-1:0][TILE_COLS-1:0] tile_rst_q;

  always_ff @(posedge core_clk) begin
    for (int i = 0; i < TILE_ROWS; i++) begin
      for (int j = 0; j < TILE_COLS; j++) begin
        tile_rst_q[i][j] <= !core_reset_n;
      end
    end
  end

  // Configuration and status
  logic                   start_request;
  logic                   request_build;
  logic                   request_walk;
  logic                   request_order;
  logic [ADDR_WIDTH-1:0]  request_opbase;
  logic                   start_waiting;
  logic                   core_in_reset;
  logic                   status_update;
  logic                   status_busy;
  logic                   status_done;
  logic                   status_list_valid;
  logic                   status_err_order;
  logic                   status_err_overflow;
  logic                   status_err_no_list;
  logic [COUNT_WIDTH-1:0] status_blocks;
  logic                   status_err_return;

  ahb_regs u_ahb_regs (
    .fabric_clk         (fabric_clk),
    .fabric_rst_n       (fabric_rst_n),
    .ahb_hsel           (ahb_hsel),
    .ahb_haddr          (ahb_haddr),
    .ahb_htrans         (ahb_htrans),
    .ahb_hwrite         (ahb_hwrite),
    .ahb_hsize          (ahb_hsize),
    .ahb_hwdata         (ahb_hwdata),
    .ahb_hready         (ahb_hready),
    .ahb_hreadyout      (ahb_hreadyout),
    .ahb_hresp          (ahb_hresp),
    .ahb_hrdata         (ahb_hrdata),
    .start_request      (start_request),
    .request_build      (request_build),
    .request_walk       (request_walk),
    .request_order      (request_order),
    .request_opbase     (request_opbase),
    .start_waiting      (start_waiting),
    .core_in_reset      (core_in_reset),
    .status_update      (status_update),
    .status_busy        (status_busy),
    .status_done        (status_done),
    .status_list_valid  (status_list_valid),
    .status_err_order   (status_err_order),
    .status_err_overflow(status_err_overflow),
    .status_err_no_list (status_err_no_list),
    .status_blocks      (status_blocks),
    .status_err_return  (status_err_return)
  );

  logic                  start_pending;
  logic                  start_take;
  logic                  cfg_build;
  logic                  cfg_walk;
  logic                  cfg_order;
  logic [ADDR_WIDTH-1:0] cfg_opbase;
  logic                  core_busy;
  logic                  core_done;
  logic                  list_valid;
  logic                  err_order;
  logic                  err_overflow;
  logic                  err_no_list;
  logic [COUNT_WIDTH-1:0] blocks;
  logic                   err_return;

  cdc_bridge u_cdc_bridge (
    .fabric_clk         (fabric_clk),
    .start_request      (start_request),
    .request_build      (request_build),
    .request_walk       (request_walk),
    .request_order      (request_order),
    .request_opbase     (request_opbase),
    .start_waiting      (start_waiting),
    .core_in_reset      (core_in_reset),
    .status_update      (status_update),
    .status_busy        (status_busy),
    .status_done        (status_done),
    .status_list_valid  (status_list_valid),
    .status_err_order   (status_err_order),
    .status_err_overflow(status_err_overflow),
    .status_err_no_list (status_err_no_list),
    .status_blocks      (status_blocks),
    .status_err_return  (status_err_return),
    .core_clk           (core_clk),
    .core_rst_n         (core_reset_n),
    .start_pending      (start_pending),
    .start_take         (start_take),
    .cfg_build          (cfg_build),
    .cfg_walk           (cfg_walk),
    .cfg_order          (cfg_order),
    .cfg_opbase         (cfg_opbase),
    .core_busy          (core_busy),
    .core_done          (core_done),
    .core_list_valid    (list_valid),
    .core_err_order     (err_order),
    .core_err_overflow  (err_overflow),
    .core_err_no_list   (err_no_list),
    .core_blocks        (blocks),
    .core_err_return    (err_return)
  );

  // Job sequencing
  logic intake_start;
  logic intake_done;
  logic build_start;
  logic build_done;
  logic walk_start;
  logic walk_done;

  job_ctrl u_job_ctrl (
    .core_clk     (core_clk),
    .rst_n        (core_reset_n),
    .start_pending(start_pending),
    .start_take   (start_take),
    .cfg_build    (cfg_build),
    .cfg_walk     (cfg_walk),
    .intake_start (intake_start),
    .intake_done  (intake_done),
    .build_start  (build_start),
    .build_done   (build_done),
    .walk_start   (walk_start),
    .walk_done    (walk_done),
    .blocks       (blocks),
    .busy         (core_busy),
    .done         (core_done),
    .list_valid   (list_valid),
    .err_no_list  (err_no_list)
  );

  // List build
  logic [EXPERTS*COUNT_WIDTH-1:0] counts;
  logic                           update_valid;
  logic [EXPERT_WIDTH-1:0]        update_index;
  logic [COUNT_WIDTH-1:0]         update_value;
  logic                           intake_write;
  logic [INDEX_WIDTH-1:0]         intake_address;
  logic [31:0]                    intake_data;

  asg_intake u_asg_intake (
    .core_clk     (core_clk),
    .rst_n        (core_reset_n),
    .intake_start (intake_start),
    .intake_done  (intake_done),
    .asg_valid    (asg_valid),
    .asg_data     (asg_data),
    .asg_ready    (asg_ready),
    .kept_count   (blocks),
    .err_order    (err_order),
    .err_overflow (err_overflow),
    .counts       (counts),
    .update_valid (update_valid),
    .update_index (update_index),
    .update_value (update_value),
    .write_valid  (intake_write),
    .write_address(intake_address),
    .write_data   (intake_data)
  );

  logic                   walker_desc_read;
  logic                   walker_trans_read;
  logic [INDEX_WIDTH-1:0] walker_address;
  logic                   desc_enable;
  logic                   desc_write;
  logic [INDEX_WIDTH-1:0] desc_address;
  logic [31:0]            desc_write_data;
  logic [31:0]            desc_read_data;
  logic                   trans_enable;
  logic                   trans_write;
  logic [INDEX_WIDTH-1:0] trans_address;
  logic [31:0]            trans_write_data;
  logic [31:0]            trans_read_data;

  csr_builder u_csr_builder (
    .core_clk         (core_clk),
    .rst_n            (core_reset_n),
    .build_start      (build_start),
    .build_done       (build_done),
    .blocks           (blocks),
    .counts           (counts),
    .update_valid     (update_valid),
    .update_index     (update_index),
    .update_value     (update_value),
    .intake_write     (intake_write),
    .intake_address   (intake_address),
    .intake_data      (intake_data),
    .walker_desc_read (walker_desc_read),
    .walker_trans_read(walker_trans_read),
    .walker_address   (walker_address),
    .desc_enable      (desc_enable),
    .desc_write       (desc_write),
    .desc_address     (desc_address),
    .desc_write_data  (desc_write_data),
    .trans_enable     (trans_enable),
    .trans_write      (trans_write),
    .trans_address    (trans_address),
    .trans_write_data (trans_write_data),
    .trans_read_data  (trans_read_data)
  );

  // List memories
  sram_256x32 u_desc_sram (
    .clk       (core_clk),
    .enable    (desc_enable),
    .write     (desc_write),
    .address   (desc_address),
    .write_data(desc_write_data),
    .read_data (desc_read_data)
  );

  sram_256x32 u_trans_sram (
    .clk       (core_clk),
    .enable    (trans_enable),
    .write     (trans_write),
    .address   (trans_address),
    .write_data(trans_write_data),
    .read_data (trans_read_data)
  );

  // Walk and operand fetch
  logic                         request_valid;
  logic [ADDR_WIDTH-1:0]        request_addr;
  logic                         request_ready;
  logic [OUTSTANDING_WIDTH-1:0] pending;
  logic                         loaded_valid;
  logic                         loaded_bank;
  logic [1:0]                   bank_ready;
  logic                         entry_valid;
  logic                         entry_bank;
  logic                         entry_last;
  logic [BEAT_WIDTH-1:0]        entry_data;

  block_walker u_block_walker (
    .core_clk       (core_clk),
    .rst_n          (core_reset_n),
    .walk_start     (walk_start),
    .order          (cfg_order),
    .opbase         (cfg_opbase),
    .blocks         (blocks),
    .walk_done      (walk_done),
    .desc_read      (walker_desc_read),
    .trans_read     (walker_trans_read),
    .read_address   (walker_address),
    .desc_read_data (desc_read_data),
    .trans_read_data(trans_read_data),
    .request_valid  (request_valid),
    .request_addr   (request_addr),
    .request_ready  (request_ready),
    .pending        (pending),
    .loaded_valid   (loaded_valid),
    .loaded_bank    (loaded_bank),
    .entry_valid    (entry_valid),
    .entry_last     (entry_last),
    .entry_bank     (entry_bank),
    .bank_ready     (bank_ready)
  );

  logic                    return_valid;
  logic [COLUMN_WIDTH-1:0] return_column;
  logic                    return_bank;
  logic [BEAT_WIDTH-1:0]   return_data;

  operand_port u_operand_port (
    .core_clk     (core_clk),
    .rst_n        (core_reset_n),
    .walk_start   (walk_start),
    .start_take   (start_take),
    .request_valid(request_valid),
    .request_addr (request_addr),
    .request_ready(request_ready),
    .pending      (pending),
    .op_req_valid (op_req_valid),
    .op_req_addr  (op_req_addr),
    .op_req_ready (op_req_ready),
    .op_rsp_valid (op_rsp_valid),
    .op_rsp_data  (op_rsp_data),
    .return_valid (return_valid),
    .return_column(return_column),
    .return_bank  (return_bank),
    .return_data  (return_data),
    .err_return   (err_return)
  );

  logic [TILE_ROWS*SLICE_WIDTH-1:0] wt_data;
  logic [TILE_ROWS*ARRAY_COLS-1:0]  wt_we;
  logic [TILE_ROWS-1:0]             wt_bank;

  weight_distributor u_weight_distributor (
    .core_clk     (core_clk),
    .rst_n        (core_reset_n),
    .return_valid (return_valid),
    .return_column(return_column),
    .return_bank  (return_bank),
    .return_data  (return_data),
    .entry_valid  (entry_valid),
    .entry_bank   (entry_bank),
    .wt_data      (wt_data),
    .wt_we        (wt_we),
    .wt_bank      (wt_bank),
    .loaded_valid (loaded_valid),
    .loaded_bank  (loaded_bank)
  );

  // Return-to-pin depth check
  // Kept returns are counted at the op_rsp pins, so that a register added
  // anywhere on the way counts, the operand port included. A return kept in
  // cycle t must write at the pins of tile rows 0 and 3 by t + WEIGHT_PIN_LIMIT.
  logic                         rsp_kept;
  logic [OUTSTANDING_WIDTH-1:0] rsp_owed_q;
  logic [WEIGHT_PIN_LIMIT-2:0]  kept_recent_q;
  logic [5:0]                   unwritten_q [2];
  logic [1:0]                   outer_row_write;

  assign rsp_kept = op_rsp_valid && (rsp_owed_q != 0);
  assign outer_row_write[0] = (wt_we[0 +: ARRAY_COLS] != '0);
  assign outer_row_write[1] = (wt_we[ARRAY_COLS*(TILE_ROWS-1) +: ARRAY_COLS] != '0);

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      rsp_owed_q <= '0;
      kept_recent_q <= '0;
      unwritten_q[0] <= '0;
      unwritten_q[1] <= '0;
    end else begin
      rsp_owed_q <= rsp_owed_q + OUTSTANDING_WIDTH'(op_req_valid && op_req_ready) - OUTSTANDING_WIDTH'(rsp_kept);
      kept_recent_q <= (WEIGHT_PIN_LIMIT-1)'({kept_recent_q, rsp_kept});
      for (int k = 0; k < 2; k++) begin
        unwritten_q[k] <= unwritten_q[k] + 6'(rsp_kept) - 6'(outer_row_write[k]);
      end
    end
  end

  // Every return still unwritten after this cycle's write must have been kept
  // in the last WEIGHT_PIN_LIMIT - 1 cycles.
  weight_depth_top: assert property (@(posedge core_clk) disable iff (!core_reset_n)
    unwritten_q[0] - 6'(outer_row_write[0]) <= 6'($countones(kept_recent_q)));
  weight_depth_bottom: assert property (@(posedge core_clk) disable iff (!core_reset_n)
    unwritten_q[1] - 6'(outer_row_write[1]) <= 6'($countones(kept_recent_q)));

  // Activations in and out
  act_ingress u_act_ingress (
    .core_clk      (core_clk),
    .rst_n         (core_reset_n),
    .walk_start    (walk_start),
    .bank_ready    (bank_ready),
    .west_act_valid(west_act_valid),
    .west_act_last (west_act_last),
    .west_act_data (west_act_data),
    .west_act_ready(west_act_ready),
    .east_act_valid(east_act_valid),
    .east_act_last (east_act_last),
    .east_act_data (east_act_data),
    .east_act_ready(east_act_ready),
    .entry_valid   (entry_valid),
    .entry_bank    (entry_bank),
    .entry_last    (entry_last),
    .entry_data    (entry_data)
  );

  logic [ARRAY_ROWS-1:0] row_valid;
  logic [ARRAY_ROWS-1:0] row_bank;
  logic [BEAT_WIDTH-1:0] row_data;

  act_skew u_act_skew (
    .core_clk   (core_clk),
    .rst_n      (core_reset_n),
    .entry_valid(entry_valid),
    .entry_bank (entry_bank),
    .entry_data (entry_data),
    .row_valid  (row_valid),
    .row_bank   (row_bank),
    .row_data   (row_data)
  );

  // Tile array
  // Tile (i, j) is in tile row i from the north and tile column j from the west.
  logic [TILE_SUM_WIDTH-1:0] tile_psum [TILE_ROWS][TILE_COLS];
  logic [1:0]                tile_act_valid [TILE_ROWS][TILE_COLS-1];
  logic [1:0]                tile_act_bank [TILE_ROWS][TILE_COLS-1];
  logic [SLICE_WIDTH-1:0]    tile_act_data [TILE_ROWS][TILE_COLS-1];
  logic [1:0]                tile_scan [TILE_ROWS-1][TILE_COLS];

  gemm_tile u_tile_0_0 (
    .core_clk     (core_clk),
    .tile_rst     (tile_rst_q[0][0]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[1:0]),
    .scan_out     (tile_scan[0][0]),
    .psum_in      ('0),
    .psum_out     (tile_psum[0][0]),
    .wt_data      (wt_data[SLICE_WIDTH*0 +: SLICE_WIDTH]),
    .wt_we        (wt_we[ARRAY_COLS*0 + PE_COLS*0 +: PE_COLS]),
    .wt_bank      (wt_bank[0]),
    .act_in_valid (row_valid[2*0 +: 2]),
    .act_in_bank  (row_bank[2*0 +: 2]),
    .act_in_data  (row_data[SLICE_WIDTH*0 +: SLICE_WIDTH]),
    .act_out_valid(tile_act_valid[0][0]),
    .act_out_bank (tile_act_bank[0][0]),
    .act_out_data (tile_act_data[0][0])
  );

  gemm_tile u_tile_0_1 (
    .core_clk     (core_clk),
    .tile_rst     (tile_rst_q[0][1]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[3:2]),
    .scan_out     (tile_scan[0][1]),
    .psum_in      ('0),
    .psum_out     (tile_psum[0][1]),
    .wt_data      (wt_data[SLICE_WIDTH*0 +: SLICE_WIDTH]),
    .wt_we        (wt_we[ARRAY_COLS*0 + PE_COLS*1 +: PE_COLS]),
    .wt_bank      (wt_bank[0]),
    .act_in_valid (tile_act_valid[0][0]),
    .act_in_bank  (tile_act_bank[0][0]),
    .act_in_data  (tile_act_data[0][0]),
    .act_out_valid(tile_act_valid[0][1]),
    .act_out_bank (tile_act_bank[0][1]),
    .act_out_data (tile_act_data[0][1])
  );

  gemm_tile u_tile_0_2 (
    .core_clk     (core_clk),
    .tile_rst     (tile_rst_q[0][2]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[5:4]),
    .scan_out     (tile_scan[0][2]),
    .psum_in      ('0),
    .psum_out     (tile_psum[0][2]),
    .wt_data      (wt_data[SLICE_WIDTH*0 +: SLICE_WIDTH]),
    .wt_we        (wt_we[ARRAY_COLS*0 + PE_COLS*2 +: PE_COLS]),
    .wt_bank      (wt_bank[0]),
    .act_in_valid (tile_act_valid[0][1]),
    .act_in_bank  (tile_act_bank[0][1]),
    .act_in_data  (tile_act_data[0][1]),
    .act_out_valid(tile_act_valid[0][2]),
    .act_out_bank (tile_act_bank[0][2]),
    .act_out_data (tile_act_data[0][2])
  );

  gemm_tile u_tile_0_3 (
    .core_clk     (core_clk),
    .tile_rst     (tile_rst_q[0][3]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[7:6]),
    .scan_out     (tile_scan[0][3]),
    .psum_in      ('0),
    .psum_out     (tile_psum[0][3]),
    .wt_data      (wt_data[SLICE_WIDTH*0 +: SLICE_WIDTH]),
    .wt_we        (wt_we[ARRAY_COLS*0 + PE_COLS*3 +: PE_COLS]),
    .wt_bank      (wt_bank[0]),
    .act_in_valid (tile_act_valid[0][2]),
    .act_in_bank  (tile_act_bank[0][2]),
    .act_in_data  (tile_act_data[0][2]),
    .act_out_valid(),
    .act_out_bank (),
    .act_out_data ()
  );

  gemm_tile u_tile_1_0 (
    .core_clk     (core_clk),
    .tile_rst     (tile_rst_q[1][0]),
    .scan_en      (scan_en),
    .scan_in      (tile_scan[0][0]),
    .scan_out     (tile_scan[1][0]),
    .psum_in      (tile_psum[0][0]),
    .psum_out     (tile_psum[1][0]),
    .wt_data      (wt_data[SLICE_WIDTH*1 +: SLICE_WIDTH]),
    .wt_we        (wt_we[ARRAY_COLS*1 + PE_COLS*0 +: PE_COLS]),
    .wt_bank      (wt_bank[1]),
    .act_in_valid (row_valid[2*1 +: 2]),
    .act_in_bank  (row_bank[2*1 +: 2]),
    .act_in_data  (row_data[SLICE_WIDTH*1 +: SLICE_WIDTH]),
    .act_out_valid(tile_act_valid[1][0]),
    .act_out_bank (tile_act_bank[1][0]),
    .act_out_data (tile_act_data[1][0])
  );

  gemm_tile u_tile_1_1 (
    .core_clk     (core_clk),
    .tile_rst     (tile_rst_q[1][1]),
    .scan_en      (scan_en),
    .scan_in      (tile_scan[0][1]),
    .scan_out     (tile_scan[1][1]),
    .psum_in      (tile_psum[0][1]),
    .psum_out     (tile_psum[1][1]),
    .wt_data      (wt_data[SLICE_WIDTH*1 +: SLICE_WIDTH]),
    .wt_we        (wt_we[ARRAY_COLS*1 + PE_COLS*1 +: PE_COLS]),
    .wt_bank      (wt_bank[1]),
    .act_in_valid (tile_act_valid[1][0]),
    .act_in_bank  (tile_act_bank[1][0]),
    .act_in_data  (tile_act_data[1][0]),
    .act_out_valid(tile_act_valid[1][1]),
    .act_out_bank (tile_act_bank[1][1]),
    .act_out_data (tile_act_data[1][1])
  );

  gemm_tile u_tile_1_2 (
    .core_clk     (core_clk),
    .tile_rst     (tile_rst_q[1][2]),
    .scan_en      (scan_en),
    .scan_in      (tile_scan[0][2]),
    .scan_out     (tile_scan[1][2]),
    .psum_in      (tile_psum[0][2]),
    .psum_out     (tile_psum[1][2]),
    .wt_data      (wt_data[SLICE_WIDTH*1 +: SLICE_WIDTH]),
    .wt_we        (wt_we[ARRAY_COLS*1 + PE_COLS*2 +: PE_COLS]),
    .wt_bank      (wt_bank[1]),
    .act_in_valid (tile_act_valid[1][1]),
    .act_in_bank  (tile_act_bank[1][1]),
    .act_in_data  (tile_act_data[1][1]),
    .act_out_valid(tile_act_valid[1][2]),
    .act_out_bank (tile_act_bank[1][2]),
    .act_out_data (tile_act_data[1][2])
  );

  gemm_tile u_tile_1_3 (
    .core_clk     (core_clk),
    .tile_rst     (tile_rst_q[1][3]),
    .scan_en      (scan_en),
    .scan_in      (tile_scan[0][3]),
    .scan_out     (tile_scan[1][3]),
    .psum_in      (tile_psum[0][3]),
    .psum_out     (tile_psum[1][3]),
    .wt_data      (wt_data[SLICE_WIDTH*1 +: SLICE_WIDTH]),
    .wt_we        (wt_we[ARRAY_COLS*1 + PE_COLS*3 +: PE_COLS]),
    .wt_bank      (wt_bank[1]),
    .act_in_valid (tile_act_valid[1][2]),
    .act_in_bank  (tile_act_bank[1][2]),
    .act_in_data  (tile_act_data[1][2]),
    .act_out_valid(),
    .act_out_bank (),
    .act_out_data ()
  );

  gemm_tile u_tile_2_0 (
    .core_clk     (core_clk),
    .tile_rst     (tile_rst_q[2][0]),
    .scan_en      (scan_en),
    .scan_in      (tile_scan[1][0]),
    .scan_out     (tile_scan[2][0]),
    .psum_in      (tile_psum[1][0]),
    .psum_out     (tile_psum[2][0]),
    .wt_data      (wt_data[SLICE_WIDTH*2 +: SLICE_WIDTH]),
    .wt_we        (wt_we[ARRAY_COLS*2 + PE_COLS*0 +: PE_COLS]),
    .wt_bank      (wt_bank[2]),
    .act_in_valid (row_valid[2*2 +: 2]),
    .act_in_bank  (row_bank[2*2 +: 2]),
    .act_in_data  (row_data[SLICE_WIDTH*2 +: SLICE_WIDTH]),
    .act_out_valid(tile_act_valid[2][0]),
    .act_out_bank (tile_act_bank[2][0]),
    .act_out_data (tile_act_data[2][0])
  );

  gemm_tile u_tile_2_1 (
    .core_clk     (core_clk),
    .tile_rst     (tile_rst_q[2][1]),
    .scan_en      (scan_en),
    .scan_in      (tile_scan[1][1]),
    .scan_out     (tile_scan[2][1]),
    .psum_in      (tile_psum[1][1]),
    .psum_out     (tile_psum[2][1]),
    .wt_data      (wt_data[SLICE_WIDTH*2 +: SLICE_WIDTH]),
    .wt_we        (wt_we[ARRAY_COLS*2 + PE_COLS*1 +: PE_COLS]),
    .wt_bank      (wt_bank[2]),
    .act_in_valid (tile_act_valid[2][0]),
    .act_in_bank  (tile_act_bank[2][0]),
    .act_in_data  (tile_act_data[2][0]),
    .act_out_valid(tile_act_valid[2][1]),
    .act_out_bank (tile_act_bank[2][1]),
    .act_out_data (tile_act_data[2][1])
  );

  gemm_tile u_tile_2_2 (
    .core_clk     (core_clk),
    .tile_rst     (tile_rst_q[2][2]),
    .scan_en      (scan_en),
    .scan_in      (tile_scan[1][2]),
    .scan_out     (tile_scan[2][2]),
    .psum_in      (tile_psum[1][2]),
    .psum_out     (tile_psum[2][2]),
    .wt_data      (wt_data[SLICE_WIDTH*2 +: SLICE_WIDTH]),
    .wt_we        (wt_we[ARRAY_COLS*2 + PE_COLS*2 +: PE_COLS]),
    .wt_bank      (wt_bank[2]),
    .act_in_valid (tile_act_valid[2][1]),
    .act_in_bank  (tile_act_bank[2][1]),
    .act_in_data  (tile_act_data[2][1]),
    .act_out_valid(tile_act_valid[2][2]),
    .act_out_bank (tile_act_bank[2][2]),
    .act_out_data (tile_act_data[2][2])
  );

  gemm_tile u_tile_2_3 (
    .core_clk     (core_clk),
    .tile_rst     (tile_rst_q[2][3]),
    .scan_en      (scan_en),
    .scan_in      (tile_scan[1][3]),
    .scan_out     (tile_scan[2][3]),
    .psum_in      (tile_psum[1][3]),
    .psum_out     (tile_psum[2][3]),
    .wt_data      (wt_data[SLICE_WIDTH*2 +: SLICE_WIDTH]),
    .wt_we        (wt_we[ARRAY_COLS*2 + PE_COLS*3 +: PE_COLS]),
    .wt_bank      (wt_bank[2]),
    .act_in_valid (tile_act_valid[2][2]),
    .act_in_bank  (tile_act_bank[2][2]),
    .act_in_data  (tile_act_data[2][2]),
    .act_out_valid(),
    .act_out_bank (),
    .act_out_data ()
  );

  gemm_tile u_tile_3_0 (
    .core_clk     (core_clk),
    .tile_rst     (tile_rst_q[3][0]),
    .scan_en      (scan_en),
    .scan_in      (tile_scan[2][0]),
    .scan_out     (scan_out[1:0]),
    .psum_in      (tile_psum[2][0]),
    .psum_out     (tile_psum[3][0]),
    .wt_data      (wt_data[SLICE_WIDTH*3 +: SLICE_WIDTH]),
    .wt_we        (wt_we[ARRAY_COLS*3 + PE_COLS*0 +: PE_COLS]),
    .wt_bank      (wt_bank[3]),
    .act_in_valid (row_valid[2*3 +: 2]),
    .act_in_bank  (row_bank[2*3 +: 2]),
    .act_in_data  (row_data[SLICE_WIDTH*3 +: SLICE_WIDTH]),
    .act_out_valid(tile_act_valid[3][0]),
    .act_out_bank (tile_act_bank[3][0]),
    .act_out_data (tile_act_data[3][0])
  );

  gemm_tile u_tile_3_1 (
    .core_clk     (core_clk),
    .tile_rst     (tile_rst_q[3][1]),
    .scan_en      (scan_en),
    .scan_in      (tile_scan[2][1]),
    .scan_out     (scan_out[3:2]),
    .psum_in      (tile_psum[2][1]),
    .psum_out     (tile_psum[3][1]),
    .wt_data      (wt_data[SLICE_WIDTH*3 +: SLICE_WIDTH]),
    .wt_we        (wt_we[ARRAY_COLS*3 + PE_COLS*1 +: PE_COLS]),
    .wt_bank      (wt_bank[3]),
    .act_in_valid (tile_act_valid[3][0]),
    .act_in_bank  (tile_act_bank[3][0]),
    .act_in_data  (tile_act_data[3][0]),
    .act_out_valid(tile_act_valid[3][1]),
    .act_out_bank (tile_act_bank[3][1]),
    .act_out_data (tile_act_data[3][1])
  );

  gemm_tile u_tile_3_2 (
    .core_clk     (core_clk),
    .tile_rst     (tile_rst_q[3][2]),
    .scan_en      (scan_en),
    .scan_in      (tile_scan[2][2]),
    .scan_out     (scan_out[5:4]),
    .psum_in      (tile_psum[2][2]),
    .psum_out     (tile_psum[3][2]),
    .wt_data      (wt_data[SLICE_WIDTH*3 +: SLICE_WIDTH]),
    .wt_we        (wt_we[ARRAY_COLS*3 + PE_COLS*2 +: PE_COLS]),
    .wt_bank      (wt_bank[3]),
    .act_in_valid (tile_act_valid[3][1]),
    .act_in_bank  (tile_act_bank[3][1]),
    .act_in_data  (tile_act_data[3][1]),
    .act_out_valid(tile_act_valid[3][2]),
    .act_out_bank (tile_act_bank[3][2]),
    .act_out_data (tile_act_data[3][2])
  );

  gemm_tile u_tile_3_3 (
    .core_clk     (core_clk),
    .tile_rst     (tile_rst_q[3][3]),
    .scan_en      (scan_en),
    .scan_in      (tile_scan[2][3]),
    .scan_out     (scan_out[7:6]),
    .psum_in      (tile_psum[2][3]),
    .psum_out     (tile_psum[3][3]),
    .wt_data      (wt_data[SLICE_WIDTH*3 +: SLICE_WIDTH]),
    .wt_we        (wt_we[ARRAY_COLS*3 + PE_COLS*3 +: PE_COLS]),
    .wt_bank      (wt_bank[3]),
    .act_in_valid (tile_act_valid[3][2]),
    .act_in_bank  (tile_act_bank[3][2]),
    .act_in_data  (tile_act_data[3][2]),
    .act_out_valid(),
    .act_out_bank (),
    .act_out_data ()
  );

  // South port
  logic [SOUTH_WIDTH-1:0] array_sum;

  for (genvar j = 0; j < TILE_COLS; j++) begin : g_array_sum
    assign array_sum[TILE_SUM_WIDTH*j +: TILE_SUM_WIDTH] = tile_psum[TILE_ROWS-1][j];
  end

  psum_egress u_psum_egress (
    .core_clk        (core_clk),
    .rst_n           (core_reset_n),
    .entry_valid     (entry_valid),
    .entry_last      (entry_last),
    .array_sum       (array_sum),
    .south_psum_valid(south_psum_valid),
    .south_psum_last (south_psum_last),
    .south_psum_data (south_psum_data)
  );

  // The fabric chain gets its flops when the flow stitches the chains
  assign scan_out[8] = 1'b0;

endmodule
