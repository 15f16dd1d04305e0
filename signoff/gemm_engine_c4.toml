# gemm_engine_c4, the four-column derivative of release 1.6, 800 MHz grade (core_clk at 1.25 ns)
include = ["signoff/gemm_engine_c4.limits.toml", "signoff/gemm_engine_c4.bumps.toml"]
design = "designs/gemm_engine_c4.json"
patience = 4

[files]
synth = "build/gemm_engine_c4/synth/gemm_engine_c4.v"
def = "build/gemm_engine_c4/results/asap7/gemm_engine_c4/base/6_final.def"
gds = "build/gemm_engine_c4/results/asap7/gemm_engine_c4/base/6_final.gds"

# Modes, as the engine's: CORE_PERIOD_FUNC is the functional core_clk period in ps, which also
# bounds the crossings and core_rst_n (constraints/signoff_sdc.tcl)
[[mode]]
name = "func"
sdc = ["constraints/gemm_engine.sdc"]
vars = { CORE_PERIOD_FUNC = "1250" }

[[mode]]
name = "shift"
sdc = ["constraints/gemm_engine.sdc"]
vars = { CORE_PERIOD_FUNC = "1250" }

# Macros
# The tile comes with its own sign-off run, for the levels check and its power at the workload.
[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "gemm_tile_c4"
lef = "build/gemm_tile_c4/views/gemm_tile_c4.lef"
gds = "build/gemm_tile_c4/views/gemm_tile_c4.gds"
lib = { slow = "build/gemm_tile_c4/views/gemm_tile_c4_slow.lib", typical = "build/gemm_tile_c4/views/gemm_tile_c4_typical.lib", fast = "build/gemm_tile_c4/views/gemm_tile_c4_fast.lib" }
report = "build/signoff/gemm_tile_c4/report.json"

# Activity for power and drop: the sustained row walk
# It is named by its plusargs, because every run also carries the folder of the derivative's
# vectors. This is also why the file does not include gemm_engine.shared.toml, whose workload is
# the released run's name; the entries below are that file's, unchanged.
[power]
workload = "+test=workload_row +cases=build/c4/src/tests/cases"

# Inputs read by design only in part
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "asg_data[22]", "asg_data[23]", "asg_data[24]", "asg_data[25]", "asg_data[26]", "asg_data[27]", "asg_data[28]", "asg_data[29]", "asg_data[30]"]
reason = "HTRANS[1] alone tells NONSEQ and SEQ from IDLE and BUSY, and bits 30:22 of an assignment word are reserved and ignored"

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc_bridge.start_request_q", "u_cdc_bridge.start_ack_q", "u_cdc_bridge.snapshot_request_q", "u_cdc_bridge.snapshot_ack_q"]
reason = "start and snapshot request and acknowledge toggles, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "asynchronous core reset, released through the reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.stages[1]"]
modes = ["func"]
reason = "the core's synchronized reset, carried into the fabric domain through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cdc_bridge.held_build_q", "u_cdc_bridge.held_walk_q", "u_cdc_bridge.held_order_q", "u_cdc_bridge.held_opbase_q"]
to = ["u_cdc_bridge.cfg_build", "u_cdc_bridge.cfg_walk", "u_cdc_bridge.cfg_order", "u_cdc_bridge.cfg_opbase"]
reason = "configuration held in the fabric from the start write until the core acknowledges, captured when the synchronized start toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_cdc_bridge.status_hold_q"]
to = ["u_cdc_bridge.snapshot_q"]
reason = "status word held in the core until the fabric has the acknowledge, captured when the synchronized acknowledge toggle changes"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the engine's own flops join the chains after the first global placement"
