{
  "top": "gemm_tile",
  "files": [
    "rtl/gemm_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/leading_zeros.sv",
    "rtl/lza.sv",
    "rtl/pe.sv",
    "rtl/gemm_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "tile_rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "gemm_engine_tb",
    "files": [
      "rtl/engine_pkg.sv",
      "rtl/sync_2ff.sv",
      "rtl/reset_sync.sv",
      "rtl/sram_256x32.sv",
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
      "rtl/gemm_engine.sv",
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
    "instance": "dut.u_tile_0_0",
    "plusargs": [
      "+test=workload_row",
      "+test=random +seed=1",
      "+test=latency_max",
      "+test=core_reset",
      "+test=small"
    ],
    "seconds": 15
  },
  "spec": "doc/interface.rst",
  "model": "model/gemm_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/gemm_tile/config.mk",
    "sdc": [
      "constraints/gemm_tile.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
