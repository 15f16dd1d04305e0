# gemm_engine: synthesis, layout stages and hand-off views

ENGINE_FLOW := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_ROOT ?= $(abspath $(ENGINE_FLOW)/../..)
include $(PROJECT_ROOT)/tools/tools.mk
include $(PROJECT_ROOT)/flow/common/grade.mk

# A derivative level sets its own name, tile master, configuration, design description,
# grades, version and digests ahead of this file.
ENGINE_NAME ?= gemm_engine
ENGINE_TILE_MASTER ?= gemm_tile
ENGINE_CONFIG ?= $(ENGINE_FLOW)/config.mk
ENGINE_BUILD ?= $(PROJECT_ROOT)/build/$(ENGINE_NAME)
override ENGINE_BUILD := $(abspath $(ENGINE_BUILD))
TILE_BUILD ?= $(PROJECT_ROOT)/build/$(ENGINE_TILE_MASTER)
TILE_VIEWS ?= $(abspath $(TILE_BUILD))/views
FLOW_COMMON ?= $(PROJECT_ROOT)/flow/common
ENGINE_SYNTH = $(ENGINE_BUILD)/synth
ENGINE_BOXED = $(ENGINE_BUILD)/synth_boxed
ENGINE_STAMPS = $(ENGINE_BUILD)/stamps
ENGINE_RESULTS = $(ENGINE_BUILD)/results/asap7/$(ENGINE_NAME)/base
ENGINE_VIEWS = $(ENGINE_BUILD)/views
ENGINE_SDC = $(PROJECT_ROOT)/constraints/gemm_engine.sdc
ENGINE_SDC_HELPER = $(PROJECT_ROOT)/constraints/signoff_sdc.tcl

# Tile views
# The tile publishes them whole into its views folder, never mid-run, so they are read in place.
ENGINE_TILE_LEF = $(TILE_VIEWS)/$(ENGINE_TILE_MASTER).lef
ENGINE_TILE_FILES = $(ENGINE_TILE_LEF) $(addprefix $(TILE_VIEWS)/$(ENGINE_TILE_MASTER),_slow.lib _fast.lib .gds)

