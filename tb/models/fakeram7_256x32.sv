// Behavioural model of the kit's 256 x 32 SRAM macro
`timescale 1ns/1ps

module fakeram7_256x32 (
  output logic [31:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [31:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [31:0] mem [0:255];

  // A write cycle also returns the old word.
  always @(posedge clk)
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in) mem[addr_in] <= wd_in;
    end

endmodule
