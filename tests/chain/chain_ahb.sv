// AHB-Lite master of one engine's configuration port
`timescale 1ns/1ps

module chain_ahb
  import chain_case_pkg::*;
(
  input  logic        fabric_clk,
  input  logic        tick,
  output logic        ahb_hsel,
  output logic [11:0] ahb_haddr,
  output logic [1:0]  ahb_htrans,
  output logic        ahb_hwrite,
  output logic [2:0]  ahb_hsize,
  output logic [31:0] ahb_hwdata,
  input  logic        ahb_hreadyout,
  input  logic        ahb_hresp,
  input  logic [31:0] ahb_hrdata
);

  string name = "ahb";

  initial begin
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hwdata = '0;
  end

  // One transfer, address phase then data phase. Returns 1 on ERROR.
  task automatic transfer(input logic [11:0] address, input bit write, input logic [31:0] wdata,
                          output logic [31:0] rdata, output bit error);
    int waits;

    @(negedge fabric_clk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = 3'd2;
    do @(posedge tick); while (ahb_hreadyout !== 1'b1);

    @(negedge fabric_clk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = wdata;
    waits = 0;
    forever begin
      @(posedge tick);
      if (ahb_hreadyout === 1'b1) break;
      waits++;
      if (waits > 20) begin
        fail($sformatf("%s: transfer to %h never completes", name, address));
        break;
      end
    end
    error = ahb_hresp === 1'b1;
    rdata = ahb_hrdata;
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data, output bit error);
    logic [31:0] unused;
    transfer(address, 1, data, unused, error);
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    transfer(address, 0, 0, data, error);
    if (error || $isunknown(data)) fail($sformatf("%s: read of %h gave %h, error %b", name, address, data, error));
  endtask

endmodule
