{
  "top": "gemm_tile_c4",
  "files": [
    "build/c4/src/rtl/gemm_pkg.sv",
    "build/c4/src/rtl/clock_gate.sv",
    "build/c4/src/rtl/leading_zeros.sv",
    "build/c4/src/rtl/lza.sv",
    "build/c4/src/rtl/pe.sv",
    "build/c4/src/rtl/gemm_tile.sv"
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
    "top": "gemm_tile_tb",
    "files": [
      "build/c4/src/tests/tile/gemm_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/c4/src/tests/cases/tile"
    ],
    "plusargs": [
      "+test=workload +cases=build/c4/src/tests/cases/tile",
      "+test=arith +cases=build/c4/src/tests/cases/tile",
      "+test=reset +cases=build/c4/src/tests/cases/tile",
      "+test=random +seed=1 +cases=build/c4/src/tests/cases/tile",
      "+test=random +seed=2 +cases=build/c4/src/tests/cases/tile",
      "+test=random +seed=3 +cases=build/c4/src/tests/cases/tile"
    ],
    "seconds": 2
  },
  "spec": "doc/interface.rst",
  "model": "model/gemm_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/gemm_tile_c4/config.mk",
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
