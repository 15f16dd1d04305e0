--- a/tb/README.rst
+++ b/tb/README.rst
@@ -42,6 +42,9 @@
 
 Each job ends with a ``STATUS`` poll that requires ``BUSY`` until ``DONE``, and then the full ``STATUS`` word.
 ``ERR_RETURN`` is expected only after a stray return that the run sent itself, until the next accepted start or core reset.
+The bench keeps its own copy of ``START_REFUSED`` (``STATUS`` bit 17), which a start refused with ``HSIZE`` = 2 sets and an accepted start or a fabric reset clears, and every ``STATUS`` read must agree with it.
+The ``STATUS`` read in the access right after a start must already show the start's effect on it.
+Every run ends with a read of ``ID``, which must give release 1.6's value.
 ``DONE`` may not be seen before the walk's last south beat, and must be seen within 44 fabric cycles of it (40 for the snapshot, the rest for the poll).
 Every AHB transfer is checked for its wait states and for the two-cycle form of ``ERROR``.
 A run fails when a vector file is missing or shorter than ``cfg.hex`` says, and a watchdog ends it after 60 us of simulated time (120 us in ``errors``).
@@ -82,23 +85,24 @@
      - R7
    * - ``core_reset``
      - ``+test=core_reset``
-     - core reset alone in mid-walk, with the west source reset too: ``CORE_RESET`` within 4 fabric cycles, cleared fields, kept bases and a refused start, then a ``STATUS`` read, a start and a ``STATUS`` read from the first fabric edge after release (a start is refused only while ``CORE_RESET`` reads 1), and a full build and column walk
+     - core reset alone in mid-walk, with the west source reset too and ``START_REFUSED`` set by a start refused while busy: ``CORE_RESET`` within 4 fabric cycles, cleared fields, ``START_REFUSED`` kept, kept bases and a refused start, then a ``STATUS`` read, a start and a ``STATUS`` read from the first fabric edge after release (a start is refused only while ``CORE_RESET`` reads 1), and a full build and column walk
      - R2, S4
    * - ``fabric_reset``
      - ``+test=fabric_reset``
-     - fabric reset alone in mid-walk after one start: OKAY with no wait state during it, a write and read-back from the first edge after it, cleared bases, ``STATUS`` back within 40 cycles, the job completed with the bases it took, and a second reset while idle that starts nothing
+     - fabric reset alone in mid-walk after one start: OKAY with no wait state during it, a write and read-back from the first edge after it, cleared bases, ``STATUS`` back within 40 cycles, the job completed with the bases it took, and a second reset while idle that starts nothing, then part ``fabric_reset_refused`` (below)
      - R2, R3, S3
    * - ``reset_outstanding``
      - ``+test=reset_outstanding``
-     - core reset of 64 cycles with 20 requests outstanding at a latency of 40 and the memory answering into the reset, which must leave ``ERR_RETURN`` clear, three stray returns after it that set it, then a build and both walks
+     - core reset of 64 cycles with 20 requests outstanding at a latency of 40, a start refused in it, and the memory answering into the reset, which must leave ``ERR_RETURN`` clear and ``START_REFUSED`` set, three stray returns after it that set it, then a build and both walks
      - R6, R7
    * - ``errors``
      - ``+test=errors``
-     - 300 words, the last 44 beyond a full list and 15 of those out of order: ``BLOCKS`` of 256, ``ERR_OVERFLOW`` alone, words taken up to ``LAST``, and both walks of the kept list, then a skewed list that the bench makes itself (below) with a build, a column walk and a row walk
+     - 300 words, the last 44 beyond a full list and 15 of those out of order: ``BLOCKS`` of 256, ``ERR_OVERFLOW`` alone, words taken up to ``LAST``, and both walks of the kept list, the first with a start refused in mid-walk whose ``START_REFUSED`` must last to ``DONE``, then a skewed list that the bench makes itself (below) with a build, a column walk and a row walk
      - S6
    * - ``ahb``
      - ``+test=ahb``
