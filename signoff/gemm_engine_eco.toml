include = ["signoff/gemm_engine_eco.limits.toml", "signoff/gemm_engine.bumps.toml"]
design = "designs/gemm_engine_eco.json"
patience = 4

# The patched RTL resynthesized, and the changed layout, a flow variant beside release 1.1's
[files]
synth = "build/eco/synth/gemm_engine.v"
def = "build/gemm_engine/results/asap7/gemm_engine/eco/6_final.def"
gds = "build/gemm_engine/results/asap7/gemm_engine/eco/6_final.gds"

# Release 1.1's routed engine, which the ECO changes
# The four new registers are new sinks on existing leaf nets of the clock tree, and nothing else
# of the tree changes.
[frozen]
start = "build/gemm_engine/results/asap7/gemm_engine/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_operand_port.err_return_q$_SDFFE_PP0P_", "u_cdc_bridge.status_hold_q[16]$_SDFFE_PP0P_", "u_cdc_bridge.snapshot_q[16]$_SDFFE_PP0P_", "u_ahb_regs.err_return_q$_SDFFE_PP0P_"]
reason = "the registers of STATUS.ERR_RETURN added by the ECO, each clocked from the leaf net of a register that it is loaded like"

# Targets of the ECO: about 30 logic cells for the change, nothing moved or removed but fill,
# and a few hundred nets routed again at most
[[goal]]
figure = "cells_added"
max = 60

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 300

# Activity for power and drop: the sustained workload, as the specification states
[power]
workload = "test=workload_row"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/gemm_engine.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gemm_engine.sdc"]

# Macros
[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "gemm_tile"
lef = "build/gemm_tile/views/gemm_tile.lef"
gds = "build/gemm_tile/views/gemm_tile.gds"
lib = { slow = "build/gemm_tile/views/gemm_tile_slow.lib", typical = "build/gemm_tile/views/gemm_tile_typical.lib", fast = "build/gemm_tile/views/gemm_tile_fast.lib" }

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
