// East stream sink and checker against the accepted west stream
`timescale 1ns/1ps

module gemm_tb_east
  import gemm_tb_pkg::*;
(
  input  logic         core_clk,
  input  logic         tick,
  input  int           cycle,
  input  logic         rst_n,
  input  logic         checking,

  input  logic         west_act_valid,
  input  logic         west_act_last,
  input  logic [127:0] west_act_data,
  input  logic         west_act_ready,

  input  logic         east_act_valid,
  input  logic         east_act_last,
  input  logic [127:0] east_act_data,
  output logic         east_act_ready,

  input  int           ready_pct,
  input  int           block_stall,

  output int           passed,
  output int           depth,
  output int           exact_checks,
  output int           shortest
);

  typedef struct {
    logic [128:0] beat;
    int index;
    int accepted;
    int seen;
    logic first;
    logic lone;
    logic stalled;
  } entry_t;

  entry_t queue [$];
  int accepted_count;
  logic next_first;
  logic held;
  logic [128:0] held_beat;
  int ready_low_cycle;
  int previous_index;
  int previous_seen;
  int stall_left;

  initial begin
    east_act_ready = 0;
    passed = 0;
    depth = 0;
    exact_checks = 0;
    shortest = 1 << 30;
    accepted_count = 0;
    next_first = 1;
    held = 0;
    held_beat = '0;
    ready_low_cycle = 0;
    previous_index = -2;
    previous_seen = 0;
    stall_left = 0;
  end

  always @(posedge tick) begin
    logic alone;
    logic behind;

    if (!rst_n) begin
      if (checking && west_act_ready)
        fail("west_act_ready is raised during core reset");
      if (checking && east_act_valid)
        fail("east_act_valid is raised during core reset");
      queue.delete();
      next_first = 1;
      held = 0;
      previous_index = -2;
    end
    else if (checking) begin
      if ($isunknown({east_act_valid, west_act_ready}))
        fail("east_act_valid or west_act_ready is unknown");

      // East port
      if (held && !(east_act_valid && {east_act_last, east_act_data} === held_beat))
        fail("east beat dropped or changed before its transfer");
      if (east_act_valid) begin
        if (queue.size() == 0)
          fail($sformatf("east beat %h with no west beat waiting", east_act_data));
        else begin
          if ({east_act_last, east_act_data} !== queue[0].beat)
            fail($sformatf("east beat %0d is last %b data %h, expected last %b data %h", queue[0].index,
                           east_act_last, east_act_data, queue[0].beat[128], queue[0].beat[127:0]));
          if (queue[0].seen < 0) begin
            queue[0].seen = cycle;
            if (cycle - queue[0].accepted < shortest) shortest = cycle - queue[0].accepted;
            if (cycle - queue[0].accepted < 3)
              fail($sformatf("east beat %0d out %0d cycles after its west transfer", queue[0].index,
                             cycle - queue[0].accepted));

            // A beat of a block under way that met an empty engine, or that follows one out by
            // at most two cycles, must take exactly three cycles when the east side has not stalled.
            alone = queue[0].lone && ready_low_cycle < queue[0].accepted - 4;
            behind = !queue[0].first && previous_index == queue[0].index - 1
                     && previous_seen <= queue[0].accepted + 2 && ready_low_cycle < previous_seen;
            if (alone || behind) begin
              exact_checks++;
              if (cycle != queue[0].accepted + 3)
                fail($sformatf("east beat %0d out %0d cycles after its west transfer, expected 3",
                               queue[0].index, cycle - queue[0].accepted));
            end
            previous_index = queue[0].index;
            previous_seen = cycle;
          end
          if (east_act_ready) begin
            void'(queue.pop_front());
            passed++;
          end
        end
      end

      // West port
      if (west_act_valid && west_act_ready) begin
        queue.push_back('{beat: {west_act_last, west_act_data}, index: accepted_count, accepted: cycle,
                          seen: -1, first: next_first, lone: queue.size() == 0 && !next_first, stalled: 0});
        accepted_count++;
        next_first = west_act_last;
      end

      held = east_act_valid && !east_act_ready;
      held_beat = {east_act_last, east_act_data};
    end
    if (!east_act_ready) ready_low_cycle = cycle;
    depth = queue.size();
  end

  // Back-pressure, and a long stall at the start of each block when asked
  always @(negedge core_clk) begin
    if (stall_left == 0 && block_stall > 0 && queue.size() != 0 && queue[0].first && !queue[0].stalled) begin
      queue[0].stalled = 1;
      stall_left = block_stall;
    end
    if (stall_left > 0) begin
      stall_left--;
      east_act_ready <= 0;
    end
    else
      east_act_ready <= $urandom_range(99) < ready_pct;
  end

endmodule
