// Crossings between the fabric and core domains.
// A start is a toggle from the fabric, with its configuration held until the
// core answers with a toggle of its own. Status comes back as a snapshot: the
// fabric toggles a request, the core holds its status word and acknowledges,
// and the fabric captures the held word. A core reset clears both ends.
module cdc_bridge
  import gemm_pkg::*;
  import engine_pkg::*;
(
  // Fabric domain
  input  logic                   fabric_clk,
  input  logic                   start_request,
  input  logic                   request_build,
  input  logic                   request_walk,
  input  logic                   request_order,
  input  logic [ADDR_WIDTH-1:0]  request_opbase,
  output logic                   start_waiting,
  output logic                   core_in_reset,
  output logic                   status_update,
  output logic                   status_busy,
  output logic                   status_done,
  output logic                   status_list_valid,
  output logic                   status_err_order,
  output logic                   status_err_overflow,
  output logic                   status_err_no_list,
  output logic [COUNT_WIDTH-1:0] status_blocks,
  output logic                   status_err_return,

  // Core domain
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  output logic                   start_pending,
  input  logic                   start_take,
  output logic                   cfg_build,
  output logic                   cfg_walk,
  output logic                   cfg_order,
  output logic [ADDR_WIDTH-1:0]  cfg_opbase,
  input  logic                   core_busy,
  input  logic                   core_done,
  input  logic                   core_list_valid,
  input  logic                   core_err_order,
  input  logic                   core_err_overflow,
  input  logic                   core_err_no_list,
  input  logic [COUNT_WIDTH-1:0] core_blocks,
  input  logic                   core_err_return
);

  localparam int STATUS_WIDTH = COUNT_WIDTH + 8;

  // Fabric-side handshake registers
  logic                    start_request_q;
  logic                    snapshot_request_q;
  logic                    held_build_q;
  logic                    held_walk_q;
  logic                    held_order_q;
  logic [ADDR_WIDTH-1:0]   held_opbase_q;
  logic [STATUS_WIDTH-1:0] snapshot_q;
  logic                    snapshot_fresh_q;

  // Core-side handshake registers
  logic                    start_ack_q;
  logic                    snapshot_ack_q;
  logic [STATUS_WIDTH-1:0] status_hold_q;

  // Synchronizers into the fabric domain
  logic core_rst_n_fabric;
  logic start_ack_fabric;
  logic snapshot_ack_fabric;

  sync_2ff #(.WIDTH(1)) u_core_reset_sync (
    .clk     (fabric_clk),
    .data_in (core_rst_n),
    .data_out(core_rst_n_fabric)
  );

  sync_2ff #(.WIDTH(2)) u_ack_sync (
    .clk     (fabric_clk),
    .data_in ({start_ack_q, snapshot_ack_q}),
    .data_out({start_ack_fabric, snapshot_ack_fabric})
  );

  // Synchronizer into the core domain
  logic start_request_core;
  logic snapshot_request_core;

  sync_2ff #(.WIDTH(2)) u_request_sync (
    .clk     (core_clk),
    .data_in ({start_request_q, snapshot_request_q}),
    .data_out({start_request_core, snapshot_request_core})
  );

  // Fabric side
  logic snapshot_ready;

  assign core_in_reset = !core_rst_n_fabric;
  assign snapshot_ready = (snapshot_ack_fabric == snapshot_request_q);

  always_ff @(posedge fabric_clk) begin
    if (core_in_reset) begin
      start_request_q <= 1'b0;
      held_build_q <= 1'b0;
      held_walk_q <= 1'b0;
      held_order_q <= 1'b0;
      held_opbase_q <= '0;
    end else if (start_request) begin
      start_request_q <= !start_request_q;
      held_build_q <= request_build;
      held_walk_q <= request_walk;
      held_order_q <= request_order;
      held_opbase_q <= request_opbase;
    end
  end

  // The held word is stable from the acknowledge until the next request,
  // and the fabric captures it in the same cycle as it requests again.
  always_ff @(posedge fabric_clk) begin
    if (core_in_reset) begin
      snapshot_request_q <= 1'b0;
      snapshot_fresh_q <= 1'b0;
      snapshot_q <= '0;
    end else begin
      snapshot_fresh_q <= snapshot_ready;
      if (snapshot_ready) begin
        snapshot_request_q <= !snapshot_request_q;
        snapshot_q <= status_hold_q;
      end
    end
  end

  // Snapshot age
  // Two starts within one snapshot round trip would bring the one-bit start
  // toggle back to an old value, so a word requested before a start is never
  // applied. The slave already keeps starts that far apart, after a fabric
  // reset too, so this is a second guard.
  logic start_since_request_q;
  logic snapshot_stale_q;

  always_ff @(posedge fabric_clk) begin
    if (core_in_reset) begin
      start_since_request_q <= 1'b0;
      snapshot_stale_q <= 1'b0;
    end else if (snapshot_ready) begin
      start_since_request_q <= start_request;
      snapshot_stale_q <= start_since_request_q || start_request;
    end else if (start_request) begin
      start_since_request_q <= 1'b1;
    end
  end

  assign start_waiting = (start_request_q != start_ack_fabric) && !core_in_reset;

  // Only a snapshot taken after the core took the latest start applies
  assign status_update = snapshot_fresh_q && !snapshot_stale_q && (snapshot_q[0] == start_request_q) && !core_in_reset;
  assign status_busy = snapshot_q[1];
  assign status_done = snapshot_q[2];
  assign status_list_valid = snapshot_q[3];
  assign status_err_order = snapshot_q[4];
  assign status_err_overflow = snapshot_q[5];
  assign status_err_no_list = snapshot_q[6];
  assign status_blocks = snapshot_q[7 +: COUNT_WIDTH];
  assign status_err_return = snapshot_q[7 + COUNT_WIDTH];

  // Core side
  assign start_pending = (start_request_core != start_ack_q);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      start_ack_q <= 1'b0;
    end else if (start_take) begin
      start_ack_q <= !start_ack_q;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      cfg_build <= 1'b0;
      cfg_walk <= 1'b0;
      cfg_order <= 1'b0;
      cfg_opbase <= '0;
    end else if (start_take) begin
      cfg_build <= held_build_q;
      cfg_walk <= held_walk_q;
      cfg_order <= held_order_q;
      cfg_opbase <= held_opbase_q;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      snapshot_ack_q <= 1'b0;
      status_hold_q <= '0;
    end else if (snapshot_request_core != snapshot_ack_q) begin
      snapshot_ack_q <= !snapshot_ack_q;
      status_hold_q <= {core_err_return, core_blocks, core_err_no_list, core_err_overflow,
                        core_err_order, core_list_valid, core_done, core_busy, start_ack_q};
    end
  end

endmodule
