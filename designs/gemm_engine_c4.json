{
  "top": "gemm_engine_c4",
  "files": [
    "build/c4/src/rtl/gemm_pkg.sv",
    "build/c4/src/rtl/engine_pkg.sv",
    "build/c4/src/rtl/clock_gate.sv",
    "build/c4/src/rtl/sync_2ff.sv",
    "build/c4/src/rtl/reset_sync.sv",
    "build/c4/src/rtl/sram_256x32.sv",
    "build/c4/src/rtl/leading_zeros.sv",
    "build/c4/src/rtl/lza.sv",
    "build/c4/src/rtl/pe.sv",
    "build/c4/src/rtl/gemm_tile.sv",
    "build/c4/src/rtl/asg_intake.sv",
    "build/c4/src/rtl/csr_builder.sv",
    "build/c4/src/rtl/block_walker.sv",
    "build/c4/src/rtl/operand_port.sv",
    "build/c4/src/rtl/weight_distributor.sv",
    "build/c4/src/rtl/act_ingress.sv",
    "build/c4/src/rtl/act_skew.sv",
    "build/c4/src/rtl/psum_egress.sv",
    "build/c4/src/rtl/ahb_regs.sv",
    "build/c4/src/rtl/cdc_bridge.sv",
    "build/c4/src/rtl/job_ctrl.sv",
    "build/c4/src/rtl/gemm_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "fabric_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "gemm_engine_tb",
    "files": [
      "build/c4/src/tb/gemm_tb_pkg.sv",
      "build/c4/src/tb/gemm_tb_opmem.sv",
      "build/c4/src/tb/gemm_tb_west.sv",
      "build/c4/src/tb/gemm_tb_asg.sv",
      "build/c4/src/tb/gemm_tb_south.sv",
      "build/c4/src/tb/gemm_tb_east.sv",
      "build/c4/src/tb/gemm_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/c4/src/tests/cases"
    ],
    "seconds": 15,
    "plusargs": [
      "+test=workload_row +cases=build/c4/src/tests/cases",
      "+test=workload_col +cases=build/c4/src/tests/cases",
      "+test=random +seed=1 +cases=build/c4/src/tests/cases",
      "+test=random +seed=7 +cases=build/c4/src/tests/cases",
      "+test=latency +cases=build/c4/src/tests/cases",
      "+test=core_reset +cases=build/c4/src/tests/cases",
      "+test=fabric_reset +cases=build/c4/src/tests/cases",
      "+test=reset_outstanding +cases=build/c4/src/tests/cases",
      "+test=errors +cases=build/c4/src/tests/cases",
      "+test=ahb +cases=build/c4/src/tests/cases",
      "+test=small +cases=build/c4/src/tests/cases",
      "+test=stray +cases=build/c4/src/tests/cases"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/gemm_model.py",
  "macros": [
    "fakeram7_256x32",
    "gemm_tile_c4"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/gemm_engine_c4/config.mk",
    "sdc": [
      "constraints/gemm_engine.sdc"
    ]
  },
  "goal": {
    "figure": "bench_min_mac_utilization_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "SIGMA: A Sparse and Irregular GEMM Accelerator with Flexible Interconnects for DNN Training (slides), sections Accelerator Requirements and Full System Design"
    ]
  }
}
