# Release 1.2: the functional ECO of the engine on release 1.1's routed database
#
# Release 1.1's RTL, bench and scripts stay as they are, and the engine's make targets still
# build its database. The ECO's RTL and bench changes are patches that apply to a copy of the
# sources, and its layout change is a script on the routed database, written as a flow variant.

ECO_DIR := $(PROJECT_ROOT)/eco
ECO_BUILD ?= $(PROJECT_ROOT)/build/eco
override ECO_BUILD := $(abspath $(ECO_BUILD))
ECO_STAMPS = $(ECO_BUILD)/stamps
ECO_SOURCES = $(ECO_BUILD)/src
ECO_PATCHES = $(ECO_DIR)/rtl.patch $(ECO_DIR)/bench.patch

# Patched sources
# The copy holds every file that a patch may touch, so that the patches apply to release 1.1's
# files as committed.
ECO_COPIED = rtl tb model

$(ECO_STAMPS)/sources.in: FORCE
	@mkdir -p $(ECO_STAMPS)
	@$(PYTHON) $(FLOW_COMMON)/stage_inputs.py $@ \
		--files $(ECO_PATCHES) $(sort $(foreach dir,$(ECO_COPIED),$(shell find $(dir) -type f)))

$(ECO_STAMPS)/sources.done: $(ECO_STAMPS)/sources.in
	rm -rf $(ECO_SOURCES)
	mkdir -p $(ECO_SOURCES)
	cp -r $(ECO_COPIED) $(ECO_SOURCES)/
	for patch in $(ECO_PATCHES); do \
		patch -p1 -d $(ECO_SOURCES) --forward --batch < $$patch || exit 1; \
	done
	touch $@

.PHONY: eco-sources
eco-sources: $(ECO_STAMPS)/sources.done

