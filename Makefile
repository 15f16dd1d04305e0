# Erythrite-GEMM: tests, layout, sign-off and hand-off

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PYTHON ?= python3

# The derivative's levels are built by the same rules under their own names, in a make of their own
# (make c4-tile-TARGET, make c4-engine-TARGET).
ifeq ($(DERIVATIVE),c4)
include flow/gemm_tile_c4/level.mk
include flow/gemm_engine_c4/level.mk
endif

include tools/tools.mk
include tools/bench.mk
include flow/gemm_tile/tile.mk
include flow/gemm_engine/engine.mk
include tools/checks.mk
include tools/chain.mk
include eco/eco.mk
include derivative/derivative.mk

ifeq ($(DERIVATIVE),c4)
$(TILE_STAMPS)/synth.in $(ENGINE_STAMPS)/synth.in $(ENGINE_STAMPS)/synth_boxed.in: $(DERIVATIVE_STAMPS)/sources.done
endif

c4-tile-%:
	$(MAKE) --no-print-directory DERIVATIVE=c4 tile-$*

c4-engine-%:
	$(MAKE) --no-print-directory DERIVATIVE=c4 engine-$*

.DEFAULT_GOAL := help
.PHONY: help ci model-test script-test cases unit signoff-function signoff-early signoff-early-tile \
	signoff-early-engine ci-tile-flow ci-equivalence signoff signoff-tile signoff-engine own-checks handoff \
	handoff-check

help:
	@echo "make ci          the checks of every landing"
	@echo "make signoff     both levels from RTL to GDS, then sign-off of both speed grades and the"
	@echo "                 project's own checks (RELEASE=1 for the release bars)"
	@echo "make handoff     the engine's GDS, LEF, Liberty, netlist, SPEF, SDC and pin order, then their checks"

# Reference model and vectors
model-test:
	$(PYTHON) -m pytest -q model

# The project's own measurement scripts, on small inputs and on inputs they must refuse
script-test:
	PNR_EXE=$(PNR_EXE) $(PYTHON) -m pytest -q tests/scripts

cases:
	$(PYTHON) model/gen_cases.py

# PE, tile and wrapper unit benches
unit:
	$(MAKE) -C tests/unit all
	$(MAKE) -C tests/unit/engine all

# Sign-off groups that need only the sources
SIGNOFF ?= signoff
SIGNOFF_OUT ?= build/signoff-ci

# Coverage and mutants run on the derivative's two levels, whose RTL is the newest. The released
# levels' RTL is frozen and their release runs hold every group, so CI gives each of their six
# configurations its lock, design and bench alone, one after another beside the derivative's runs.
# The derivative's engine mutants take most of the time, so the engine gets 8 of the 15 cores, its
# tile 3 and the released benches 4.
FUNCTION_CHECKS := lock,design,bench,coverage,mutants
BENCH_CHECKS := lock,design,bench
RELEASED_CONFIGS := gemm_tile gemm_tile_900 gemm_engine gemm_engine_900 gemm_engine_eco gemm_engine_eco_900
C4_ENGINE_FUNCTION_THREADS ?= 8
C4_TILE_FUNCTION_THREADS ?= 3
RELEASED_BENCH_THREADS ?= 4

signoff-function: eco-sources c4-cases
	mkdir -p $(SIGNOFF_OUT)
	$(SIGNOFF) run signoff/gemm_tile_c4.toml -j $(C4_TILE_FUNCTION_THREADS) --only $(FUNCTION_CHECKS) \
		--out $(SIGNOFF_OUT)/gemm_tile_c4 > $(SIGNOFF_OUT).gemm_tile_c4.log 2>&1 & tile=$$!; \
	$(MAKE) --no-print-directory signoff-function-released > $(SIGNOFF_OUT).released.log 2>&1 & released=$$!; \
	$(SIGNOFF) run signoff/gemm_engine_c4.toml -j $(C4_ENGINE_FUNCTION_THREADS) --only $(FUNCTION_CHECKS) \
		--out $(SIGNOFF_OUT)/gemm_engine_c4; engine=$$?; \
	wait $$tile; tile=$$?; wait $$released; released=$$?; \
	cat $(SIGNOFF_OUT).gemm_tile_c4.log $(SIGNOFF_OUT).released.log; \
	echo "signoff-function: gemm_engine_c4 exit $$engine, gemm_tile_c4 exit $$tile, released configurations exit $$released"; \
	test $$engine -eq 0 -a $$tile -eq 0 -a $$released -eq 0

