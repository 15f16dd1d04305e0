# gemm_engine: synthesis, layout stages and hand-off views

ENGINE_FLOW := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_ROOT ?= $(abspath $(ENGINE_FLOW)/../..)
include $(PROJECT_ROOT)/tools/tools.mk

ENGINE_BUILD ?= $(PROJECT_ROOT)/build/gemm_engine
TILE_BUILD ?= $(PROJECT_ROOT)/build/gemm_tile
TILE_VIEWS ?= $(TILE_BUILD)/results/asap7/gemm_tile/base
ENGINE_SYNTH = $(ENGINE_BUILD)/synth
ENGINE_RESULTS = $(ENGINE_BUILD)/results/asap7/gemm_engine/base
ENGINE_VIEWS = $(ENGINE_BUILD)/views
ENGINE_SDC = $(PROJECT_ROOT)/constraints/gemm_engine.sdc

# Tile views
# A copy is taken, so that a tile run in progress cannot change them under a running stage.
ENGINE_TILE = $(ENGINE_BUILD)/tile_views
ENGINE_TILE_FILES = $(addprefix $(ENGINE_TILE)/,gemm_tile.lef gemm_tile_slow.lib gemm_tile_fast.lib 6_final.gds)

$(ENGINE_TILE)/%: $(TILE_VIEWS)/%
	mkdir -p $(ENGINE_TILE)
	cp $< $@

