# gemm_tile on ASAP7

TILE_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(TILE_FLOW)/../..)
export TILE_FLOW
export FLOW_COMMON = $(PROJECT_ROOT)/flow/common

export PLATFORM = asap7
export DESIGN_NAME = gemm_tile
export DESIGN_NICKNAME = gemm_tile

# Libraries
# The first flavour named gives the flops, tie cells and clock buffers.
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# The typical corner serves the typical view alone, so it stays out of CORNERS.
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES)

# Synthesis, which runs before the flow
export SDC_FILE = $(PROJECT_ROOT)/constraints/gemm_tile.sdc
export TILE_SDC = $(SDC_FILE)
export ADDER_MAP_FILE =

# Floorplan
export TILE_UTILIZATION = 58
export TILE_CORE_MARGIN = 0.54
export PRE_FLOORPLAN_TCL = $(TILE_FLOW)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_COMMON)/scan_swap.tcl
export IO_CONSTRAINTS = $(TILE_FLOW)/pins.tcl
export PDN_TCL = $(TILE_FLOW)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Scan
# Instance patterns of synchronizer flops, which stay plain and off the chains. The tile has none.
export SCAN_KEEP_PLAIN =
export SCAN_CHAINS = 2

# Placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_COMMON)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_COMMON)/check_floorplan.tcl
export PLACE_DENSITY = 0.64

# Clock tree and repair
# Margins are in ps. Hold inside a tile reads 4 to 6 ps worse in flat timing of the engine than
# in the tile alone, so the tile keeps 10 ps in hand.
export PRE_CTS_TCL = $(TILE_FLOW)/pre_cts.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TILE_FLOW)/post_cts.tcl
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0

# Post-route ECO
# Hold under 6 ps counts as failing, because flat timing of the engine reads it up to 6 ps worse.
export ECO_HOLD_MARGIN = 6
