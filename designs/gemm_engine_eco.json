{
  "top": "gemm_engine",
  "files": [
    "build/eco/src/rtl/gemm_pkg.sv",
    "build/eco/src/rtl/engine_pkg.sv",
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/sync_2ff.sv",
    "build/eco/src/rtl/reset_sync.sv",
    "build/eco/src/rtl/sram_256x32.sv",
    "build/eco/src/rtl/leading_zeros.sv",
    "build/eco/src/rtl/lza.sv",
    "build/eco/src/rtl/pe.sv",
    "build/eco/src/rtl/gemm_tile.sv",
    "build/eco/src/rtl/asg_intake.sv",
    "build/eco/src/rtl/csr_builder.sv",
    "build/eco/src/rtl/block_walker.sv",
    "build/eco/src/rtl/operand_port.sv",
    "build/eco/src/rtl/weight_distributor.sv",
    "build/eco/src/rtl/act_ingress.sv",
    "build/eco/src/rtl/act_skew.sv",
    "build/eco/src/rtl/psum_egress.sv",
    "build/eco/src/rtl/ahb_regs.sv",
    "build/eco/src/rtl/cdc_bridge.sv",
    "build/eco/src/rtl/job_ctrl.sv",
    "build/eco/src/rtl/gemm_engine.sv"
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
      "build/eco/src/tb/gemm_tb_pkg.sv",
      "build/eco/src/tb/gemm_tb_opmem.sv",
      "build/eco/src/tb/gemm_tb_west.sv",
      "build/eco/src/tb/gemm_tb_asg.sv",
      "build/eco/src/tb/gemm_tb_south.sv",
      "build/eco/src/tb/gemm_tb_east.sv",
      "build/eco/src/tb/gemm_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 15,
    "plusargs": [
      "+test=workload_row",
      "+test=workload_col",
      "+test=random +seed=1",
      "+test=random +seed=7",
      "+test=latency",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=reset_outstanding",
      "+test=errors",
      "+test=ahb",
      "+test=small",
      "+test=stray"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/gemm_model.py",
  "macros": [
    "fakeram7_256x32",
    "gemm_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/gemm_engine/config.mk",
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
