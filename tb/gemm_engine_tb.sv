// Self-checking top-level testbench of gemm_engine
`timescale 1ns/1ps

module gemm_engine_tb;
  import gemm_tb_pkg::*;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_ROW_LO = 12'h010;
  localparam logic [11:0] REG_ROW_HI = 12'h014;
  localparam logic [11:0] REG_COL_LO = 12'h018;
  localparam logic [11:0] REG_COL_HI = 12'h01C;

  localparam logic [31:0] ENGINE_ID = 32'h4552_4702;

  localparam logic [3:0] START = 4'b0001;
  localparam logic [3:0] BUILD = 4'b0010;
  localparam logic [3:0] WALK = 4'b0100;
  localparam logic [3:0] ORDER = 4'b1000;

  localparam int BUSY = 0;
  localparam int DONE = 1;
  localparam int CORE_RESET = 2;
  localparam int LIST_VALID = 3;
  localparam int ERR_ORDER = 4;
  localparam int ERR_OVERFLOW = 5;
  localparam int ERR_NO_LIST = 6;
  localparam int ERR_RETURN = 7;

  localparam realtime FABRIC_HALF = 1.0;
  localparam realtime FABRIC_DRIFT = 0.001;
  localparam realtime TICK_LEAD = 0.01;
  localparam realtime FABRIC_PERIOD = 2 * FABRIC_HALF + FABRIC_DRIFT;
  localparam realtime EDGE_MARGIN = 0.02;

  // Clocks and resets

  logic core_clk;
  logic core_tick;
  logic fabric_clk;
  logic fabric_tick;
  logic core_rst_n;
  logic fabric_rst_n;
  realtime core_period;
  int core_cycle;
  int fabric_cycle;

  initial begin
    core_clk = 0;
    core_tick = 0;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 1.25;
    #(0.5);
    forever begin
      core_clk = 1;
      #(core_period / 2) core_clk = 0;
      core_tick = 0;
      #(core_period / 2 - TICK_LEAD) core_tick = 1;
      #(TICK_LEAD);
    end
  end

  // The fabric clock starts off the core grid and slips 1 ps a cycle against it.
  initial begin
    fabric_clk = 0;
    fabric_tick = 0;
    #(0.87);
    forever begin
      fabric_clk = 1;
      #(FABRIC_HALF) fabric_clk = 0;
      fabric_tick = 0;
      #(FABRIC_HALF + FABRIC_DRIFT - TICK_LEAD) fabric_tick = 1;
      #(TICK_LEAD);
    end
  end

  initial begin
    core_cycle = 0;
    fabric_cycle = 0;
  end
  always @(posedge core_tick) core_cycle <= core_cycle + 1;
  always @(posedge fabric_tick) fabric_cycle <= fabric_cycle + 1;

  // Last core edge and its number, which is core_cycle as the models read it at the tick before it
  realtime core_edge_time;
  int core_edge;

  initial begin
    core_edge_time = 0;
    core_edge = -1;
  end
  always @(posedge core_clk) begin
    core_edge_time = $realtime;
    core_edge = core_cycle - 1;
  end

  // Design

  logic         west_act_valid;
  logic         west_act_last;
  logic [127:0] west_act_data;
  logic         west_act_ready;
  logic         east_act_valid;
  logic         east_act_last;
  logic [127:0] east_act_data;
  logic         east_act_ready;
  logic         south_psum_valid;
  logic         south_psum_last;
  logic [SouthBits-1:0] south_psum_data;
  logic         op_req_valid;
  logic [39:0]  op_req_addr;
  logic         op_req_ready;
  logic         op_rsp_valid;
  logic [127:0] op_rsp_data;
  logic         asg_valid;
  logic [31:0]  asg_data;
  logic         asg_ready;
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         scan_en;
  logic [8:0]   scan_in;
  logic [8:0]   scan_out;

  assign scan_en = 1'b0;
  assign scan_in = 9'd0;
  assign ahb_hready = ahb_hreadyout;

  gemm_engine dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .fabric_clk       (fabric_clk),
    .fabric_rst_n     (fabric_rst_n),
    .west_act_valid   (west_act_valid),
    .west_act_last    (west_act_last),
    .west_act_data    (west_act_data),
    .west_act_ready   (west_act_ready),
    .east_act_valid   (east_act_valid),
    .east_act_last    (east_act_last),
    .east_act_data    (east_act_data),
    .east_act_ready   (east_act_ready),
    .south_psum_valid (south_psum_valid),
    .south_psum_last  (south_psum_last),
    .south_psum_data  (south_psum_data),
    .op_req_valid     (op_req_valid),
    .op_req_addr      (op_req_addr),
    .op_req_ready     (op_req_ready),
    .op_rsp_valid     (op_rsp_valid),
    .op_rsp_data      (op_rsp_data),
    .asg_valid        (asg_valid),
    .asg_data         (asg_data),
    .asg_ready        (asg_ready),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hready),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hresp        (ahb_hresp),
    .ahb_hrdata       (ahb_hrdata),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // Stream models and checkers

  logic checking = 0;
  int latency_min;
  int latency_max;
  int op_ready_pct;
  int walk_id = 0;
  int walk_order;
  int walk_rotate;
  int walk_serial;
  int rotation_base;
  int rotation_step;
  int spurious = 0;
  int stray_from = -1;
  int stray_to = -1;
  logic west_flush = 1;
  int west_plan_length = 0;
  logic [3:0] west_plan_order;
  int west_bubble_pct;
  logic west_single;
  logic asg_active = 0;
  int asg_bubble_pct;
  int east_ready_pct;
  int east_block_stall;

  int strays;
  int requests;
  int first_request_cycle;
  int outstanding;
  int peak_outstanding;
  int west_sent;
  logic west_finished;
  int asg_taken;
  int south_received;
  int south_expected;
  int south_last_cycle;
  realtime south_last_time;
  int east_passed;
  int east_depth;
  int east_exact;
  int east_shortest;

  gemm_tb_opmem u_opmem (
    .core_clk            (core_clk),
    .tick                (core_tick),
    .cycle               (core_cycle),
    .rst_n               (core_rst_n),
    .checking            (checking),
    .op_req_valid        (op_req_valid),
    .op_req_addr         (op_req_addr),
    .op_req_ready        (op_req_ready),
    .op_rsp_valid        (op_rsp_valid),
    .op_rsp_data         (op_rsp_data),
    .latency_min         (latency_min),
    .latency_max         (latency_max),
    .ready_pct           (op_ready_pct),
    .walk_id             (walk_id),
    .walk_order          (walk_order),
    .walk_rotate         (walk_rotate),
    .spurious            (spurious),
    .stray_from          (stray_from),
    .stray_to            (stray_to),
    .strays              (strays),
    .requests            (requests),
    .first_request_cycle (first_request_cycle),
    .outstanding         (outstanding),
    .peak_outstanding    (peak_outstanding)
  );

  gemm_tb_west u_west (
    .core_clk       (core_clk),
    .tick           (core_tick),
    .flush          (west_flush),
    .west_act_valid (west_act_valid),
    .west_act_last  (west_act_last),
    .west_act_data  (west_act_data),
    .west_act_ready (west_act_ready),
    .plan_length    (west_plan_length),
    .plan_order     (west_plan_order),
    .bubble_pct     (west_bubble_pct),
    .hold_off       (west_single && east_depth != 0),
    .sent           (west_sent),
    .finished       (west_finished)
  );

  gemm_tb_asg u_asg (
    .core_clk    (core_clk),
    .tick        (core_tick),
    .rst_n       (core_rst_n),
    .checking    (checking),
    .asg_valid   (asg_valid),
    .asg_data    (asg_data),
    .asg_ready   (asg_ready),
    .active      (asg_active),
    .bubble_pct  (asg_bubble_pct),
    .taken_words (asg_taken)
  );

  gemm_tb_south u_south (
    .tick             (core_tick),
    .cycle            (core_cycle),
    .rst_n            (core_rst_n),
    .checking         (checking),
    .south_psum_valid (south_psum_valid),
    .south_psum_last  (south_psum_last),
    .south_psum_data  (south_psum_data),
    .walk_id          (walk_id),
    .walk_order       (walk_order),
    .walk_rotate      (walk_rotate),
    .received         (south_received),
    .expected         (south_expected),
    .last_cycle       (south_last_cycle),
    .last_time        (south_last_time)
  );

  gemm_tb_east u_east (
    .core_clk       (core_clk),
    .tick           (core_tick),
    .cycle          (core_cycle),
    .rst_n          (core_rst_n),
    .checking       (checking),
    .west_act_valid (west_act_valid),
    .west_act_last  (west_act_last),
    .west_act_data  (west_act_data),
    .west_act_ready (west_act_ready),
    .east_act_valid (east_act_valid),
    .east_act_last  (east_act_last),
    .east_act_data  (east_act_data),
    .east_act_ready (east_act_ready),
    .ready_pct      (east_ready_pct),
    .block_stall    (east_block_stall),
    .passed         (east_passed),
    .depth          (east_depth),
    .exact_checks   (east_exact),
    .shortest       (east_shortest)
  );

  // west_act_ready stays low for the first two core edges after a core reset
  int edges_since_release;

  initial edges_since_release = 0;
  always @(posedge core_tick) begin
    if (!core_rst_n)
      edges_since_release = 0;
    else if (edges_since_release < 3) begin
      edges_since_release++;
      if (checking && west_act_ready)
        fail($sformatf("west_act_ready high before core edge %0d after reset release", edges_since_release));
    end
  end

  // AHB master

  localparam int MaxTransfers = 8;

  logic [11:0] bus_addr [MaxTransfers];
  logic bus_write [MaxTransfers];
  logic [2:0] bus_size [MaxTransfers];
  logic [31:0] bus_wdata [MaxTransfers];
  logic bus_resp [MaxTransfers];
  logic [31:0] bus_rdata [MaxTransfers];
  int bus_waits [MaxTransfers];
  int bus_done_cycle [MaxTransfers];

  initial begin
    ahb_hsel = 0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 0;
    ahb_hsize = 3'd2;
    ahb_hwdata = '0;
  end

  function automatic void set_transfer(int i, logic [11:0] addr, logic write, logic [31:0] wdata, logic [2:0] size = 3'd2);
    bus_addr[i] = addr;
    bus_write[i] = write;
    bus_wdata[i] = wdata;
    bus_size[i] = size;
  endfunction

  // Back-to-back transfers 0 to count - 1. Address phases are driven at the falling fabric edge, and
  // with now set the first one is driven at once, which the caller uses to hit a given rising edge.
  task automatic ahb_run(input int count, input bit now = 0);
    int next;
    int active;
    bit error_cycle;
    logic ready;
    logic resp;

    next = 0;
    active = -1;
    error_cycle = 0;
    if (!now) @(negedge fabric_clk);
    forever begin
      if (next < count) begin
        ahb_hsel <= 1;
        ahb_htrans <= 2'b10;
        ahb_haddr <= bus_addr[next];
        ahb_hwrite <= bus_write[next];
        ahb_hsize <= bus_size[next];
      end
      else begin
        ahb_hsel <= 0;
        ahb_htrans <= 2'b00;
        ahb_hwrite <= 0;
      end
      if (active >= 0) ahb_hwdata <= bus_wdata[active];

      @(posedge fabric_tick);
      ready = ahb_hreadyout;
      resp = ahb_hresp;
      if ($isunknown({ready, resp})) begin
        fail("AHB ready or response unknown");
        ready = 1;
      end
      if (active >= 0) begin
        if (ready) begin
          if (resp != error_cycle)
            fail($sformatf("AHB transfer to %h: %s", bus_addr[active],
                           resp ? "ERROR without its first cycle" : "OKAY after an ERROR cycle"));
          bus_resp[active] = resp;
          bus_rdata[active] = ahb_hrdata;
          bus_done_cycle[active] = fabric_cycle;
          if (!bus_write[active] && !resp && $isunknown(ahb_hrdata))
            fail($sformatf("AHB read of %h returned unknown bits", bus_addr[active]));
          error_cycle = 0;
          active = -1;
        end
        else if (resp) begin
          if (error_cycle) fail("AHB ERROR first cycle repeated");
          error_cycle = 1;
        end
        else begin
          if (error_cycle) fail("AHB wait state after an ERROR first cycle");
          bus_waits[active]++;
          if (bus_waits[active] > 20) begin
            fail($sformatf("AHB transfer to %h never completes", bus_addr[active]));
            break;
          end
        end
      end
      else if (!ready || resp)
        fail("AHB slave not ready or not OKAY with no transfer");

      if (ready && next < count) begin
        active = next;
        bus_waits[active] = 0;
        next++;
      end
      if (next >= count && active < 0) break;
      @(negedge fabric_clk);
    end
  endtask

  task automatic ahb_write(logic [11:0] addr, logic [31:0] data, bit expect_error = 0);
    set_transfer(0, addr, 1, data);
    ahb_run(1);
    if (bus_resp[0] != expect_error)
      fail($sformatf("write of %h to %h got %s", data, addr, bus_resp[0] ? "ERROR" : "OKAY"));
    if (bus_waits[0] != (addr == REG_CTRL ? 1 : 0))
      fail($sformatf("write to %h took %0d wait states", addr, bus_waits[0]));
  endtask

  task automatic ahb_read(logic [11:0] addr, output logic [31:0] data);
    set_transfer(0, addr, 0, 0);
    ahb_run(1);
    if (bus_resp[0] || bus_waits[0] != 0)
      fail($sformatf("read of %h got %s after %0d wait states", addr, bus_resp[0] ? "ERROR" : "OKAY", bus_waits[0]));
    data = bus_rdata[0];
  endtask

  task automatic expect_read(logic [11:0] addr, logic [31:0] want, logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    ahb_read(addr, data);
    if ((data & mask) !== (want & mask))
      fail($sformatf("read of %h gave %h, expected %h (mask %h)", addr, data, want, mask));
  endtask

  task automatic read_status(output logic [31:0] status);
    ahb_read(REG_STATUS, status);
  endtask

  task automatic program_bases();
    ahb_write(REG_ROW_LO, cfg[CFG_BASE_ROW_LO]);
    ahb_write(REG_ROW_HI, cfg[CFG_BASE_ROW_HI]);
    ahb_write(REG_COL_LO, cfg[CFG_BASE_COL_LO]);
    ahb_write(REG_COL_HI, cfg[CFG_BASE_COL_HI]);
  endtask

  // Jobs

  logic list_built;
  logic no_list_seen;
  logic return_flag;

  // Each walk moves the case's columns by its own amount, so that the special weights of the
  // mixed case reach every array column over the runs.
  task automatic arm_walk(int order);
    walk_order = order;
    walk_rotate = (rotation_base + rotation_step * walk_serial) % Columns;
    walk_serial++;
    walk_id = walk_serial;
  endtask

  // Start and read STATUS in the very next access. Returns 1 when the start was taken.
  task automatic start_job(logic [3:0] bits, bit expect_error, output bit taken);
    logic [31:0] status;

    set_transfer(0, REG_CTRL, 1, {28'd0, bits});
    set_transfer(1, REG_STATUS, 0, 0);
    ahb_run(2);
    taken = !bus_resp[0];
    status = bus_rdata[1];
    if (taken) return_flag = 0;
    if (bus_waits[0] != 1)
      fail($sformatf("CTRL write took %0d wait states", bus_waits[0]));
    if (bus_resp[0] != expect_error)
      fail($sformatf("start %b got %s", bits, bus_resp[0] ? "ERROR" : "OKAY"));
    if (taken && (!status[BUSY] || status[DONE]))
      fail($sformatf("STATUS right after a start reads %h", status));
  endtask

  // Poll STATUS until DONE, checking that the walk's last south beat came first
  task automatic wait_done(realtime limit, output logic [31:0] status);
    realtime deadline;
    deadline = $realtime + limit;
    forever begin
      read_status(status);
      if (status[DONE]) break;
      if (!status[BUSY] || status[CORE_RESET]) begin
        fail($sformatf("STATUS %h while a job runs", status));
        finish_run();
      end
      if ($realtime > deadline) begin
        fail($sformatf("job not done after %0t (STATUS %h, %0d/%0d south beats, %0d requests, %0d west beats)",
                       limit, status, south_received, south_expected, requests, west_sent));
        finish_run();
      end
    end
  endtask

  task automatic check_status(logic [31:0] status);
    logic [31:0] want;
    want = '0;
    want[DONE] = 1;
    want[LIST_VALID] = list_built;
    want[ERR_ORDER] = list_built && cfg[CFG_ERRORS][0];
    want[ERR_OVERFLOW] = list_built && cfg[CFG_ERRORS][1];
    want[ERR_NO_LIST] = no_list_seen;
    want[ERR_RETURN] = return_flag;
    want[16:8] = list_built ? cfg[CFG_BLOCKS][8:0] : 9'd0;
    if ((status & 32'h0001_FFFF) !== want)
      fail($sformatf("STATUS %h at the end of a job, expected %h", status & 32'h0001_FFFF, want));
  endtask

  // One job from start to DONE, with every check of its end
  task automatic run_job(logic [3:0] bits, realtime limit = 20000);
    bit taken;

    if (bits & BUILD) asg_active = 1;
    if (bits & WALK) arm_walk((bits & ORDER) ? ORDER_COL : ORDER_ROW);
    start_job(START | bits, 0, taken);
    if (!taken) finish_run();
    job_finish(bits, limit);
  endtask

  task automatic job_finish(logic [3:0] bits, realtime limit);
    logic [31:0] status;
    bit no_list;
    realtime late;

    wait_done(limit, status);
    if (bits & BUILD) begin
      list_built = 1;
      if (asg_taken != cfg[CFG_WORDS])
        fail($sformatf("build took %0d assignment words, expected %0d", asg_taken, cfg[CFG_WORDS]));
      asg_active = 0;
    end
    no_list = (bits & WALK) && !list_built;
    if (bits & WALK) no_list_seen = no_list;
    check_status(status);
    if (bits & WALK) begin
      if (no_list) begin
        if (requests != 0 || south_received != 0)
          fail("a walk with no list moved data");
      end
      else begin
        if (south_received != south_expected)
          fail($sformatf("DONE after %0d of %0d south beats", south_received, south_expected));
        if (requests != Columns * cfg[CFG_BLOCKS])
          fail($sformatf("walk made %0d operand requests, expected %0d", requests, Columns * cfg[CFG_BLOCKS]));
        late = $realtime - south_last_time;
        if (late > 44 * 2 * FABRIC_HALF)
          fail($sformatf("DONE seen %0t after the last south beat", late));
        note($sformatf("walk %0d (%s, columns moved by %0d) done: %0d south beats, %0d requests, peak %0d outstanding",
                       walk_id, walk_order == ORDER_ROW ? "row" : "column", walk_rotate, south_received, requests,
                       peak_outstanding));
      end
      walk_id = 0;
    end
  endtask

  // Core reset, asserted and released off both clock grids

  task automatic core_reset_on();
    @(posedge core_clk);
    #(0.37);
    core_rst_n = 0;
    west_flush = 1;
    asg_active = 0;
    walk_id = 0;
    list_built = 0;
    no_list_seen = 0;
    return_flag = 0;
  endtask

  task automatic core_reset_off();
    @(posedge core_clk);
    #(0.41);
    core_rst_n = 1;
  endtask

  // Poll until STATUS.CORE_RESET reads want, within the fabric edges the specification allows
  task automatic wait_core_reset(logic want, int since, int allowed);
    logic [31:0] status;
    forever begin
      read_status(status);
      if (status[CORE_RESET] === want) break;
      if (bus_done_cycle[0] - since + 1 > allowed) begin
        fail($sformatf("STATUS.CORE_RESET still %b %0d fabric edges after the core reset changed",
                       status[CORE_RESET], bus_done_cycle[0] - since + 1));
        finish_run();
      end
    end
  endtask

  // Both resets act before the first clock edge, the core one with a falling edge of its own.
  int reset_fall_cycle;

  initial begin
    checking = 0;
    reset_fall_cycle = 0;
    core_rst_n = 1;
    fabric_rst_n = 0;
    #(0.1);
    core_rst_n = 0;
    checking = 1;
  end

  task automatic power_on_reset();
    logic [31:0] status;
    int since;

    repeat (4) @(negedge fabric_clk);
    fabric_rst_n = 1;
    hold_core_reset(reset_fall_cycle, 80);
    core_reset_off();
    since = fabric_cycle;
    wait_core_reset(0, since, 8);
    read_status(status);
    if ((status & 32'h0001_FFFF) !== 0)
      fail($sformatf("STATUS %h after reset", status));
  endtask

  // End of a run

  task automatic drain_east();
    repeat (2000) begin
      if (east_depth == 0) break;
      @(posedge core_clk);
    end
    if (east_depth != 0) fail($sformatf("%0d west beats never left on the east port", east_depth));
    note($sformatf("east: %0d beats passed, shortest latency %0d cycles, %0d checked for exactly 3",
                   east_passed, east_shortest, east_exact));
  endtask

  // Every run ends idle, with the last job's STATUS and its west stream taken
  task automatic check_end();
    logic [31:0] status;

    if (errors == 0) begin
      if (!west_finished)
        fail($sformatf("west stream not taken in full (%0d beats)", west_sent));
      expect_read(REG_ID, ENGINE_ID);
      read_status(status);
      check_status(status);
    end
  endtask

  task automatic finish_run();
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  // Runs of several parts

  // Bench settings of a run's start
  task automatic bench_defaults();
    latency_min = 8;
    latency_max = 40;
    op_ready_pct = 100;
    walk_id = 0;
    walk_order = 0;
    walk_rotate = 0;
    walk_serial = 0;
    rotation_base = 0;
    rotation_step = 8;
    stray_from = -1;
    stray_to = -1;
    west_flush = 1;
    west_plan_length = 0;
    west_plan_order = '0;
    west_bubble_pct = 0;
    west_single = 0;
    asg_active = 0;
    asg_bubble_pct = 0;
    east_ready_pct = 100;
    east_block_stall = 0;
    list_built = 0;
    no_list_seen = 0;
    return_flag = 0;
  endtask

  // After the end checks of a part, the next one starts from both resets and the settings of a
  // run's start, as if alone. Its open_case releases the resets as at power-on.
  task automatic next_part(string name);
    check_end();
    core_reset_on();
    reset_fall_cycle = core_cycle;
    @(negedge fabric_clk);
    fabric_rst_n = 0;
    bench_defaults();
    note({"part ", name});
  endtask

  // Tests

  string test;
  int seed;
  realtime watchdog;

  initial begin
    errors = 0;
    error_prints = 0;
    bench_defaults();

    // The operand memory counts the returns that it sends unasked against this over the whole run,
    // so it is set once.
    spurious = 0;

    $timeformat(-9, 2, " ns", 0);
    if (!$value$plusargs("test=%s", test)) test = "small";
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    else seed = 0;
    if ($value$plusargs("cases=%s", cases_root)) note({"vector cases from ", cases_root});
    note($sformatf("test %s, core period %0.3f ns", test, core_period));

    case (test)
      "workload_row", "workload_col": test_workload(test == "workload_col" ? ORDER_COL : ORDER_ROW);
      "random": test_random();
      "latency_min": test_latency(8);
      "latency_max": test_latency(40);
      "latency": begin
        test_latency(8);
        next_part("latency_max");
        test_latency(40);
      end
      "core_reset": test_core_reset();
      "fabric_reset": test_fabric_reset();
      "reset_outstanding": test_reset_outstanding();
      "errors": test_errors();
      "ahb": test_ahb();
      "small": test_small();
      "stray_idle": test_stray_idle();
      "stray_walk": test_stray_walk();
      "stray_reset": test_stray_reset();
      "stray_start": test_stray_start();
      "stray_fabric_reset": test_stray_fabric_reset();
      "stray": begin
        test_stray_idle();
        next_part("stray_walk");
        test_stray_walk();
        next_part("stray_reset");
        test_stray_reset();
        next_part("stray_start");
        test_stray_start();
        next_part("stray_fabric_reset");
        test_stray_fabric_reset();
      end
      default: fail({"unknown test ", test});
    endcase

    check_end();
    finish_run();
  end

  initial begin
    string name;
    if (!$value$plusargs("test=%s", name)) name = "";
    if (!$value$plusargs("watchdog_ns=%f", watchdog)) watchdog = name == "errors" ? 120000 : 60000;
    #(watchdog);
    fail($sformatf("watchdog: run still going at %0t", $realtime));
    finish_run();
  end

  task automatic open_case(string name);
    if (!load_case(name)) finish_run();
    power_on_reset();
    program_bases();
  endtask

  task automatic play_west(int length, logic [3:0] orders);
    west_flush = 1;
    repeat (2) @(posedge core_clk);
    west_plan_order = orders;
    west_plan_length = length;
    west_flush = 0;
  endtask

  // Sustained walk of the skewed workload, with its MAC utilization
  task automatic test_workload(int order);
    real utilization;

    open_case("workload");
    run_job(BUILD);
    play_west(1, 4'(order));
    run_job(WALK | (order == ORDER_COL ? ORDER : 4'b0));
    utilization = 100.0 * beats_of(order) / (south_last_cycle - first_request_cycle + 1);
    note($sformatf("%0d tokens in %0d cycles from the first request to the last south beat",
                   beats_of(order), south_last_cycle - first_request_cycle + 1));
    $display("FIGURE mac_utilization_pct %0.2f", utilization);
    drain_east();
  endtask

  task automatic test_random();
    open_case("mixed");
    rotation_base = 4 * seed;
    op_ready_pct = 80;
    west_bubble_pct = 30;
    asg_bubble_pct = 40;
    east_ready_pct = 70;
    east_block_stall = 60;

    // Column beats follow at once and wait in the engine during the first walk.
    play_west(2, {2'b00, 1'(ORDER_COL), 1'(ORDER_ROW)});
    run_job(BUILD | WALK);
    run_job(WALK | ORDER);
    drain_east();
  endtask

  task automatic test_latency(int latency);
    open_case("mixed");
    rotation_base = latency == 8 ? 16 : 12;
    latency_min = latency;
    latency_max = latency;
    play_west(2, {2'b00, 1'(ORDER_ROW), 1'(ORDER_COL)});
    run_job(BUILD | WALK | ORDER);
    run_job(WALK);
    drain_east();
  endtask

  // One west beat in the engine at a time, so that each meets an empty engine
  task automatic test_small();
    open_case("small");
    rotation_step = 10;
    west_single = 1;
    west_bubble_pct = 50;
    play_west(2, {2'b00, 1'(ORDER_COL), 1'(ORDER_ROW)});
    run_job(BUILD);
    run_job(WALK);
    run_job(WALK | ORDER);
    drain_east();
    if (east_exact == 0) fail("no single beat was seen to cross the engine");
  endtask

  task automatic test_errors();
    open_case("errors");
    rotation_base = 2;
    rotation_step = 7;
    asg_bubble_pct = 20;
    play_west(2, {2'b00, 1'(ORDER_ROW), 1'(ORDER_COL)});
    run_job(BUILD);
    run_job(WALK | ORDER, 40000);
    run_job(WALK, 40000);
    drain_east();

    make_skewed_case();
    play_west(2, {2'b00, 1'(ORDER_ROW), 1'(ORDER_COL)});
    run_job(BUILD | WALK | ORDER, 40000);
    run_job(WALK, 40000);
    drain_east();
  endtask

  task automatic wait_south(int beats);
    repeat (20000) begin
      if (south_received >= beats) break;
      @(posedge core_clk);
    end
    if (south_received < beats) begin
      fail($sformatf("walk stuck at %0d south beats", south_received));
      finish_run();
    end
  endtask

  task automatic hold_core_reset(int fall_cycle, int cycles);
    while (core_cycle - fall_cycle < cycles) @(posedge core_clk);
  endtask

  task automatic expect_bases();
    expect_read(REG_ROW_LO, cfg[CFG_BASE_ROW_LO]);
    expect_read(REG_ROW_HI, cfg[CFG_BASE_ROW_HI], 32'hFF);
    expect_read(REG_COL_LO, cfg[CFG_BASE_COL_LO]);
    expect_read(REG_COL_HI, cfg[CFG_BASE_COL_HI], 32'hFF);
  endtask

  // Core reset alone in mid-walk, then accesses in the first fabric cycle after it
  task automatic test_core_reset();
    logic [31:0] status;
    logic [31:0] first_status;
    logic [31:0] next_status;
    int fall_fabric;
    int fall_core;
    int rise_fabric;
    bit taken;

    open_case("mixed");
    rotation_base = 8;
    play_west(1, 4'(ORDER_ROW));
    asg_active = 1;
    arm_walk(ORDER_ROW);
    start_job(START | BUILD | WALK, 0, taken);
    wait_south(100);

    core_reset_on();
    fall_fabric = fabric_cycle;
    fall_core = core_cycle;
    wait_core_reset(1, fall_fabric, 6);
    read_status(status);
    if ((status & 32'h0001_FFFF) !== 32'h4)
      fail($sformatf("STATUS %h during core reset, expected only CORE_RESET", status));
    expect_bases();
    start_job(START | WALK, 1, taken);
    hold_core_reset(fall_core, 80);

    // Release between a falling and a rising fabric edge, with the first address phase already driven.
    asg_active = 1;
    arm_walk(ORDER_COL);
    west_plan_order = 4'(ORDER_COL);
    west_plan_length = 1;
    @(negedge fabric_clk);
    set_transfer(0, REG_STATUS, 0, 0);
    set_transfer(1, REG_CTRL, 1, {28'd0, START | BUILD | WALK | ORDER});
    set_transfer(2, REG_STATUS, 0, 0);
    fork
      ahb_run(3, 1);
      begin
        #(0.2);
        core_rst_n = 1;
        west_flush = 0;
        rise_fabric = fabric_cycle;
      end
    join
    first_status = bus_rdata[0];
    next_status = bus_rdata[2];
    taken = !bus_resp[1];
    note($sformatf("first accesses after the core reset: STATUS %h, start %s, STATUS %h",
                   first_status, taken ? "taken" : "refused", next_status));
    if (bus_resp[0] || bus_resp[2] || bus_waits[0] != 0 || bus_waits[1] != 1 || bus_waits[2] != 0)
      fail("wrong response timing in the first accesses after a core reset");
    if ((first_status & 32'h0001_FFFB) !== 0)
      fail($sformatf("STATUS %h right after a core reset", first_status));
    if (!first_status[CORE_RESET] && !taken)
      fail("start refused although STATUS showed the core out of reset");
    if (taken && (!next_status[BUSY] || next_status[DONE] || next_status[CORE_RESET]))
      fail($sformatf("STATUS %h after a start taken at release", next_status));
    if (!taken && next_status[BUSY])
      fail($sformatf("STATUS %h after a refused start", next_status));

    wait_core_reset(0, rise_fabric, 8);
    if (!taken) start_job(START | BUILD | WALK | ORDER, 0, taken);
    job_finish(BUILD | WALK | ORDER, 20000);
    drain_east();
  endtask

  // Fabric reset alone in mid-walk, after one start
  task automatic test_fabric_reset();
    logic [31:0] status;
    int rise_fabric;
    bit taken;

    open_case("mixed");
    play_west(2, {2'b00, 1'(ORDER_ROW), 1'(ORDER_COL)});
    asg_active = 1;
    arm_walk(ORDER_COL);
    start_job(START | BUILD | WALK | ORDER, 0, taken);
    wait_south(40);

    // Transfers during the reset get OKAY at once and change nothing, a start included.
    @(negedge fabric_clk);
    fabric_rst_n = 0;
    set_transfer(0, REG_ROW_LO, 1, 32'h5555_5550);
    set_transfer(1, REG_CTRL, 1, {28'd0, START | BUILD});
    set_transfer(2, REG_STATUS, 0, 0);
    ahb_run(3, 1);
    for (int i = 0; i < 3; i++)
      if (bus_resp[i] || bus_waits[i] != 0)
        fail($sformatf("transfer %0d during fabric reset got %s after %0d wait states", i,
                       bus_resp[i] ? "ERROR" : "OKAY", bus_waits[i]));
    @(negedge fabric_clk);

    // A write whose address phase is the first edge after release
    fabric_rst_n = 1;
    rise_fabric = fabric_cycle;
    set_transfer(0, REG_COL_LO, 1, 32'h1234_5670);
    set_transfer(1, REG_COL_LO, 0, 0);
    ahb_run(2, 1);
    if (bus_resp[0] || bus_resp[1] || bus_waits[0] != 0 || bus_waits[1] != 0)
      fail("wrong response to the first accesses after a fabric reset");
    if (bus_rdata[1] !== 32'h1234_5670)
      fail($sformatf("OPBASE_COL_LO written at fabric reset release reads %h", bus_rdata[1]));
    expect_read(REG_ROW_LO, 0);
    expect_read(REG_ROW_HI, 0);
    expect_read(REG_COL_HI, 0);

    // STATUS shows the running job again
    forever begin
      read_status(status);
      if (status[BUSY] || status[DONE]) break;
      if (bus_done_cycle[0] - rise_fabric + 1 > 44) begin
        fail($sformatf("STATUS %h %0d fabric cycles after fabric reset", status, bus_done_cycle[0] - rise_fabric + 1));
        finish_run();
      end
    end
    job_finish(BUILD | WALK | ORDER, 20000);

    // Once more while idle: STATUS returns and no job starts.
    quiet_check(300);
    @(negedge fabric_clk);
    fabric_rst_n = 0;
    repeat (3) @(negedge fabric_clk);
    fabric_rst_n = 1;
    rise_fabric = fabric_cycle;
    forever begin
      read_status(status);
      if (status[LIST_VALID]) break;
      if (bus_done_cycle[0] - rise_fabric + 1 > 44) begin
        fail($sformatf("STATUS %h %0d fabric cycles after fabric reset", status, bus_done_cycle[0] - rise_fabric + 1));
        break;
      end
    end
    if (status[BUSY] || status[16:8] != cfg[CFG_BLOCKS][8:0])
      fail($sformatf("STATUS %h after an idle fabric reset", status));
    quiet_check(300);

    // The port still starts jobs.
    program_bases();
    run_job(WALK);
    drain_east();
  endtask

  // No job may start by itself.
  task automatic quiet_check(int cycles);
    repeat (cycles) begin
      @(posedge core_tick);
      if (asg_ready || op_req_valid || south_psum_valid)
        fail("engine active with no job started");
    end
  endtask

  // Core reset with a full queue of operand requests at 40 cycles of latency
  task automatic test_reset_outstanding();
    logic [31:0] status;
    int fall_fabric;
    int fall_core;
    int rise_fabric;
    int sent;
    int since;
    bit taken;

    open_case("small");
    rotation_base = 5;
    rotation_step = 10;
    latency_min = 40;
    latency_max = 40;
    play_west(1, 4'(ORDER_ROW));
    asg_active = 1;
    arm_walk(ORDER_ROW);
    start_job(START | BUILD | WALK, 0, taken);
    repeat (4000) begin
      if (outstanding == Columns) break;
      @(posedge core_clk);
    end
    if (outstanding != Columns) begin
      fail($sformatf("the engine never had %0d operand requests outstanding (peak %0d)", Columns, peak_outstanding));
      finish_run();
    end
    note($sformatf("core reset with %0d requests outstanding", outstanding));

    // The shortest reset allowed: 64 cycles, which covers 40 + 20 cycles and 8 fabric cycles.
    core_reset_on();
    fall_fabric = fabric_cycle;
    fall_core = core_cycle;
    hold_core_reset(fall_core, 64);
    core_reset_off();
    rise_fabric = fabric_cycle;
    wait_core_reset(0, rise_fabric, 8);

    // Returns answered into the reset leave no flag.
    keep_return_flag(0, rise_fabric, status);
    if (status !== 0)
      fail($sformatf("STATUS %h after a core reset with returns answered into it", status));

    // Returns with nothing outstanding are dropped too, and set ERR_RETURN.
    sent = strays;
    spurious = 3;
    repeat (20) begin
      if (strays - sent == 3) break;
      @(posedge core_clk);
    end
    since = fabric_cycle;
    return_flag = 1;
    wait_return_flag(1, since, status);
    if (status !== 32'h80)
      fail($sformatf("STATUS %h after three stray returns, expected only ERR_RETURN", status));

    play_west(2, {2'b00, 1'(ORDER_ROW), 1'(ORDER_COL)});
    run_job(BUILD | WALK | ORDER);
    run_job(WALK);
    drain_east();
  endtask

  // Stray operand returns

  // One stray return at each core edge from first to last. The falling core edge before first
  // must still be ahead.
  task automatic send_strays(int first, int last, output int since);
    int sent;

    sent = strays;
    stray_from = first;
    stray_to = last;
    while (core_cycle <= last) @(posedge core_clk);
    since = fabric_cycle;
    if (strays - sent != last - first + 1)
      fail($sformatf("bench: %0d of %0d stray returns sent", strays - sent, last - first + 1));
  endtask

  task automatic strays_now(int count, output int since);
    @(posedge core_clk);
    send_strays(core_cycle, core_cycle + count - 1, since);
  endtask

  // Poll STATUS until ERR_RETURN reads want, allowing 40 fabric cycles from since and 4 for the poll
  task automatic wait_return_flag(logic want, int since, output logic [31:0] status);
    forever begin
      read_status(status);
      if (status[ERR_RETURN] === want) break;
      if (bus_done_cycle[0] - since + 1 > 44) begin
        fail($sformatf("STATUS %h: ERR_RETURN not %b %0d fabric cycles on", status, want,
                       bus_done_cycle[0] - since + 1));
        break;
      end
    end
  endtask

  // Poll STATUS for 44 fabric cycles from since, with ERR_RETURN reading want in every read
  task automatic keep_return_flag(logic want, int since, output logic [31:0] status);
    do begin
      read_status(status);
      if (status[ERR_RETURN] !== want) begin
        fail($sformatf("STATUS %h: ERR_RETURN not %b %0d fabric cycles on", status, want,
                       bus_done_cycle[0] - since + 1));
        break;
      end
    end while (bus_done_cycle[0] - since + 1 <= 44);
  endtask

  // Core reset of 80 core cycles while idle, with a stray return at each of its core edges if asked
  task automatic pulse_core_reset(bit with_strays, output int release_edge, output int rise_fabric);
    logic [31:0] status;
    int fall_fabric;
    int fall_core;
    int sent;

    core_reset_on();
    fall_fabric = fabric_cycle;
    fall_core = core_cycle;
    sent = strays;
    if (with_strays) begin
      stray_from = fall_core;
      stray_to = 1 << 30;
    end
    wait_core_reset(1, fall_fabric, 6);
    read_status(status);
    if (status !== 32'h4)
      fail($sformatf("STATUS %h during core reset, expected only CORE_RESET", status));
    hold_core_reset(fall_core, 80);
    core_reset_off();
    release_edge = core_cycle;
    rise_fabric = fabric_cycle;
    if (with_strays) begin
      stray_to = release_edge - 1;
      if (strays - sent != release_edge - fall_core)
        fail($sformatf("bench: %0d of %0d stray returns sent in the core reset", strays - sent, release_edge - fall_core));
    end
  endtask

  // Fabric reset of three fabric cycles, with a stray return inside it if asked, then a STATUS read
  // whose address phase is the first fabric edge after it
  task automatic pulse_fabric_reset(bit with_stray, output int rise_fabric);
    int since;

    @(negedge fabric_clk);
    fabric_rst_n = 0;
    if (with_stray) strays_now(1, since);
    repeat (3) @(negedge fabric_clk);
    fabric_rst_n = 1;
    rise_fabric = fabric_cycle;
    set_transfer(0, REG_STATUS, 0, 0);
    ahb_run(1, 1);
    if (bus_resp[0] || bus_waits[0] != 0 || bus_rdata[0] !== 0)
      fail($sformatf("STATUS %h in the first access after a fabric reset", bus_rdata[0]));
  endtask

  // A build started with one stray return just before the CTRL write's address phase, or at the
  // third core edge after the write completes. Where the two clocks allow it within 64 fabric
  // cycles, the write is placed so that the first core edge after its completion follows it by
  // phase core periods, give or take 0.1.
  task automatic start_with_stray(bit after, real phase);
    realtime address_phase;
    realtime complete;
    realtime first_after;
    int lead;
    int planned;
    int ahead;
    int target;
    int sent;
    bit taken;

    // The assignment source starts over only after a core cycle without a build.
    repeat (2) @(posedge core_clk);

    // The address phase is lead fabric cycles after the next rising fabric edge, far enough ahead
    // that the falling core edge before the stray has not passed.
    lead = int'($ceil((1.5 * core_period + EDGE_MARGIN - FABRIC_HALF - FABRIC_DRIFT) / FABRIC_PERIOD));
    repeat (64) begin
      @(negedge fabric_clk);
      planned = fabric_cycle + lead + 2;
      address_phase = $realtime + FABRIC_HALF + FABRIC_DRIFT + lead * FABRIC_PERIOD;
      complete = address_phase + 2 * FABRIC_PERIOD;
      ahead = int'($ceil((complete + EDGE_MARGIN - core_edge_time) / core_period));
      first_after = core_edge_time + ahead * core_period;
      if (first_after - complete > (phase - 0.1) * core_period
          && first_after - complete <= (phase + 0.1) * core_period) break;
    end
    if (after) target = core_edge + ahead + 2;
    else target = core_edge + int'($floor((address_phase - EDGE_MARGIN - core_edge_time) / core_period));
    sent = strays;
    stray_from = target;
    stray_to = target;

    asg_active = 1;
    repeat (lead - 1) @(negedge fabric_clk);
    start_job(START | BUILD, 0, taken);
    if (bus_done_cycle[0] != planned)
      fail($sformatf("bench: CTRL write completed at fabric edge %0d, planned for %0d", bus_done_cycle[0], planned));
    while (core_cycle <= target) @(posedge core_clk);
    if (strays - sent != 1)
      fail("bench: stray return not sent at its core edge");
    if (after)
      note($sformatf("stray return at the third core edge after the CTRL write, the first %0.3f ns after it",
                     first_after - complete));
    else
      note($sformatf("stray return at the last core edge before the CTRL write, %0.3f ns before its address phase",
                     address_phase - core_edge_time - (target - core_edge) * core_period));
    return_flag = after;
    job_finish(BUILD, 5000);
  endtask

  // Register rules of the AHB-Lite port
  task automatic test_ahb();
    logic [31:0] status;
    int fall_fabric;
    int fall_core;
    int rise_fabric;
    bit taken;

    open_case("small");
    rotation_base = 10;

    // Identity, unused offsets and read-only registers
    expect_read(REG_ID, ENGINE_ID);
    expect_read(12'h00C, 0);
    expect_read(12'h020, 0);
    expect_read(12'hFFC, 0);
    ahb_write(12'h00C, 32'hFFFF_FFFF);
    expect_read(12'h00C, 0);
    ahb_write(12'h804, {28'd0, START | BUILD | WALK});
    ahb_write(REG_ID, 32'h1234_5678);
    expect_read(REG_ID, ENGINE_ID);
    ahb_write(REG_STATUS, 32'hFFFF_FFFF);
    expect_read(REG_STATUS, 0, 32'h0001_FFFF);

    // Operand bases
    ahb_write(REG_ROW_LO, 32'hA5A5_5A50);
    expect_read(REG_ROW_LO, 32'hA5A5_5A50);
    ahb_write(REG_ROW_HI, 32'hFFFF_FF3C);
    expect_read(REG_ROW_HI, 32'h3C, 32'hFF);
    ahb_write(REG_COL_LO, 32'h0F0F_F0F0);
    expect_read(REG_COL_LO, 32'h0F0F_F0F0);
    ahb_write(REG_COL_HI, 32'h0000_00C3);
    expect_read(REG_COL_HI, 32'hC3, 32'hFF);

    // Sizes other than a word
    set_transfer(0, REG_ID, 0, 0, 3'd1);
    set_transfer(1, REG_ROW_LO, 1, 32'h1111_1110, 3'd0);
    set_transfer(2, REG_CTRL, 1, {28'd0, START | BUILD}, 3'd1);
    ahb_run(3);
    for (int i = 0; i < 3; i++)
      if (!bus_resp[i] || bus_waits[i] > (i == 2 ? 1 : 0))
        fail($sformatf("HSIZE %0d access to %h got %s after %0d wait states", bus_size[i], bus_addr[i],
                       bus_resp[i] ? "ERROR" : "OKAY", bus_waits[i]));
    expect_read(REG_ROW_LO, 32'hA5A5_5A50);

    // CTRL without START, and starts with neither BUILD nor WALK
    ahb_write(REG_CTRL, {28'd0, BUILD | WALK | ORDER});
    start_job(START, 1, taken);
    start_job(START | ORDER, 1, taken);
    expect_read(REG_STATUS, 0, 32'h0001_FFFF);
    quiet_check(100);

    // A walk with no list
    start_job(START | WALK, 0, taken);
    job_finish(WALK, 5000);
    expect_read(REG_CTRL, {28'd0, WALK}, 32'hE);
    start_job(START | ORDER, 1, taken);
    ahb_write(REG_CTRL, {28'd0, BUILD});
    repeat (40) @(posedge fabric_clk);
    read_status(status);
    check_status(status);
    expect_read(REG_CTRL, {28'd0, WALK}, 32'hE);

    // A start while busy: the build waits for words that are held back.
    program_bases();
    asg_active = 1;
    asg_bubble_pct = 100;
    start_job(START | BUILD, 0, taken);
    repeat (60) @(posedge fabric_clk);
    read_status(status);
    if (!status[BUSY] || status[DONE])
      fail($sformatf("STATUS %h while a build waits for words", status));
    start_job(START | WALK, 1, taken);
    start_job(START | BUILD | WALK, 1, taken);
    expect_read(REG_CTRL, {28'd0, BUILD}, 32'hE);
    asg_bubble_pct = 0;
    job_finish(BUILD, 5000);

    // Base writes in the accesses right after a start leave the walk alone.
    play_west(2, {2'b00, 1'(ORDER_COL), 1'(ORDER_ROW)});
    arm_walk(ORDER_ROW);
    set_transfer(0, REG_CTRL, 1, {28'd0, START | WALK});
    set_transfer(1, REG_ROW_LO, 1, cfg[CFG_BASE_ROW_LO] + 32'h100);
    set_transfer(2, REG_ROW_HI, 1, 32'h5A);
    set_transfer(3, REG_STATUS, 0, 0);
    ahb_run(4);
    if (bus_resp[0] || bus_resp[1] || bus_resp[2] || bus_resp[3] || bus_waits[0] != 1 || bus_waits[1] || bus_waits[2] || bus_waits[3])
      fail("wrong responses to a start followed by base writes");
    if (!bus_rdata[3][BUSY] || bus_rdata[3][DONE])
      fail($sformatf("STATUS %h two accesses after a start", bus_rdata[3]));
    job_finish(WALK, 5000);
    expect_read(REG_ROW_LO, cfg[CFG_BASE_ROW_LO] + 32'h100);
    expect_read(REG_ROW_HI, 32'h5A, 32'hFF);
    program_bases();

    // A start that a core reset overtakes, then a start during the reset
    asg_active = 1;
    start_job(START | BUILD | WALK, 0, taken);
    core_reset_on();
    fall_fabric = fabric_cycle;
    fall_core = core_cycle;
    wait_core_reset(1, fall_fabric, 6);
    start_job(START | BUILD, 1, taken);
    read_status(status);
    if ((status & 32'h0001_FFFF) !== 32'h4)
      fail($sformatf("STATUS %h during core reset, expected only CORE_RESET", status));
    expect_bases();
    expect_read(REG_CTRL, {28'd0, BUILD | WALK}, 32'hE);
    hold_core_reset(fall_core, 80);
    core_reset_off();
    rise_fabric = fabric_cycle;
    wait_core_reset(0, rise_fabric, 8);
    read_status(status);
    if ((status & 32'h0001_FFFF) !== 0)
      fail($sformatf("STATUS %h after a core reset that overtook a start", status));
    quiet_check(300);

    // The reset dropped the list.
    start_job(START | WALK | ORDER, 0, taken);
    job_finish(WALK | ORDER, 5000);
    play_west(1, 4'(ORDER_COL));
    run_job(BUILD | WALK | ORDER);
    expect_read(REG_CTRL, {28'd0, BUILD | WALK | ORDER}, 32'hE);
    drain_east();
  endtask

  // Stray return while idle
  task automatic test_stray_idle();
    logic [31:0] status;
    int since;

    open_case("small");
    expect_read(REG_ID, ENGINE_ID);
    expect_read(REG_STATUS, 0);

    strays_now(1, since);
    return_flag = 1;
    wait_return_flag(1, since, status);
    if (status !== 32'h80)
      fail($sformatf("STATUS %h after a stray return while idle, expected only ERR_RETURN", status));
    note($sformatf("ERR_RETURN read %0d fabric cycles after the stray return", bus_done_cycle[0] - since + 1));

    // Three more in a row, with no job
    strays_now(3, since);
    keep_return_flag(1, since, status);
    quiet_check(300);
    expect_read(REG_STATUS, 32'h80);

    // Cleared by the next start
    play_west(1, 4'(ORDER_ROW));
    run_job(BUILD | WALK);
    drain_east();
  endtask

  // Stray returns in both walks of the mixed case
  task automatic test_stray_walk();
    logic [31:0] status;
    logic waiting;
    int since;
    int accepted;
    bit taken;

    open_case("mixed");
    rotation_base = 3;
    play_west(2, {2'b00, 1'(ORDER_COL), 1'(ORDER_ROW)});
    run_job(BUILD);

    // Row walk, held in its third block until every return is in
    arm_walk(ORDER_ROW);
    start_job(START | WALK, 0, taken);
    repeat (4000) begin
      if (requests >= 2 * Columns + 5) break;
      @(posedge core_clk);
    end
    op_ready_pct = 0;
    repeat (2000) begin
      @(posedge core_clk);
      if (outstanding == 0) break;
    end
    if (outstanding != 0) begin
      fail($sformatf("%0d operand requests still outstanding with op_req_ready held low", outstanding));
      finish_run();
    end
    send_strays(core_cycle, core_cycle, since);
    return_flag = 1;
    wait_return_flag(1, since, status);
    if (!status[BUSY] || status[DONE])
      fail($sformatf("STATUS %h in a held walk", status));
    op_ready_pct = 100;
    job_finish(WALK, 20000);

    // Column walk: its start clears the flag. Then a stray return at the very edge that accepts a
    // request, whose own return comes one cycle later.
    arm_walk(ORDER_COL);
    start_job(START | WALK | ORDER, 0, taken);
    wait_return_flag(0, bus_done_cycle[0] + 3, status);
    repeat (4000) begin
      if (requests >= Columns + 7) break;
      @(posedge core_clk);
    end
    op_ready_pct = 0;
    waiting = 0;
    repeat (2000) begin
      @(posedge core_tick);
      waiting = op_req_valid && !op_req_ready;
      @(posedge core_clk);
      if (waiting && outstanding == 0) break;
    end
    if (!waiting || outstanding != 0) begin
      fail("no operand request waited with every return in");
      finish_run();
    end
    // The rest of the walk runs at a latency of 1.
    latency_min = 1;
    latency_max = 1;
    op_ready_pct = 100;
    accepted = requests;
    send_strays(core_cycle, core_cycle, since);
    if (requests != accepted + 1)
      fail("bench: no operand request accepted at the stray return's edge");
    return_flag = 1;
    wait_return_flag(1, since, status);
    job_finish(WALK | ORDER, 20000);
    drain_east();
  endtask

  // Stray returns around core resets
  task automatic test_stray_reset();
    logic [31:0] status;
    int release_edge;
    int rise_fabric;
    int since;

    open_case("small");

    // Cleared by a core reset
    strays_now(1, since);
    return_flag = 1;
    wait_return_flag(1, since, status);
    pulse_core_reset(0, release_edge, rise_fabric);
    wait_core_reset(0, rise_fabric, 8);
    keep_return_flag(0, rise_fabric, status);
    if (status !== 0)
      fail($sformatf("STATUS %h after a core reset that followed a stray return", status));

    // Stray returns at every core edge of a reset
    pulse_core_reset(1, release_edge, rise_fabric);
    wait_core_reset(0, rise_fabric, 8);
    keep_return_flag(0, rise_fabric, status);
    if (status !== 0)
      fail($sformatf("STATUS %h after stray returns in a core reset", status));

    // One stray return at core edge 1, 2, 3 or 4 after release, of which only the last two set the flag
    for (int k = 1; k <= 4; k++) begin
      pulse_core_reset(0, release_edge, rise_fabric);
      send_strays(release_edge + k - 1, release_edge + k - 1, since);
      wait_core_reset(0, rise_fabric, 8);
      return_flag = k >= 3;
      if (return_flag) wait_return_flag(1, since, status);
      else keep_return_flag(0, since, status);
      if (status !== {24'd0, return_flag, 7'd0})
        fail($sformatf("STATUS %h after a stray return at core edge %0d after a core reset", status, k));
    end

    play_west(1, 4'(ORDER_COL));
    run_job(BUILD | WALK | ORDER);
    drain_east();
  endtask

  // Rejected and accepted starts, and stray returns on both sides of the start window
  task automatic test_stray_start();
    logic [31:0] status;
    int since;
    bit taken;

    open_case("small");

    // Refused starts with neither job
    strays_now(1, since);
    return_flag = 1;
    wait_return_flag(1, since, status);
    start_job(START, 1, taken);
    since = bus_done_cycle[0];
    start_job(START | ORDER, 1, taken);
    keep_return_flag(1, since, status);
    if (status !== 32'h80)
      fail($sformatf("STATUS %h after refused starts", status));

    // An accepted start clears it. The STATUS read right after the start comes before any
    // snapshot of the started job, so it still shows the flag.
    asg_active = 1;
    asg_bubble_pct = 100;
    start_job(START | BUILD, 0, taken);
    if (!bus_rdata[1][ERR_RETURN])
      fail($sformatf("STATUS %h right after a start, ERR_RETURN cleared before a snapshot of the job", bus_rdata[1]));
    wait_return_flag(0, bus_done_cycle[0] + 3, status);
    if (!status[BUSY] || status[DONE])
      fail($sformatf("STATUS %h while a build waits for words", status));

    // Stray return in the build, then refused starts while busy
    strays_now(1, since);
    return_flag = 1;
    wait_return_flag(1, since, status);
    start_job(START | WALK, 1, taken);
    since = bus_done_cycle[0];
    start_job(START | BUILD | WALK, 1, taken);
    keep_return_flag(1, since, status);
    if (!status[BUSY] || status[DONE])
      fail($sformatf("STATUS %h while a build waits for words", status));
    asg_bubble_pct = 0;
    job_finish(BUILD, 5000);

    // Both sides of the start window, at five phases of the two clocks
    for (int i = 0; i < 5; i++) begin
      start_with_stray(0, 0.1 + 0.2 * i);
      start_with_stray(1, 0.1 + 0.2 * i);
    end
  endtask

  // Fabric reset alone with the flag set, and with a stray return inside it
  task automatic test_stray_fabric_reset();
    logic [31:0] status;
    int rise_fabric;
    int since;

    open_case("small");
    run_job(BUILD);
    strays_now(1, since);
    return_flag = 1;
    wait_return_flag(1, since, status);
    check_status(status);

    // Fabric reset with the flag set
    pulse_fabric_reset(0, rise_fabric);
    wait_return_flag(1, rise_fabric, status);
    check_status(status);

    // Stray return inside a fabric reset
    run_job(BUILD);
    pulse_fabric_reset(1, rise_fabric);
    return_flag = 1;
    wait_return_flag(1, rise_fabric, status);
    check_status(status);
  endtask

endmodule
