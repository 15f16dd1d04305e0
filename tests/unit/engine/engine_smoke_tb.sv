// Smoke test of gemm_engine with list builds, both walks, AHB responses and both resets
`timescale 1ps/1ps

module engine_smoke_tb;

  localparam int COLS = gemm_pkg::ARRAY_COLS;
  localparam int SOUTH = engine_pkg::SOUTH_WIDTH;
  localparam int STRIDE = 1 << engine_pkg::BLOCK_SHIFT;
  localparam int LIMIT = engine_pkg::OUTSTANDING_LIMIT;
  localparam int CORE_HALF = 625;
  localparam int FABRIC_HALF = 1000;
  localparam int DRIVE_DELAY = 100;

  int unsigned seed = 1;
  int latency = 7;
  int west_gap_pct = 20;
  int east_stall_pct = 20;
  int req_stall_pct = 10;
  int long_tokens = 128;
  int long_delay = 150;
  int failures = 0;
  int checks = 0;

  // Clocks and resets
  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;

  always #(CORE_HALF) core_clk = !core_clk;
  always #(FABRIC_HALF) fabric_clk = !fabric_clk;

  // Ports
  logic         west_act_valid = 1'b0;
  logic         west_act_last = 1'b0;
  logic [127:0] west_act_data = '0;
  logic         west_act_ready;
  logic         east_act_valid;
  logic         east_act_last;
  logic [127:0] east_act_data;
  logic         east_act_ready = 1'b0;
  logic         south_psum_valid;
  logic         south_psum_last;
  logic [SOUTH-1:0] south_psum_data;
  logic         op_req_valid;
  logic [39:0]  op_req_addr;
  logic         op_req_ready = 1'b0;
  logic         op_rsp_valid = 1'b0;
  logic [127:0] op_rsp_data = '0;
  logic         asg_valid = 1'b0;
  logic [31:0]  asg_data = '0;
  logic         asg_ready;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic [8:0]   scan_out;

  gemm_engine dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .fabric_clk      (fabric_clk),
    .fabric_rst_n    (fabric_rst_n),
    .west_act_valid  (west_act_valid),
    .west_act_last   (west_act_last),
    .west_act_data   (west_act_data),
    .west_act_ready  (west_act_ready),
    .east_act_valid  (east_act_valid),
    .east_act_last   (east_act_last),
    .east_act_data   (east_act_data),
    .east_act_ready  (east_act_ready),
    .south_psum_valid(south_psum_valid),
    .south_psum_last (south_psum_last),
    .south_psum_data (south_psum_data),
    .op_req_valid    (op_req_valid),
    .op_req_addr     (op_req_addr),
    .op_req_ready    (op_req_ready),
    .op_rsp_valid    (op_rsp_valid),
    .op_rsp_data     (op_rsp_data),
    .asg_valid       (asg_valid),
    .asg_data        (asg_data),
    .asg_ready       (asg_ready),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hreadyout),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .ahb_hrdata      (ahb_hrdata),
    .scan_en         (1'b0),
    .scan_in         (9'd0),
    .scan_out        (scan_out)
  );

  // Checks
  function automatic void check(input bit ok, input string what);
    checks++;
    if (!ok) begin
      failures++;
      $display("FAIL at %0t: %s", $time, what);
    end
  endfunction

  // Small integers in BF16 and FP32
  function automatic logic [15:0] int_to_bf16(input int value);
    int magnitude;
    int exponent;
    logic [15:0] bits;
    if (value == 0) begin
      return 16'h0000;
    end
    magnitude = (value < 0) ? -value : value;
    exponent = 0;
    while ((magnitude >> (exponent + 1)) != 0) begin
      exponent++;
    end
    bits[15] = (value < 0);
    bits[14:7] = 8'(127 + exponent);
    bits[6:0] = 7'((magnitude << 7 >> exponent) & 'h7F);
    return bits;
  endfunction

  function automatic logic [31:0] int_to_fp32(input int value);
    int magnitude;
    int exponent;
    logic [31:0] bits;
    if (value == 0) begin
      return 32'h0000_0000;
    end
    magnitude = (value < 0) ? -value : value;
    exponent = 0;
    while ((magnitude >> (exponent + 1)) != 0) begin
      exponent++;
    end
    bits[31] = (value < 0);
    bits[30:23] = 8'(127 + exponent);
    bits[22:0] = 23'((longint'(magnitude) << 23 >> exponent) & 'h7F_FFFF);
    return bits;
  endfunction

  // Operand memory contents: a small weight for each address and row
  function automatic int weight_of(input logic [39:0] address, input int row);
    return int'(((address >> 4) * 7 + (address >> 8) + row * 3) % 5) - 2;
  endfunction

  function automatic logic [127:0] operand_beat(input logic [39:0] address);
    logic [127:0] beat;
    for (int r = 0; r < 8; r++) begin
      beat[16*r +: 16] = int_to_bf16(weight_of(address, r));
    end
    return beat;
  endfunction

  // Core cycle counter
  int cycle = 0;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // Control outputs are known from the end of reset on
  bit outputs_known = 1'b1;

  always @(negedge core_clk) begin
    if (core_rst_n && fabric_rst_n && cycle > 4) begin
      if ($isunknown({west_act_ready, east_act_valid, east_act_last, south_psum_valid, south_psum_last,
                      op_req_valid, op_rsp_valid, asg_ready, ahb_hreadyout, ahb_hresp, scan_out})) begin
        if (outputs_known) begin
          check(1'b0, "a control output is unknown");
        end
        outputs_known = 1'b0;
      end
    end
  end

  // Operand memory: fixed latency, random back-pressure
  logic [39:0] expected_addr [$];
  logic [39:0] response_addr [$];
  int          response_due [$];
  int          outstanding = 0;
  int          requests = 0;
  int          first_request = -1;
  bit          memory_check_addr = 1'b1;

  always @(negedge core_clk) begin
    if (op_req_valid && op_req_ready) begin
      requests++;
      if (first_request < 0) begin
        first_request = cycle;
      end
      outstanding++;
      check(outstanding <= LIMIT, "too many requests outstanding");
      if (memory_check_addr) begin
        if (expected_addr.size() == 0) begin
          check(1'b0, "unexpected operand request");
        end else begin
          check(op_req_addr == expected_addr[0],
                $sformatf("operand address %h, expected %h", op_req_addr, expected_addr[0]));
          void'(expected_addr.pop_front());
        end
      end
      response_addr.push_back(op_req_addr);
      response_due.push_back(cycle + latency);
    end
  end

  always @(posedge core_clk) begin
    #(DRIVE_DELAY);
    op_req_ready <= ($urandom_range(99) >= req_stall_pct);
    if (response_due.size() != 0 && response_due[0] <= cycle) begin
      op_rsp_valid <= 1'b1;
      op_rsp_data <= operand_beat(response_addr[0]);
      void'(response_addr.pop_front());
      void'(response_due.pop_front());
      outstanding--;
    end else begin
      op_rsp_valid <= 1'b0;
      op_rsp_data <= {4{$urandom}};
    end
  end

  // West stream
  logic [128:0] west_queue [$];
  int           west_sent = 0;
  bit           west_take;

  int west_cycles [$];
  int east_latency_min = 1000;

  always @(negedge core_clk) begin
    west_take = west_act_valid && west_act_ready;
    if (west_take) begin
      west_cycles.push_back(cycle);
    end
  end

  always @(posedge core_clk) begin
    #(DRIVE_DELAY);
    if (west_take) begin
      void'(west_queue.pop_front());
      west_sent++;
    end
    if (west_queue.size() != 0 && ($urandom_range(99) >= west_gap_pct || west_act_valid && !west_take)) begin
      west_act_valid <= 1'b1;
      west_act_last <= west_queue[0][128];
      west_act_data <= west_queue[0][127:0];
    end else begin
      west_act_valid <= 1'b0;
    end
  end

  // East stream must equal the west stream
  logic [128:0] east_expected [$];
  int           east_seen = 0;

  always @(negedge core_clk) begin
    if (east_act_valid && east_act_ready) begin
      east_seen++;
      if (east_expected.size() == 0) begin
        check(1'b0, "unexpected east beat");
      end else begin
        check({east_act_last, east_act_data} == east_expected[0], "east beat differs from west beat");
        void'(east_expected.pop_front());
        if (west_cycles.size() != 0) begin
          east_latency_min = (cycle - west_cycles[0] < east_latency_min) ? cycle - west_cycles[0] : east_latency_min;
          void'(west_cycles.pop_front());
        end
      end
    end
  end

  always @(posedge core_clk) begin
    #(DRIVE_DELAY);
    east_act_ready <= ($urandom_range(99) >= east_stall_pct);
  end

  // South sums
  logic [SOUTH:0] south_expected [$];
  int           south_seen = 0;
  int           south_first = -1;
  int           south_last = -1;

  always @(negedge core_clk) begin
    if (south_psum_valid) begin
      south_seen++;
      if (south_first < 0) begin
        south_first = cycle;
      end
      south_last = cycle;
      if (south_expected.size() == 0) begin
        check(1'b0, "unexpected south beat");
      end else begin
        check({south_psum_last, south_psum_data} == south_expected[0],
              $sformatf("south beat %0d differs", south_seen));
        void'(south_expected.pop_front());
      end
    end
  end

  // Assignment stream
  logic [31:0] asg_queue [$];
  bit          asg_take;

  always @(negedge core_clk) begin
    asg_take = asg_valid && asg_ready;
  end

  always @(posedge core_clk) begin
    #(DRIVE_DELAY);
    if (asg_take) begin
      void'(asg_queue.pop_front());
    end
    if (asg_queue.size() != 0) begin
      asg_valid <= 1'b1;
      asg_data <= asg_queue[0];
    end else begin
      asg_valid <= 1'b0;
    end
  end

  // AHB master; the data phase length is returned with the response
  task automatic ahb_transfer(input logic [11:0] address, input logic write, input logic [31:0] data,
                              input logic [2:0] size, output logic [31:0] read_data,
                              output logic response, output int wait_cycles);
    @(posedge fabric_clk);
    #(DRIVE_DELAY);
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_hsize = size;
    forever begin
      @(negedge fabric_clk);
      if (ahb_hreadyout) begin
        break;
      end
    end
    @(posedge fabric_clk);
    #(DRIVE_DELAY);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = data;
    wait_cycles = 0;
    forever begin
      @(negedge fabric_clk);
      if (ahb_hreadyout) begin
        break;
      end
      wait_cycles++;
    end
    read_data = ahb_hrdata;
    response = ahb_hresp;
    @(posedge fabric_clk);
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data,
                           input logic expect_error, input int expect_waits);
    logic [31:0] unused;
    logic response;
    int waits;
    ahb_transfer(address, 1'b1, data, 3'd2, unused, response, waits);
    check(response == expect_error, $sformatf("write %h response %0d", address, response));
    check(waits == expect_waits, $sformatf("write %h wait cycles %0d, expected %0d", address, waits, expect_waits));
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    logic response;
    int waits;
    ahb_transfer(address, 1'b0, 32'd0, 3'd2, data, response, waits);
    check(response == 1'b0 && waits == 0, $sformatf("read %h response %0d waits %0d", address, response, waits));
  endtask

  task automatic wait_done(output logic [31:0] status);
    int polls;
    polls = 0;
    do begin
      ahb_read(12'h008, status);
      polls++;
    end while (!status[1] && polls < 100000);
    check(status[1] == 1'b1 && status[0] == 1'b0, $sformatf("job did not finish, STATUS %h", status));
  endtask

  // Reference list build
  typedef struct {
    int expert;
    int token_block;
  } entry_t;

  entry_t kept [$];
  int     slot_of [$];
  int     arrival_at_slot [$];

  task automatic build_reference(input logic [31:0] words [$]);
    int last_block;
    int next_slot;
    kept.delete();
    slot_of.delete();
    arrival_at_slot.delete();
    last_block = -1;
    foreach (words[i]) begin
      entry_t entry;
      entry.expert = int'(words[i][21:16]);
      entry.token_block = int'(words[i][15:0]);
      if (entry.token_block >= last_block && kept.size() < 256) begin
        kept.push_back(entry);
        last_block = entry.token_block;
      end
    end
    next_slot = 0;
    for (int e = 0; e < 64; e++) begin
      foreach (kept[i]) begin
        if (kept[i].expert == e) begin
          arrival_at_slot.push_back(i);
        end
      end
    end
    foreach (kept[i]) begin
      slot_of.push_back(0);
    end
    foreach (arrival_at_slot[s]) begin
      slot_of[arrival_at_slot[s]] = s;
    end
  endtask

  // Queue one walk's stream and everything it must produce
  task automatic queue_walk(input bit order, input logic [39:0] base, input int tokens [$],
                            input int stream_delay = 0);
    logic [128:0] beats [$];
    for (int k = 0; k < kept.size(); k++) begin
      logic [39:0] block_base;
      int weights [8][COLS];
      if (order) begin
        block_base = base + 40'(slot_of[k]) * STRIDE;
      end else begin
        block_base = base + 40'(kept[arrival_at_slot[k]].expert) * STRIDE;
      end
      for (int c = 0; c < COLS; c++) begin
        expected_addr.push_back(block_base + 40'(16 * c));
        for (int r = 0; r < 8; r++) begin
          weights[r][c] = weight_of(block_base + 40'(16 * c), r);
        end
      end
      for (int t = 0; t < tokens[k]; t++) begin
        int activation [8];
        logic [128:0] beat;
        logic [SOUTH:0] sums;
        for (int r = 0; r < 8; r++) begin
          activation[r] = int'($urandom_range(6)) - 3;
          beat[16*r +: 16] = int_to_bf16(activation[r]);
        end
        beat[128] = (t == tokens[k] - 1);
        for (int c = 0; c < COLS; c++) begin
          int sum;
          sum = 0;
          for (int r = 0; r < 8; r++) begin
            sum += activation[r] * weights[r][c];
          end
          sums[32*c +: 32] = int_to_fp32(sum);
        end
        sums[SOUTH] = beat[128];
        beats.push_back(beat);
        east_expected.push_back(beat);
        south_expected.push_back(sums);
      end
    end
    repeat (stream_delay) @(posedge core_clk);
    foreach (beats[i]) begin
      west_queue.push_back(beats[i]);
    end
  endtask

  task automatic check_drained(input string what);
    repeat (60) @(posedge core_clk);
    check(west_queue.size() == 0, {what, ": west beats left"});
    check(east_expected.size() == 0, $sformatf("%s: %0d east beats missing", what, east_expected.size()));
    check(south_expected.size() == 0, $sformatf("%s: %0d south beats missing", what, south_expected.size()));
    check(expected_addr.size() == 0, $sformatf("%s: %0d operand requests missing", what, expected_addr.size()));
  endtask

  // Scenario
  localparam logic [39:0] BASE_ROW = 40'h07_1234_5000;
  localparam logic [39:0] BASE_COL = 40'hFF_FFFF_F9F0;

  logic [31:0] words [$];
  int          tokens [$];
  logic [31:0] value;
  logic [31:0] status;
  int          walk_tokens;
  time         reset_release;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("latency=%d", latency));
    void'($value$plusargs("west_gap=%d", west_gap_pct));
    void'($value$plusargs("east_stall=%d", east_stall_pct));
    void'($value$plusargs("req_stall=%d", req_stall_pct));
    void'($value$plusargs("long_tokens=%d", long_tokens));
    void'($value$plusargs("long_delay=%d", long_delay));
    void'($urandom(seed));
    $display("engine smoke: seed %0d latency %0d west gaps %0d%% east stalls %0d%% request stalls %0d%%",
             seed, latency, west_gap_pct, east_stall_pct, req_stall_pct);

    // Resets
    repeat (10) @(posedge fabric_clk);
    #(DRIVE_DELAY);
    fabric_rst_n = 1'b1;
    repeat (80) @(posedge core_clk);
    #(DRIVE_DELAY);
    core_rst_n = 1'b1;
    do begin
      ahb_read(12'h008, status);
    end while (status[2]);

    // Registers
    ahb_read(12'h000, value);
    check(value == 32'h4552_4702, $sformatf("ID %h", value));
    ahb_write(12'h010, BASE_ROW[31:0], 1'b0, 0);
    ahb_write(12'h014, 32'(BASE_ROW[39:32]) | 32'hFFFF_FF00, 1'b0, 0);
    ahb_write(12'h018, BASE_COL[31:0], 1'b0, 0);
    ahb_write(12'h01C, 32'(BASE_COL[39:32]), 1'b0, 0);
    ahb_read(12'h014, value);
    check(value == 32'(BASE_ROW[39:32]), $sformatf("OPBASE_ROW_HI %h", value));
    ahb_read(12'h018, value);
    check(value == BASE_COL[31:0], $sformatf("OPBASE_COL_LO %h", value));
    ahb_read(12'h00C, value);
    check(value == 32'd0, "unused offset reads 0");
    ahb_write(12'h000, 32'h1234_5678, 1'b0, 0);
    ahb_read(12'h000, value);
    check(value == 32'h4552_4702, "ID ignores writes");

    // Responses that change nothing
    begin
      logic response;
      int waits;
      ahb_transfer(12'h000, 1'b0, 32'd0, 3'd1, value, response, waits);
      check(response && waits == 1, $sformatf("halfword read: response %0d waits %0d", response, waits));
      ahb_transfer(12'h004, 1'b1, 32'h7, 3'd0, value, response, waits);
      check(response && waits == 1, $sformatf("byte CTRL write: response %0d waits %0d", response, waits));
    end
    ahb_write(12'h004, 32'h1, 1'b1, 2);
    ahb_write(12'h004, 32'h6, 1'b0, 1);
    ahb_read(12'h008, status);
    check(status[1:0] == 2'b00, $sformatf("STATUS %h after refused starts", status));

    // Build and row walk
    words = '{32'h0000_0000 | (3 << 16), 32'h0000_0000 | (1 << 16), 32'h0000_0001 | (3 << 16),
              32'h0000_0002, 32'h0000_0002 | (3 << 16), 32'h8000_0003 | (1 << 16)};
    tokens = '{5, 1, 17, 2, 9, 4};
    build_reference(words);
    queue_walk(1'b0, BASE_ROW, tokens);
    ahb_write(12'h004, 32'h7, 1'b0, 1);
    ahb_read(12'h008, status);
    check(status[1:0] == 2'b01, $sformatf("STATUS %h right after start", status));
    ahb_write(12'h004, 32'h7, 1'b1, 2);
    foreach (words[i]) begin
      asg_queue.push_back(words[i]);
    end
    wait_done(status);
    check(status[16:8] == 9'd6 && status[3] && status[6:4] == 3'b000, $sformatf("STATUS %h after build and walk", status));
    ahb_read(12'h004, value);
    check(value == 32'h6, $sformatf("CTRL reads %h", value));
    check_drained("row walk");

    // Column walk of the same list
    queue_walk(1'b1, BASE_COL, tokens);
    ahb_write(12'h004, 32'hD, 1'b0, 1);
    wait_done(status);
    check(status[16:8] == 9'd6 && status[3] && status[6:4] == 3'b000, $sformatf("STATUS %h after column walk", status));
    check_drained("column walk");

    // Build alone with one word out of order, then a row walk
    words = '{32'h0000_0005 | (2 << 16), 32'h0000_0003 | (1 << 16), 32'h0000_0005,
              32'h8000_0006 | (2 << 16)};
    build_reference(words);
    ahb_write(12'h004, 32'h3, 1'b0, 1);
    foreach (words[i]) begin
      asg_queue.push_back(words[i]);
    end
    wait_done(status);
    check(status[16:8] == 9'd3 && status[3] && status[6:4] == 3'b001, $sformatf("STATUS %h after build with ERR_ORDER", status));
    tokens = '{3, 40, 6};
    queue_walk(1'b0, BASE_ROW, tokens);
    ahb_write(12'h004, 32'h5, 1'b0, 1);
    wait_done(status);
    check(status[16:8] == 9'd3 && status[6:4] == 3'b001, $sformatf("STATUS %h after walk", status));
    check_drained("walk after ERR_ORDER");

    // Long blocks with a ready east side to see the stall-free rate
    west_gap_pct = 0;
    east_stall_pct = 0;
    req_stall_pct = 0;
    // The stream starts once block 0 is loaded, so the first beats see an empty buffer.
    tokens = '{long_tokens, long_tokens, long_tokens};
    walk_tokens = 3 * long_tokens;
    east_latency_min = 1000;
    south_first = -1;
    first_request = -1;
    fork
      queue_walk(1'b0, BASE_ROW, tokens, long_delay);
    join_none
    ahb_write(12'h004, 32'h5, 1'b0, 1);
    wait_done(status);
    $display("engine smoke: %0d tokens, first south beat to last %0d cycles",
             walk_tokens, south_last - south_first + 1);
    check(south_last - south_first == walk_tokens - 1,
          $sformatf("south beats took %0d cycles for %0d tokens", south_last - south_first + 1, walk_tokens));
    if (long_delay != 0) begin
      check(east_latency_min == 3, $sformatf("west pins to east pins at least %0d cycles", east_latency_min));
    end
    check_drained("long blocks");
    west_gap_pct = 20;
    east_stall_pct = 20;
    req_stall_pct = 10;

    // Core reset in the middle of a walk
    tokens = '{50, 50, 50};
    queue_walk(1'b0, BASE_ROW, tokens);
    ahb_write(12'h004, 32'h5, 1'b0, 1);
    repeat (120) @(posedge core_clk);
    #(DRIVE_DELAY);
    core_rst_n = 1'b0;
    west_queue.delete();
    west_cycles.delete();
    east_expected.delete();
    south_expected.delete();
    expected_addr.delete();
    #(DRIVE_DELAY);
    check(!west_act_ready && !asg_ready && !op_req_valid && !east_act_valid && !south_psum_valid,
          "outputs low at once in core reset");
    repeat (4) @(posedge fabric_clk);
    ahb_read(12'h008, status);
    check(status[2] == 1'b1 && status[1:0] == 2'b00, $sformatf("STATUS %h in core reset", status));
    ahb_write(12'h004, 32'h5, 1'b1, 2);
    repeat (80) @(posedge core_clk);
    #(DRIVE_DELAY);
    core_rst_n = 1'b1;
    do begin
      ahb_read(12'h008, status);
    end while (status[2]);
    check(status[3] == 1'b0 && status[16:8] == 9'd0, $sformatf("STATUS %h after core reset", status));
    ahb_write(12'h004, 32'h5, 1'b0, 1);
    wait_done(status);
    check(status[6] == 1'b1 && status[3] == 1'b0, $sformatf("STATUS %h after walk without list", status));

    // Fabric reset keeps the job and the core running
    words = '{32'h8000_0001 | (5 << 16)};
    build_reference(words);
    tokens = '{30};
    queue_walk(1'b0, BASE_ROW, tokens);
    ahb_write(12'h004, 32'h7, 1'b0, 1);

    // A start at the first edge after a fabric reset is refused, because the
    // blank STATUS would hide the running job.
    #(DRIVE_DELAY);
    fabric_rst_n = 1'b0;
    ahb_hsel = 1'b1;
    ahb_haddr = 12'h004;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    ahb_hsize = 3'd2;
    @(posedge fabric_clk);
    #(DRIVE_DELAY);
    fabric_rst_n = 1'b1;
    reset_release = $time;
    @(posedge fabric_clk);
    #(DRIVE_DELAY);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = 32'h5;
    @(negedge fabric_clk);
    check(!ahb_hreadyout && !ahb_hresp, "wait state of a start right after the fabric reset");
    @(negedge fabric_clk);
    check(!ahb_hreadyout && ahb_hresp, "first ERROR cycle of a start right after the fabric reset");
    @(negedge fabric_clk);
    check(ahb_hreadyout && ahb_hresp, "second ERROR cycle of a start right after the fabric reset");
    ahb_read(12'h010, value);
    check(value == 32'd0, "OPBASE_ROW_LO cleared by the fabric reset");

    // STATUS shows the job again within 40 fabric cycles
    do begin
      ahb_read(12'h008, status);
    end while (!status[0] && $time - reset_release < 40 * 2 * FABRIC_HALF);
    check(status[1:0] == 2'b01, $sformatf("STATUS %h after the fabric reset", status));
    foreach (words[i]) begin
      asg_queue.push_back(words[i]);
    end
    wait_done(status);
    check(status[16:8] == 9'd1 && status[3], $sformatf("STATUS %h after fabric reset", status));
    check_drained("fabric reset");

    // Starts are taken again once STATUS is back
    queue_walk(1'b0, 40'h00_0000_0000, tokens);
    ahb_write(12'h004, 32'h5, 1'b0, 1);
    wait_done(status);
    check(status[16:8] == 9'd1 && status[3] && status[6:4] == 3'b000,
          $sformatf("STATUS %h after a walk that followed the fabric reset", status));
    check_drained("walk after fabric reset");

    // A full list: two words beyond 256 are dropped, and the last one still ends the intake
    ahb_write(12'h018, BASE_COL[31:0], 1'b0, 0);
    ahb_write(12'h01C, 32'(BASE_COL[39:32]), 1'b0, 0);
    words.delete();
    for (int i = 0; i < 258; i++) begin
      logic [31:0] word;
      word = 32'(i / 3);
      word[21:16] = (i < 200) ? 6'd9 : 6'(i % 64);
      word[31] = (i == 257);
      words.push_back(word);
    end
    build_reference(words);
    check(kept.size() == 256, "reference keeps 256 words");
    tokens.delete();
    for (int k = 0; k < 256; k++) begin
      tokens.push_back(1 + (k % 3));
    end
    queue_walk(1'b1, BASE_COL, tokens);
    ahb_write(12'h004, 32'hF, 1'b0, 1);
    foreach (words[i]) begin
      asg_queue.push_back(words[i]);
    end
    wait_done(status);
    check(status[16:8] == 9'd256 && status[3] && status[6:4] == 3'b010, $sformatf("STATUS %h after a full list", status));
    check_drained("full list");

    $display("engine smoke: %0d west beats, %0d east beats, %0d south beats, %0d operand requests",
             west_sent, east_seen, south_seen, requests);
    $display("engine smoke: %0d passed, %0d failed", checks - failures, failures);
    if (failures != 0) begin
      $fatal(1, "engine smoke failed");
    end
    $finish;
  end

  initial begin
    #(400_000_000);
    $fatal(1, "engine smoke: timeout");
  end

endmodule
