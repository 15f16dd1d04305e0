// South stream checker against the model's beats of the current walk
`timescale 1ns/1ps

module gemm_tb_south
  import gemm_tb_pkg::*;
(
  input  logic         tick,
  input  int           cycle,
  input  logic         rst_n,
  input  logic         checking,

  input  logic         south_psum_valid,
  input  logic         south_psum_last,
  input  logic [SouthBits-1:0] south_psum_data,

  input  int           walk_id,
  input  int           walk_order,
  input  int           walk_rotate,

  output int           received,
  output int           expected,
  output int           last_cycle,
  output realtime      last_time
);

  int seen_walk;
  int order;
  int rotate;
  int mismatches;
  logic was_rst_n;

  initial begin
    received = 0;
    expected = 0;
    last_cycle = -1;
    last_time = 0;
    seen_walk = 0;
    order = 0;
    rotate = 0;
    mismatches = 0;
    was_rst_n = 0;
  end

  always @(posedge tick) begin
    logic [SouthBits:0] want;

    if (walk_id != seen_walk) begin
      seen_walk = walk_id;
      order = walk_order;
      rotate = walk_rotate;
      received = 0;
      expected = walk_id > 0 ? beats_of(walk_order) : 0;
      last_cycle = -1;
    end

    // A core reset abandons the walk, which may be armed again before the reset ends.
    if (!rst_n && was_rst_n) expected = received;
    was_rst_n = rst_n;

    if (checking && $isunknown(south_psum_valid))
      fail("south_psum_valid is unknown");
    else if (checking && south_psum_valid) begin
      if (!rst_n)
        fail("south_psum_valid is raised during core reset");
      else if (received >= expected)
        fail($sformatf("south beat %0d beyond the walk's %0d", received, expected));
      else begin
        want = rotate_south(south_beat(order, received), rotate);
        if ({south_psum_last, south_psum_data} !== want) begin
          mismatches++;
          if (mismatches <= 4) begin
            fail($sformatf("south beat %0d of walk %0d differs (last %b, expected %b)",
                           received, walk_id, south_psum_last, want[SouthBits]));
            for (int c = 0; c < Columns; c++)
              if (south_psum_data[32*c +: 32] !== want[32*c +: 32])
                note($sformatf("  column %0d: got %h, expected %h", c, south_psum_data[32*c +: 32], want[32*c +: 32]));
          end
          else
            fail($sformatf("south beat %0d differs", received));
        end
        received++;
        last_cycle = cycle;
        last_time = $realtime;
      end
    end
  end

endmodule
