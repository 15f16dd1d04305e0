# Erythrite-GEMM

Erythrite-GEMM is the block-sparse expert GEMM engine of a training accelerator, hardened on ASAP7 at 800 MHz.
It builds the compressed-row list of a mixture-of-experts layer's token-to-expert routing from an assignment stream, walks that list in expert order or in token order, and multiplies each nonzero block's BF16 activations with its stationary weights on an 8 x 20 array of weight-stationary PEs (160 MACs a cycle, exact products, FP32 sums rounded once per row).
The engine is a hard macro of 16 identical hardened tiles, its own control and two 256 x 32 SRAMs, made to abut in rows of engines.

<img src="doc/images/gemm_engine.png" width="320" alt="Routed gemm_engine: 16 tiles in a 4 x 4 grid, SRAMs and control in the north strip">

## Targets and results

Figures are from the sign-off runs and the project's own checks as recorded at commit cd94467 (`runs/runs.rst` and `runs/signoff.csv` have each run).
Timing is at SS, 0.63 V, 100 C for setup and at FF for hold, with 5% OCV and extracted parasitics.

| Target | Required | Result |
|---|---|---|
| Sign-off, tile | SIGNOFF PASS | **PASS** (26 checks) |
| Sign-off, engine | SIGNOFF PASS | **PASS** (29 checks) |
| Core clock, 800 MHz | setup slack >= 0 | tile +65.0 ps, engine +123.9 ps, flat +58.4 ps |
| Fabric clock, 500 MHz | setup slack >= 0 | within the engine's worst slack above, which covers both clocks |
| Hold at FF | slack >= 0 | tile +9.6 ps, engine +9.3 ps, flat +9.4 ps, tile to tile +63.1 ps |
| Sustained throughput, both walk orders | at least 90% of peak | 98.31% in each (testbench) |
| West pins to east pins | at most 3 cycles | 3 (testbench check) |
| Operand return to weight register | at most 5 cycles | 4 (RTL assertion) |
| Insertion delay, flat, SS | at most 595 ps | 365.7 ps |
| Clock skew, flat | at most 100 ps | 32.7 ps (core), 2.1 ps (fabric), tile clock pins within 6.6 ps |
| Timing views against routed timing | within 10 ps | tile 0.5 ps, engine 0.9 ps |
| East pins at the offset and layer of west pins | all 131 pairs | pass |
| Tile utilization | 58% | 58.0% at the floorplan, 63.9% after routing |
| Channels | at most 12 um | 11.970 um across, 11.994 um down |
| SLVT share | at most 28% | tile 4.7%, engine 1.6%, whole engine 4.4% |
| Static IR drop | tile 0.5%, engine 2.5% | tile 0.32% (VSS; VDD 0.28%), engine 2.12% (VSS; VDD 1.35%) |
| Size | about 465,000 cells (16 x 28,000 + 17,000) | 16 x 16,472 + 28,027 = 291,579 cells after layout (see Status) |
| Die | | tile 59.454 x 59.670 um, engine 286.848 x 334.800 um |


## Status

Both levels are laid out at full size, from RTL to GDS, with PE_COLS = 5 (an 8 x 20 array).
The RTL is frozen at commit f2c0970, and every later change is to the flow, the checks and the documents.
The tile and the engine each end their whole sign-off run with SIGNOFF PASS (records in `runs/2026-12-21_tile_signoff.rst` and `runs/2026-12-21_engine_signoff.rst`), and the project's own checks pass: flat timing in both modes at both corners, flat insertion delay and skew, the timing views against routed timing, the SLVT share, the scan shift through all chains, the four-state reset check, the tile's floorplan and scan targets, and the engine's pin offsets and channels.
`signoff/pending` is empty, so it is not in the repository.

What is open or weaker than planned:

- The design is much smaller than the plan's 465,000 cells. The PE came out at about half the estimated size, and the tile has 16,472 cells after layout against the planned 28,000, even at the largest allowed PE_COLS. The engine's own logic is 16,184 cells at synthesis against the planned 17,000, and about 27,000 after layout, most of the growth being hold and clock buffers. Nothing was added to make up the difference, so the whole engine is about 291,000 cells (`runs/2026-12-21_tile_trial_synthesis.rst`).
- The four weight slices reach their tile rows through the middle vertical channel instead of over the tiles on M7, as the plan had it. Timing closes with margin, so this was left as the router chose.
- The SRAM macros have only a typical timing view, so their paths carry a 10% derate and their slack is an estimate.
- The tile's control mutants reach the bar (17 of 20) only with the tile's own testbench, which sign-off counts as an extra bench. At a release only the engine's testbench counts, and it catches 13 of 20, because the seven survivors are valid-pipeline enables whose extra loads reach no port of the engine.
- The two-engine test (`make chain`) and the unit benches (`make unit`) run outside CI.
- Hold repair added about 1,300 buffers in the tile and 3,500 in the engine, nearly all on short scan hops, because the flow leaves `scan_en` free so that shift paths get hold repair.
- The static IR drop is at the typical corner and sign-off's workload, as sign-off computes it; the sustained walk may draw more.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the checks of every landing, about 12 minutes: the model's tests, sign-off's lock, design, testbench, coverage and mutant groups at both levels, the tile through placement with its constraint, macro, supply, floorplan and scan checks, equivalence of the placed tile with the RTL, and sign-off's early run at both levels |
| `make signoff` | both levels from RTL to GDS, the whole sign-off at each level, and the project's own checks |
| `make handoff` | the engine's GDS, LEF, Liberty per corner, netlist, SPEF, SDC and pin order in `build/gemm_engine/views` |
| `make -C tests/unit` | unit benches of the PE, the tile and the wrappers |

`.ci/run` installs what CI needs and runs `make ci`.
Build results go to `build/`, which is never committed.

The project needs OpenROAD-flow-scripts with the ASAP7 platform (`FLOW_HOME`), the installed `signoff` command, which is the project's sign-off, Verilator, KLayout, Python 3 with pytest, and the team's synthesis, place-and-route, simulation and equivalence tools.
`tools/README.rst` names those tools, their versions and which one runs each step.

## Where things are

| Folder | Contents |
|---|---|
| `doc/` | the specification (`spec.rst`), the interface (`interface.rst`), pipeline constants (`pipeline.rst`), the design review (`design_review.rst`) and the integration notes (`integration.rst`) |
| `rtl/` | the SystemVerilog, one module per file |
| `model/` | the bit-exact Python reference model and the generator of the test vectors |
| `tb/`, `tests/` | the engine testbench, the tile and two-engine benches, unit benches, and the vector cases in `tests/cases` |
| `constraints/` | the SDC of each level, for the `func` and `shift` modes |
| `flow/` | synthesis, floorplan, pins, power grid, scan, clock tree, routing and view scripts of each level |
| `scripts/` | the project's own checks: flat timing, clock latency, Vt share, views against routed timing, scan shift, unknown outputs, pin offsets |
| `signoff/` | sign-off's configuration of each level, the locked limits, and the list of open items (`signoff/pending`) |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything that names the team's tools |
