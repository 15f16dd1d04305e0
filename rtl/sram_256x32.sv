// 256 x 32 single-port memory on the kit macro
module sram_256x32 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  // read_data is valid only in the cycle after an enabled read and must be
  // captured then. We add no holding register because every reader takes it at once.
  fakeram7_256x32 u_macro (
    .clk    (clk),
    .ce_in  (enable),
    .we_in  (write),
    .addr_in(address),
    .wd_in  (write_data),
    .rd_out (read_data)
  );

endmodule
