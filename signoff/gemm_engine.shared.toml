# gemm_engine: the part of the sign-off configuration that both speed grades share
# Both grades sign off the same layout, so they read the same bench, macros, crossings and bump
# sources; gemm_engine.files.toml names release 1.5's synthesized netlist and routed layout, and the
# metal-only ECO of release 1.6 names its own (gemm_engine_eco.shared.toml) beside this file. Each
# grade's own file (gemm_engine.toml, gemm_engine_900.toml, and the ECO's) adds its limits, its
# design file, its modes, which differ only in the functional core_clk period, and the tile macro
# with the tile's sign-off run of the same grade.

# Activity for power and drop: the sustained workload, as the specification states
[power]
workload = "test=workload_row"

# Macros
[[macro]]
name = "fakeram7_256x32"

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
