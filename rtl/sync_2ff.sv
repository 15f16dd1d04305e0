// Two-flop synchronizer for signals from another clock domain
module sync_2ff #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] metastable;
  logic [WIDTH-1:0] stable;

  always_ff @(posedge clk) begin
    metastable <= data_in;
    stable <= metastable;
  end

  assign data_out = stable;

endmodule