.PHONY: signoff-function-released
signoff-function-released: eco-sources
	mkdir -p $(SIGNOFF_OUT)
	@status=0; for config in $(RELEASED_CONFIGS); do \
		$(SIGNOFF) run signoff/$$config.toml -j $(RELEASED_BENCH_THREADS) --only $(BENCH_CHECKS) \
			--out $(SIGNOFF_OUT)/$$config || status=1; \
	done; exit $$status

# $(call ci_side_by_side,TARGETS): the released levels' TARGETS and the derivative's side by side,
# on 8 and 7 threads, the derivative's log after the released one's
ci_side_by_side = mkdir -p build; \
	$(MAKE) --no-print-directory DERIVATIVE=c4 THREADS=7 $(1) > build/ci.c4.log 2>&1 & derivative=$$!; \
	$(MAKE) --no-print-directory $(1); released=$$?; wait $$derivative; derivative=$$?; \
	cat build/ci.c4.log; echo "$(1): released exit $$released, derivative exit $$derivative"; \
	test $$released -eq 0 -a $$derivative -eq 0

# Each tile's flow through detailed placement, then its constraints, placement, supply pins,
# floorplan and scan chains
ci-tile-flow:
	$(call ci_side_by_side,tile-check-placed tile-check)

# Equivalence of each placed tile netlist with its RTL
ci-equivalence:
	$(call ci_side_by_side,tile-equiv-place)

# Constraints and taps of each level before routing
# The engine is synthesized with the tile as a black box, because the tile is not routed here.
# The placed tile, laid out at 1.111 ns, is judged at both grades; the derivative has one.
signoff-early:
	$(call ci_side_by_side,signoff-early-levels)

.PHONY: signoff-early-levels
signoff-early-levels: signoff-early-tile signoff-early-engine $(if $(DERIVATIVE),,signoff-early-tile-900)

signoff-early-tile: tile-placed
	$(SIGNOFF) run signoff/$(TILE_NAME).toml -j $(THREADS) --early $(TILE_RESULTS)/3_place.def \
		--out $(SIGNOFF_OUT)/$(TILE_NAME).early

signoff-early-tile-900: tile-placed
	$(SIGNOFF) run signoff/gemm_tile_900.toml -j $(THREADS) --early $(TILE_RESULTS)/3_place.def \
		--out $(SIGNOFF_OUT)/gemm_tile_900.early

signoff-early-engine: engine-synth-boxed
	$(SIGNOFF) run signoff/$(ENGINE_NAME).toml -j $(THREADS) --early $(ENGINE_BOXED)/$(ENGINE_NAME).v \
		--out $(SIGNOFF_OUT)/$(ENGINE_NAME).early

# Every step in turn, with its time
CI_STEPS := model-test script-test unit chain signoff-function ci-tile-flow ci-equivalence signoff-early

ci:
	@for step in $(CI_STEPS); do \
		start=$$(date +%s); \
		$(MAKE) --no-print-directory $$step \
			|| { echo "ci: $$step FAILED after $$(( $$(date +%s) - start )) s"; exit 1; }; \
		echo "ci: $$step passed in $$(( $$(date +%s) - start )) s"; \
	done

# Whole sign-off of both grades on the one layout of each level, tiles first
# Each engine configuration reads the tile's run of its own grade, so the tiles' runs come first.
# The two grades' runs of a level go side by side, on 7 cores each.
# RELEASE=1 applies the release bars, at which only each level's own testbench counts and
# nothing may stand open. SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv.
SIGNOFF_THREADS ?= 7
SIGNOFF_BARS := $(if $(filter 1,$(RELEASE)),--release) $(SIGNOFF_FLAGS)
signoff_run = $(SIGNOFF) run signoff/$(1).toml -j $(SIGNOFF_THREADS) $(SIGNOFF_BARS)

# $(call signoff_pair,NAME,NAME): two configurations side by side, the first's log after the second's
signoff_pair = mkdir -p build; $(call signoff_run,$(1)) > build/signoff.$(1).log 2>&1 & first=$$!; \
	$(call signoff_run,$(2)); second=$$?; wait $$first; first=$$?; cat build/signoff.$(1).log; \
	echo "sign-off: $(1) exit $$first, $(2) exit $$second"; test $$first -eq 0 -a $$second -eq 0

.PHONY: signoff-tile signoff-tile-900 signoff-engine signoff-engine-900 signoff-tiles signoff-engines \
	signoff-early-tile-900

signoff-tile: tile-all
	$(call signoff_run,gemm_tile)