-     - ``ID``, unused offsets, writes to read-only registers, bases, ``HSIZE`` errors, ``CTRL`` without ``START``, starts with neither job, while busy or in core reset, ``STATUS`` in the access after a start, base writes in the accesses after a start, and ``ERR_NO_LIST`` before a build and after a core reset
+     - ``ID``, unused offsets, writes to read-only registers, bases, ``HSIZE`` errors, ``CTRL`` without ``START``, starts with neither job, while busy or in core reset, ``STATUS`` in the access after a start, base writes in the accesses after a start, and ``ERR_NO_LIST`` before a build and after a core reset.
+       Each of the three kinds of refused start sets ``START_REFUSED`` from clear, and ``HSIZE`` errors (starts among them) neither set nor clear it, nor does ``CTRL`` without ``START``
      - S1, S2
    * - ``small``
      - ``+test=small``
@@ -120,7 +124,7 @@
 Parts
 -----
 
-Sign-off takes at most twelve runs, so the ``latency`` and ``stray`` runs each play several parts one after another.
+Sign-off takes at most twelve runs, so the ``latency``, ``fabric_reset`` and ``stray`` runs each play several parts one after another.
 Between two parts the bench makes the checks of a run's end, takes both resets low and sets its own settings back to their start, and the next part releases the resets as at power-on.
 Each part therefore starts from the state it would have as a run of its own, and only the random choices and the phase of the two clocks differ.
 A part can also be run alone, with its name as the test (``+test=stray_walk``).
@@ -141,6 +145,10 @@
      - ``latency``
      - mixed case at a fixed latency of 40
      - R7
+   * - ``fabric_reset_refused``
+     - ``fabric_reset``
+     - fabric resets alone with ``START_REFUSED`` set: one while idle, whose first ``STATUS`` read is blank, and one while a build waits for words, with a start in its first access that is refused because ``STATUS`` does not show the core yet and sets the flag again, which lasts to the build's end and is cleared by the next start
+     -
    * - ``stray_idle``
      - ``stray``
      - ``ID``, a stray return while idle that ``STATUS`` shows as ``ERR_RETURN`` alone within 40 fabric cycles, three more in a row with no job started, then a build and row walk whose start clears the flag
@@ -170,6 +178,8 @@
 
 ``ERR_NO_LIST`` describes the last walk, so the bench expects it to stay set through a build that follows a walk with no list.
 
+A start in the first access after a fabric reset must be refused, because it is decided on the same state that the first ``STATUS`` read after the reset returns, and that read must be blank.
+
 The operand memory sends a stray return at any chosen core edge, numbered by ``core_cycle`` as the models read it at the tick before the edge.
 It refuses to send one while a return is still due, so every stray return of the bench has no request outstanding.
 The ``stray_start`` part places each ``CTRL`` write from the two clock periods, so that the first core edge after the write completes falls a chosen time after it.
--- a/tb/gemm_engine_tb.sv
+++ b/tb/gemm_engine_tb.sv
@@ -12,7 +12,7 @@
   localparam logic [11:0] REG_COL_LO = 12'h018;
   localparam logic [11:0] REG_COL_HI = 12'h01C;
 
-  localparam logic [31:0] ENGINE_ID = 32'h4552_4702;
+  localparam logic [31:0] ENGINE_ID = 32'h4552_4703;
 
   localparam logic [3:0] START = 4'b0001;
   localparam logic [3:0] BUILD = 4'b0010;
@@ -27,6 +27,7 @@
   localparam int ERR_OVERFLOW = 5;
   localparam int ERR_NO_LIST = 6;
   localparam int ERR_RETURN = 7;
+  localparam int START_REFUSED = 17;
 
   localparam realtime FABRIC_HALF = 1.0;
   localparam realtime FABRIC_DRIFT = 0.001;
@@ -450,8 +451,19 @@
       fail($sformatf("read of %h gave %h, expected %h (mask %h)", addr, data, want, mask));
   endtask
 
