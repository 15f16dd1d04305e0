// West stream source, playing the case's walk streams one after another
`timescale 1ns/1ps

module gemm_tb_west
  import gemm_tb_pkg::*;
(
  input  logic         core_clk,
  input  logic         tick,
  input  logic         flush,

  output logic         west_act_valid,
  output logic         west_act_last,
  output logic [127:0] west_act_data,
  input  logic         west_act_ready,

  input  int           plan_length,
  input  logic [3:0]   plan_order,
  input  int           bubble_pct,
  input  logic         hold_off,

  output int           sent,
  output logic         finished
);

  int segment;
  int index;
  logic taken;

  initial begin
    west_act_valid = 0;
    west_act_last = 0;
    west_act_data = '0;
    sent = 0;
    finished = 1;
    segment = 0;
    index = 0;
    taken = 0;
  end

  always @(posedge tick) taken = west_act_valid && west_act_ready;

  always @(negedge core_clk) begin
    logic [128:0] beat;

    if (flush) begin
      west_act_valid <= 0;
      segment = 0;
      index = 0;
      sent = 0;
      taken = 0;
    end
    else begin
      if (taken) begin
        sent++;
        index++;
        if (index == beats_of(plan_order[segment])) begin
          segment++;
          index = 0;
        end
      end

      if (segment < plan_length && (west_act_valid && !taken || !hold_off && $urandom_range(99) >= bubble_pct)) begin
        beat = west_beat(plan_order[segment], index);
        west_act_valid <= 1;
        west_act_last <= beat[128];
        west_act_data <= beat[127:0];
      end
      else begin
        west_act_valid <= 0;
        west_act_last <= 0;
        west_act_data <= {8{16'hBAD0}};
      end
    end
    finished <= segment >= plan_length;
  end

endmodule
