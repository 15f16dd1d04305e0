// South checker of one engine against the model's beats of its walk
`timescale 1ns/1ps

module chain_south
  import chain_case_pkg::*;
(
  input  logic                 tick,
  input  logic                 rst_n,
  input  logic                 south_psum_valid,
  input  logic                 south_psum_last,
  input  logic [SouthBits-1:0] south_psum_data
);

  string name = "south";

  // A strict walk fails on a mismatch, a loose one only counts it
  bit armed = 0;
  bit strict = 1;
  int order = OrderRow;
  int received = 0;
  int mismatches = 0;
  int first_mismatch = -1;

  // Every beat since the last clear, for comparing the two engines
  logic [SouthBits:0] history [$];

  function automatic void arm(int walk_order, bit fail_on_mismatch);
    armed = 1;
    strict = fail_on_mismatch;
    order = walk_order;
    received = 0;
    mismatches = 0;
    first_mismatch = -1;
  endfunction

  function automatic void disarm();
    armed = 0;
  endfunction

  function automatic bit complete();
    return received >= beats(order);
  endfunction

  always @(posedge tick) begin
    if (!rst_n && south_psum_valid !== 1'b0)
      fail($sformatf("%s: south_psum_valid %b in core reset", name, south_psum_valid));
    if (rst_n && south_psum_valid === 1'b1) begin
      history.push_back({south_psum_last, south_psum_data});
      if (!armed || (strict && received >= beats(order))) begin
        fail($sformatf("%s: south beat %0d outside a walk", name, received));
      end else if (received >= beats(order)) begin
        mismatches++;
      end else if ({south_psum_last, south_psum_data} !== south_beat(order, received)) begin
        mismatches++;
        if (first_mismatch < 0) first_mismatch = received;
        if (strict)
          fail($sformatf("%s: south beat %0d of the walk is %h, expected %h", name, received,
                         {south_psum_last, south_psum_data}, south_beat(order, received)));
      end
      received++;
    end
  end

endmodule
