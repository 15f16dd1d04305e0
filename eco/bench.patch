diff --git a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -9,7 +9,7 @@
 File                   Contents
 =====================  ==============================================================================
 ``gemm_tb_pkg.sv``     the loaded case, lookups into it, the skewed list, and the error count
-``gemm_tb_opmem.sv``   operand memory with in-order returns after a random latency, and the request checks
+``gemm_tb_opmem.sv``   operand memory with in-order returns after a random latency, stray returns, and the request checks
 ``gemm_tb_west.sv``    west source, which plays the walk streams one after another, with optional bubbles
 ``gemm_tb_asg.sv``     assignment source, and a word with ``LAST`` set that must never be taken
 ``gemm_tb_south.sv``   south checker against the model's beats of the current walk
@@ -41,6 +41,7 @@
 After a core reset, ``west_act_ready`` stays low for the first three core edges.
 
 Each job ends with a ``STATUS`` poll that requires ``BUSY`` until ``DONE``, and then the full ``STATUS`` word.
+``ERR_RETURN`` is expected only after a stray return that the run sent itself, until the next accepted start or core reset.
 ``DONE`` may not be seen before the walk's last south beat, and must be seen within 44 fabric cycles of it (40 for the snapshot, the rest for the poll).
 Every AHB transfer is checked for its wait states and for the two-cycle form of ``ERROR``.
 A run fails when a vector file is missing or shorter than ``cfg.hex`` says, and a watchdog ends it after 60 us of simulated time (120 us in ``errors``).
@@ -75,13 +76,9 @@
      - ``+test=random +seed=7``
      - the same with other random choices
      - R1
-   * - ``latency_min``
-     - ``+test=latency_min``
-     - mixed case at a fixed latency of 8, with build and walk in one start
-     -
-   * - ``latency_max``
-     - ``+test=latency_max``
-     - mixed case at a fixed latency of 40
+   * - ``latency``
+     - ``+test=latency``
+     - parts ``latency_min`` and ``latency_max`` (below)
      - R7
    * - ``core_reset``
      - ``+test=core_reset``
@@ -93,7 +90,7 @@
      - R2, R3, S3
    * - ``reset_outstanding``
      - ``+test=reset_outstanding``
-     - core reset of 64 cycles with 20 requests outstanding at a latency of 40 and the memory answering into the reset, three stray returns after it, then a build and both walks
+     - core reset of 64 cycles with 20 requests outstanding at a latency of 40 and the memory answering into the reset, which must leave ``ERR_RETURN`` clear, three stray returns after it that set it, then a build and both walks
      - R6, R7
    * - ``errors``
      - ``+test=errors``
@@ -107,14 +104,64 @@
      - ``+test=small``
      - build with one out-of-order word (``ERR_ORDER``) and both walks with one west beat in the engine at a time, so that every beat after a block's first is checked for exactly three cycles
      -
+   * - ``stray``
+     - ``+test=stray``
+     - parts ``stray_idle``, ``stray_walk``, ``stray_reset``, ``stray_start`` and ``stray_fabric_reset`` (below), on stray operand returns
+     - E1, E2, E3
 
 All twelve runs take about 11 s together in Verilator, 5 s of it in ``errors``.
-They also pass on the synthesized netlist (with the tiles as RTL) in the four-state simulator, from unknown and from random register states.
+Release 1.1's runs, in which ``latency_min`` and ``latency_max`` were two runs, also passed on its synthesized netlist (with the tiles as RTL) in the four-state simulator, from unknown and from random register states.
+The ``latency`` and ``stray`` runs have not been run in the four-state simulator; sign-off's gate-level group runs all twelve runs on the synthesized and the final netlist, from random states and from all ones.
 The two workload runs print 98.35% on the current RTL.
 
 The vector cases put at most 16 blocks on one expert, so the ``errors`` run adds a list of 256 words in which experts 63, 45 and 0 take 160, 40 and 33 words, in random arrival order.
 The bench computes the slots and both walks' addresses itself, gives every operand beat the value +0.0, and sends finite activations, so every expected sum is +0.0.
 
