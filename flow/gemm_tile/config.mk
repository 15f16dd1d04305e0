# gemm_tile on ASAP7

TILE_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(TILE_FLOW)/../..)
export TILE_FLOW
export FLOW_COMMON = $(PROJECT_ROOT)/flow/common

export PLATFORM = asap7
export DESIGN_NAME = gemm_tile
export DESIGN_NICKNAME = gemm_tile

# Libraries
# The first flavour named gives the flops, tie cells and clock buffers. RVT stays out: a tile with
# RVT cells leaked 16.1 uW against 24.8 here, but its abstract gains RVTN and RVTP obstructions,
# so the tile's LEF and the engine's would no longer equal the released ones that the chip's
# floorplan fixes (runs/2026-12-22_tile_area_attempts.rst). The tree stage moves cells with slack
# from SLVT to LVT instead (flow/common/vt_recover.tcl).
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
# The released outline: die 59.454 x 59.670 um, the core 0.54 um inside it. The synthesized
# netlist, with each flop counted as its scan twin, must fill at most 58% of the core, as the
# specification sizes the tile. Release 1.3's netlist filled 61.0% under a ceiling of 62%, which
# stood while release 1.4's attempts ran (doc/design_review.rst, G1).
export TILE_CORE_SIZE = 58.374 58.590
export TILE_MAX_UTILIZATION = 58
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
# Spare cells for metal-only fixes join after global placement, once the scan chains are stitched
# (flow/common/spares.tcl): two clusters per PE, and more until every register has one within
# 15 um.
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_COMMON)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_COMMON)/spares.tcl
export SPARE_LEVEL = tile
export SPARE_USED = $(TILE_FLOW)/spares_used.txt
export POST_DETAIL_PLACE_TCL = $(FLOW_COMMON)/check_floorplan.tcl
export PLACE_DENSITY = 0.64

# Clock tree and repair
# Margins are in ps. In release 1.0 the flow's final hold at the fast corner was within 0.2 ps of
# sign-off's, and flat timing of the engine read hold 1.1 ps worse than the tile alone, so 5 ps
# in hand leaves over 3 ps at the top. Hold repair pads only the ends that miss the margin, with
# the kit's delay cells (flow/common/hold_repair.tcl), before and after global routing.
export PRE_CTS_TCL = $(TILE_FLOW)/pre_cts.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TILE_FLOW)/post_cts.tcl
# Leakage recovery keeps this much setup slack (ps) at the slow corner on every path it slows. In
# release 1.4's trials routed setup came out within 4 ps of the tree stage's figure.
export VT_SETUP_MARGIN = 25
export HOLD_SLACK_MARGIN = 5
export SETUP_SLACK_MARGIN = 0

# Global route: the same hold repair as the tree stage
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_COMMON)/hold_repair.tcl

# Post-route ECO
# Hold under 3 ps counts as failing on the extracted layout: with flat timing 1.1 ps worse, that
# still leaves the top nearly 2 ps.
export ECO_HOLD_MARGIN = 3