+  // START_REFUSED as the bench expects it. Only the bench's own CTRL writes and fabric resets
+  // change it, so every STATUS read can be checked against it.
+  logic refused_flag;
+
+  function automatic logic [31:0] with_refused(logic [31:0] word);
+    word[START_REFUSED] = refused_flag;
+    return word;
+  endfunction
+
   task automatic read_status(output logic [31:0] status);
     ahb_read(REG_STATUS, status);
+    if (status[START_REFUSED] !== refused_flag)
+      fail($sformatf("STATUS %h, START_REFUSED expected %b", status, refused_flag));
   endtask
 
   task automatic program_bases();
@@ -486,12 +498,16 @@
     taken = !bus_resp[0];
     status = bus_rdata[1];
     if (taken) return_flag = 0;
+    if (bits & START) refused_flag = !taken;
     if (bus_waits[0] != 1)
       fail($sformatf("CTRL write took %0d wait states", bus_waits[0]));
     if (bus_resp[0] != expect_error)
       fail($sformatf("start %b got %s", bits, bus_resp[0] ? "ERROR" : "OKAY"));
     if (taken && (!status[BUSY] || status[DONE]))
       fail($sformatf("STATUS right after a start reads %h", status));
+    if (status[START_REFUSED] !== refused_flag)
+      fail($sformatf("STATUS %h right after a %s start, START_REFUSED expected %b", status,
+                     taken ? "taken" : "refused", refused_flag));
   endtask
 
   // Poll STATUS until DONE, checking that the walk's last south beat came first
@@ -523,8 +539,9 @@
     want[ERR_NO_LIST] = no_list_seen;
     want[ERR_RETURN] = return_flag;
     want[16:8] = list_built ? cfg[CFG_BLOCKS][8:0] : 9'd0;