+Parts
+-----
+
+Sign-off takes at most twelve runs, so the ``latency`` and ``stray`` runs each play several parts one after another.
+Between two parts the bench makes the checks of a run's end, takes both resets low and sets its own settings back to their start, and the next part releases the resets as at power-on.
+Each part therefore starts from the state it would have as a run of its own, and only the random choices and the phase of the two clocks differ.
+A part can also be run alone, with its name as the test (``+test=stray_walk``).
+
+.. list-table::
+   :header-rows: 1
+   :widths: 14 22 54 10
+
+   * - Part
+     - Run
+     - What it checks
+     - Review
+   * - ``latency_min``
+     - ``latency``
+     - mixed case at a fixed latency of 8, with build and walk in one start
+     -
+   * - ``latency_max``
+     - ``latency``
+     - mixed case at a fixed latency of 40
+     - R7
+   * - ``stray_idle``
+     - ``stray``
+     - ``ID``, a stray return while idle that ``STATUS`` shows as ``ERR_RETURN`` alone within 40 fabric cycles, three more in a row with no job started, then a build and row walk whose start clears the flag
+     -
+   * - ``stray_walk``
+     - ``stray``
+     - mixed case with the row walk held in its third block by ``op_req_ready`` until every return is in, then a stray return, and a column walk whose start clears the flag, with a stray return at the very edge that accepts a request and that request's return one cycle later, both walks exact
+     -
+   * - ``stray_reset``
+     - ``stray``
+     - the flag cleared by a core reset, stray returns at every core edge of a core reset and at the first or second core edge after its release that leave it clear, and one at the third or fourth edge that sets it
+     - E2
+   * - ``stray_start``
+     - ``stray``
+     - starts with neither job and starts while busy refused with the flag kept, an accepted start that clears it though the ``STATUS`` read right after it still shows it, and builds with a stray return at the last core edge before the ``CTRL`` write's address phase (cleared) or at the third core edge after the write completes (kept), at five phases of the two clocks
+     - E3
+   * - ``stray_fabric_reset``
+     - ``stray``
+     - fabric reset alone with the flag set, and with a stray return inside it, where the first ``STATUS`` read after the reset is blank and ``ERR_RETURN`` is back with the rest of ``STATUS`` within 40 fabric cycles
+     - E1
+
 Notes
 -----
 
@@ -123,4 +170,10 @@
 
 ``ERR_NO_LIST`` describes the last walk, so the bench expects it to stay set through a build that follows a walk with no list.
 
+The operand memory sends a stray return at any chosen core edge, numbered by ``core_cycle`` as the models read it at the tick before the edge.
+It refuses to send one while a return is still due, so every stray return of the bench has no request outstanding.
+The ``stray_start`` part places each ``CTRL`` write from the two clock periods, so that the first core edge after the write completes falls a chosen time after it.
+Core edges closer than 20 ps to the write's address phase or completion are not used, because the order of two edges that close is a matter of the simulator.
+Stray returns between the address phase and the third core edge after the write completes may or may not survive the start, so no part sends one there.
+
 No run misses at present.
diff --git a/tb/gemm_engine_tb.sv b/tb/gemm_engine_tb.sv
--- a/tb/gemm_engine_tb.sv
+++ b/tb/gemm_engine_tb.sv
@@ -12,7 +12,7 @@
   localparam logic [11:0] REG_COL_LO = 12'h018;
   localparam logic [11:0] REG_COL_HI = 12'h01C;
 
-  localparam logic [31:0] ENGINE_ID = 32'h4552_4701;
+  localparam logic [31:0] ENGINE_ID = 32'h4552_4702;
 
   localparam logic [3:0] START = 4'b0001;
   localparam logic [3:0] BUILD = 4'b0010;
@@ -26,10 +26,13 @@
   localparam int ERR_ORDER = 4;
   localparam int ERR_OVERFLOW = 5;
   localparam int ERR_NO_LIST = 6;
+  localparam int ERR_RETURN = 7;
 
   localparam realtime FABRIC_HALF = 1.0;
   localparam realtime FABRIC_DRIFT = 0.001;
   localparam realtime TICK_LEAD = 0.01;
+  localparam realtime FABRIC_PERIOD = 2 * FABRIC_HALF + FABRIC_DRIFT;
+  localparam realtime EDGE_MARGIN = 0.02;
 
   // Clocks and resets
 
@@ -78,6 +81,19 @@
   always @(posedge core_tick) core_cycle <= core_cycle + 1;
   always @(posedge fabric_tick) fabric_cycle <= fabric_cycle + 1;
 
+  // Last core edge and its number, which is core_cycle as the models read it at the tick before it
+  realtime core_edge_time;
+  int core_edge;
+
+  initial begin
+    core_edge_time = 0;
+    core_edge = -1;
+  end
+  always @(posedge core_clk) begin
+    core_edge_time = $realtime;
+    core_edge = core_cycle - 1;
+  end
+
   // Design
 
   logic         west_act_valid;
@@ -169,6 +185,8 @@
   int rotation_base;
   int rotation_step;
   int spurious = 0;
