// PE test: streams vectors through one PE and compares every sum bit for bit
module pe_tb;
  import gemm_pkg::*;

  localparam int MAX_VECTORS = 1 << 20;

  logic        clk = 1'b0;
  logic        rst;
  logic        scan_en;
  logic        wt_we;
  logic        wt_bank;
  logic [15:0] wt_data;
  logic        act_valid;
  logic        act_bank;
  logic [15:0] act_data;
  logic [31:0] sum_in;
  logic        sum_valid;
  logic [31:0] sum_out;

  pe dut (.*);

  always #5 clk = ~clk;

  logic [95:0] vectors [MAX_VECTORS];
  int          issue_cycle [MAX_VECTORS];
  int          count;
  int          seed;
  int          cycle;
  int          issued;
  int          checked;
  int          errors;
  int          gap_percent;
  bit          sum_pending;
  logic [31:0] sum_next;

  function automatic logic [15:0] field_a(int i);
    return vectors[i][95:80];
  endfunction

  function automatic logic [15:0] field_w(int i);
    return vectors[i][79:64];
  endfunction

  function automatic logic [31:0] field_s(int i);
    return vectors[i][63:32];
  endfunction

  function automatic logic [31:0] field_r(int i);
    return vectors[i][31:0];
  endfunction

  // Count cycles
  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Check outputs, then drive the next cycle's inputs
  initial begin
    string file;

    if (!$value$plusargs("vectors=%s", file)) begin
      $fatal(1, "no +vectors=FILE given");
    end
    if (!$value$plusargs("count=%d", count)) begin
      $fatal(1, "no +count=N given");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("gap=%d", gap_percent)) begin
      gap_percent = 10;
    end
    if (count < 1 || count > MAX_VECTORS) begin
      $fatal(1, "count %0d out of range", count);
    end
    $readmemh(file, vectors, 0, count - 1);
    void'($urandom(seed));

    cycle = 0;
    issued = 0;
    checked = 0;
    errors = 0;
    sum_pending = 1'b0;
    rst = 1'b1;
    scan_en = 1'b0;
    act_valid = 1'b0;
    act_bank = 1'b0;
    act_data = '0;
    sum_in = '0;
    wt_bank = 1'b0;
    wt_data = field_w(0);
    wt_we = 1'b1;
    repeat (3) @(negedge clk);
    rst = 1'b0;

    while (checked < count) begin
      @(negedge clk);

      // Output of this cycle
      if (sum_valid) begin
        int expected_issue;
        expected_issue = cycle - 1 - SUM_STAGES;
        if (checked >= issued) begin
          $error("unexpected sum %08h in cycle %0d", sum_out, cycle);
          errors++;
        end else begin
          if (issue_cycle[checked] != expected_issue) begin
            $error("vector %0d: sum in cycle %0d, issued in %0d, expected latency %0d",
                   checked, cycle, issue_cycle[checked], SUM_STAGES + 1);
            errors++;
          end
          if (sum_out !== field_r(checked)) begin
            if (errors < 20) begin
              $error("vector %0d: a %04h w %04h s %08h gave %08h, expected %08h",
                     checked, field_a(checked), field_w(checked), field_s(checked),
                     sum_out, field_r(checked));
            end
            errors++;
          end
        end
        checked++;
      end

      // Incoming sum of the token issued last cycle
      sum_in = sum_pending ? sum_next : $urandom();
      sum_pending = 1'b0;

      // Next token, or a gap with a stray write to the idle bank
      if (issued < count && ($urandom_range(99) >= gap_percent)) begin
        act_valid = 1'b1;
        act_bank = issued[0];
        act_data = field_a(issued);
        issue_cycle[issued] = cycle;
        sum_next = field_s(issued);
        sum_pending = 1'b1;
        issued++;
        wt_we = (issued < count);
        wt_bank = issued[0];
        wt_data = (issued < count) ? field_w(issued) : 16'h0;
      end else begin
        act_valid = 1'b0;
        act_bank = $urandom();
        act_data = $urandom();
        wt_we = $urandom();
        wt_bank = ~issued[0];
        wt_data = $urandom();
      end

      if (cycle > 4 * count + 100) begin
        $fatal(1, "timeout after %0d of %0d sums", checked, count);
      end
    end

    if (errors == 0) begin
      $display("PASS: %0d vectors, SUM_STAGES %0d", checked, SUM_STAGES);
      $finish;
    end else begin
      $fatal(1, "FAIL: %0d errors in %0d vectors", errors, checked);
    end
  end

endmodule
