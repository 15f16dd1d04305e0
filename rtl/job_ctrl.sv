// Job sequencer for a build, a walk or both, and the core's status word
module job_ctrl
  import gemm_pkg::*;
  import engine_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   rst_n,

  input  logic                   start_pending,
  output logic                   start_take,
  input  logic                   cfg_build,
  input  logic                   cfg_walk,

  output logic                   intake_start,
  input  logic                   intake_done,
  output logic                   build_start,
  input  logic                   build_done,
  output logic                   walk_start,
  input  logic                   walk_done,
  input  logic [COUNT_WIDTH-1:0] blocks,

  output logic                   busy,
  output logic                   done,
  output logic                   list_valid,
  output logic                   err_no_list
);

  typedef enum logic [2:0] {
    IDLE,
    DISPATCH,
    INTAKE,
    BUILD,
    WALK_CHECK,
    WALK,
    FINISH
  } state_t;

  state_t state_q;

  // A start is taken only while idle, so one that arrives during a job
  // waits in the bridge until the job has finished.
  assign start_take = (state_q == IDLE) && start_pending;

  assign intake_start = (state_q == DISPATCH) && cfg_build;
  assign build_start = (state_q == INTAKE) && intake_done;
  assign walk_start = (state_q == WALK_CHECK) && list_valid && (blocks != 0);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      state_q <= IDLE;
    end else begin
      case (state_q)
        IDLE: begin
          if (start_take) begin
            state_q <= DISPATCH;
          end
        end
        DISPATCH: begin
          state_q <= cfg_build ? INTAKE : WALK_CHECK;
        end
        INTAKE: begin
          if (intake_done) begin
            state_q <= BUILD;
          end
        end
        BUILD: begin
          if (build_done) begin
            state_q <= cfg_walk ? WALK_CHECK : FINISH;
          end
        end
        WALK_CHECK: begin
          state_q <= walk_start ? WALK : FINISH;
        end
        WALK: begin
          if (walk_done) begin
            state_q <= FINISH;
          end
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // Status
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      list_valid <= 1'b0;
      err_no_list <= 1'b0;
    end else begin
      if (start_take) begin
        busy <= 1'b1;
        done <= 1'b0;
      end else if (state_q == FINISH) begin
        busy <= 1'b0;
        done <= 1'b1;
      end

      if (intake_start) begin
        list_valid <= 1'b0;
      end else if ((state_q == BUILD) && build_done) begin
        list_valid <= 1'b1;
      end

      if (state_q == WALK_CHECK) begin
        err_no_list <= !list_valid;
      end
    end
  end

endmodule