+  int stray_from = -1;
+  int stray_to = -1;
   logic west_flush = 1;
   int west_plan_length = 0;
   logic [3:0] west_plan_order;
@@ -179,6 +197,7 @@
   int east_ready_pct;
   int east_block_stall;
 
+  int strays;
   int requests;
   int first_request_cycle;
   int outstanding;
@@ -213,6 +232,9 @@
     .walk_order          (walk_order),
     .walk_rotate         (walk_rotate),
     .spurious            (spurious),
+    .stray_from          (stray_from),
+    .stray_to            (stray_to),
+    .strays              (strays),
     .requests            (requests),
     .first_request_cycle (first_request_cycle),
     .outstanding         (outstanding),
@@ -443,6 +465,7 @@
 
   logic list_built;
   logic no_list_seen;
+  logic return_flag;
 
   // Each walk moves the case's columns by its own amount, so that the special weights of the
   // mixed case reach every array column over the runs.
@@ -462,6 +485,7 @@
     ahb_run(2);
     taken = !bus_resp[0];
     status = bus_rdata[1];
+    if (taken) return_flag = 0;
     if (bus_waits[0] != 1)
       fail($sformatf("CTRL write took %0d wait states", bus_waits[0]));
     if (bus_resp[0] != expect_error)
@@ -497,9 +521,10 @@
     want[ERR_ORDER] = list_built && cfg[CFG_ERRORS][0];
     want[ERR_OVERFLOW] = list_built && cfg[CFG_ERRORS][1];
     want[ERR_NO_LIST] = no_list_seen;
+    want[ERR_RETURN] = return_flag;
     want[16:8] = list_built ? cfg[CFG_BLOCKS][8:0] : 9'd0;
