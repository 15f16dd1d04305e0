# gemm_tile_c4 on ASAP7: the released tile's settings, with its own name and outline

include $(dir $(lastword $(MAKEFILE_LIST)))../gemm_tile/config.mk

export DESIGN_NAME = gemm_tile_c4
export DESIGN_NICKNAME = gemm_tile_c4

# Its own (empty) list of spare flops in use
export SPARE_USED = $(PROJECT_ROOT)/flow/gemm_tile_c4/spares_used.txt

# Floorplan
# The core is near-square at 58% of the trial netlist with each flop counted as its scan twin,
# on the released pitches, and the netlist must fill 57 to 58% of it
# (runs/2026-12-23_c4_trial_synthesis.rst).
export TILE_CORE_SIZE = 52.110 52.380
export TILE_MIN_UTILIZATION = 57
export TILE_MAX_UTILIZATION = 58
