// Two engines in a row, with the east port of A driving the west port of B
`timescale 1ns/1ps

module two_engines_tb;
  import chain_case_pkg::*;

  localparam logic [11:0] RegCtrl = 12'h004;
  localparam logic [11:0] RegStatus = 12'h008;
  localparam logic [11:0] RegRowLow = 12'h010;
  localparam logic [11:0] RegRowHigh = 12'h014;
  localparam logic [11:0] RegColumnLow = 12'h018;
  localparam logic [11:0] RegColumnHigh = 12'h01C;

  localparam logic [31:0] Start = 32'h1;
  localparam logic [31:0] Build = 32'h2;
  localparam logic [31:0] Walk = 32'h4;
  localparam logic [31:0] Order = 32'h8;

  localparam int Busy = 0;
  localparam int Done = 1;
  localparam int CoreReset = 2;

  localparam realtime TickLead = 0.01;

  // Clocks, with a sampling tick just before each rising edge
  realtime core_period = 1.25;
  logic core_clk = 1'b0;
  logic core_tick = 1'b0;
  logic fabric_clk = 1'b0;
  logic fabric_tick = 1'b0;
  int   core_cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    #(0.5);
    forever begin
      core_clk = 1'b1;
      #(core_period / 2) core_clk = 1'b0;
      core_tick = 1'b0;
      #(core_period / 2 - TickLead) core_tick = 1'b1;
      #(TickLead);
    end
  end

  initial begin
    #(0.87);
    forever begin
      fabric_clk = 1'b1;
      #(1.0) fabric_clk = 1'b0;
      fabric_tick = 1'b0;
      #(1.0 - TickLead) fabric_tick = 1'b1;
      #(TickLead);
    end
  end

  always @(posedge core_tick) core_cycle++;

  // Resets
  logic core_rst_n_a;
  logic core_rst_n_b;
  logic fabric_rst_n;

  // Streams
  logic         west_valid;
  logic         west_last;
  logic [127:0] west_data;
  logic         west_ready;
  logic         link_valid;
  logic         link_last;
  logic [127:0] link_data;
  logic         link_ready;
  logic         east_valid;
  logic         east_last;
  logic [127:0] east_data;
  logic         east_ready;

  int east_ready_percent = 70;
  int crossed_at_reset = 0;

  always @(negedge core_clk) east_ready <= $urandom_range(0, 99) < east_ready_percent;

  // One engine with its own memory, assignment source, AHB master and south checker
  logic                 south_valid [2];
  logic                 south_last  [2];
  logic [SouthBits-1:0] south_data  [2];
  logic                 req_valid   [2];
  logic [39:0]          req_addr    [2];
  logic                 req_ready   [2];
  logic                 rsp_valid   [2];
  logic [127:0]         rsp_data    [2];
  logic                 asg_valid   [2];
  logic [31:0]          asg_data    [2];
  logic                 asg_ready   [2];
  logic                 hsel        [2];
  logic [11:0]          haddr       [2];
  logic [1:0]           htrans      [2];
  logic                 hwrite      [2];
  logic [2:0]           hsize       [2];
  logic [31:0]          hwdata      [2];
  logic                 hreadyout   [2];
  logic                 hresp       [2];
  logic [31:0]          hrdata      [2];
  logic                 engine_rst_n [2];

  assign engine_rst_n[0] = core_rst_n_a;
  assign engine_rst_n[1] = core_rst_n_b;

  gemm_engine engine_a (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n_a),
    .fabric_clk      (fabric_clk),
    .fabric_rst_n    (fabric_rst_n),
    .west_act_valid  (west_valid),
    .west_act_last   (west_last),
    .west_act_data   (west_data),
    .west_act_ready  (west_ready),
    .east_act_valid  (link_valid),
    .east_act_last   (link_last),
    .east_act_data   (link_data),
    .east_act_ready  (link_ready),
    .south_psum_valid(south_valid[0]),
    .south_psum_last (south_last[0]),
    .south_psum_data (south_data[0]),
    .op_req_valid    (req_valid[0]),
    .op_req_addr     (req_addr[0]),
    .op_req_ready    (req_ready[0]),
    .op_rsp_valid    (rsp_valid[0]),
    .op_rsp_data     (rsp_data[0]),
    .asg_valid       (asg_valid[0]),
    .asg_data        (asg_data[0]),
    .asg_ready       (asg_ready[0]),
    .ahb_hsel        (hsel[0]),
    .ahb_haddr       (haddr[0]),
    .ahb_htrans      (htrans[0]),
    .ahb_hwrite      (hwrite[0]),
    .ahb_hsize       (hsize[0]),
    .ahb_hwdata      (hwdata[0]),
    .ahb_hready      (hreadyout[0]),
    .ahb_hreadyout   (hreadyout[0]),
    .ahb_hresp       (hresp[0]),
    .ahb_hrdata      (hrdata[0]),
    .scan_en         (1'b0),
    .scan_in         (9'd0),
    .scan_out        ()
  );

  gemm_engine engine_b (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n_b),
    .fabric_clk      (fabric_clk),
    .fabric_rst_n    (fabric_rst_n),
    .west_act_valid  (link_valid),
    .west_act_last   (link_last),
    .west_act_data   (link_data),
    .west_act_ready  (link_ready),
    .east_act_valid  (east_valid),
    .east_act_last   (east_last),
    .east_act_data   (east_data),
    .east_act_ready  (east_ready),
    .south_psum_valid(south_valid[1]),
    .south_psum_last (south_last[1]),
    .south_psum_data (south_data[1]),
    .op_req_valid    (req_valid[1]),
    .op_req_addr     (req_addr[1]),
    .op_req_ready    (req_ready[1]),
    .op_rsp_valid    (rsp_valid[1]),
    .op_rsp_data     (rsp_data[1]),
    .asg_valid       (asg_valid[1]),
    .asg_data        (asg_data[1]),
    .asg_ready       (asg_ready[1]),
    .ahb_hsel        (hsel[1]),
    .ahb_haddr       (haddr[1]),
    .ahb_htrans      (htrans[1]),
    .ahb_hwrite      (hwrite[1]),
    .ahb_hsize       (hsize[1]),
    .ahb_hwdata      (hwdata[1]),
    .ahb_hready      (hreadyout[1]),
    .ahb_hreadyout   (hreadyout[1]),
    .ahb_hresp       (hresp[1]),
    .ahb_hrdata      (hrdata[1]),
    .scan_en         (1'b0),
    .scan_in         (9'd0),
    .scan_out        ()
  );

  chain_west source (
    .core_clk      (core_clk),
    .tick          (core_tick),
    .west_act_valid(west_valid),
    .west_act_last (west_last),
    .west_act_data (west_data),
    .west_act_ready(west_ready)
  );

  chain_pass pass_a (
    .tick          (core_tick),
    .rst_n         (core_rst_n_a),
    .west_act_valid(west_valid),
    .west_act_last (west_last),
    .west_act_data (west_data),
    .west_act_ready(west_ready),
    .east_act_valid(link_valid),
    .east_act_last (link_last),
    .east_act_data (link_data),
    .east_act_ready(link_ready)
  );

  chain_pass pass_b (
    .tick          (core_tick),
    .rst_n         (core_rst_n_b),
    .west_act_valid(link_valid),
    .west_act_last (link_last),
    .west_act_data (link_data),
    .west_act_ready(link_ready),
    .east_act_valid(east_valid),
    .east_act_last (east_last),
    .east_act_data (east_data),
    .east_act_ready(east_ready)
  );

  for (genvar e = 0; e < 2; e++) begin : g_side
    chain_opmem memory (
      .core_clk    (core_clk),
      .tick        (core_tick),
      .rst_n       (engine_rst_n[e]),
      .op_req_valid(req_valid[e]),
      .op_req_addr (req_addr[e]),
      .op_req_ready(req_ready[e]),
      .op_rsp_valid(rsp_valid[e]),
      .op_rsp_data (rsp_data[e])
    );

    chain_asg assignments (
      .core_clk (core_clk),
      .tick     (core_tick),
      .asg_valid(asg_valid[e]),
      .asg_data (asg_data[e]),
      .asg_ready(asg_ready[e])
    );

    chain_south south (
      .tick            (core_tick),
      .rst_n           (engine_rst_n[e]),
      .south_psum_valid(south_valid[e]),
      .south_psum_last (south_last[e]),
      .south_psum_data (south_data[e])
    );

    chain_ahb bus (
      .fabric_clk   (fabric_clk),
      .tick         (fabric_tick),
      .ahb_hsel     (hsel[e]),
      .ahb_haddr    (haddr[e]),
      .ahb_htrans   (htrans[e]),
      .ahb_hwrite   (hwrite[e]),
      .ahb_hsize    (hsize[e]),
      .ahb_hwdata   (hwdata[e]),
      .ahb_hreadyout(hreadyout[e]),
      .ahb_hresp    (hresp[e]),
      .ahb_hrdata   (hrdata[e])
    );

    initial begin
      memory.name = e == 0 ? "memory A" : "memory B";
      south.name = e == 0 ? "south A" : "south B";
      bus.name = e == 0 ? "AHB A" : "AHB B";
    end

    // Outputs that a core reset holds at 0
    always @(posedge core_tick)
      if (!engine_rst_n[e] && asg_ready[e] !== 1'b0)
        fail($sformatf("engine %s: asg_ready %b in core reset", e == 0 ? "A" : "B", asg_ready[e]));
  end

  initial begin
    pass_a.name = "engine A";
    pass_b.name = "engine B";
  end

  // Bus helpers for engine e
  task automatic bus_write(int e, logic [11:0] address, logic [31:0] data, output bit error);
    if (e == 0) g_side[0].bus.write(address, data, error);
    else g_side[1].bus.write(address, data, error);
  endtask

  task automatic bus_read(int e, logic [11:0] address, output logic [31:0] data);
    if (e == 0) g_side[0].bus.read(address, data);
    else g_side[1].bus.read(address, data);
  endtask

  task automatic program_bases(int e);
    bit error;
    bus_write(e, RegRowLow, cfg[3], error);
    bus_write(e, RegRowHigh, cfg[4], error);
    bus_write(e, RegColumnLow, cfg[5], error);
    bus_write(e, RegColumnHigh, cfg[6], error);
  endtask

  // Sources and checkers of engine e for a job, then its start
  task automatic start_job(int e, logic [31:0] job, bit strict = 1);
    bit error;
    int order;

    order = (job & Order) != 0 ? OrderColumn : OrderRow;
    if ((job & Build) != 0) begin
      if (e == 0) g_side[0].assignments.start();
      else g_side[1].assignments.start();
    end
    if ((job & Walk) != 0) begin
      if (e == 0) begin
        g_side[0].memory.arm(order);
        g_side[0].south.arm(order, strict);
      end else begin
        g_side[1].memory.arm(order);
        g_side[1].south.arm(order, strict);
      end
    end
    bus_write(e, RegCtrl, Start | job, error);
    if (error) fail($sformatf("engine %s refused the start of job %h", e == 0 ? "A" : "B", job));
  endtask

  task automatic wait_done(int e, realtime limit);
    logic [31:0] status;
    realtime deadline;

    deadline = $realtime + limit;
    forever begin
      bus_read(e, RegStatus, status);
      if (status[Done]) break;
      if (!status[Busy] || $realtime > deadline) begin
        fail($sformatf("engine %s: STATUS %h while its job should run", e == 0 ? "A" : "B", status));
        finish_run();
      end
    end
  endtask

  task automatic wait_out_of_reset(int e);
    logic [31:0] status;
    repeat (40) begin
      bus_read(e, RegStatus, status);
      if (!status[CoreReset]) return;
    end
    fail($sformatf("engine %s: STATUS.CORE_RESET stays set", e == 0 ? "A" : "B"));
  endtask

  task automatic wait_south(int e, int count);
    repeat (40000) begin
      if ((e == 0 ? g_side[0].south.received : g_side[1].south.received) >= count) return;
      @(posedge core_clk);
    end
    fail($sformatf("engine %s: walk stuck", e == 0 ? "A" : "B"));
    finish_run();
  endtask

  // Core resets fall and rise off the clock grid and last 80 core cycles, more than the memory's
  // latency of 40 plus 20.
  task automatic reset_cores(bit reset_a, bit reset_b);
    @(posedge core_clk);
    #(0.37);
    if (reset_a) begin
      core_rst_n_a = 1'b0;
      source.flush();
      pass_a.flush();
      g_side[0].assignments.stop();
      g_side[0].south.disarm();
      g_side[0].memory.disarm();
    end
    crossed_at_reset = pass_a.passed.size();
    if (reset_b) begin
      core_rst_n_b = 1'b0;
      pass_b.flush();
      g_side[1].assignments.stop();
      g_side[1].south.disarm();
      g_side[1].memory.disarm();
    end
    repeat (80) @(posedge core_clk);
    #(0.41);
    core_rst_n_a = 1'b1;
    core_rst_n_b = 1'b1;
    if (reset_a) wait_out_of_reset(0);
    if (reset_b) wait_out_of_reset(1);
  endtask

  task automatic drain_east();
    repeat (4000) begin
      if (pass_a.depth() == 0 && pass_b.depth() == 0) break;
      @(posedge core_clk);
    end
    if (pass_a.depth() != 0 || pass_b.depth() != 0)
      fail($sformatf("beats never left the engines: %0d in A, %0d in B", pass_a.depth(), pass_b.depth()));
  endtask

  task automatic open_case(string name);
    string root;

    if (!$value$plusargs("cases=%s", root)) root = "tests/cases";
    if (!load_case(root, name)) finish_run();
    repeat (4) @(negedge fabric_clk);
    fabric_rst_n = 1'b1;
    while (core_cycle < 80) @(posedge core_clk);
    #(0.41);
    core_rst_n_a = 1'b1;
    core_rst_n_b = 1'b1;
    wait_out_of_reset(0);
    wait_out_of_reset(1);
    program_bases(0);
    program_bases(1);
  endtask

  // A beat a few tokens into the first block of ten or more tokens that starts at or after `from`
  function automatic int mid_block_beat(int order, int from);
    int start;

    start = 0;
    for (int k = 0; k < beats(order); k++) begin
      if (west_beat(order, k)[128]) begin
        if (start >= from && k - start >= 9) return start + 4 + $urandom_range(0, 4);
        start = k + 1;
      end
    end
    return from;
  endfunction

  // Block and token of a beat of the stream
  function automatic string place_of(int order, int index);
    int block;
    int token;

    block = 0;
    token = 0;
    for (int k = 0; k < index; k++) begin
      token++;
      if (west_beat(order, k)[128]) begin
        block++;
        token = 0;
      end
    end
    return $sformatf("token %0d of block %0d", token, block);
  endfunction

  task automatic wait_crossed(int count);
    repeat (40000) begin
      if (pass_a.passed.size() >= count) return;
      @(posedge core_clk);
    end
    fail("stream stuck before the reset");
    finish_run();
  endtask

  // South beats of B against those of A, in order
  function automatic void compare_south(int first_a, int first_b, int count);
    for (int k = 0; k < count; k++)
      if (g_side[1].south.history[first_b + k] !== g_side[0].south.history[first_a + k]) begin
        fail($sformatf("south beat %0d of B differs from A's", k));
        break;
      end
  endfunction

  // Runs

  // (a) The same list and operands in both engines, both walk orders
  task automatic test_same_list();
    open_case("small");
    for (int order = OrderRow; order <= OrderColumn; order++) begin
      int first_a;
      int first_b;
      logic [31:0] job;

      first_a = g_side[0].south.history.size();
      first_b = g_side[1].south.history.size();
      job = order == OrderColumn ? Walk | Order : Build | Walk;
      source.play(order);
      fork
        start_job(0, job);
        start_job(1, job);
      join
      fork
        wait_done(0, 20000);
        wait_done(1, 20000);
      join
      if (!g_side[0].south.complete() || !g_side[1].south.complete())
        fail("a walk ended short of its south beats");
      compare_south(first_a, first_b, beats(order));
      drain_east();
      note($sformatf("%s walk: %0d south beats on each engine, B equal to A",
                     order == OrderRow ? string'("row") : string'("column"), beats(order)));
    end
    if (pass_a.passed.size() != 2 * beats(OrderRow) || pass_b.passed.size() != 2 * beats(OrderRow))
      fail($sformatf("%0d beats crossed to B and %0d left B, expected %0d", pass_a.passed.size(),
                     pass_b.passed.size(), 2 * beats(OrderRow)));
  endtask

  // (b) Both engines and the west source reset together in mid-walk, then a fresh build and walk
  task automatic test_row_reset();
    open_case("mixed");
    source.play(OrderRow);
    fork
      start_job(0, Build | Walk);
      start_job(1, Build | Walk);
    join
    wait_south(1, 90 + $urandom_range(0, 20));
    note($sformatf("row reset after %0d south beats of A and %0d of B", g_side[0].south.received,
                   g_side[1].south.received));
    reset_cores(1, 1);

    source.play(OrderColumn);
    fork
      start_job(0, Build | Walk | Order);
      start_job(1, Build | Walk | Order);
    join
    fork
      wait_done(0, 40000);
      wait_done(1, 40000);
    join
    if (!g_side[0].south.complete() || !g_side[1].south.complete())
      fail("a walk after the reset ended short of its south beats");
    drain_east();
    note($sformatf("column walk after the reset: %0d south beats on each engine, all as the model's",
                   beats(OrderColumn)));
  endtask

  // (c) B alone reset in mid-walk while A streams on. B's fresh walk takes the rest of A's old
  // stream, so its south beats must differ from the model's.
  task automatic test_b_alone();
    int crossed;

    open_case("mixed");
    source.play(OrderRow);
    fork
      start_job(0, Build | Walk);
      start_job(1, Build | Walk);
    join
    wait_crossed(mid_block_beat(OrderRow, 60));
    reset_cores(0, 1);
    crossed = crossed_at_reset;
    note($sformatf("B reset alone after %0d beats crossed to it, in the middle of the old stream's %s",
                   crossed, place_of(OrderRow, crossed)));

    start_job(1, Build | Walk, 0);
    wait_done(0, 40000);
    if (!g_side[0].south.complete()) fail("A's walk ended short of its south beats");

    // A walks again, so that B finds enough blocks to finish its walk
    source.play(OrderRow);
    start_job(0, Walk);
    wait_done(1, 40000);

    // B's new walk must begin with the rest of the old block
    if (pass_b.taken.size() <= crossed || pass_b.taken[crossed] !== west_beat(OrderRow, crossed))
      fail("B's first beat after its reset is not the rest of A's old stream");
    if (g_side[1].south.mismatches == 0)
      fail("B's walk after a reset alone matched the model, so the hazard did not show");
    else
      note($sformatf("hazard shown: B's new walk began with %s of the old stream, and %0d of its %0d south beats differ from the model's, the first at beat %0d",
                     place_of(OrderRow, crossed), g_side[1].south.mismatches, g_side[1].south.received,
                     g_side[1].south.first_mismatch));
  endtask

  task automatic finish_run();
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  initial begin
    string test;
    int seed;

    core_rst_n_a = 1'b1;
    core_rst_n_b = 1'b1;
    fabric_rst_n = 1'b0;
    #(0.1);
    core_rst_n_a = 1'b0;
    core_rst_n_b = 1'b0;

    if (!$value$plusargs("test=%s", test)) test = "same_list";
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    source.bubble_percent = 20;
    note($sformatf("test %s, core period %0.3f ns", test, core_period));
    case (test)
      "same_list": test_same_list();
      "row_reset": test_row_reset();
      "b_alone": test_b_alone();
      default: fail({"unknown test ", test});
    endcase
    finish_run();
  end

  initial begin
    #(200us);
    fail("watchdog");
    finish_run();
  end

endmodule
