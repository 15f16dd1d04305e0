// Leading-zero count in two levels of 4-bit groups
module leading_zeros #(
  parameter int WIDTH = 28,
  parameter int COUNT_WIDTH = $clog2(WIDTH)
) (
  input  logic [WIDTH-1:0]       value,
  output logic [COUNT_WIDTH-1:0] count
);

  localparam int GROUPS = (WIDTH + 3) / 4;
  localparam int PADDED = 4 * GROUPS;
  localparam int GROUP_COUNT_WIDTH = (GROUPS > 1) ? $clog2(GROUPS) : 1;

  logic [PADDED-1:0] padded;
  logic [GROUPS-1:0] group_any;
  logic [GROUPS-1:0][1:0] group_count;
  logic [GROUP_COUNT_WIDTH-1:0] leading_group;
  logic [1:0] within_group;

  // Pad below the LSB so the count from the MSB is unchanged
  assign padded = {value, {(PADDED - WIDTH){1'b0}}};

  // Per group
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic [3:0] bits;
    assign bits = padded[4*g +: 4];
    assign group_any[g] = |bits;
    assign group_count[g] = bits[3] ? 2'd0
                          : bits[2] ? 2'd1
                          : bits[1] ? 2'd2
                          : 2'd3;
  end

  // First non-empty group from the top
  always_comb begin
    leading_group = GROUP_COUNT_WIDTH'(GROUPS - 1);
    within_group = group_count[0];
    for (int g = 0; g < GROUPS; g++) begin
      if (group_any[g]) begin
        leading_group = GROUP_COUNT_WIDTH'(GROUPS - 1 - g);
        within_group = group_count[g];
      end
    end
  end
  assign count = COUNT_WIDTH'({leading_group, within_group});

endmodule
