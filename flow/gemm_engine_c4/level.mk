# gemm_engine_c4, the derivative's engine: names, grade and version ahead of
# flow/gemm_engine/engine.mk

ENGINE_NAME := gemm_engine_c4
ENGINE_TILE_MASTER := gemm_tile_c4
ENGINE_CONFIG := $(PROJECT_ROOT)/flow/gemm_engine_c4/config.mk
ENGINE_DESIGN := $(PROJECT_ROOT)/designs/gemm_engine_c4.json
ENGINE_BUMPS := $(PROJECT_ROOT)/signoff/gemm_engine_c4.bumps.toml

# Bumps
# Worst phase of each rail on this engine's own grid (runs/2026-12-23_c4_bump_phases.rst)
ENGINE_BUMP_OPTIONS := --design gemm_engine_c4 --origin VDD 37 47 --origin VSS 34.832 17

# Views
# Version 1.0 of its own, with no release before it whose digests or LEF it must match
ENGINE_VERSION := 1.0
ENGINE_BASES :=
ENGINE_COMPARED :=

# The derivative has the 800 MHz grade alone, so both levels are laid out at its period.
GRADES := 800
LAYOUT_CORE_PERIOD := 1250
