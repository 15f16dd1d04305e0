// Four-state check that the engine's control outputs are never unknown after reset
`timescale 1ns/1ps

// A derivative's engine is named by defining XCHECK_DUT in the file list.
`ifndef XCHECK_DUT
`define XCHECK_DUT gemm_engine
`endif

module xcheck_tb;

  localparam real CORE_PERIOD = 1.25;
  localparam real FABRIC_PERIOD = 2.0;
  localparam int CORE_RESET_CYCLES = 80;
  localparam int FABRIC_RESET_CYCLES = 10;
  localparam int RUN_CYCLES = 400;

  logic         core_clk = 1'b0;
  logic         fabric_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         fabric_rst_n = 1'b0;

  logic west_act_ready;
  logic east_act_valid;
  logic south_psum_valid;
  logic op_req_valid;
  logic asg_ready;
  logic ahb_hreadyout;
  logic ahb_hresp;

  // Idle inputs
  // Data buses are tied to zero and data outputs are left open, so the bench fits any widths.
  `XCHECK_DUT dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .fabric_clk      (fabric_clk),
    .fabric_rst_n    (fabric_rst_n),
    .west_act_valid  (1'b0),
    .west_act_last   (1'b0),
    .west_act_data   ('0),
    .west_act_ready  (west_act_ready),
    .east_act_valid  (east_act_valid),
    .east_act_last   (),
    .east_act_data   (),
    .east_act_ready  (1'b1),
    .south_psum_valid(south_psum_valid),
    .south_psum_last (),
    .south_psum_data (),
    .op_req_valid    (op_req_valid),
    .op_req_addr     (),
    .op_req_ready    (1'b1),
    .op_rsp_valid    (1'b0),
    .op_rsp_data     ('0),
    .asg_valid       (1'b0),
    .asg_data        ('0),
    .asg_ready       (asg_ready),
    .ahb_hsel        (1'b0),
    .ahb_haddr       ('0),
    .ahb_htrans      (2'b00),
    .ahb_hwrite      (1'b0),
    .ahb_hsize       (3'd2),
    .ahb_hwdata      ('0),
    .ahb_hready      (1'b1),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .ahb_hrdata      (),
    .scan_en         (1'b0),
    .scan_in         ('0),
    .scan_out        ()
  );

  // Clocks
  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  initial begin
    #0.3;
    forever #(FABRIC_PERIOD / 2) fabric_clk = ~fabric_clk;
  end

  // Resets
  // The fabric reset is released on a falling edge, so it is settled at the next rising edge,
  // as an AHB reset is.
  logic core_checking = 1'b0;
  logic fabric_checking = 1'b0;

  initial begin
    repeat (FABRIC_RESET_CYCLES) @(posedge fabric_clk);
    @(negedge fabric_clk);
    fabric_rst_n = 1'b1;
    @(posedge fabric_clk);
    fabric_checking = 1'b1;
  end

  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    @(posedge core_clk);
    core_checking = 1'b1;
  end

  // Checks
  int core_samples = 0;
  int fabric_samples = 0;
  int unknown = 0;

  task automatic expect_known(input string name, input logic value);
    if ($isunknown(value)) begin
      if (unknown < 10) begin
        $display("xcheck: %s is %b at %0t ps", name, value, $time);
      end
      unknown++;
    end
  endtask

  always @(negedge core_clk) begin
    if (core_checking) begin
      expect_known("asg_ready", asg_ready);
      expect_known("west_act_ready", west_act_ready);
      expect_known("east_act_valid", east_act_valid);
      expect_known("south_psum_valid", south_psum_valid);
      expect_known("op_req_valid", op_req_valid);
      core_samples++;
    end
  end

  always @(negedge fabric_clk) begin
    if (fabric_checking) begin
      expect_known("ahb_hreadyout", ahb_hreadyout);
      expect_known("ahb_hresp", ahb_hresp);
      fabric_samples++;
    end
  end

  // Verdict
  initial begin
    wait (core_checking && fabric_checking);
    repeat (RUN_CYCLES) @(posedge core_clk);
    if (core_samples < RUN_CYCLES - 1 || fabric_samples == 0) begin
      $display("xcheck: FAIL, only %0d core and %0d fabric samples", core_samples, fabric_samples);
      $error("too few samples");
    end else if (unknown != 0) begin
      $display("xcheck: FAIL, %0d unknown control outputs in %0d core and %0d fabric cycles",
               unknown, core_samples, fabric_samples);
      $error("unknown control outputs");
    end else begin
      $display("xcheck: PASS, 7 control outputs known in %0d core and %0d fabric cycles",
               core_samples, fabric_samples);
    end
    $finish;
  end

  initial begin
    #(10000.0);
    $display("xcheck: FAIL, time-out");
    $error("time-out");
    $finish;
  end

endmodule
