{
  "top": "gemm_engine",
  "files": [
    "rtl/gemm_pkg.sv",
    "rtl/engine_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_256x32.sv",
    "rtl/leading_zeros.sv",
    "rtl/lza.sv",
    "rtl/pe.sv",
    "rtl/gemm_tile.sv",
    "rtl/asg_intake.sv",
    "rtl/csr_builder.sv",
    "rtl/block_walker.sv",
    "rtl/operand_port.sv",
    "rtl/weight_distributor.sv",
    "rtl/act_ingress.sv",
    "rtl/act_skew.sv",
    "rtl/psum_egress.sv",
    "rtl/ahb_regs.sv",
    "rtl/cdc_bridge.sv",
    "rtl/job_ctrl.sv",
    "rtl/gemm_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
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
      "tb/gemm_tb_pkg.sv",
      "tb/gemm_tb_opmem.sv",
      "tb/gemm_tb_west.sv",
      "tb/gemm_tb_asg.sv",
      "tb/gemm_tb_south.sv",
      "tb/gemm_tb_east.sv",
      "tb/gemm_engine_tb.sv"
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
