// Operand memory with in-order returns, and the request checks
`timescale 1ns/1ps

module gemm_tb_opmem
  import gemm_tb_pkg::*;
(
  input  logic         core_clk,
  input  logic         tick,
  input  int           cycle,
  input  logic         rst_n,
  input  logic         checking,

  input  logic         op_req_valid,
  input  logic [39:0]  op_req_addr,
  output logic         op_req_ready,
  output logic         op_rsp_valid,
  output logic [127:0] op_rsp_data,

  input  int           latency_min,
  input  int           latency_max,
  input  int           ready_pct,
  input  int           walk_id,
  input  int           walk_order,
  input  int           walk_rotate,
  input  int           spurious,
  input  int           stray_from,
  input  int           stray_to,

  output int           strays,
  output int           requests,
  output int           first_request_cycle,
  output int           outstanding,
  output int           peak_outstanding
);

  typedef struct {
    int due;
    logic [127:0] data;
  } return_t;

  return_t pending [$];
  int last_due;
  int returned;
  int accepted;
  int seen_walk;
  int order;
  int rotate;
  int spurious_sent;
  logic held_valid;
  logic [39:0] held_addr;
  logic was_rst_n;
  logic real_return;

  initial begin
    op_req_ready = 0;
    op_rsp_valid = 0;
    op_rsp_data = '0;
    strays = 0;
    requests = 0;
    first_request_cycle = -1;
    outstanding = 0;
    peak_outstanding = 0;
    last_due = 0;
    returned = 0;
    accepted = 0;
    seen_walk = 0;
    order = 0;
    rotate = 0;
    spurious_sent = 0;
    held_valid = 0;
    held_addr = '0;
    was_rst_n = 0;
    real_return = 0;
  end

  // Request side
  always @(posedge tick) begin
    int latency;
    logic [39:0] expected;

    if (walk_id != seen_walk) begin
      seen_walk = walk_id;
      order = walk_order;
      rotate = walk_rotate;
      requests = 0;
      first_request_cycle = -1;
    end

    if (op_rsp_valid && real_return) returned++;

    if (checking) begin
      if ($isunknown(op_req_valid))
        fail("op_req_valid is unknown");
      if (!rst_n && op_req_valid)
        fail("op_req_valid is raised during core reset");
      if (rst_n && was_rst_n && held_valid && !(op_req_valid && op_req_addr === held_addr))
        fail($sformatf("op_req dropped or changed before its transfer (held %h)", held_addr));
    end

    if (op_req_valid && op_req_ready && rst_n) begin
      if (requests == 0) first_request_cycle = cycle;
      if (op_req_addr[3:0] != 0)
        fail($sformatf("unaligned operand request %h", op_req_addr));
      if (walk_id == 0 || requests >= Columns * cfg[CFG_BLOCKS])
        fail($sformatf("operand request %h outside a walk", op_req_addr));
      else begin
        expected = request_addr(order, requests);
        if (op_req_addr !== expected)
          fail($sformatf("operand request %0d is %h, expected %h", requests, op_req_addr, expected));
      end
      requests++;
      accepted++;

      latency = latency_min + $urandom_range(latency_max - latency_min);
      last_due = (cycle + latency > last_due) ? cycle + latency : last_due + 1;
      pending.push_back('{due: last_due, data: operand_at(op_req_addr, rotate)});
    end

    // Every return before a core reset ends must land inside it.
    if (rst_n && !was_rst_n && pending.size() != 0)
      fail($sformatf("bench: %0d operand returns still due at core reset release", pending.size()));
    if (rst_n && !was_rst_n) begin
      accepted = 0;
      returned = 0;
    end

    outstanding = accepted - returned;
    if (outstanding > peak_outstanding) peak_outstanding = outstanding;
    if (checking && outstanding > Columns)
      fail($sformatf("%0d operand requests outstanding", outstanding));

    held_valid = op_req_valid && !op_req_ready && rst_n;
    held_addr = op_req_addr;
    was_rst_n = rst_n;
  end

  // Return side, driven away from the clock edge
  always @(negedge core_clk) begin
    op_rsp_valid <= 0;
    op_rsp_data <= {8{16'hDEAD}};
    real_return <= 0;
    if (pending.size() != 0 && pending[0].due <= cycle) begin
      op_rsp_valid <= 1;
      real_return <= 1;
      op_rsp_data <= pending[0].data;
      void'(pending.pop_front());
    end
    else if (cycle >= stray_from && cycle <= stray_to) begin
      if (pending.size() != 0)
        fail($sformatf("bench: stray return planned at core edge %0d with %0d returns due", cycle, pending.size()));
      else begin
        strays++;
        op_rsp_valid <= 1;
        op_rsp_data <= {8{16'h7F80}};
      end
    end
    else if (spurious != spurious_sent && pending.size() == 0 && outstanding == 0) begin
      spurious_sent++;
      strays++;
      op_rsp_valid <= 1;
      op_rsp_data <= {8{16'h7F80}};
    end
    op_req_ready <= ($urandom_range(99) < ready_pct);
  end

endmodule
