# Release 1.6: a metal-only ECO of the engine on release 1.5's spare cells
#
# Release 1.5's RTL, benches, synthesis and flow scripts stay as they are, and make still builds
# and signs off its tile and engine. The ECO's RTL and bench changes are patches that apply to a
# copy of the sources, and its layout change is a script on release 1.5's routed engine that wires
# the patch onto unused spare cells, written as the flow variant eco.

ECO_DIR := $(PROJECT_ROOT)/eco/release_1.6
ECO_BUILD ?= $(PROJECT_ROOT)/build/eco
override ECO_BUILD := $(abspath $(ECO_BUILD))
ECO_STAMPS = $(ECO_BUILD)/stamps
ECO_SOURCES = $(ECO_BUILD)/src
ECO_PATCHES = $(ECO_DIR)/rtl.patch $(ECO_DIR)/bench.patch

# Patched sources
# The copy holds every file that a patch may touch, so that the patches apply to release 1.5's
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
# It is the netlist that the ECO's equivalence and sign-off compare the changed database with,
# made with the engine's own synthesis settings.
ECO_DESIGN = $(PROJECT_ROOT)/designs/gemm_engine_eco.json
ECO_SYNTH = $(ECO_BUILD)/synth
ECO_RTL_ALL = $(addprefix $(PROJECT_ROOT)/,$(shell $(PYTHON) -c \
	'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_DESIGN)))
ECO_RTL = $(filter-out %/gemm_tile.sv,$(ECO_RTL_ALL))

$(ECO_STAMPS)/synth.in: $(ECO_STAMPS)/sources.done FORCE
	@$(PYTHON) $(FLOW_COMMON)/stage_inputs.py $@ \
		--files $(ECO_RTL) $(TOOLS_DIR)/synth.tcl $(ENGINE_SDC) $(ENGINE_SDC_HELPER) $(ENGINE_SYNTH_LIBS) \
		$(ENGINE_MACRO_LIBS) $(ENGINE_SYNTH_LEFS) \
		--words "$(shell $(SYNTH) --version)" "core_period=$(CORE_PERIOD_FUNC)" "dont_use=$(ENGINE_DONT_USE)" \
		"$(ENGINE_SYNTH_MORE)"

$(ECO_STAMPS)/synth.done: $(ECO_STAMPS)/synth.in
	mkdir -p $(ECO_SYNTH)
	printf '%s\n' $(ECO_RTL) > $(ECO_SYNTH)/files.f
	$(call synthesize,gemm_engine,$(ECO_SYNTH)/files.f,$(ENGINE_SDC),$(ECO_SYNTH),$(ENGINE_SYNTH_LIBS),$(ENGINE_SYNTH_LEFS),$(ENGINE_DONT_USE),"macro_libs=$(ENGINE_MACRO_LIBS)" $(ENGINE_SYNTH_MORE)) \
		> $(ECO_SYNTH)/synth.log 2>&1 || (tail -20 $(ECO_SYNTH)/synth.log; exit 1)
	touch $@

.PHONY: eco-synth
eco-synth: $(ECO_STAMPS)/synth.done

# The patched testbench's runs in the simulator that sign-off uses, each a few seconds long, as
# the ECO's design lists them
ECO_BENCH_FILES = $(shell $(PYTHON) -c \
	'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(ECO_DESIGN))

.PHONY: eco-bench eco-bench-four-state
eco-bench: $(ECO_STAMPS)/sources.done
	$(MAKE) --no-print-directory bench-verilator BENCH_DIR=build/eco/bench \
		"BENCH_RTL=$(patsubst $(PROJECT_ROOT)/%,%,$(ECO_RTL_ALL))" "BENCH_TB=$(ECO_BENCH_FILES)"

eco-bench-four-state: $(ECO_STAMPS)/sources.done
	$(MAKE) --no-print-directory bench-four-state BENCH_DIR=build/eco/bench \
		"BENCH_RTL=$(patsubst $(PROJECT_ROOT)/%,%,$(ECO_RTL_ALL))" "BENCH_TB=$(ECO_BENCH_FILES)"

# The start: release 1.5's routed engine, compared with release 1.5's committed digest of its
# base layers before anything is changed
ECO_BASE_DIGEST = $(PROJECT_ROOT)/views/release_1.5/gemm_engine.base

$(ECO_STAMPS)/start.in: $(ENGINE_STAMPS)/final.done FORCE
	@mkdir -p $(ECO_STAMPS)
	@$(PYTHON) $(FLOW_COMMON)/stage_inputs.py $@ --files $(ENGINE_RESULTS)/6_final.odb $(ECO_BASE_DIGEST) \
		scripts/base_digest.tcl scripts/base_digest.py

$(ECO_STAMPS)/start.done: $(ECO_STAMPS)/start.in
	mkdir -p $(ECO_BUILD)/base
	$(call base_dump,$(ENGINE_RESULTS)/6_final.odb,$(ECO_BUILD)/base/start.list)
	$(PYTHON) scripts/base_digest.py check $(ECO_BUILD)/base/start.list --digest $(ECO_BASE_DIGEST) \
		--design gemm_engine
	touch $@

.PHONY: eco-start
eco-start: $(ECO_STAMPS)/start.done

# Layout change on release 1.5's routed engine, as the flow variant eco
# The script writes the variant's routed database. Its layers above the ECO's routing are
# compared with the start before the flow's own final stage and GDS merge take it from there.
ECO_VARIANT = eco
ECO_RESULTS = $(ENGINE_BUILD)/results/asap7/gemm_engine/$(ECO_VARIANT)
ECO_LAYOUT = $(ENGINE_LAYOUT) FLOW_VARIANT=$(ECO_VARIANT)
ECO_SCRIPT = $(ECO_DIR)/start_refused.tcl
ECO_KEPT_LAYERS = M7 V7 M8 V8 M9

$(ECO_STAMPS)/layout.in: $(ECO_STAMPS)/start.done FORCE
	@$(PYTHON) $(FLOW_COMMON)/stage_inputs.py $@ \
		--files $(ENGINE_RESULTS)/6_final.odb $(ENGINE_RESULTS)/6_final.def $(ENGINE_RESULTS)/5_route.sdc \
		$(wildcard $(ENGINE_RESULTS)/scan_chain_*.txt) $(ECO_SCRIPT) $(FLOW_COMMON)/spare_lib.tcl \
		$(PROJECT_ROOT)/eco/upper_layers.py $(ENGINE_SDC) $(ENGINE_SDC_HELPER) $(ENGINE_FLOW)/config.mk \
		$(ENGINE_FLOW)/parasitics.tcl $(ENGINE_FLOW)/final_report.tcl $(ENGINE_TILE_FILES) \
		--words "kept=$(ECO_KEPT_LAYERS)"

$(ECO_STAMPS)/layout.done: $(ECO_STAMPS)/layout.in
	rm -rf $(ECO_RESULTS)
	mkdir -p $(ECO_RESULTS)
	$(ECO_LAYOUT) run RUN_SCRIPT=$(ECO_SCRIPT) RUN_LOG_NAME_STEM=eco_start_refused \
		ECO_START_DB=$(ENGINE_RESULTS)/6_final.odb ECO_START_DIR=$(ENGINE_RESULTS) ECO_SDC=$(ENGINE_SDC)
	$(PYTHON) $(PROJECT_ROOT)/eco/upper_layers.py $(ENGINE_RESULTS)/6_final.def $(ECO_RESULTS)/eco_routed.def \
		--layers $(ECO_KEPT_LAYERS)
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

# The ECO's engine against release 1.5's digest of its base layers
.PHONY: eco-base-digest
eco-base-digest: $(ECO_STAMPS)/layout.done
	mkdir -p $(ECO_BUILD)/base
	$(call base_dump,$(ECO_RESULTS)/6_final.odb,$(ECO_BUILD)/base/eco.list)
	$(PYTHON) scripts/base_digest.py check $(ECO_BUILD)/base/eco.list --digest $(ECO_BASE_DIGEST) \
		--design gemm_engine

# Hand-off views of release 1.6, from the changed database
# The manifest names the base digest that the start was checked against and the spares in use.
ECO_VERSION = 1.6
ECO_VIEWS = $(ECO_BUILD)/views
ECO_MANIFEST_MORE = --start $(ECO_BASE_DIGEST) --spares $(ECO_RESULTS)/spares_used.txt

$(ECO_STAMPS)/views.in: $(ECO_STAMPS)/layout.done FORCE
	@$(PYTHON) $(FLOW_COMMON)/stage_inputs.py $@ \
		--files $(addprefix $(ECO_RESULTS)/6_final.,odb gds v spef) $(ECO_RESULTS)/spares_used.txt \
		$(ENGINE_SDC) $(ENGINE_SDC_HELPER) $(ENGINE_FLOW)/views.tcl $(ENGINE_VIEW_TIMING) $(ENGINE_MANIFEST) \
		$(ENGINE_TILE_FILES) $(TILE_VIEWS)/gemm_tile_typical.lib $(ENGINE_TYPICAL_KIT_LIBS) $(ENGINE_BASES) \
		--words "version=$(ECO_VERSION)" "compared=$(ENGINE_COMPARED)" "views=$(ENGINE_VIEW_FILES)" \
		"grades=$(ENGINE_GRADES)"

$(ECO_STAMPS)/views.done: $(ECO_STAMPS)/views.in
	$(call engine_views,$(ECO_LAYOUT),$(ECO_RESULTS),$(ECO_VIEWS),$(ECO_VERSION),$(ECO_MANIFEST_MORE))
	touch $@

.PHONY: eco-views
eco-views: $(ECO_STAMPS)/views.done

# Project checks on the changed engine with the 16 routed tiles, as on release 1.5's
# The inventory gets every spare in use and holds the clusters beside the four control units to
# release 1.2's change without its margin; the scan check gets the spare flops in use.
ECO_CHECKS_OUT = build/eco/checks
ECO_CHECK_VARIABLES = CHECKS_OUT=$(ECO_CHECKS_OUT) \
	CHECKS_ENGINE_DIR=$(patsubst $(PROJECT_ROOT)/%,%,$(ECO_RESULTS)) \
	CHECKS_ENGINE_SYNTH=$(patsubst $(PROJECT_ROOT)/%,%,$(ECO_SYNTH))/gemm_engine.v \
	CHECKS_ENGINE_RTL="$(patsubst $(PROJECT_ROOT)/%,%,$(ECO_RTL_ALL))" \
	CHECKS_ENGINE_SPARES_USED=$(patsubst $(PROJECT_ROOT)/%,%,$(ECO_RESULTS))/spares_used.txt \
	CHECKS_ENGINE_SPARE_FLOPS_USED=$(patsubst $(PROJECT_ROOT)/%,%,$(ECO_RESULTS))/spare_flops_used.txt \
	CHECKS_SPARE_CHANGE_BAR=bare \
	CHECKS_ENGINE_PINS=$(patsubst $(PROJECT_ROOT)/%,%,$(ECO_VIEWS))/gemm_engine.pins \
	$(foreach corner,slow typical fast,CHECKS_ENGINE_LIB_$(corner)=$(patsubst $(PROJECT_ROOT)/%,%,$(ECO_VIEWS))/gemm_engine_$(corner).lib)

# The view, clock and abutment checks run in eco-handoff-check, on the views that are handed off,
# when both are made in one command.
ECO_CHECKS_VIEWS_LATER = $(if $(filter eco-handoff-check handoff,$(MAKECMDGOALS)),\
	'CHECKS_IN_HANDOFF=check-models check-clock-latency check-abutment')

.PHONY: eco-checks eco-check-pins
eco-checks: $(ECO_STAMPS)/views.done $(ECO_STAMPS)/synth.done eco-check-pins eco-base-digest
	$(MAKE) --no-print-directory -k own-checks $(ECO_CHECK_VARIABLES) $(ECO_CHECKS_VIEWS_LATER)

eco-check-pins: $(ECO_STAMPS)/layout.done
	$(PYTHON) scripts/check_engine_pins.py $(ECO_RESULTS)/6_final.def $(ENGINE_TILE_LEF)

# Checks of the release 1.6 views: their manifest, pins, timing against the routed engine at
# both grades, clock latency and abutment, and the LEF and pin order against release 1.2's, which
# may differ in their version line alone
.PHONY: eco-handoff-check
eco-handoff-check: $(ECO_STAMPS)/views.done
	$(PYTHON) $(ENGINE_MANIFEST) check $(ECO_VIEWS) $(ENGINE_VIEW_FILES) --design gemm_engine \
		--grades $(ENGINE_GRADES) --base $(ENGINE_BASES) $(ECO_MANIFEST_MORE)
	$(PYTHON) $(ENGINE_MANIFEST) same $(ECO_VIEWS) gemm_engine.lef gemm_engine.pins --design gemm_engine \
		--reference views/release_1.2
	$(PYTHON) scripts/check_engine_pins.py $(ECO_RESULTS)/6_final.def $(ENGINE_TILE_LEF) \
		--pins $(ECO_VIEWS)/gemm_engine.pins --lef $(ECO_VIEWS)/gemm_engine.lef
	@status=0; $(foreach grade,$(GRADES),$(call checks_at_grade,$(grade),check-models check-clock-latency check-abutment,\
		CHECKS_OUT=$(ECO_CHECKS_OUT) $(call checks_view_inputs,$(TILE_VIEWS),$(ECO_VIEWS))) || status=1;) exit $$status

# Sign-off of both grades of the ECO's engine, side by side, after release 1.5's tiles
.PHONY: signoff-eco signoff-eco-800 signoff-eco-900
signoff-eco: signoff-tiles $(ECO_STAMPS)/layout.done $(ECO_STAMPS)/synth.done
	$(call signoff_pair,gemm_engine_eco,gemm_engine_eco_900)

# Sign-off's function groups on the ECO's configuration, whose RTL and bench are release 1.5's with
# the patches, and its lock and design checks at the 900 MHz grade, for CI
ECO_FUNCTION_THREADS ?= 11

.PHONY: eco-function
eco-function: $(ECO_STAMPS)/sources.done
	mkdir -p $(SIGNOFF_OUT)
	$(SIGNOFF) run signoff/gemm_engine_eco.toml -j $(ECO_FUNCTION_THREADS) --only $(FUNCTION_CHECKS) \
		--out $(SIGNOFF_OUT)/gemm_engine_eco
	$(SIGNOFF) run signoff/gemm_engine_eco_900.toml --only lock,design --out $(SIGNOFF_OUT)/gemm_engine_eco_900

# Picture of the patch's spares, highlighted in the changed engine, for the ECO's notes
.PHONY: eco-picture
eco-picture: $(ECO_STAMPS)/layout.done
	PICTURE_LEFS="$(ENGINE_SYNTH_LEFS)" PICTURE_DEF=$(ECO_RESULTS)/6_final.def \
	PICTURE_SPARES=$(ECO_RESULTS)/spares_used.txt \
	PICTURE_NETS=$(ECO_RESULTS)/opened_nets.txt PICTURE_PNG=$(ECO_BUILD)/eco.png QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -no_init -no_splash -exit $(ECO_DIR)/picture.tcl
	convert $(ECO_BUILD)/eco.png -resize 1600x -strip -colors 64 PNG8:doc/images/gemm_engine_eco.png
