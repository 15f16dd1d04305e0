# gemm_engine on ASAP7

ENGINE_FLOW := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_ROOT ?= $(abspath $(ENGINE_FLOW)/../..)
ENGINE_BUILD ?= $(PROJECT_ROOT)/build/gemm_engine
TILE_BUILD ?= $(PROJECT_ROOT)/build/gemm_tile
export ENGINE_FLOW

export DESIGN_NAME = gemm_engine
export DESIGN_NICKNAME = gemm_engine
export PLATFORM = asap7

# Netlist and constraints
# Synthesis runs ahead of the layout flow and hands over its netlist. The flow reads a small
# SDC in the build folder that sources the project's own, and the tree hook sources it again.
export SYNTH_NETLIST_FILES = $(ENGINE_BUILD)/synth/gemm_engine.v
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE = $(ENGINE_BUILD)/synth/flow.sdc
export ENGINE_SDC = $(PROJECT_ROOT)/constraints/gemm_engine.sdc

# Cells
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC

# Macros
SRAM_LEF = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
TILE_VIEWS ?= $(TILE_BUILD)/views
TILE_LEF = $(TILE_VIEWS)/gemm_tile.lef
TILE_SLOW_LIB = $(TILE_VIEWS)/gemm_tile_slow.lib
TILE_FAST_LIB = $(TILE_VIEWS)/gemm_tile_fast.lib
TILE_GDS = $(TILE_VIEWS)/gemm_tile.gds
export ADDITIONAL_LEFS = $(SRAM_LEF) $(TILE_LEF)
export ADDITIONAL_GDS = $(TILE_GDS)

# Corners
# The SRAM has a typical view only, so it stands in both corners with the SDC's derate.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIB) $(TILE_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIB) $(TILE_FAST_LIB)

# Floorplan
# floorplan.tcl replaces this placeholder outline with one derived from the tile.
export CORE_UTILIZATION = 20
export FOOTPRINT_TCL = $(ENGINE_FLOW)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(ENGINE_FLOW)/macros.tcl
export POST_MACRO_PLACE_TCL = $(ENGINE_FLOW)/pins.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export PDN_TCL = $(ENGINE_FLOW)/pdn.tcl
export LAYER_PARASITICS_FILE = $(ENGINE_FLOW)/parasitics.tcl

# Scan
# Synchronizer flops stay plain and off the chains.
export FLOW_COMMON = $(PROJECT_ROOT)/flow/common
export POST_FLOORPLAN_TCL = $(FLOW_COMMON)/scan_swap.tcl
export SCAN_KEEP_PLAIN = *.metastable* *.stable*
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(ENGINE_FLOW)/scan_chains.tcl

# Placement
# Spare cells for metal-only fixes join after global placement, once the scan chains are stitched
# (flow/common/spares.tcl): a cluster at each unit of the engine's own logic, more until every
# register of it has one within 50 um, and enough beside the AHB slave, the CDC bridge, the
# operand port and job control for release 1.2's change with half again as margin.
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(FLOW_COMMON)/spares.tcl
export SPARE_LEVEL = engine
export SPARE_USED = $(ENGINE_FLOW)/spares_used.txt

# Clock tree
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(ENGINE_FLOW)/pre_cts.tcl
export POST_CTS_TCL = $(ENGINE_FLOW)/post_cts.tcl
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L

# Repair
# Margins are in ps. In release 1.0 the flow's final hold at the fast corner was within 0.1 ps of
# sign-off's, and the tile's views within 0.8 ps of its routed timing, so 3 ps covers both. Hold
# repair pads only the ends that miss the margin, with the kit's delay cells, at the tree stage
# (post_cts.tcl) and at global route (flow/common/hold_repair.tcl).
export HOLD_SLACK_MARGIN = 3
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_COMMON)/hold_repair.tcl
export TNS_END_PERCENT = 100

# Routing
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# Final report
export PRE_FINAL_REPORT_TCL = $(ENGINE_FLOW)/final_report.tcl
