// Assignment source of one engine
`timescale 1ns/1ps

module chain_asg
  import chain_case_pkg::*;
(
  input  logic        core_clk,
  input  logic        tick,
  output logic        asg_valid,
  output logic [31:0] asg_data,
  input  logic        asg_ready
);

  int bubble_percent = 20;
  bit active = 0;
  int index = 0;
  bit taken = 0;

  function automatic void start();
    active = 1;
    index = 0;
    taken = 0;
    asg_valid = 1'b0;
  endfunction

  function automatic void stop();
    active = 0;
    taken = 0;
    asg_valid = 1'b0;
  endfunction

  function automatic bit finished();
    return index == int'(cfg[0]);
  endfunction

  initial begin
    asg_valid = 1'b0;
    asg_data = '0;
  end

  always @(posedge tick) begin
    taken = asg_valid && asg_ready === 1'b1;
    if (taken) index++;
  end

  always @(negedge core_clk) begin
    if (!asg_valid || taken) begin
      if (active && index < int'(cfg[0]) && $urandom_range(0, 99) >= bubble_percent) begin
        asg_valid = 1'b1;
        asg_data = asg[index];
      end else begin
        asg_valid = 1'b0;
        asg_data = $urandom;
      end
    end
    taken = 0;
  end

endmodule