# Synthesis inputs
# The sources are the design description's. The tile is a black box here, known by its LEF
# and Liberty, so its RTL stays out.
ENGINE_KIT = $(FLOW_HOME)/platforms/asap7
ENGINE_DESIGN = $(PROJECT_ROOT)/designs/gemm_engine.json
ENGINE_RTL ?= $(filter-out %/gemm_tile.sv,$(addprefix $(PROJECT_ROOT)/,$(shell $(PYTHON) -c \
	'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ENGINE_DESIGN))))
ENGINE_SYNTH_LIBS = $(foreach vt,LVT SLVT,$(sort $(wildcard $(ENGINE_KIT)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)))
ENGINE_MACRO_LIBS = $(ENGINE_KIT)/lib/NLDM/fakeram7_256x32.lib $(ENGINE_TILE)/gemm_tile_slow.lib
ENGINE_SYNTH_LEFS = $(ENGINE_KIT)/lef/asap7_tech_1x_201209.lef \
	$(ENGINE_KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(ENGINE_KIT)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	$(ENGINE_KIT)/lef/fakeram7_256x32.lef $(ENGINE_TILE)/gemm_tile.lef
# Flops without a scan twin, latches and SLVT flops stay out. The flow's platform file
# overwrites DONT_USE_CELLS, so it goes on make's command line.
ENGINE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DHLx* DLLx* \
	DFF*_ASAP7_75t_SL

# Layout flow
# Synthesis runs outside the flow, so the flow's own synthesis targets are marked as made.
ENGINE_LAYOUT = $(ORFS) DESIGN_CONFIG=$(ENGINE_FLOW)/config.mk WORK_HOME=$(ENGINE_BUILD) \
	PROJECT_ROOT=$(PROJECT_ROOT) TILE_VIEWS=$(ENGINE_TILE) 'DONT_USE_CELLS=$(ENGINE_DONT_USE)' \
	-o $(ENGINE_RESULTS)/1_2_yosys.v -o $(ENGINE_RESULTS)/1_2_yosys.sdc

.PHONY: engine-synth engine-floorplan engine-place engine-cts engine-route engine-final engine-views

# Synthesis
engine-synth: $(ENGINE_SYNTH)/gemm_engine.v

$(ENGINE_SYNTH)/gemm_engine.v: $(ENGINE_RTL) $(ENGINE_DESIGN) $(ENGINE_SDC) $(ENGINE_MACRO_LIBS) \
		$(ENGINE_TILE_FILES)
	mkdir -p $(ENGINE_SYNTH)
	printf '%s\n' $(ENGINE_RTL) > $(ENGINE_SYNTH)/files.f
	$(call synthesize,gemm_engine,$(ENGINE_SYNTH)/files.f,$(ENGINE_SDC),$(ENGINE_SYNTH),$(ENGINE_SYNTH_LIBS),$(ENGINE_SYNTH_LEFS),$(ENGINE_DONT_USE),"macro_libs=$(ENGINE_MACRO_LIBS)")

# Hand-over to the layout flow
# A new netlist or SDC drops the flow's first database, so every later stage is made again.
$(ENGINE_RESULTS)/1_2_yosys.v: $(ENGINE_SYNTH)/gemm_engine.v
	mkdir -p $(ENGINE_RESULTS)
	rm -f $(ENGINE_RESULTS)/1_synth.odb
	cp $< $@

$(ENGINE_RESULTS)/1_2_yosys.sdc: $(ENGINE_SDC)
	mkdir -p $(ENGINE_RESULTS) $(ENGINE_SYNTH)
	rm -f $(ENGINE_RESULTS)/1_synth.odb
	echo 'source $(ENGINE_SDC)' > $(ENGINE_SYNTH)/flow.sdc
	cp $(ENGINE_SYNTH)/flow.sdc $@

ENGINE_HANDOVER = $(ENGINE_RESULTS)/1_2_yosys.v $(ENGINE_RESULTS)/1_2_yosys.sdc

# Layout stages, each from the last saved database
# The flow does not know our hooks, so a stage whose hooks changed loses its database first.
engine_stale = for hook in $(2); do \
	if [ $$hook -nt $(ENGINE_RESULTS)/$(1) ]; then rm -f $(ENGINE_RESULTS)/$(1); fi; done

ENGINE_FLOORPLAN_HOOKS = $(addprefix $(ENGINE_FLOW)/,config.mk plan.tcl floorplan.tcl macros.tcl \
	pins.tcl pdn.tcl parasitics.tcl) $(PROJECT_ROOT)/flow/common/scan_swap.tcl
ENGINE_PLACE_HOOKS = $(ENGINE_FLOW)/scan_chains.tcl $(PROJECT_ROOT)/flow/common/scan_lib.tcl
ENGINE_CTS_HOOKS = $(addprefix $(ENGINE_FLOW)/,pre_cts.tcl post_cts.tcl clock_balance.tcl)
ENGINE_FINAL_HOOKS = $(ENGINE_FLOW)/final_report.tcl

engine-floorplan: $(ENGINE_HANDOVER)
	$(call engine_stale,2_1_floorplan.odb,$(ENGINE_FLOORPLAN_HOOKS))
	$(ENGINE_LAYOUT) floorplan

engine-place: engine-floorplan
	$(call engine_stale,3_1_place_gp_skip_io.odb,$(ENGINE_PLACE_HOOKS))
	$(ENGINE_LAYOUT) place

engine-cts: engine-place
	$(call engine_stale,4_1_cts.odb,$(ENGINE_CTS_HOOKS))
	$(ENGINE_LAYOUT) cts

engine-route: engine-cts
	$(ENGINE_LAYOUT) route

engine-final: engine-route
	$(call engine_stale,6_1_fill.odb,$(ENGINE_FINAL_HOOKS))
	$(ENGINE_LAYOUT) finish

# Hand-off views
# Each Liberty view is written in a session with one corner loaded, from the SDC without its
# driving cell, so that the clock port's driver is not counted into every arc.
engine-views: engine-final
	mkdir -p $(ENGINE_VIEWS)
	$(ENGINE_LAYOUT) run RUN_SCRIPT=$(ENGINE_FLOW)/views.tcl RUN_LOG_NAME_STEM=7_views_abstract \
		ENGINE_VIEW=abstract ENGINE_VIEWS=$(ENGINE_VIEWS)
	$(ENGINE_LAYOUT) run RUN_SCRIPT=$(ENGINE_FLOW)/views.tcl RUN_LOG_NAME_STEM=7_views_slow \
		ENGINE_VIEW=slow CORNERS=slow SDC_WITHOUT_DRIVERS=1 ENGINE_VIEWS=$(ENGINE_VIEWS)
	$(ENGINE_LAYOUT) run RUN_SCRIPT=$(ENGINE_FLOW)/views.tcl RUN_LOG_NAME_STEM=7_views_fast \
		ENGINE_VIEW=fast CORNERS=fast SDC_WITHOUT_DRIVERS=1 ENGINE_VIEWS=$(ENGINE_VIEWS)
	cp $(ENGINE_RESULTS)/6_final.gds $(ENGINE_VIEWS)/gemm_engine.gds
	cp $(ENGINE_RESULTS)/6_final.v $(ENGINE_VIEWS)/gemm_engine.v
	cp $(ENGINE_RESULTS)/6_final.spef $(ENGINE_VIEWS)/gemm_engine.spef
	cp $(ENGINE_RESULTS)/6_final.sdc $(ENGINE_VIEWS)/gemm_engine.sdc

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
	$(PYTHON) $(PROJECT_ROOT)/scripts/check_engine_pins.py $(ENGINE_RESULTS)/6_final.def $(ENGINE_TILE)/gemm_tile.lef

# Bump feed points for sign-off's drop analysis, from the routed grid
.PHONY: engine-bumps
engine-bumps: engine-final
	$(PYTHON) $(PROJECT_ROOT)/scripts/bump_sources.py $(ENGINE_RESULTS)/6_final.def \
		$(PROJECT_ROOT)/signoff/gemm_engine.bumps.toml