signoff-tile-900: tile-all
	$(call signoff_run,gemm_tile_900)

signoff-engine: signoff-tile engine-views
	$(call signoff_run,gemm_engine)

signoff-engine-900: signoff-tile-900 engine-views
	$(call signoff_run,gemm_engine_900)

signoff-tiles: tile-all
	$(call signoff_pair,gemm_tile,gemm_tile_900)

signoff-engines: signoff-tiles engine-views
	$(call signoff_pair,gemm_engine,gemm_engine_900)

# Project checks that sign-off does not make: the project's own checks, the tile's floorplan
# and scan targets, and the engine's pin offsets and channels
project-checks: own-checks tile-check engine-check

# Release 1.6's ECO on release 1.5's routed engine follows release 1.5's own sign-off and checks.
signoff: signoff-engines project-checks signoff-eco eco-checks eco-equiv

# The README's layout picture, drawn from the routed engine (make DERIVATIVE=c4 picture for the
# derivative's)
picture:
	$(MAKE) engine-picture ENGINE_STAGE=6_final
	convert $(ENGINE_BUILD)/engine.png -resize 480x480 -strip -colors 64 PNG8:doc/images/$(ENGINE_NAME).png

# Every instance of each level's final database with its master, place and orientation, fill and
# taps included. The release's digests of these lists catch a rebuild that moves even one cell.
BASE_LISTS := build/base
BASE_RELEASE := views/release_1.5
base_dump = DB=$(1) OUT=$(2) $(PNR_EXE) -no_init -no_splash -exit scripts/base_digest.tcl

.PHONY: base-digests base-digest-write

base-digests:
	mkdir -p $(BASE_LISTS)
	$(call base_dump,$(TILE_RESULTS)/6_final.odb,$(BASE_LISTS)/gemm_tile.list)
	$(call base_dump,$(ENGINE_RESULTS)/6_final.odb,$(BASE_LISTS)/gemm_engine.list)

# The release's digests, written once by hand from its own layout
base-digest-write: base-digests
	mkdir -p $(BASE_RELEASE)
	$(PYTHON) scripts/base_digest.py write $(BASE_LISTS)/gemm_tile.list --design gemm_tile --source 6_final.odb \
		--out $(BASE_RELEASE)/gemm_tile.base
	$(PYTHON) scripts/base_digest.py write $(BASE_LISTS)/gemm_engine.list --design gemm_engine --source 6_final.odb \
		--out $(BASE_RELEASE)/gemm_engine.base

# The tile's views first, because the engine is built from them, and then the checks of the
# engine's views on the same build, the tile's LEF against release 1.5's among them; then the views
# of release 1.6's ECO and their checks
handoff: tile-views
	$(MAKE) --no-print-directory engine-views
	$(MAKE) --no-print-directory handoff-check
	$(MAKE) --no-print-directory eco-views
	$(MAKE) --no-print-directory eco-handoff-check

handoff-check:
	$(PYTHON) $(ENGINE_MANIFEST) check $(ENGINE_VIEWS) $(ENGINE_VIEW_FILES) --design gemm_engine \
		--grades $(ENGINE_GRADES) --base $(ENGINE_BASES)
	$(PYTHON) $(ENGINE_MANIFEST) same $(ENGINE_VIEWS) gemm_engine.lef gemm_engine.pins --design gemm_engine \
		--reference views/release_1.2
	$(PYTHON) scripts/check_engine_pins.py $(ENGINE_RESULTS)/6_final.def $(ENGINE_TILE_LEF) \
		--pins $(ENGINE_VIEWS)/gemm_engine.pins --lef $(ENGINE_VIEWS)/gemm_engine.lef
	@status=0; $(foreach grade,$(GRADES),$(call checks_at_grade,$(grade),check-models check-clock-latency check-abutment,\
		$(call checks_view_inputs,$(TILE_VIEWS),$(ENGINE_VIEWS))) || status=1;) exit $$status
	cd $(TILE_VIEWS) && sha256sum --check --strict $(PROJECT_ROOT)/$(BASE_RELEASE)/gemm_tile.lef.sha256
	$(MAKE) --no-print-directory base-digests
	$(PYTHON) scripts/base_digest.py check $(BASE_LISTS)/gemm_tile.list --digest $(BASE_RELEASE)/gemm_tile.base \
		--design gemm_tile
	$(PYTHON) scripts/base_digest.py check $(BASE_LISTS)/gemm_engine.list --digest $(BASE_RELEASE)/gemm_engine.base \
		--design gemm_engine