-    if ((status & 32'h0001_FF7F) !== want)
-      fail($sformatf("STATUS %h at the end of a job, expected %h", status & 32'h0001_FF7F, want));
+    if ((status & 32'h0001_FFFF) !== want)
+      fail($sformatf("STATUS %h at the end of a job, expected %h", status & 32'h0001_FFFF, want));
   endtask
 
   // One job from start to DONE, with every check of its end
@@ -560,6 +585,7 @@
     walk_id = 0;
     list_built = 0;
     no_list_seen = 0;
+    return_flag = 0;
   endtask
 
   task automatic core_reset_off();
@@ -583,8 +609,11 @@
   endtask
 
   // Both resets act before the first clock edge, the core one with a falling edge of its own.
+  int reset_fall_cycle;
+
   initial begin
     checking = 0;
+    reset_fall_cycle = 0;
     core_rst_n = 1;
     fabric_rst_n = 0;
     #(0.1);
@@ -598,12 +627,12 @@
 
     repeat (4) @(negedge fabric_clk);
     fabric_rst_n = 1;
-    while (core_cycle < 80) @(posedge core_clk);
+    hold_core_reset(reset_fall_cycle, 80);
     core_reset_off();
     since = fabric_cycle;
     wait_core_reset(0, since, 8);
     read_status(status);
-    if ((status & 32'h0001_FF7F) !== 0)
+    if ((status & 32'h0001_FFFF) !== 0)
       fail($sformatf("STATUS %h after reset", status));
   endtask
 
@@ -619,22 +648,29 @@
                    east_passed, east_shortest, east_exact));
   endtask
 
+  // Every run ends idle, with the last job's STATUS and its west stream taken
+  task automatic check_end();
+    logic [31:0] status;
+
+    if (errors == 0) begin
+      if (!west_finished)
+        fail($sformatf("west stream not taken in full (%0d beats)", west_sent));
+      expect_read(REG_ID, ENGINE_ID);
+      read_status(status);
+      check_status(status);
+    end
+  endtask
+
   task automatic finish_run();
     if (errors == 0) $display("BENCH PASS");
     else $display("BENCH FAIL: %0d errors", errors);
     $finish;
   endtask
 
-  // Tests
-
-  string test;
-  int seed;
-  realtime watchdog;
-  logic [31:0] status;
+  // Runs of several parts
 
-  initial begin
-    errors = 0;
-    error_prints = 0;
+  // Bench settings of a run's start
+  task automatic bench_defaults();
     latency_min = 8;
     latency_max = 40;
     op_ready_pct = 100;
@@ -644,7 +680,8 @@
     walk_serial = 0;
     rotation_base = 0;
     rotation_step = 8;
-    spurious = 0;
+    stray_from = -1;
+    stray_to = -1;
     west_flush = 1;
     west_plan_length = 0;
     west_plan_order = '0;
@@ -656,6 +693,35 @@
     east_block_stall = 0;
     list_built = 0;
     no_list_seen = 0;
+    return_flag = 0;
+  endtask
+
+  // After the end checks of a part, the next one starts from both resets and the settings of a
+  // run's start, as if alone. Its open_case releases the resets as at power-on.
+  task automatic next_part(string name);
+    check_end();
+    core_reset_on();
+    reset_fall_cycle = core_cycle;
+    @(negedge fabric_clk);
+    fabric_rst_n = 0;
+    bench_defaults();
+    note({"part ", name});
+  endtask
+
+  // Tests
+
+  string test;
+  int seed;
+  realtime watchdog;
+
+  initial begin
+    errors = 0;
+    error_prints = 0;
+    bench_defaults();
+
+    // The operand memory counts the returns that it sends unasked against this over the whole run,
+    // so it is set once.
+    spurious = 0;
 
     $timeformat(-9, 2, " ns", 0);
     if (!$value$plusargs("test=%s", test)) test = "small";
@@ -669,23 +735,37 @@
       "random": test_random();
       "latency_min": test_latency(8);
       "latency_max": test_latency(40);
+      "latency": begin
+        test_latency(8);
+        next_part("latency_max");
+        test_latency(40);
+      end
       "core_reset": test_core_reset();
       "fabric_reset": test_fabric_reset();
       "reset_outstanding": test_reset_outstanding();
       "errors": test_errors();
       "ahb": test_ahb();
       "small": test_small();
+      "stray_idle": test_stray_idle();
+      "stray_walk": test_stray_walk();
+      "stray_reset": test_stray_reset();
+      "stray_start": test_stray_start();
+      "stray_fabric_reset": test_stray_fabric_reset();
+      "stray": begin
+        test_stray_idle();
+        next_part("stray_walk");
+        test_stray_walk();
+        next_part("stray_reset");
+        test_stray_reset();
+        next_part("stray_start");
+        test_stray_start();
+        next_part("stray_fabric_reset");
+        test_stray_fabric_reset();
+      end
       default: fail({"unknown test ", test});
     endcase
 
-    // Every run ends idle, with the last job's STATUS and its west stream taken
-    if (errors == 0) begin
-      if (!west_finished)
-        fail($sformatf("west stream not taken in full (%0d beats)", west_sent));
-      expect_read(REG_ID, ENGINE_ID);
-      read_status(status);
-      check_status(status);
-    end
+    check_end();
     finish_run();
   end
 
@@ -831,7 +911,7 @@
     fall_core = core_cycle;
     wait_core_reset(1, fall_fabric, 6);
     read_status(status);
-    if ((status & 32'h0001_FF7F) !== 32'h4)
+    if ((status & 32'h0001_FFFF) !== 32'h4)
       fail($sformatf("STATUS %h during core reset, expected only CORE_RESET", status));
     expect_bases();
     start_job(START | WALK, 1, taken);
@@ -862,7 +942,7 @@
                    first_status, taken ? "taken" : "refused", next_status));
     if (bus_resp[0] || bus_resp[2] || bus_waits[0] != 0 || bus_waits[1] != 1 || bus_waits[2] != 0)
       fail("wrong response timing in the first accesses after a core reset");
-    if ((first_status & 32'h0001_FF7B) !== 0)
+    if ((first_status & 32'h0001_FFFB) !== 0)
       fail($sformatf("STATUS %h right after a core reset", first_status));
     if (!first_status[CORE_RESET] && !taken)
       fail("start refused although STATUS showed the core out of reset");
@@ -964,9 +1044,12 @@
 
   // Core reset with a full queue of operand requests at 40 cycles of latency
   task automatic test_reset_outstanding();
+    logic [31:0] status;
     int fall_fabric;
     int fall_core;
     int rise_fabric;
+    int sent;
+    int since;
     bit taken;
 
     open_case("small");
@@ -997,9 +1080,23 @@
     rise_fabric = fabric_cycle;
     wait_core_reset(0, rise_fabric, 8);
 
-    // Returns with nothing outstanding are dropped too.
+    // Returns answered into the reset leave no flag.
+    keep_return_flag(0, rise_fabric, status);
+    if (status !== 0)
+      fail($sformatf("STATUS %h after a core reset with returns answered into it", status));
+
+    // Returns with nothing outstanding are dropped too, and set ERR_RETURN.
+    sent = strays;
     spurious = 3;
-    repeat (20) @(posedge core_clk);
+    repeat (20) begin
+      if (strays - sent == 3) break;
+      @(posedge core_clk);
+    end
+    since = fabric_cycle;
+    return_flag = 1;
+    wait_return_flag(1, since, status);
+    if (status !== 32'h80)
+      fail($sformatf("STATUS %h after three stray returns, expected only ERR_RETURN", status));
 
     play_west(2, {2'b00, 1'(ORDER_ROW), 1'(ORDER_COL)});
     run_job(BUILD | WALK | ORDER);
@@ -1007,6 +1104,154 @@
     drain_east();
   endtask
 
+  // Stray operand returns
+
+  // One stray return at each core edge from first to last. The falling core edge before first
+  // must still be ahead.
+  task automatic send_strays(int first, int last, output int since);
+    int sent;
+
+    sent = strays;
+    stray_from = first;
+    stray_to = last;
+    while (core_cycle <= last) @(posedge core_clk);
+    since = fabric_cycle;
+    if (strays - sent != last - first + 1)
+      fail($sformatf("bench: %0d of %0d stray returns sent", strays - sent, last - first + 1));
+  endtask
+
+  task automatic strays_now(int count, output int since);
+    @(posedge core_clk);
+    send_strays(core_cycle, core_cycle + count - 1, since);
+  endtask
+
+  // Poll STATUS until ERR_RETURN reads want, allowing 40 fabric cycles from since and 4 for the poll
+  task automatic wait_return_flag(logic want, int since, output logic [31:0] status);
+    forever begin
+      read_status(status);
+      if (status[ERR_RETURN] === want) break;
+      if (bus_done_cycle[0] - since + 1 > 44) begin
+        fail($sformatf("STATUS %h: ERR_RETURN not %b %0d fabric cycles on", status, want,
+                       bus_done_cycle[0] - since + 1));
+        break;
+      end
+    end
+  endtask
+
+  // Poll STATUS for 44 fabric cycles from since, with ERR_RETURN reading want in every read
+  task automatic keep_return_flag(logic want, int since, output logic [31:0] status);
+    do begin
+      read_status(status);
+      if (status[ERR_RETURN] !== want) begin
+        fail($sformatf("STATUS %h: ERR_RETURN not %b %0d fabric cycles on", status, want,
+                       bus_done_cycle[0] - since + 1));
+        break;
+      end
+    end while (bus_done_cycle[0] - since + 1 <= 44);
+  endtask
+
+  // Core reset of 80 core cycles while idle, with a stray return at each of its core edges if asked
+  task automatic pulse_core_reset(bit with_strays, output int release_edge, output int rise_fabric);
+    logic [31:0] status;
+    int fall_fabric;
+    int fall_core;
+    int sent;
+
+    core_reset_on();
+    fall_fabric = fabric_cycle;
+    fall_core = core_cycle;
+    sent = strays;
+    if (with_strays) begin
+      stray_from = fall_core;
+      stray_to = 1 << 30;
+    end
+    wait_core_reset(1, fall_fabric, 6);
+    read_status(status);
+    if (status !== 32'h4)
+      fail($sformatf("STATUS %h during core reset, expected only CORE_RESET", status));
+    hold_core_reset(fall_core, 80);
+    core_reset_off();
+    release_edge = core_cycle;
+    rise_fabric = fabric_cycle;
+    if (with_strays) begin
+      stray_to = release_edge - 1;
+      if (strays - sent != release_edge - fall_core)
+        fail($sformatf("bench: %0d of %0d stray returns sent in the core reset", strays - sent, release_edge - fall_core));
+    end
+  endtask
+
+  // Fabric reset of three fabric cycles, with a stray return inside it if asked, then a STATUS read
+  // whose address phase is the first fabric edge after it
+  task automatic pulse_fabric_reset(bit with_stray, output int rise_fabric);
+    int since;
+
+    @(negedge fabric_clk);
+    fabric_rst_n = 0;
+    if (with_stray) strays_now(1, since);
+    repeat (3) @(negedge fabric_clk);
+    fabric_rst_n = 1;
+    rise_fabric = fabric_cycle;
+    set_transfer(0, REG_STATUS, 0, 0);
+    ahb_run(1, 1);
+    if (bus_resp[0] || bus_waits[0] != 0 || bus_rdata[0] !== 0)
+      fail($sformatf("STATUS %h in the first access after a fabric reset", bus_rdata[0]));
+  endtask
+
+  // A build started with one stray return just before the CTRL write's address phase, or at the
+  // third core edge after the write completes. Where the two clocks allow it within 64 fabric
+  // cycles, the write is placed so that the first core edge after its completion follows it by
+  // phase core periods, give or take 0.1.
+  task automatic start_with_stray(bit after, real phase);
+    realtime address_phase;
+    realtime complete;
+    realtime first_after;
+    int lead;
+    int planned;
+    int ahead;
+    int target;
+    int sent;
+    bit taken;
+
+    // The assignment source starts over only after a core cycle without a build.
+    repeat (2) @(posedge core_clk);
+
+    // The address phase is lead fabric cycles after the next rising fabric edge, far enough ahead
+    // that the falling core edge before the stray has not passed.
+    lead = int'($ceil((1.5 * core_period + EDGE_MARGIN - FABRIC_HALF - FABRIC_DRIFT) / FABRIC_PERIOD));
+    repeat (64) begin
+      @(negedge fabric_clk);
+      planned = fabric_cycle + lead + 2;
+      address_phase = $realtime + FABRIC_HALF + FABRIC_DRIFT + lead * FABRIC_PERIOD;
+      complete = address_phase + 2 * FABRIC_PERIOD;
+      ahead = int'($ceil((complete + EDGE_MARGIN - core_edge_time) / core_period));
+      first_after = core_edge_time + ahead * core_period;
+      if (first_after - complete > (phase - 0.1) * core_period
+          && first_after - complete <= (phase + 0.1) * core_period) break;
+    end
+    if (after) target = core_edge + ahead + 2;
+    else target = core_edge + int'($floor((address_phase - EDGE_MARGIN - core_edge_time) / core_period));
+    sent = strays;
+    stray_from = target;
+    stray_to = target;
+
+    asg_active = 1;
+    repeat (lead - 1) @(negedge fabric_clk);
+    start_job(START | BUILD, 0, taken);
+    if (bus_done_cycle[0] != planned)
+      fail($sformatf("bench: CTRL write completed at fabric edge %0d, planned for %0d", bus_done_cycle[0], planned));
+    while (core_cycle <= target) @(posedge core_clk);
+    if (strays - sent != 1)
+      fail("bench: stray return not sent at its core edge");
+    if (after)
+      note($sformatf("stray return at the third core edge after the CTRL write, the first %0.3f ns after it",
+                     first_after - complete));
+    else
+      note($sformatf("stray return at the last core edge before the CTRL write, %0.3f ns before its address phase",
+                     address_phase - core_edge_time - (target - core_edge) * core_period));
+    return_flag = after;
+    job_finish(BUILD, 5000);
+  endtask
+
   // Register rules of the AHB-Lite port
   task automatic test_ahb();
     logic [31:0] status;
@@ -1029,7 +1274,7 @@
     ahb_write(REG_ID, 32'h1234_5678);
     expect_read(REG_ID, ENGINE_ID);
     ahb_write(REG_STATUS, 32'hFFFF_FFFF);
-    expect_read(REG_STATUS, 0, 32'h0001_FF7F);
+    expect_read(REG_STATUS, 0, 32'h0001_FFFF);
 
     // Operand bases
     ahb_write(REG_ROW_LO, 32'hA5A5_5A50);
@@ -1056,7 +1301,7 @@
     ahb_write(REG_CTRL, {28'd0, BUILD | WALK | ORDER});
     start_job(START, 1, taken);
     start_job(START | ORDER, 1, taken);
-    expect_read(REG_STATUS, 0, 32'h0001_FF7F);
+    expect_read(REG_STATUS, 0, 32'h0001_FFFF);
     quiet_check(100);
 
     // A walk with no list
@@ -1111,7 +1356,7 @@
     wait_core_reset(1, fall_fabric, 6);
     start_job(START | BUILD, 1, taken);
     read_status(status);
-    if ((status & 32'h0001_FF7F) !== 32'h4)
+    if ((status & 32'h0001_FFFF) !== 32'h4)
       fail($sformatf("STATUS %h during core reset, expected only CORE_RESET", status));
     expect_bases();
     expect_read(REG_CTRL, {28'd0, BUILD | WALK}, 32'hE);
@@ -1120,7 +1365,7 @@
     rise_fabric = fabric_cycle;
     wait_core_reset(0, rise_fabric, 8);
     read_status(status);
-    if ((status & 32'h0001_FF7F) !== 0)
+    if ((status & 32'h0001_FFFF) !== 0)
       fail($sformatf("STATUS %h after a core reset that overtook a start", status));
     quiet_check(300);
 
@@ -1133,4 +1378,223 @@
     drain_east();
   endtask
 
+  // Stray return while idle
+  task automatic test_stray_idle();
+    logic [31:0] status;
+    int since;
+
+    open_case("small");
+    expect_read(REG_ID, ENGINE_ID);
+    expect_read(REG_STATUS, 0);
+
+    strays_now(1, since);
+    return_flag = 1;
+    wait_return_flag(1, since, status);
+    if (status !== 32'h80)
+      fail($sformatf("STATUS %h after a stray return while idle, expected only ERR_RETURN", status));
+    note($sformatf("ERR_RETURN read %0d fabric cycles after the stray return", bus_done_cycle[0] - since + 1));
+
+    // Three more in a row, with no job
+    strays_now(3, since);
+    keep_return_flag(1, since, status);
+    quiet_check(300);
+    expect_read(REG_STATUS, 32'h80);
+
+    // Cleared by the next start
+    play_west(1, 4'(ORDER_ROW));
+    run_job(BUILD | WALK);
+    drain_east();
+  endtask
+
+  // Stray returns in both walks of the mixed case
+  task automatic test_stray_walk();
+    logic [31:0] status;
+    logic waiting;
+    int since;
+    int accepted;
+    bit taken;
+
+    open_case("mixed");
+    rotation_base = 3;
+    play_west(2, {2'b00, 1'(ORDER_COL), 1'(ORDER_ROW)});
+    run_job(BUILD);
+
+    // Row walk, held in its third block until every return is in
+    arm_walk(ORDER_ROW);
+    start_job(START | WALK, 0, taken);
+    repeat (4000) begin
+      if (requests >= 2 * Columns + 5) break;
+      @(posedge core_clk);
+    end
+    op_ready_pct = 0;
+    repeat (2000) begin
+      @(posedge core_clk);
+      if (outstanding == 0) break;
+    end
+    if (outstanding != 0) begin
+      fail($sformatf("%0d operand requests still outstanding with op_req_ready held low", outstanding));
+      finish_run();
+    end
+    send_strays(core_cycle, core_cycle, since);
+    return_flag = 1;
+    wait_return_flag(1, since, status);
+    if (!status[BUSY] || status[DONE])
+      fail($sformatf("STATUS %h in a held walk", status));
+    op_ready_pct = 100;
+    job_finish(WALK, 20000);
+
+    // Column walk: its start clears the flag. Then a stray return at the very edge that accepts a
+    // request, whose own return comes one cycle later.
+    arm_walk(ORDER_COL);
+    start_job(START | WALK | ORDER, 0, taken);
+    wait_return_flag(0, bus_done_cycle[0] + 3, status);
+    repeat (4000) begin
+      if (requests >= Columns + 7) break;
+      @(posedge core_clk);
+    end
+    op_ready_pct = 0;
+    waiting = 0;
+    repeat (2000) begin
+      @(posedge core_tick);
+      waiting = op_req_valid && !op_req_ready;
+      @(posedge core_clk);
+      if (waiting && outstanding == 0) break;
+    end
+    if (!waiting || outstanding != 0) begin
+      fail("no operand request waited with every return in");
+      finish_run();
+    end
+    // The rest of the walk runs at a latency of 1.
+    latency_min = 1;
+    latency_max = 1;
+    op_ready_pct = 100;
+    accepted = requests;
+    send_strays(core_cycle, core_cycle, since);
+    if (requests != accepted + 1)
+      fail("bench: no operand request accepted at the stray return's edge");
+    return_flag = 1;
+    wait_return_flag(1, since, status);
+    job_finish(WALK | ORDER, 20000);
+    drain_east();
+  endtask
+
+  // Stray returns around core resets
+  task automatic test_stray_reset();
+    logic [31:0] status;
+    int release_edge;
+    int rise_fabric;
+    int since;
+
+    open_case("small");
+
+    // Cleared by a core reset
+    strays_now(1, since);
+    return_flag = 1;
+    wait_return_flag(1, since, status);
+    pulse_core_reset(0, release_edge, rise_fabric);
+    wait_core_reset(0, rise_fabric, 8);
+    keep_return_flag(0, rise_fabric, status);
+    if (status !== 0)
+      fail($sformatf("STATUS %h after a core reset that followed a stray return", status));
+
+    // Stray returns at every core edge of a reset
+    pulse_core_reset(1, release_edge, rise_fabric);
+    wait_core_reset(0, rise_fabric, 8);
+    keep_return_flag(0, rise_fabric, status);
+    if (status !== 0)
+      fail($sformatf("STATUS %h after stray returns in a core reset", status));
+
+    // One stray return at core edge 1, 2, 3 or 4 after release, of which only the last two set the flag
+    for (int k = 1; k <= 4; k++) begin
+      pulse_core_reset(0, release_edge, rise_fabric);
+      send_strays(release_edge + k - 1, release_edge + k - 1, since);
+      wait_core_reset(0, rise_fabric, 8);
+      return_flag = k >= 3;
+      if (return_flag) wait_return_flag(1, since, status);
+      else keep_return_flag(0, since, status);
+      if (status !== {24'd0, return_flag, 7'd0})
+        fail($sformatf("STATUS %h after a stray return at core edge %0d after a core reset", status, k));
+    end
+
+    play_west(1, 4'(ORDER_COL));
+    run_job(BUILD | WALK | ORDER);
+    drain_east();
+  endtask
+
+  // Rejected and accepted starts, and stray returns on both sides of the start window
+  task automatic test_stray_start();
+    logic [31:0] status;
+    int since;
+    bit taken;
+
+    open_case("small");
+
+    // Refused starts with neither job
+    strays_now(1, since);
+    return_flag = 1;
+    wait_return_flag(1, since, status);
+    start_job(START, 1, taken);
+    since = bus_done_cycle[0];
+    start_job(START | ORDER, 1, taken);
+    keep_return_flag(1, since, status);
+    if (status !== 32'h80)
+      fail($sformatf("STATUS %h after refused starts", status));
+
+    // An accepted start clears it. The STATUS read right after the start comes before any
+    // snapshot of the started job, so it still shows the flag.
+    asg_active = 1;
+    asg_bubble_pct = 100;
+    start_job(START | BUILD, 0, taken);
+    if (!bus_rdata[1][ERR_RETURN])
+      fail($sformatf("STATUS %h right after a start, ERR_RETURN cleared before a snapshot of the job", bus_rdata[1]));
+    wait_return_flag(0, bus_done_cycle[0] + 3, status);
+    if (!status[BUSY] || status[DONE])
+      fail($sformatf("STATUS %h while a build waits for words", status));
+
+    // Stray return in the build, then refused starts while busy
+    strays_now(1, since);
+    return_flag = 1;
+    wait_return_flag(1, since, status);
+    start_job(START | WALK, 1, taken);
+    since = bus_done_cycle[0];
+    start_job(START | BUILD | WALK, 1, taken);
+    keep_return_flag(1, since, status);
+    if (!status[BUSY] || status[DONE])
+      fail($sformatf("STATUS %h while a build waits for words", status));
+    asg_bubble_pct = 0;
+    job_finish(BUILD, 5000);
+
+    // Both sides of the start window, at five phases of the two clocks
+    for (int i = 0; i < 5; i++) begin
+      start_with_stray(0, 0.1 + 0.2 * i);
+      start_with_stray(1, 0.1 + 0.2 * i);
+    end
+  endtask
+
+  // Fabric reset alone with the flag set, and with a stray return inside it
+  task automatic test_stray_fabric_reset();
+    logic [31:0] status;
+    int rise_fabric;
+    int since;
+
+    open_case("small");
+    run_job(BUILD);
+    strays_now(1, since);
+    return_flag = 1;
+    wait_return_flag(1, since, status);
+    check_status(status);
+
+    // Fabric reset with the flag set
+    pulse_fabric_reset(0, rise_fabric);
+    wait_return_flag(1, rise_fabric, status);
+    check_status(status);
+
+    // Stray return inside a fabric reset
+    run_job(BUILD);
+    pulse_fabric_reset(1, rise_fabric);
+    return_flag = 1;
+    wait_return_flag(1, rise_fabric, status);
+    check_status(status);
+  endtask
+
 endmodule
diff --git a/tb/gemm_tb_opmem.sv b/tb/gemm_tb_opmem.sv
--- a/tb/gemm_tb_opmem.sv
+++ b/tb/gemm_tb_opmem.sv
@@ -23,7 +23,10 @@
   input  int           walk_order,
   input  int           walk_rotate,
   input  int           spurious,
+  input  int           stray_from,
+  input  int           stray_to,
 
+  output int           strays,
   output int           requests,
   output int           first_request_cycle,
   output int           outstanding,
@@ -52,6 +55,7 @@
     op_req_ready = 0;
     op_rsp_valid = 0;
     op_rsp_data = '0;
+    strays = 0;
     requests = 0;
     first_request_cycle = -1;
     outstanding = 0;
@@ -141,8 +145,18 @@
       op_rsp_data <= pending[0].data;
       void'(pending.pop_front());
     end
+    else if (cycle >= stray_from && cycle <= stray_to) begin
+      if (pending.size() != 0)
+        fail($sformatf("bench: stray return planned at core edge %0d with %0d returns due", cycle, pending.size()));
+      else begin
+        strays++;
+        op_rsp_valid <= 1;
+        op_rsp_data <= {8{16'h7F80}};
+      end
+    end
     else if (spurious != spurious_sent && pending.size() == 0 && outstanding == 0) begin
       spurious_sent++;
+      strays++;
       op_rsp_valid <= 1;
       op_rsp_data <= {8{16'h7F80}};
     end
