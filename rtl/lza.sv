// Leading-zero anticipation for a non-negative sum a + b
module lza #(
  parameter int WIDTH = 28,
  parameter int COUNT_WIDTH = $clog2(WIDTH)
) (
  input  logic [WIDTH-1:0]       a,
  input  logic [WIDTH-1:0]       b,
  output logic [COUNT_WIDTH-1:0] count
);

  logic [WIDTH-1:0] propagate;
  logic [WIDTH-1:0] generate_bit;
  logic [WIDTH-1:0] kill;
  logic [WIDTH-1:0] propagate_above;
  logic [WIDTH-1:0] generate_below;
  logic [WIDTH-1:0] kill_below;
  logic [WIDTH-1:0] indicator;

  assign propagate = a ^ b;
  assign generate_bit = a & b;
  assign kill = ~a & ~b;

  // Neighbours
  assign propagate_above = {1'b0, propagate[WIDTH-1:1]};
  assign generate_below = {generate_bit[WIDTH-2:0], 1'b0};
  assign kill_below = {kill[WIDTH-2:0], 1'b1};

  // Indicator string
  // The sum's leading one is at the indicator's leading one or one place
  // below it. Bit 0 is forced so that a sum of exactly 1 is still found.
  assign indicator[WIDTH-1:1] = (propagate_above[WIDTH-1:1]
                                 & ((generate_bit[WIDTH-1:1] & ~kill_below[WIDTH-1:1])
                                  | (kill[WIDTH-1:1] & ~generate_below[WIDTH-1:1])))
                              | (~propagate_above[WIDTH-1:1]
                                 & ((kill[WIDTH-1:1] & ~kill_below[WIDTH-1:1])
                                  | (generate_bit[WIDTH-1:1] & ~generate_below[WIDTH-1:1])));
  assign indicator[0] = 1'b1;

  leading_zeros #(
    .WIDTH(WIDTH),
    .COUNT_WIDTH(COUNT_WIDTH)
  ) u_count (
    .value(indicator),
    .count(count)
  );

endmodule
