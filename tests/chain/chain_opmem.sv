// Operand memory of one engine, with in-order returns after a random latency
`timescale 1ns/1ps

module chain_opmem
  import chain_case_pkg::*;
(
  input  logic         core_clk,
  input  logic         tick,
  input  logic         rst_n,
  input  logic         op_req_valid,
  input  logic [39:0]  op_req_addr,
  output logic         op_req_ready,
  output logic         op_rsp_valid,
  output logic [127:0] op_rsp_data
);

  int latency_min = 8;
  int latency_max = 40;
  int ready_percent = 100;
  string name = "memory";

  // Address checks of the current walk
  bit armed = 0;
  int order = OrderRow;
  int requests = 0;
  int cycle = 0;
  int last_due = 0;

  logic [127:0] return_data [$];
  int           return_due  [$];

  function automatic void arm(int walk_order);
    armed = 1;
    order = walk_order;
    requests = 0;
  endfunction

  function automatic void disarm();
    armed = 0;
  endfunction

  initial begin
    op_req_ready = 1'b0;
    op_rsp_valid = 1'b0;
    op_rsp_data = '0;
  end

  // Requests are taken just before the edge
  always @(posedge tick) begin
    cycle++;
    if (rst_n && op_req_valid === 1'b1 && op_req_ready) begin
      if (armed && op_req_addr !== request_address(order, requests))
        fail($sformatf("%s: request %0d at %h, expected %h", name, requests, op_req_addr,
                       request_address(order, requests)));
      requests++;
      last_due = $urandom_range(latency_min, latency_max) + cycle;
      if (return_due.size() != 0 && last_due <= return_due[$]) last_due = return_due[$] + 1;
      return_data.push_back(operand(op_req_addr));
      return_due.push_back(last_due);
    end
    if (!rst_n && op_req_valid !== 1'b0) fail($sformatf("%s: op_req_valid %b in core reset", name, op_req_valid));
  end

  // The memory is not reset with the engine and answers into a core reset
  always @(negedge core_clk) begin
    op_req_ready <= $urandom_range(0, 99) < ready_percent;
    if (return_due.size() != 0 && return_due[0] <= cycle) begin
      op_rsp_valid <= 1'b1;
      op_rsp_data <= return_data.pop_front();
      void'(return_due.pop_front());
    end else begin
      op_rsp_valid <= 1'b0;
      op_rsp_data <= {4{$urandom}};
    end
  end

endmodule
