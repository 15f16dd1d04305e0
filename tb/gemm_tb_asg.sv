// Assignment word source
`timescale 1ns/1ps

module gemm_tb_asg
  import gemm_tb_pkg::*;
(
  input  logic        core_clk,
  input  logic        tick,
  input  logic        rst_n,
  input  logic        checking,

  output logic        asg_valid,
  output logic [31:0] asg_data,
  input  logic        asg_ready,

  input  logic        active,
  input  int          bubble_pct,

  output int          taken_words
);

  int index;
  logic taken;

  initial begin
    asg_valid = 0;
    asg_data = '0;
    taken_words = 0;
    index = 0;
    taken = 0;
  end

  always @(posedge tick) begin
    taken = asg_valid && asg_ready;
    if (checking && $isunknown(asg_ready))
      fail("asg_ready is unknown");
    if (checking && !rst_n && asg_ready)
      fail("asg_ready is raised during core reset");
    if (taken && !active)
      fail("assignment word taken with no build running");
    if (taken && index >= cfg[CFG_WORDS])
      fail($sformatf("assignment word %h taken after the LAST word", asg_data));
    if (!active) taken_words = 0;
    else if (taken) taken_words++;
  end

  // Words of the case, then a word that must never be taken
  always @(negedge core_clk) begin
    logic hold;

    if (!active) begin
      asg_valid <= 0;
      index = 0;
      taken = 0;
    end
    else begin
      hold = asg_valid && !taken;
      if (taken) index++;
      taken = 0;
      if (index >= cfg[CFG_WORDS]) begin
        asg_valid <= 1;
        asg_data <= 32'h8000_0000 | 32'(index);
      end
      else if (hold || $urandom_range(99) >= bubble_pct) begin
        asg_valid <= 1;
        asg_data <= asg[index];
      end
      else
        asg_valid <= 0;
    end
  end

endmodule
