// Test of the clock gate, synchronizers and memory wrappers
module wrappers_tb;

  logic clk = 1'b0;
  int   errors = 0;

  always #5 clk = ~clk;

  // Clock gate
  logic gate_enable;
  logic gate_test;
  logic gated_clk;
  int   gated_edges;

  clock_gate u_gate (
    .clk        (clk),
    .enable     (gate_enable),
    .test_enable(gate_test),
    .gated_clk  (gated_clk)
  );

  always @(posedge gated_clk) begin
    gated_edges++;
  end

  // Reset synchronizer
  logic rst_n;
  logic rst_n_sync;

  reset_sync u_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .rst_n_sync(rst_n_sync)
  );

  // Two-flop synchronizer
  logic [7:0] sync_in;
  logic [7:0] sync_out;

  sync_2ff #(
    .WIDTH(8)
  ) u_sync (
    .clk     (clk),
    .data_in (sync_in),
    .data_out(sync_out)
  );

  // Memory
  logic        ram_enable;
  logic        ram_write;
  logic [7:0]  ram_address;
  logic [31:0] ram_write_data;
  logic [31:0] ram_read_data;

  sram_256x32 u_ram (
    .clk       (clk),
    .enable    (ram_enable),
    .write     (ram_write),
    .address   (ram_address),
    .write_data(ram_write_data),
    .read_data (ram_read_data)
  );

  task automatic expect_equal(string what, logic [31:0] got, logic [31:0] want);
    if (got !== want) begin
      $error("%s: got %h, expected %h", what, got, want);
      errors++;
    end
  endtask

  function automatic logic [31:0] pattern(int address);
    return 32'h9E37_79B9 * (address + 1);
  endfunction

  initial begin
    gate_enable = 1'b0;
    gate_test = 1'b0;
    rst_n = 1'b1;
    sync_in = 8'h00;
    ram_enable = 1'b0;
    ram_write = 1'b0;
    ram_address = '0;
    ram_write_data = '0;
    gated_edges = 0;

    // Gate: off, on, on by test enable
    repeat (4) @(negedge clk);
    expect_equal("gated edges while disabled", gated_edges, 0);
    gate_enable = 1'b1;
    repeat (4) @(negedge clk);
    expect_equal("gated edges while enabled", gated_edges, 4);
    gate_enable = 1'b0;
    gate_test = 1'b1;
    repeat (3) @(negedge clk);
    expect_equal("gated edges under test enable", gated_edges, 7);
    gate_test = 1'b0;
    repeat (2) @(negedge clk);
    expect_equal("gated edges after test enable", gated_edges, 7);

    // Reset: asserted at once between edges, released on the second edge
    #2 rst_n = 1'b0;
    #1 expect_equal("reset assertion", rst_n_sync, 0);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    expect_equal("reset after one edge", rst_n_sync, 0);
    @(negedge clk);
    expect_equal("reset after two edges", rst_n_sync, 1);

    // Synchronizer: two edges of latency
    sync_in = 8'hA5;
    @(negedge clk);
    expect_equal("sync after one edge", sync_out, 32'h00);
    @(negedge clk);
    expect_equal("sync after two edges", sync_out, 32'hA5);

    // Memory: write a pattern, read it back in the cycle after each read
    // The kit's model ORs the write data into the word, so we clear the words
    // through the hierarchy first.
    for (int a = 0; a < 256; a++) begin
      u_ram.u_macro.mem[a] = '0;
    end
    ram_enable = 1'b1;
    ram_write = 1'b1;
    for (int a = 0; a < 256; a++) begin
      ram_address = 8'(a);
      ram_write_data = pattern(a);
      @(negedge clk);
    end
    ram_write = 1'b0;
    for (int a = 0; a < 256; a++) begin
      ram_address = 8'(255 - a);
      @(negedge clk);
      expect_equal($sformatf("read of word %0d", 255 - a), ram_read_data, pattern(255 - a));
    end
    ram_enable = 1'b0;

    if (errors == 0) begin
      $display("PASS: wrappers");
      $finish;
    end else begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
  end

endmodule
