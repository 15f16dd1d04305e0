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
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "tile_rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "gemm_tile_tb",
    "files": [
      "tests/tile/gemm_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=arith",
      "+test=reset",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3"
    ],
    "seconds": 2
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
