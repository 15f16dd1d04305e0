// Checks that every beat an engine takes on its west port leaves on its east port, unchanged and in order
`timescale 1ns/1ps

module chain_pass
  import chain_case_pkg::*;
(
  input  logic         tick,
  input  logic         rst_n,
  input  logic         west_act_valid,
  input  logic         west_act_last,
  input  logic [127:0] west_act_data,
  input  logic         west_act_ready,
  input  logic         east_act_valid,
  input  logic         east_act_last,
  input  logic [127:0] east_act_data,
  input  logic         east_act_ready
);

  string name = "engine";

  logic [128:0] in_flight [$];
  logic [128:0] taken [$];
  logic [128:0] passed [$];
  bit           east_waiting = 0;
  logic [128:0] east_held;

  // A reset engine loses the beats in flight
  function automatic void flush();
    in_flight.delete();
    east_waiting = 0;
  endfunction

  function automatic int depth();
    return in_flight.size();
  endfunction

  always @(posedge tick) begin
    if (!rst_n && (west_act_ready !== 1'b0 || east_act_valid !== 1'b0))
      fail($sformatf("%s: west_act_ready %b east_act_valid %b in core reset", name, west_act_ready,
                     east_act_valid));

    if (rst_n && east_act_valid === 1'b1) begin
      if (east_waiting && {east_act_last, east_act_data} !== east_held)
        fail($sformatf("%s: east beat changed before its transfer", name));
      if (in_flight.size() == 0) begin
        fail($sformatf("%s: east beat %h with no west beat in_flight", name, {east_act_last, east_act_data}));
      end else if ({east_act_last, east_act_data} !== in_flight[0]) begin
        fail($sformatf("%s: east beat %0d is %h, expected %h", name, passed.size(),
                       {east_act_last, east_act_data}, in_flight[0]));
      end
      east_waiting = east_act_ready !== 1'b1;
      east_held = {east_act_last, east_act_data};
      if (east_act_ready === 1'b1) begin
        passed.push_back({east_act_last, east_act_data});
        if (in_flight.size() != 0) void'(in_flight.pop_front());
      end
    end else begin
      east_waiting = 0;
    end

    if (rst_n && west_act_valid === 1'b1 && west_act_ready === 1'b1) begin
      in_flight.push_back({west_act_last, west_act_data});
      taken.push_back({west_act_last, west_act_data});
    end
  end

endmodule