# Synthesis of the patched RTL
# It is the netlist that the ECO's equivalence compares the changed database with, made with the
# engine's own synthesis settings.
ECO_SYNTH = $(ECO_BUILD)/synth
ECO_DESIGN = $(PROJECT_ROOT)/designs/gemm_engine_eco.json
ECO_RTL_ALL = $(addprefix $(PROJECT_ROOT)/,$(shell $(PYTHON) -c \
	'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_DESIGN)))
ECO_RTL = $(filter-out %/gemm_tile.sv,$(ECO_RTL_ALL))

$(ECO_STAMPS)/synth.in: $(ECO_STAMPS)/sources.done FORCE
	@$(PYTHON) $(FLOW_COMMON)/stage_inputs.py $@ \
		--files $(ECO_RTL) $(TOOLS_DIR)/synth.tcl $(ENGINE_SDC) $(ENGINE_SDC_HELPER) $(ENGINE_SYNTH_LIBS) \
		$(ENGINE_MACRO_LIBS) $(ENGINE_SYNTH_LEFS) \
		--words "$(shell $(SYNTH) --version)" "dont_use=$(ENGINE_DONT_USE)"

$(ECO_STAMPS)/synth.done: $(ECO_STAMPS)/synth.in
	mkdir -p $(ECO_SYNTH)
	printf '%s\n' $(ECO_RTL) > $(ECO_SYNTH)/files.f
	$(call synthesize,gemm_engine,$(ECO_SYNTH)/files.f,$(ENGINE_SDC),$(ECO_SYNTH),$(ENGINE_SYNTH_LIBS),$(ENGINE_SYNTH_LEFS),$(ENGINE_DONT_USE),"macro_libs=$(ENGINE_MACRO_LIBS)") \
		> $(ECO_SYNTH)/synth.log 2>&1 || (tail -20 $(ECO_SYNTH)/synth.log; exit 1)
	touch $@

.PHONY: eco-synth
eco-synth: $(ECO_STAMPS)/synth.done

# Layout change on release 1.1's routed engine, as the flow variant eco
# The script writes the variant's routed database, and the flow's own final stage and GDS merge
# take it from there, as they take the base flow's.
ECO_VARIANT = eco
ECO_RESULTS = $(ENGINE_BUILD)/results/asap7/gemm_engine/$(ECO_VARIANT)
ECO_LAYOUT = $(ENGINE_LAYOUT) FLOW_VARIANT=$(ECO_VARIANT)
ECO_SCRIPT = $(ECO_DIR)/err_return.tcl

$(ECO_STAMPS)/layout.in: $(ENGINE_STAMPS)/final.done FORCE
	@mkdir -p $(ECO_STAMPS)
	@$(PYTHON) $(FLOW_COMMON)/stage_inputs.py $@ \
		--files $(ENGINE_RESULTS)/6_final.odb $(ENGINE_RESULTS)/5_route.sdc $(wildcard $(ENGINE_RESULTS)/scan_chain_*.txt) \
		$(ECO_SCRIPT) $(ENGINE_SDC) $(ENGINE_SDC_HELPER) $(ENGINE_FLOW)/config.mk $(ENGINE_FLOW)/parasitics.tcl \
		$(ENGINE_FLOW)/final_report.tcl $(ENGINE_TILE_FILES)

$(ECO_STAMPS)/layout.done: $(ECO_STAMPS)/layout.in
	rm -rf $(ECO_RESULTS)
	mkdir -p $(ECO_RESULTS)
	$(ECO_LAYOUT) run RUN_SCRIPT=$(ECO_SCRIPT) RUN_LOG_NAME_STEM=eco_err_return \
		ECO_START_DB=$(ENGINE_RESULTS)/6_final.odb ECO_START_DIR=$(ENGINE_RESULTS) ECO_SDC=$(ENGINE_SDC)
	$(ECO_LAYOUT) do-finish do-gds
	touch $@

.PHONY: eco-layout
eco-layout: $(ECO_STAMPS)/layout.done

# Equivalence of the changed engine with the patched RTL
# The tiles and SRAMs are boxes, known by their Liberty views, and the scan outputs, which the
# RTL ties low, are left out of both sides. Functional use holds scan_en at 0.
ECO_EQUIV_LIBS = $(ENGINE_SYNTH_LIBS) $(ENGINE_MACRO_LIBS)

$(ECO_BUILD)/stitched/reference.v: $(ECO_STAMPS)/synth.done
	mkdir -p $(@D)
	$(call reference,gemm_engine,$(ECO_EQUIV_LIBS),$@,$(ECO_RTL),scan_out)

$(ECO_BUILD)/equiv_final.log: $(ECO_STAMPS)/layout.done $(ECO_BUILD)/stitched/reference.v
	mkdir -p $(ECO_BUILD)/final
	$(PYTHON) $(FLOW_COMMON)/drop_outputs.py $(ECO_RESULTS)/6_final.v $(ECO_BUILD)/final/gemm_engine.v scan_out
	$(call write_equiv_job,$(ECO_BUILD)/equiv_final.yaml,stitched/reference.v,final/gemm_engine.v,gemm_engine,$(ECO_EQUIV_LIBS),core_clk fabric_clk,,scan_en=0)
	$(call prove,$(ECO_BUILD)/equiv_final.yaml) > $@.part 2>&1 || (tail -5 $@.part; exit 1)
	mv $@.part $@

.PHONY: eco-equiv
eco-equiv: $(ECO_BUILD)/equiv_final.log

# Hand-off views of release 1.2, from the changed database
ECO_VERSION = 1.2
ECO_VIEWS = $(ECO_BUILD)/views

$(ECO_STAMPS)/views.in: $(ECO_STAMPS)/layout.done FORCE
	@$(PYTHON) $(FLOW_COMMON)/stage_inputs.py $@ \
		--files $(addprefix $(ECO_RESULTS)/6_final.,odb gds v spef) $(ENGINE_SDC) $(ENGINE_SDC_HELPER) \
		$(ENGINE_FLOW)/views.tcl $(ENGINE_VIEW_TIMING) $(ENGINE_MANIFEST) $(ENGINE_TILE_FILES) \
		$(TILE_VIEWS)/gemm_tile_typical.lib $(ENGINE_TYPICAL_KIT_LIBS) \
		--words "version=$(ECO_VERSION)" "views=$(ENGINE_VIEW_FILES)"

$(ECO_STAMPS)/views.done: $(ECO_STAMPS)/views.in
	$(call engine_views,$(ECO_LAYOUT),$(ECO_RESULTS),$(ECO_VIEWS),$(ECO_VERSION))
	touch $@

.PHONY: eco-views
eco-views: $(ECO_STAMPS)/views.done

# Project checks on the changed engine with the 16 routed tiles, as on release 1.1's
ECO_CHECKS_OUT = build/eco/checks
ECO_CHECK_VARIABLES = CHECKS_OUT=$(ECO_CHECKS_OUT) \
	CHECKS_ENGINE_DIR=$(patsubst $(PROJECT_ROOT)/%,%,$(ECO_RESULTS)) \
	CHECKS_ENGINE_SYNTH=$(patsubst $(PROJECT_ROOT)/%,%,$(ECO_SYNTH))/gemm_engine.v \
	CHECKS_ENGINE_RTL="$(patsubst $(PROJECT_ROOT)/%,%,$(ECO_RTL_ALL))" \
	$(foreach corner,slow typical fast,CHECKS_ENGINE_LIB_$(corner)=$(patsubst $(PROJECT_ROOT)/%,%,$(ECO_VIEWS))/gemm_engine_$(corner).lib)

.PHONY: eco-checks eco-check-pins
eco-checks: $(ECO_STAMPS)/views.done $(ECO_STAMPS)/synth.done eco-check-pins
	$(MAKE) --no-print-directory -k $(CHECKS_OWN) $(ECO_CHECK_VARIABLES)

eco-check-pins: $(ECO_STAMPS)/layout.done
	$(PYTHON) scripts/check_engine_pins.py $(ECO_RESULTS)/6_final.def $(ENGINE_TILE_LEF)

# Checks of the release 1.2 views: their manifest, pins, timing against the routed engine, clock
# latency, and the LEF and pin order against release 1.1's, which may differ in their version
# line alone
.PHONY: eco-handoff-check
eco-handoff-check: $(ECO_STAMPS)/views.done $(ENGINE_STAMPS)/views.done
	$(PYTHON) $(ENGINE_MANIFEST) check $(ECO_VIEWS) $(ENGINE_VIEW_FILES) --design gemm_engine
	$(PYTHON) $(ENGINE_MANIFEST) same $(ECO_VIEWS) gemm_engine.lef gemm_engine.pins --design gemm_engine \
		--reference $(ENGINE_VIEWS)
	$(PYTHON) scripts/check_engine_pins.py $(ECO_RESULTS)/6_final.def $(ENGINE_TILE_LEF) \
		--pins $(ECO_VIEWS)/gemm_engine.pins --lef $(ECO_VIEWS)/gemm_engine.lef
	$(MAKE) --no-print-directory -k check-models check-clock-latency CHECKS_OUT=$(ECO_CHECKS_OUT) \
		$(call checks_view_inputs,$(TILE_VIEWS),$(ECO_VIEWS))

# The patched testbench's runs in the simulator that sign-off uses, each a few seconds long, as the
# ECO's design lists them. The latency run plays latency_min and latency_max in one simulation.
ECO_BENCH_NEW_RUNS := latency stray
$(foreach run,$(ECO_BENCH_NEW_RUNS),$(eval BENCH_ARGS_$(run) := +test=$(run)))
ECO_BENCH_RUNS = $(filter-out latency_min latency_max,$(BENCH_RUNS)) $(ECO_BENCH_NEW_RUNS)
ECO_BENCH_FILES = $(shell $(PYTHON) -c \
	'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(ECO_DESIGN))

.PHONY: eco-bench
eco-bench: $(ECO_STAMPS)/sources.done
	$(MAKE) --no-print-directory bench-verilator BENCH_DIR=build/eco/bench \
		"BENCH_RTL=$(patsubst $(PROJECT_ROOT)/%,%,$(ECO_RTL_ALL))" "BENCH_TB=$(ECO_BENCH_FILES)" \
		"BENCH_RUNS=$(ECO_BENCH_RUNS)"

# Sign-off's lock, design and testbench groups on the ECO's configuration, for CI
.PHONY: eco-function
eco-function: $(ECO_STAMPS)/sources.done
	mkdir -p $(SIGNOFF_OUT)
	$(SIGNOFF) run signoff/gemm_engine_eco.toml -j $(THREADS) --only lock,design,bench \
		--out $(SIGNOFF_OUT)/gemm_engine_eco

# Picture of the ECO's cells, highlighted in the changed engine, for eco/README.rst
.PHONY: eco-picture
eco-picture: $(ECO_STAMPS)/layout.done
	PICTURE_LEFS="$(ENGINE_SYNTH_LEFS)" PICTURE_DEF=$(ECO_RESULTS)/6_final.def \
	PICTURE_PNG=$(ECO_BUILD)/eco.png QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -no_init -no_splash -exit $(ECO_DIR)/picture.tcl
	convert $(ECO_BUILD)/eco.png -resize 1600x -strip -colors 64 PNG8:doc/images/gemm_engine_eco.png