-    if ((status & 32'h0001_FFFF) !== want)
-      fail($sformatf("STATUS %h at the end of a job, expected %h", status & 32'h0001_FFFF, want));
+    want[START_REFUSED] = refused_flag;
+    if ((status & 32'h0003_FFFF) !== want)
+      fail($sformatf("STATUS %h at the end of a job, expected %h", status & 32'h0003_FFFF, want));
   endtask
 
   // One job from start to DONE, with every check of its end
@@ -632,7 +649,7 @@
     since = fabric_cycle;
     wait_core_reset(0, since, 8);
     read_status(status);
-    if ((status & 32'h0001_FFFF) !== 0)
+    if ((status & 32'h0003_FFFF) !== with_refused(0))
       fail($sformatf("STATUS %h after reset", status));
   endtask
 
@@ -694,6 +711,7 @@
     list_built = 0;
     no_list_seen = 0;
     return_flag = 0;
+    refused_flag = 0;
   endtask
 
   // After the end checks of a part, the next one starts from both resets and the settings of a
@@ -741,7 +759,12 @@
         test_latency(40);
       end
       "core_reset": test_core_reset();
-      "fabric_reset": test_fabric_reset();
+      "fabric_reset_refused": test_fabric_reset_refused();
+      "fabric_reset": begin
+        test_fabric_reset();
+        next_part("fabric_reset_refused");
+        test_fabric_reset_refused();
+      end
       "reset_outstanding": test_reset_outstanding();
       "errors": test_errors();
       "ahb": test_ahb();
@@ -849,13 +872,23 @@
   endtask
 
   task automatic test_errors();
+    bit taken;
+
     open_case("errors");
     rotation_base = 2;
     rotation_step = 7;
     asg_bubble_pct = 20;
     play_west(2, {2'b00, 1'(ORDER_ROW), 1'(ORDER_COL)});
     run_job(BUILD);
-    run_job(WALK | ORDER, 40000);
+
+    // A start refused in mid-walk stays in STATUS beside the list's error fields to the walk's end.
+    arm_walk(ORDER_COL);
+    start_job(START | WALK | ORDER, 0, taken);
+    if (!taken) finish_run();
+    wait_south(100);
+    start_job(START | BUILD, 1, taken);
+    ahb_write(REG_CTRL, {28'd0, WALK});
+    job_finish(WALK | ORDER, 40000);
     run_job(WALK, 40000);
     drain_east();
 
@@ -906,13 +939,16 @@
     start_job(START | BUILD | WALK, 0, taken);
     wait_south(100);
 
+    // START_REFUSED goes into the reset set and stays set through it.
+    start_job(START | WALK | ORDER, 1, taken);
+
     core_reset_on();
     fall_fabric = fabric_cycle;
     fall_core = core_cycle;
     wait_core_reset(1, fall_fabric, 6);
     read_status(status);
-    if ((status & 32'h0001_FFFF) !== 32'h4)
-      fail($sformatf("STATUS %h during core reset, expected only CORE_RESET", status));
+    if ((status & 32'h0003_FFFF) !== with_refused(32'h4))
+      fail($sformatf("STATUS %h during core reset, expected only CORE_RESET and START_REFUSED", status));
     expect_bases();
     start_job(START | WALK, 1, taken);
     hold_core_reset(fall_core, 80);
@@ -942,8 +978,11 @@
                    first_status, taken ? "taken" : "refused", next_status));
     if (bus_resp[0] || bus_resp[2] || bus_waits[0] != 0 || bus_waits[1] != 1 || bus_waits[2] != 0)
       fail("wrong response timing in the first accesses after a core reset");
-    if ((first_status & 32'h0001_FFFB) !== 0)
+    if ((first_status & 32'h0003_FFFB) !== with_refused(0))
       fail($sformatf("STATUS %h right after a core reset", first_status));
+    refused_flag = !taken;
+    if (next_status[START_REFUSED] !== refused_flag)
+      fail($sformatf("STATUS %h after a start %s at release", next_status, taken ? "taken" : "refused"));
     if (!first_status[CORE_RESET] && !taken)
       fail("start refused although STATUS showed the core out of reset");
     if (taken && (!next_status[BUSY] || next_status[DONE] || next_status[CORE_RESET]))
@@ -973,6 +1012,7 @@
     // Transfers during the reset get OKAY at once and change nothing, a start included.
     @(negedge fabric_clk);
     fabric_rst_n = 0;
+    refused_flag = 0;
     set_transfer(0, REG_ROW_LO, 1, 32'h5555_5550);
     set_transfer(1, REG_CTRL, 1, {28'd0, START | BUILD});
     set_transfer(2, REG_STATUS, 0, 0);
@@ -1012,6 +1052,7 @@
     quiet_check(300);
     @(negedge fabric_clk);
     fabric_rst_n = 0;
+    refused_flag = 0;
     repeat (3) @(negedge fabric_clk);
     fabric_rst_n = 1;
     rise_fabric = fabric_cycle;
@@ -1033,6 +1074,70 @@
     drain_east();
   endtask
 
+  // Poll STATUS until it shows the core again after a fabric reset, which must hold a list or a job
+  task automatic wait_status_back(int rise_fabric, output logic [31:0] status);
+    forever begin
+      read_status(status);
+      if (status[BUSY] || status[DONE] || status[LIST_VALID]) break;
+      if (bus_done_cycle[0] - rise_fabric + 1 > 44) begin
+        fail($sformatf("STATUS %h %0d fabric cycles after fabric reset", status, bus_done_cycle[0] - rise_fabric + 1));
+        finish_run();
+      end
+    end
+  endtask
+
+  // START_REFUSED across fabric resets alone, with accesses from the first fabric edge after each
+  task automatic test_fabric_reset_refused();
+    logic [31:0] status;
+    int rise_fabric;
+    bit taken;
+
+    open_case("small");
+    rotation_base = 6;
+    run_job(BUILD);
+
+    // Cleared by the reset, as the blank STATUS in its first access shows
+    start_job(START, 1, taken);
+    pulse_fabric_reset(0, rise_fabric);
+    wait_status_back(rise_fabric, status);
+    check_status(status);
+    program_bases();
+
+    // Set while a build runs, then a start in the first access after a fabric reset. It is refused
+    // because STATUS does not show the core yet, and its ERROR sets the flag again.
+    asg_active = 1;
+    asg_bubble_pct = 100;
+    start_job(START | BUILD, 0, taken);
+    repeat (60) @(posedge fabric_clk);
+    start_job(START | WALK, 1, taken);
+    @(negedge fabric_clk);
+    fabric_rst_n = 0;
+    refused_flag = 0;
+    repeat (3) @(negedge fabric_clk);
+    fabric_rst_n = 1;
+    rise_fabric = fabric_cycle;
+    set_transfer(0, REG_CTRL, 1, {28'd0, START | WALK});
+    set_transfer(1, REG_STATUS, 0, 0);
+    ahb_run(2, 1);
+    note($sformatf("start at fabric reset release: %s, then STATUS %h", bus_resp[0] ? "ERROR" : "OKAY", bus_rdata[1]));
+    if (!bus_resp[0] || bus_waits[0] != 1 || bus_resp[1] || bus_waits[1] != 0)
+      fail("wrong response to a start at fabric reset release");
+    refused_flag = 1;
+    if (bus_rdata[1][START_REFUSED] !== 1)
+      fail($sformatf("STATUS %h after a start refused at fabric reset release", bus_rdata[1]));
+    wait_status_back(rise_fabric, status);
+    if (!status[BUSY] || status[DONE])
+      fail($sformatf("STATUS %h while a build waits for words", status));
+    program_bases();
+    asg_bubble_pct = 0;
+    job_finish(BUILD, 5000);
+
+    // Cleared by the next start
+    play_west(1, 4'(ORDER_ROW));
+    run_job(WALK);
+    drain_east();
+  endtask
+
   // No job may start by itself.
   task automatic quiet_check(int cycles);
     repeat (cycles) begin
@@ -1071,10 +1176,15 @@
     end
     note($sformatf("core reset with %0d requests outstanding", outstanding));
 
-    // The shortest reset allowed: 64 cycles, which covers 40 + 20 cycles and 8 fabric cycles.
+    // The shortest reset allowed: 64 cycles, which covers 40 + 20 cycles and 8 fabric cycles. The
+    // start refused in it must end before the release is due, or the reset would run longer.
     core_reset_on();
     fall_fabric = fabric_cycle;
     fall_core = core_cycle;
+    wait_core_reset(1, fall_fabric, 6);
+    start_job(START | WALK, 1, taken);
+    if (core_cycle - fall_core >= 64)
+      fail($sformatf("bench: core reset held %0d cycles before its release", core_cycle - fall_core));
     hold_core_reset(fall_core, 64);
     core_reset_off();
     rise_fabric = fabric_cycle;
@@ -1082,7 +1192,7 @@
 
     // Returns answered into the reset leave no flag.
     keep_return_flag(0, rise_fabric, status);
-    if (status !== 0)
+    if (status !== with_refused(0))
       fail($sformatf("STATUS %h after a core reset with returns answered into it", status));
 
     // Returns with nothing outstanding are dropped too, and set ERR_RETURN.
@@ -1095,8 +1205,8 @@
     since = fabric_cycle;
     return_flag = 1;
     wait_return_flag(1, since, status);
-    if (status !== 32'h80)
-      fail($sformatf("STATUS %h after three stray returns, expected only ERR_RETURN", status));
+    if (status !== with_refused(32'h80))
+      fail($sformatf("STATUS %h after three stray returns, expected %h", status, with_refused(32'h80)));
 
     play_west(2, {2'b00, 1'(ORDER_ROW), 1'(ORDER_COL)});
     run_job(BUILD | WALK | ORDER);
@@ -1167,7 +1277,7 @@
     end
     wait_core_reset(1, fall_fabric, 6);
     read_status(status);
-    if (status !== 32'h4)
+    if (status !== with_refused(32'h4))
       fail($sformatf("STATUS %h during core reset, expected only CORE_RESET", status));
     hold_core_reset(fall_core, 80);
     core_reset_off();
@@ -1187,6 +1297,7 @@
 
     @(negedge fabric_clk);
     fabric_rst_n = 0;
+    refused_flag = 0;
     if (with_stray) strays_now(1, since);
     repeat (3) @(negedge fabric_clk);
     fabric_rst_n = 1;
@@ -1274,7 +1385,7 @@
     ahb_write(REG_ID, 32'h1234_5678);
     expect_read(REG_ID, ENGINE_ID);
     ahb_write(REG_STATUS, 32'hFFFF_FFFF);
-    expect_read(REG_STATUS, 0, 32'h0001_FFFF);
+    expect_read(REG_STATUS, with_refused(0), 32'h0003_FFFF);
 
     // Operand bases
     ahb_write(REG_ROW_LO, 32'hA5A5_5A50);
@@ -1286,22 +1397,35 @@
     ahb_write(REG_COL_HI, 32'h0000_00C3);
     expect_read(REG_COL_HI, 32'hC3, 32'hFF);
 
-    // Sizes other than a word
+    // Sizes other than a word. Their ERROR does not set START_REFUSED, even for a start that
+    // would be refused as a word.
     set_transfer(0, REG_ID, 0, 0, 3'd1);
     set_transfer(1, REG_ROW_LO, 1, 32'h1111_1110, 3'd0);
     set_transfer(2, REG_CTRL, 1, {28'd0, START | BUILD}, 3'd1);
-    ahb_run(3);
-    for (int i = 0; i < 3; i++)
-      if (!bus_resp[i] || bus_waits[i] > (i == 2 ? 1 : 0))
+    set_transfer(3, REG_CTRL, 1, {28'd0, START}, 3'd0);
+    ahb_run(4);
+    for (int i = 0; i < 4; i++)
+      if (!bus_resp[i] || bus_waits[i] > (bus_addr[i] == REG_CTRL ? 1 : 0))
         fail($sformatf("HSIZE %0d access to %h got %s after %0d wait states", bus_size[i], bus_addr[i],
                        bus_resp[i] ? "ERROR" : "OKAY", bus_waits[i]));
     expect_read(REG_ROW_LO, 32'hA5A5_5A50);
+    expect_read(REG_STATUS, with_refused(0), 32'h0003_FFFF);
 
     // CTRL without START, and starts with neither BUILD nor WALK
     ahb_write(REG_CTRL, {28'd0, BUILD | WALK | ORDER});
     start_job(START, 1, taken);
     start_job(START | ORDER, 1, taken);
-    expect_read(REG_STATUS, 0, 32'h0001_FFFF);
+    expect_read(REG_STATUS, with_refused(0), 32'h0003_FFFF);
+
+    // START_REFUSED stays set through accesses of other sizes and CTRL writes without START.
+    set_transfer(0, REG_STATUS, 0, 0, 3'd0);
+    set_transfer(1, REG_CTRL, 1, {28'd0, START | WALK}, 3'd1);
+    ahb_run(2);
+    if (!bus_resp[0] || !bus_resp[1])
+      fail("OKAY to an access of another size than a word");
+    expect_read(REG_STATUS, with_refused(0), 32'h0003_FFFF);
+    ahb_write(REG_CTRL, {28'd0, BUILD | WALK});
+    expect_read(REG_STATUS, with_refused(0), 32'h0003_FFFF);
     quiet_check(100);
 
     // A walk with no list
@@ -1321,6 +1445,10 @@
     asg_bubble_pct = 100;
     start_job(START | BUILD, 0, taken);
     repeat (60) @(posedge fabric_clk);
+    set_transfer(0, REG_CTRL, 1, {28'd0, START | WALK}, 3'd1);
+    ahb_run(1);
+    if (!bus_resp[0])
+      fail("OKAY to a CTRL write of a halfword");
     read_status(status);
     if (!status[BUSY] || status[DONE])
       fail($sformatf("STATUS %h while a build waits for words", status));
@@ -1340,8 +1468,9 @@
     ahb_run(4);
     if (bus_resp[0] || bus_resp[1] || bus_resp[2] || bus_resp[3] || bus_waits[0] != 1 || bus_waits[1] || bus_waits[2] || bus_waits[3])
       fail("wrong responses to a start followed by base writes");
-    if (!bus_rdata[3][BUSY] || bus_rdata[3][DONE])
+    if (!bus_rdata[3][BUSY] || bus_rdata[3][DONE] || bus_rdata[3][START_REFUSED])
       fail($sformatf("STATUS %h two accesses after a start", bus_rdata[3]));
+    refused_flag = 0;
     job_finish(WALK, 5000);
     expect_read(REG_ROW_LO, cfg[CFG_BASE_ROW_LO] + 32'h100);
     expect_read(REG_ROW_HI, 32'h5A, 32'hFF);
@@ -1356,8 +1485,8 @@
     wait_core_reset(1, fall_fabric, 6);
     start_job(START | BUILD, 1, taken);
     read_status(status);
-    if ((status & 32'h0001_FFFF) !== 32'h4)
-      fail($sformatf("STATUS %h during core reset, expected only CORE_RESET", status));
+    if ((status & 32'h0003_FFFF) !== with_refused(32'h4))
+      fail($sformatf("STATUS %h during core reset, expected only CORE_RESET and START_REFUSED", status));
     expect_bases();
     expect_read(REG_CTRL, {28'd0, BUILD | WALK}, 32'hE);
     hold_core_reset(fall_core, 80);
@@ -1365,7 +1494,7 @@
     rise_fabric = fabric_cycle;
     wait_core_reset(0, rise_fabric, 8);
     read_status(status);
-    if ((status & 32'h0001_FFFF) !== 0)
+    if ((status & 32'h0003_FFFF) !== with_refused(0))
       fail($sformatf("STATUS %h after a core reset that overtook a start", status));
     quiet_check(300);
 
@@ -1385,12 +1514,12 @@
 
     open_case("small");
     expect_read(REG_ID, ENGINE_ID);
-    expect_read(REG_STATUS, 0);
+    expect_read(REG_STATUS, with_refused(0));
 
     strays_now(1, since);
     return_flag = 1;
     wait_return_flag(1, since, status);
-    if (status !== 32'h80)
+    if (status !== with_refused(32'h80))
       fail($sformatf("STATUS %h after a stray return while idle, expected only ERR_RETURN", status));
     note($sformatf("ERR_RETURN read %0d fabric cycles after the stray return", bus_done_cycle[0] - since + 1));
 
@@ -1398,7 +1527,7 @@
     strays_now(3, since);
     keep_return_flag(1, since, status);
     quiet_check(300);
-    expect_read(REG_STATUS, 32'h80);
+    expect_read(REG_STATUS, with_refused(32'h80));
 
     // Cleared by the next start
     play_west(1, 4'(ORDER_ROW));
@@ -1494,14 +1623,14 @@
     pulse_core_reset(0, release_edge, rise_fabric);
     wait_core_reset(0, rise_fabric, 8);
     keep_return_flag(0, rise_fabric, status);
-    if (status !== 0)
+    if (status !== with_refused(0))
       fail($sformatf("STATUS %h after a core reset that followed a stray return", status));
 
     // Stray returns at every core edge of a reset
     pulse_core_reset(1, release_edge, rise_fabric);
     wait_core_reset(0, rise_fabric, 8);
     keep_return_flag(0, rise_fabric, status);
-    if (status !== 0)
+    if (status !== with_refused(0))
       fail($sformatf("STATUS %h after stray returns in a core reset", status));
 
     // One stray return at core edge 1, 2, 3 or 4 after release, of which only the last two set the flag
@@ -1512,7 +1641,7 @@
       return_flag = k >= 3;
       if (return_flag) wait_return_flag(1, since, status);
       else keep_return_flag(0, since, status);
-      if (status !== {24'd0, return_flag, 7'd0})
+      if (status !== with_refused({24'd0, return_flag, 7'd0}))
         fail($sformatf("STATUS %h after a stray return at core edge %0d after a core reset", status, k));
     end
 
@@ -1537,7 +1666,7 @@
     since = bus_done_cycle[0];
     start_job(START | ORDER, 1, taken);
     keep_return_flag(1, since, status);
-    if (status !== 32'h80)
+    if (status !== with_refused(32'h80))
       fail($sformatf("STATUS %h after refused starts", status));
 
     // An accepted start clears it. The STATUS read right after the start comes before any
