# gemm_tile_c4, the derivative's tile: names ahead of flow/gemm_tile/tile.mk

TILE_NAME := gemm_tile_c4
TILE_CONFIG := $(PROJECT_ROOT)/flow/gemm_tile_c4/config.mk
TILE_DESIGN := $(PROJECT_ROOT)/designs/gemm_tile_c4.json
TILE_SPARES_USED := $(PROJECT_ROOT)/flow/gemm_tile_c4/spares_used.txt
