# gemm_engine_c4 on ASAP7: the released engine's settings, with its own names and tile

ENGINE_BUILD ?= $(PROJECT_ROOT)/build/gemm_engine_c4
TILE_BUILD ?= $(PROJECT_ROOT)/build/gemm_tile_c4
include $(dir $(lastword $(MAKEFILE_LIST)))../gemm_engine/config.mk

export DESIGN_NAME = gemm_engine_c4
export DESIGN_NICKNAME = gemm_engine_c4
export ENGINE_TILE_MASTER = gemm_tile_c4
export ENGINE_LIBRARY = gemm_engine_c4

# Its own (empty) list of spare flops in use
export SPARE_USED = $(PROJECT_ROOT)/flow/gemm_engine_c4/spares_used.txt

# Netlist
export SYNTH_NETLIST_FILES = $(ENGINE_BUILD)/synth/gemm_engine_c4.v

# Tile views
TILE_LEF = $(TILE_VIEWS)/gemm_tile_c4.lef
TILE_SLOW_LIB = $(TILE_VIEWS)/gemm_tile_c4_slow.lib
TILE_FAST_LIB = $(TILE_VIEWS)/gemm_tile_c4_fast.lib
TILE_GDS = $(TILE_VIEWS)/gemm_tile_c4.gds