# Synthesis inputs
# The sources are the design description's. The tile is a black box here, known by its LEF
# and Liberty, so its RTL stays out.
ENGINE_KIT = $(FLOW_HOME)/platforms/asap7
ENGINE_DESIGN ?= $(PROJECT_ROOT)/designs/$(ENGINE_NAME).json
ENGINE_SOURCES := $(addprefix $(PROJECT_ROOT)/,$(shell $(PYTHON) -c \
	'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ENGINE_DESIGN)))
ENGINE_RTL ?= $(filter-out %/gemm_tile.sv,$(ENGINE_SOURCES))
ENGINE_TILE_RTL = $(filter %/gemm_tile.sv,$(ENGINE_SOURCES))
ENGINE_SYNTH_LIBS = $(foreach vt,LVT SLVT,$(sort $(wildcard $(ENGINE_KIT)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)))
ENGINE_SRAM_LIB = $(ENGINE_KIT)/lib/NLDM/fakeram7_256x32.lib
ENGINE_MACRO_LIBS = $(ENGINE_SRAM_LIB) $(TILE_VIEWS)/$(ENGINE_TILE_MASTER)_slow.lib
ENGINE_KIT_LEFS = $(ENGINE_KIT)/lef/asap7_tech_1x_201209.lef \
	$(ENGINE_KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(ENGINE_KIT)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	$(ENGINE_KIT)/lef/fakeram7_256x32.lef
ENGINE_SYNTH_LEFS = $(ENGINE_KIT_LEFS) $(ENGINE_TILE_LEF)
# Flops without a scan twin, latches and SLVT flops stay out. The flow's platform file
# overwrites DONT_USE_CELLS, so it goes on make's command line.
ENGINE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DHLx* DLLx* \
	DFF*_ASAP7_75t_SL
ENGINE_SYNTH_MORE ?= leak_price=0.04 aim=1

# Layout flow
ENGINE_LAYOUT = $(ORFS) DESIGN_CONFIG=$(ENGINE_CONFIG) WORK_HOME=$(ENGINE_BUILD) \
	PROJECT_ROOT=$(PROJECT_ROOT) TILE_VIEWS=$(TILE_VIEWS) 'DONT_USE_CELLS=$(ENGINE_DONT_USE)'

.PHONY: engine-synth engine-synth-boxed engine-floorplan engine-place engine-cts engine-grt \
	engine-route engine-eco engine-final engine-views FORCE

FORCE:

# Synthesis, handed over to the layout flow as its first database
$(ENGINE_STAMPS)/synth.in: FORCE
	@$(PYTHON) $(FLOW_COMMON)/stage_inputs.py $@ \
		--files $(ENGINE_RTL) $(TOOLS_DIR)/synth.tcl $(ENGINE_SDC) $(ENGINE_SDC_HELPER) $(ENGINE_SYNTH_LIBS) \
		$(ENGINE_MACRO_LIBS) $(ENGINE_SYNTH_LEFS) \
		--words "$(shell $(SYNTH) --version)" "core_period=$(CORE_PERIOD_FUNC)" "dont_use=$(ENGINE_DONT_USE)" \
		"$(ENGINE_SYNTH_MORE)"

$(ENGINE_STAMPS)/synth.done: $(ENGINE_STAMPS)/synth.in
	mkdir -p $(ENGINE_SYNTH) $(ENGINE_RESULTS)
	printf '%s\n' $(ENGINE_RTL) > $(ENGINE_SYNTH)/files.f
	$(call synthesize,$(ENGINE_NAME),$(ENGINE_SYNTH)/files.f,$(ENGINE_SDC),$(ENGINE_SYNTH),$(ENGINE_SYNTH_LIBS),$(ENGINE_SYNTH_LEFS),$(ENGINE_DONT_USE),"macro_libs=$(ENGINE_MACRO_LIBS)" $(ENGINE_SYNTH_MORE)) \
		> $(ENGINE_SYNTH)/synth.log 2>&1 || (tail -20 $(ENGINE_SYNTH)/synth.log; exit 1)
	cp $(ENGINE_SYNTH)/$(ENGINE_NAME).v $(ENGINE_RESULTS)/1_2_yosys.v
	echo 'source $(ENGINE_SDC)' > $(ENGINE_SYNTH)/flow.sdc
	cp $(ENGINE_SYNTH)/flow.sdc $(ENGINE_RESULTS)/1_2_yosys.sdc
	$(ENGINE_LAYOUT) do-1_synth
	touch $@

engine-synth: $(ENGINE_STAMPS)/synth.done

# Synthesis with the tile as a black box of its RTL ports, for checks that run before the tile
# has views
$(ENGINE_STAMPS)/synth_boxed.in: FORCE
	@$(PYTHON) $(FLOW_COMMON)/stage_inputs.py $@ \
		--files $(ENGINE_SOURCES) $(TOOLS_DIR)/synth.tcl $(ENGINE_SDC) $(ENGINE_SDC_HELPER) $(ENGINE_SYNTH_LIBS) \
		$(ENGINE_SRAM_LIB) $(ENGINE_KIT_LEFS) \
		--words "$(shell $(SYNTH) --version)" "core_period=$(CORE_PERIOD_FUNC)" "dont_use=$(ENGINE_DONT_USE)"

$(ENGINE_STAMPS)/synth_boxed.done: $(ENGINE_STAMPS)/synth_boxed.in
	mkdir -p $(ENGINE_BOXED)
	printf '%s\n' $(ENGINE_RTL) > $(ENGINE_BOXED)/files.f
	$(call synthesize_boxed,$(ENGINE_NAME),$(ENGINE_BOXED)/files.f,$(ENGINE_SDC),$(ENGINE_BOXED),$(ENGINE_SYNTH_LIBS),$(ENGINE_KIT_LEFS),$(ENGINE_DONT_USE),{macro_libs=$(ENGINE_SRAM_LIB)},$(ENGINE_TILE_MASTER),$(ENGINE_TILE_RTL)) \
		> $(ENGINE_BOXED)/synth.log 2>&1 || (tail -20 $(ENGINE_BOXED)/synth.log; exit 1)
	touch $@

engine-synth-boxed: $(ENGINE_STAMPS)/synth_boxed.done

# Layout stages
# Each restarts from the database that the one before saved, and runs again only when the
# digest of its own inputs (variables of its stage, hooks, that database) has changed.
# $(1) name, $(2) stage before, $(3) the flow's stage for its variables, $(4) further inputs,
# $(5) the flow's targets
define engine_stage
$(ENGINE_STAMPS)/$(1).in: $(ENGINE_STAMPS)/$(2).done FORCE
	@$(ENGINE_LAYOUT) -f $(FLOW_COMMON)/stage_inputs.mk stage-inputs STAGE=$(3) RECORD=$$@ INPUTS="$(4)"

$(ENGINE_STAMPS)/$(1).done: $(ENGINE_STAMPS)/$(1).in
	$(ENGINE_LAYOUT) $(5)
	touch $$@

engine-$(1): $(ENGINE_STAMPS)/$(1).done
endef

# Hooks that other hooks source, which the stage's variables do not name
ENGINE_PLAN = $(ENGINE_FLOW)/plan.tcl
ENGINE_SCAN_LIB = $(FLOW_COMMON)/scan_lib.tcl

$(eval $(call engine_stage,floorplan,synth,floorplan,\
	$(ENGINE_RESULTS)/1_synth.odb $(ENGINE_RESULTS)/1_synth.sdc $(ENGINE_PLAN) $(ENGINE_SCAN_LIB),do-floorplan))
$(eval $(call engine_stage,place,floorplan,place,\
	$(ENGINE_RESULTS)/2_floorplan.odb $(ENGINE_RESULTS)/2_floorplan.sdc $(ENGINE_SCAN_LIB) \
	$(FLOW_COMMON)/spare_lib.tcl,do-place))
$(eval $(call engine_stage,cts,place,cts,\
	$(ENGINE_RESULTS)/3_place.odb $(ENGINE_RESULTS)/3_place.sdc $(ENGINE_PLAN) $(ENGINE_FLOW)/clock_balance.tcl \
	$(ENGINE_SDC_HELPER) $(FLOW_COMMON)/hold_repair.tcl $(FLOW_COMMON)/port_buffers.tcl \
	$(PROJECT_ROOT)/tools/hold_repair.mk,do-cts))
$(eval $(call engine_stage,grt,cts,grt,\
	$(ENGINE_RESULTS)/4_cts.odb $(ENGINE_RESULTS)/4_cts.sdc $(PROJECT_ROOT)/tools/hold_repair.mk,do-5_1_grt))
$(eval $(call engine_stage,route,grt,route,\
	$(ENGINE_RESULTS)/5_1_grt.odb $(ENGINE_RESULTS)/5_1_grt.sdc,do-5_2_route do-5_3_fillcell))
$(eval $(call engine_stage,eco,route,route,\
	$(ENGINE_RESULTS)/5_3_fillcell.odb $(ENGINE_RESULTS)/5_1_grt.sdc $(FLOW_COMMON)/eco.tcl \
	$(FLOW_COMMON)/hold_repair.tcl $(PROJECT_ROOT)/tools/hold_repair.mk $(ENGINE_SDC) \
	$(ENGINE_SDC_HELPER),run RUN_SCRIPT=$(FLOW_COMMON)/eco.tcl RUN_LOG_NAME_STEM=5_4_eco ECO_SDC=$(ENGINE_SDC) \
	do-5_route.sdc))
$(eval $(call engine_stage,final,eco,final,\
	$(ENGINE_RESULTS)/5_route.odb $(ENGINE_RESULTS)/5_route.sdc,do-finish do-gds))

# Hand-off views
# Each Liberty view is written in a session with one corner loaded, from the SDC without its
# driving cell, so that the clock port's driver is not counted into every arc. The router's own
# timer settings for the views stand in the tools folder. The views are built in a folder of
# their own and replace the old set whole, as the tile's do.
ENGINE_VERSION ?= 1.5
ENGINE_VIEW_TIMING ?= $(TOOLS_DIR)/view_timing.tcl
ENGINE_MANIFEST = $(ENGINE_FLOW)/manifest.py
# One layout serves both speed grades, so one set of views does, with each mode's SDC for each
# grade (flow/common/grade.mk). The manifest names the grades.
ENGINE_VIEW_SDCS = $(foreach grade,$(GRADES),$(foreach mode,func shift,_$(mode)_$(grade).sdc))
ENGINE_VIEW_FILES = $(addprefix $(ENGINE_NAME),.gds .lef _slow.lib _typical.lib _fast.lib .v .spef \
	$(ENGINE_VIEW_SDCS) .pins)
ENGINE_GRADES = $(foreach grade,$(GRADES),$(grade)=$(GRADE_PERIOD_NS_$(grade)))
# The manifest names the release's committed base digests of both levels, and the release whose
# LEF and pin order the views must equal.
ENGINE_BASES ?= $(addprefix $(PROJECT_ROOT)/views/release_1.5/,gemm_tile.base gemm_engine.base)
ENGINE_COMPARED ?= 1.2

# The typical corner serves the views alone. The session reads the platform's TT list, and the
# digest the same files.
ENGINE_TYPICAL_KIT_LIBS = $(foreach vt,LVT SLVT,$(sort $(wildcard $(ENGINE_KIT)/lib/NLDM/asap7sc7p5t_*_$(vt)_TT_nldm_2*.lib*)))
ENGINE_TYPICAL_LIBS = $$(TC_NLDM_LIB_FILES) $(ENGINE_SRAM_LIB) $(TILE_VIEWS)/$(ENGINE_TILE_MASTER)_typical.lib
ENGINE_ALL_CORNERS = CORNERS='slow typical fast' 'TYPICAL_LIB_FILES=$(ENGINE_TYPICAL_LIBS)'

$(ENGINE_STAMPS)/views.in: $(ENGINE_STAMPS)/final.done FORCE
	@$(PYTHON) $(FLOW_COMMON)/stage_inputs.py $@ \
		--files $(addprefix $(ENGINE_RESULTS)/6_final.,odb gds v spef) $(ENGINE_SDC) $(ENGINE_SDC_HELPER) \
		$(ENGINE_FLOW)/views.tcl $(ENGINE_VIEW_TIMING) $(ENGINE_MANIFEST) $(ENGINE_TILE_FILES) \
		$(TILE_VIEWS)/$(ENGINE_TILE_MASTER)_typical.lib $(ENGINE_TYPICAL_KIT_LIBS) $(ENGINE_BASES) \
		--words "version=$(ENGINE_VERSION)" "compared=$(ENGINE_COMPARED)" "views=$(ENGINE_VIEW_FILES)" "grades=$(ENGINE_GRADES)"

# $(call engine_views,LAYOUT,RESULTS,VIEWS,VERSION,MORE): the views of the routed engine in RESULTS,
# LAYOUT being the flow's command for that database's variant, MORE further options of the
# manifest's write and check (an ECO's start digest and spares)
define engine_views
	rm -rf $(3).part
	mkdir -p $(3).part
	$(1) run RUN_SCRIPT=$(ENGINE_FLOW)/views.tcl RUN_LOG_NAME_STEM=7_views_abstract \
		ENGINE_VIEW=abstract ENGINE_VIEWS=$(3).part
	$(foreach grade,$(GRADES),for mode in func shift; do \
		$(1) run RUN_SCRIPT=$(ENGINE_FLOW)/views.tcl RUN_LOG_NAME_STEM=7_views_$${mode}_$(grade) \
			ENGINE_VIEW=$$mode ENGINE_GRADE=$(grade) CORE_PERIOD_FUNC=$(GRADE_PERIOD_$(grade)) \
			$(ENGINE_ALL_CORNERS) ENGINE_VIEWS=$(3).part || exit 1; \
	done;)
	for corner in slow typical fast; do \
		$(1) run RUN_SCRIPT=$(ENGINE_FLOW)/views.tcl RUN_LOG_NAME_STEM=7_views_$$corner \
			ENGINE_VIEW=$$corner CORNERS=$$corner 'TYPICAL_LIB_FILES=$(ENGINE_TYPICAL_LIBS)' \
			SDC_WITHOUT_DRIVERS=1 ENGINE_VIEWS=$(3).part \
			ENGINE_VIEW_TIMING=$(ENGINE_VIEW_TIMING) || exit 1; \
	done
	for kind in gds v spef; do cp $(2)/6_final.$$kind $(3).part/$(ENGINE_NAME).$$kind; done
	$(PYTHON) $(ENGINE_MANIFEST) write $(3).part $(ENGINE_VIEW_FILES) --design $(ENGINE_NAME) \
		--version $(4) --root $(PROJECT_ROOT) --grades $(ENGINE_GRADES) --base $(ENGINE_BASES) \
		$(if $(ENGINE_COMPARED),--compared $(ENGINE_COMPARED)) $(5)
	$(PYTHON) $(ENGINE_MANIFEST) check $(3).part $(ENGINE_VIEW_FILES) --design $(ENGINE_NAME) \
		--grades $(ENGINE_GRADES) --base $(ENGINE_BASES) $(5)
	rm -rf $(3)
	mv $(3).part $(3)
endef

$(ENGINE_STAMPS)/views.done: $(ENGINE_STAMPS)/views.in
	$(call engine_views,$(ENGINE_LAYOUT),$(ENGINE_RESULTS),$(ENGINE_VIEWS),$(ENGINE_VERSION))
	touch $@

engine-views: $(ENGINE_STAMPS)/views.done

# Constraints, legal placement, macros and supply pins of the placed engine, or of CHECK_DB
.PHONY: engine-check-placed
engine-check-placed: $(if $(CHECK_DB),,$(ENGINE_STAMPS)/place.done)
	$(ENGINE_LAYOUT) run RUN_SCRIPT=$(FLOW_COMMON)/check_placed.tcl RUN_LOG_NAME_STEM=check_placed \
		CHECK_DB=$(or $(CHECK_DB),$(ENGINE_RESULTS)/3_place.odb) CHECK_SDC=$(or $(CHECK_SDC),$(ENGINE_SDC))

# Layout picture of a stage (ENGINE_STAGE=3_place by default)
ENGINE_STAGE ?= 3_place
.PHONY: engine-picture
engine-picture:
	$(ENGINE_LAYOUT) $(ENGINE_STAGE).odb.def
	PICTURE_LEFS="$(ENGINE_SYNTH_LEFS)" PICTURE_DEF=$(ENGINE_RESULTS)/$(ENGINE_STAGE).odb.def \
	PICTURE_PNG=$(ENGINE_BUILD)/engine.png QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -no_init -no_splash -exit $(ENGINE_FLOW)/picture.tcl

# Figures of a stage (ENGINE_STAGE=3_place by default) into STATUS.txt
.PHONY: engine-status
engine-status:
	$(ENGINE_LAYOUT) run RUN_SCRIPT=$(ENGINE_FLOW)/report.tcl RUN_LOG_NAME_STEM=status_$(ENGINE_STAGE) \
		REPORT_STAGE=$(ENGINE_STAGE) REPORT_FILE=$(ENGINE_BUILD)/STATUS.txt

# Abutment and channel checks on the routed DEF
.PHONY: engine-check
engine-check: engine-final
	$(PYTHON) $(PROJECT_ROOT)/scripts/check_engine_pins.py $(ENGINE_RESULTS)/6_final.def $(ENGINE_TILE_LEF)

# Bump feed points for sign-off's drop analysis, from the routed grid
# A derivative sets its own pad phases and header name in ENGINE_BUMP_OPTIONS.
ENGINE_BUMPS ?= $(PROJECT_ROOT)/signoff/gemm_engine.bumps.toml
ENGINE_BUMP_OPTIONS ?=
.PHONY: engine-bumps
engine-bumps: engine-final
	$(PYTHON) $(PROJECT_ROOT)/scripts/bump_sources.py $(ENGINE_RESULTS)/6_final.def \
		$(ENGINE_BUMPS) $(ENGINE_BUMP_OPTIONS)

# Equivalence of the routed engine with its RTL
# As for release 1.6's ECO: the tiles and SRAMs are boxes, known by their Liberty views, the scan
# outputs, which the RTL ties low, are left out of both sides, and functional use holds scan_en at 0.
ENGINE_EQUIV_LIBS = $(ENGINE_SYNTH_LIBS) $(ENGINE_MACRO_LIBS)

$(ENGINE_BUILD)/stitched/reference.v: $(ENGINE_STAMPS)/synth.done
	mkdir -p $(@D)
	$(call reference,$(ENGINE_NAME),$(ENGINE_EQUIV_LIBS),$@,$(ENGINE_RTL),scan_out)

$(ENGINE_BUILD)/equiv_final.log: $(ENGINE_STAMPS)/final.done $(ENGINE_BUILD)/stitched/reference.v
	mkdir -p $(ENGINE_BUILD)/final
	$(PYTHON) $(FLOW_COMMON)/drop_outputs.py $(ENGINE_RESULTS)/6_final.v $(ENGINE_BUILD)/final/$(ENGINE_NAME).v scan_out
	$(call write_equiv_job,$(ENGINE_BUILD)/equiv_final.yaml,stitched/reference.v,final/$(ENGINE_NAME).v,$(ENGINE_NAME),$(ENGINE_EQUIV_LIBS),core_clk fabric_clk,,scan_en=0)
	$(call prove,$(ENGINE_BUILD)/equiv_final.yaml) > $@.part 2>&1 || (tail -5 $@.part; exit 1)
	mv $@.part $@

.PHONY: engine-equiv
engine-equiv: $(ENGINE_BUILD)/equiv_final.log

# Worst placed paths at SS and FF, for the run records
.PHONY: engine-worst-paths
engine-worst-paths: $(ENGINE_STAMPS)/place.done
	mkdir -p $(ENGINE_BUILD)/paths
	$(ENGINE_LAYOUT) run RUN_SCRIPT=$(PROJECT_ROOT)/scripts/worst_paths.tcl RUN_LOG_NAME_STEM=worst_paths \
		DB=$(ENGINE_RESULTS)/3_place.odb SDC=$(ENGINE_SDC) OUT=$(ENGINE_BUILD)/paths/3_place.txt > /dev/null
	@head -2 $(ENGINE_BUILD)/paths/3_place.txt
