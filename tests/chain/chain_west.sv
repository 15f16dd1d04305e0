// West source of the first engine, playing walk streams of the case
`timescale 1ns/1ps

module chain_west
  import chain_case_pkg::*;
(
  input  logic         core_clk,
  input  logic         tick,
  output logic         west_act_valid,
  output logic         west_act_last,
  output logic [127:0] west_act_data,
  input  logic         west_act_ready
);

  int bubble_percent = 0;

  // Queued walks and the position in the current one
  int orders [$];
  int index = 0;
  int sent = 0;
  bit taken = 0;

  function automatic void play(int order);
    orders.push_back(order);
  endfunction

  // A reset with the engines drops the rest of the stream
  function automatic void flush();
    orders.delete();
    index = 0;
    taken = 0;
    west_act_valid = 1'b0;
  endfunction

  function automatic int remaining();
    return orders.size() == 0 ? 0 : beats(orders[0]) - index;
  endfunction

  initial begin
    west_act_valid = 1'b0;
    west_act_last = 1'b0;
    west_act_data = '0;
  end

  always @(posedge tick) begin
    taken = west_act_valid && west_act_ready === 1'b1;
    if (taken) begin
      sent++;
      index++;
      if (index == beats(orders[0])) begin
        void'(orders.pop_front());
        index = 0;
      end
    end
  end

  // Valid and data hold until the transfer
  always @(negedge core_clk) begin
    if (!west_act_valid || taken) begin
      if (orders.size() != 0 && $urandom_range(0, 99) >= bubble_percent) begin
        {west_act_last, west_act_data} = west_beat(orders[0], index);
        west_act_valid = 1'b1;
      end else begin
        west_act_valid = 1'b0;
        west_act_last = 1'($urandom);
        west_act_data = {4{$urandom}};
      end
    end
    taken = 0;
  end

endmodule
