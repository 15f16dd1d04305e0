# gemm_tile from RTL to GDS and views

TILE_MK := $(abspath $(lastword $(MAKEFILE_LIST)))
TILE_ROOT := $(abspath $(dir $(TILE_MK))/../..)
include $(TILE_ROOT)/tools/tools.mk
include $(TILE_ROOT)/flow/common/grade.mk

# A derivative level sets its own name, configuration and design description ahead of this file.
TILE_NAME ?= gemm_tile
TILE_FLOW_DIR := $(TILE_ROOT)/flow/gemm_tile
FLOW_COMMON := $(TILE_ROOT)/flow/common
TILE_CONFIG ?= $(TILE_FLOW_DIR)/config.mk
# Spare flops in use as functional registers: each level keeps its own list.
TILE_SPARES_USED ?= $(TILE_FLOW_DIR)/spares_used.txt
TILE_SDC := $(TILE_ROOT)/constraints/gemm_tile.sdc
TILE_SDC_HELPER := $(TILE_ROOT)/constraints/signoff_sdc.tcl
TILE_BUILD ?= $(TILE_ROOT)/build/$(TILE_NAME)
override TILE_BUILD := $(abspath $(TILE_BUILD))
TILE_SYNTH := $(TILE_BUILD)/synth
TILE_STAMPS := $(TILE_BUILD)/stamps
TILE_RESULTS := $(TILE_BUILD)/results/asap7/$(TILE_NAME)/base
TILE_VIEWS := $(TILE_BUILD)/views

# Sources, from the design description where there is one
TILE_DESIGN ?= $(TILE_ROOT)/designs/$(TILE_NAME).json
ifneq ($(wildcard $(TILE_DESIGN)),)
TILE_RTL ?= $(addprefix $(TILE_ROOT)/,$(shell $(PYTHON) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(TILE_DESIGN)))
else
TILE_RTL ?= $(addprefix $(TILE_ROOT)/rtl/,gemm_pkg.sv clock_gate.sv leading_zeros.sv lza.sv pe.sv gemm_tile.sv)
endif

# Kit views for synthesis: the slow corner of the flavours the tile uses, LVT and SLVT (see
# flow/gemm_tile/config.mk for RVT). Synthesis with RVT as well came out larger (58.8% against
# 58.0% at aim 1.1).
TILE_KIT := $(FLOW_HOME)/platforms/asap7
TILE_VTS ?= LVT SLVT
TILE_LIBS := $(filter-out %_FAKE.lib,\
	$(foreach vt,$(TILE_VTS),$(sort $(wildcard $(TILE_KIT)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_*.lib*))))
TILE_LEFS := $(TILE_KIT)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,$(TILE_VTS),$(TILE_KIT)/lef/asap7sc7p5t_28_$(patsubst %VT,%,$(vt))_1x_220121a.lef)

# Cells kept out
# The platform's list, flops without a scan twin (DFFHQx4 above all), latches, and SLVT flops.
# The flow's platform file overwrites DONT_USE_CELLS, so it goes on make's command line.
TILE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* DHLx* DLLx* \
	DFF*_ASAP7_75t_SL
# Synthesis builds for 1.2 times the period at its highest effort. Its estimate of the tile's
# paths is pessimistic, and the tree stage's repair sizes the few cones that need it: in the trials
# of release 1.4, aims from 1 to 1.3 all routed with 21 to 33 ps of setup at 1.111 ns, while the
# netlist shrank from 59.0% to 57.4% of the core, 57.4% at this setting
# (runs/2026-12-22_tile_area_attempts.rst). Release 1.3 aimed at 0.92 and filled 61.0%.
# A leak price of 0.025 lets synthesis take SLVT on the critical cones; the tree stage moves cells
# with slack from SLVT to LVT afterwards (flow/common/vt_recover.tcl).
TILE_SYNTH_MORE ?= leak_price=0.025 aim=1.2 effort=max

TILE_ORFS = $(ORFS) DESIGN_CONFIG=$(TILE_CONFIG) WORK_HOME=$(TILE_BUILD) FLOW_VARIANT=base \
	'DONT_USE_CELLS=$(TILE_DONT_USE)'
TILE_RUN = $(TILE_ORFS) run RUN_SCRIPT

.PHONY: tile-area tile-synth tile-floorplan tile-place tile-cts tile-grt tile-route tile-eco tile-final tile-gds \
	tile-views tile-image tile-check tile-check-placed tile-placed tile-equiv tile-equiv-place tile-all FORCE

tile-all: tile-gds tile-views tile-image

FORCE:

# Synthesis
$(TILE_STAMPS)/synth.in: FORCE
	@$(PYTHON) $(FLOW_COMMON)/stage_inputs.py $@ \
		--files $(TILE_RTL) $(TOOLS_DIR)/synth.tcl $(TILE_SDC) $(TILE_SDC_HELPER) $(TILE_LIBS) \
		--words "$(shell $(SYNTH) --version)" "core_period=$(CORE_PERIOD_FUNC)" "dont_use=$(TILE_DONT_USE)" "$(TILE_SYNTH_MORE)"

$(TILE_STAMPS)/synth.done: $(TILE_STAMPS)/synth.in
	mkdir -p $(TILE_SYNTH) $(TILE_RESULTS)
	printf '%s\n' $(TILE_RTL) > $(TILE_SYNTH)/files.f
	$(call synthesize,$(TILE_NAME),$(TILE_SYNTH)/files.f,$(TILE_SDC),$(TILE_SYNTH),$(TILE_LIBS),$(TILE_LEFS),$(TILE_DONT_USE),$(TILE_SYNTH_MORE)) \
		> $(TILE_SYNTH)/synth.log 2>&1 || (tail -20 $(TILE_SYNTH)/synth.log; exit 1)
	cp $(TILE_SYNTH)/$(TILE_NAME).v $(TILE_RESULTS)/1_2_yosys.v
	echo 'source $(TILE_SDC)' > $(TILE_RESULTS)/1_2_yosys.sdc
	$(TILE_ORFS) do-1_synth
	touch $@

tile-synth: $(TILE_STAMPS)/synth.done

# Layout stages
# Each restarts from the database that the one before saved, and runs again only when the
# digest of its own inputs (variables of its stage, hooks, that database) has changed.
# $(1) name, $(2) stage before, $(3) the flow's stage for its variables, $(4) further inputs,
# $(5) the flow's targets
define tile_stage
$(TILE_STAMPS)/$(1).in: $(TILE_STAMPS)/$(2).done FORCE
	@$(TILE_ORFS) -f $(FLOW_COMMON)/stage_inputs.mk stage-inputs STAGE=$(3) RECORD=$$@ INPUTS="$(4)"

$(TILE_STAMPS)/$(1).done: $(TILE_STAMPS)/$(1).in
	$(TILE_ORFS) $(5)
	$(PYTHON) $(TILE_FLOW_DIR)/status.py $(TILE_BUILD) $(1) $(TILE_NAME)
	touch $$@

tile-$(1): $(TILE_STAMPS)/$(1).done
endef

$(eval $(call tile_stage,floorplan,synth,floorplan,\
	$(TILE_RESULTS)/1_synth.odb $(TILE_RESULTS)/1_synth.sdc $(FLOW_COMMON)/scan_lib.tcl,do-floorplan))
$(eval $(call tile_stage,place,floorplan,place,\
	$(TILE_RESULTS)/2_floorplan.odb $(TILE_RESULTS)/2_floorplan.sdc $(FLOW_COMMON)/scan_lib.tcl \
	$(FLOW_COMMON)/check_floorplan.tcl $(FLOW_COMMON)/spare_lib.tcl $(TILE_SPARES_USED),do-place))
$(eval $(call tile_stage,cts,place,cts,\
	$(TILE_RESULTS)/3_place.odb $(TILE_RESULTS)/3_place.sdc $(TILE_SDC_HELPER) $(FLOW_COMMON)/hold_repair.tcl \
	$(FLOW_COMMON)/vt_recover.tcl $(TILE_ROOT)/tools/hold_repair.mk,do-cts))
$(eval $(call tile_stage,grt,cts,grt,\
	$(TILE_RESULTS)/4_cts.odb $(TILE_RESULTS)/4_cts.sdc $(TILE_ROOT)/tools/hold_repair.mk,do-5_1_grt))
$(eval $(call tile_stage,route,grt,route,\
	$(TILE_RESULTS)/5_1_grt.odb $(TILE_RESULTS)/5_1_grt.sdc,do-5_2_route do-5_3_fillcell))
$(eval $(call tile_stage,final,eco,final,\
	$(TILE_RESULTS)/5_route.odb $(TILE_RESULTS)/5_route.sdc,do-finish))

# Post-route ECO, which hands the final stage its 5_route.odb
TILE_ECO_INPUTS = $(TILE_RESULTS)/5_3_fillcell.odb $(TILE_RESULTS)/5_1_grt.sdc $(FLOW_COMMON)/eco.tcl \
	$(FLOW_COMMON)/hold_repair.tcl $(TILE_ROOT)/tools/hold_repair.mk $(TILE_SDC) $(TILE_SDC_HELPER)

$(TILE_STAMPS)/eco.in: $(TILE_STAMPS)/route.done FORCE
	@$(TILE_ORFS) -f $(FLOW_COMMON)/stage_inputs.mk stage-inputs STAGE=route RECORD=$@ INPUTS="$(TILE_ECO_INPUTS)"

$(TILE_STAMPS)/eco.done: $(TILE_STAMPS)/eco.in
	$(TILE_RUN)=$(FLOW_COMMON)/eco.tcl RUN_LOG_NAME_STEM=5_4_eco ECO_SDC=$(TILE_SDC)
	$(TILE_ORFS) do-5_route.sdc
	touch $@

tile-eco: $(TILE_STAMPS)/eco.done

# GDS, merged by KLayout
$(TILE_STAMPS)/gds.in: $(TILE_STAMPS)/final.done FORCE
	@$(PYTHON) $(FLOW_COMMON)/stage_inputs.py $@ --files $(TILE_RESULTS)/6_final.def

$(TILE_STAMPS)/gds.done: $(TILE_STAMPS)/gds.in
	$(TILE_ORFS) do-gds
	touch $@

tile-gds: $(TILE_STAMPS)/gds.done

# Views: the LEF, then one Liberty per corner, each in a session of its own
# They go into TILE_VIEWS with the GDS, netlist and SPEF once all are written, so that the engine
# and its sign-off never see a set that is half old and half new.
$(TILE_STAMPS)/views.in: $(TILE_STAMPS)/gds.done FORCE
	@$(PYTHON) $(FLOW_COMMON)/stage_inputs.py $@ \
		--files $(addprefix $(TILE_RESULTS)/6_final.,odb gds v spef) $(TILE_SDC) $(TILE_SDC_HELPER) \
		$(TILE_FLOW_DIR)/views.tcl

$(TILE_STAMPS)/views.done: $(TILE_STAMPS)/views.in
	$(TILE_RUN)=$(TILE_FLOW_DIR)/views.tcl RUN_LOG_NAME_STEM=views_lef VIEW=lef
	$(TILE_RUN)=$(TILE_FLOW_DIR)/views.tcl RUN_LOG_NAME_STEM=views_slow VIEW=slow SDC_WITHOUT_DRIVERS=1
	$(TILE_RUN)=$(TILE_FLOW_DIR)/views.tcl RUN_LOG_NAME_STEM=views_typical VIEW=typical SDC_WITHOUT_DRIVERS=1
	$(TILE_RUN)=$(TILE_FLOW_DIR)/views.tcl RUN_LOG_NAME_STEM=views_fast VIEW=fast SDC_WITHOUT_DRIVERS=1
	rm -rf $(TILE_VIEWS).part
	mkdir -p $(TILE_VIEWS).part
	cp $(addprefix $(TILE_RESULTS)/$(TILE_NAME),.lef _slow.lib _typical.lib _fast.lib) $(TILE_VIEWS).part
	for kind in gds v spef; do cp $(TILE_RESULTS)/6_final.$$kind $(TILE_VIEWS).part/$(TILE_NAME).$$kind; done
	rm -rf $(TILE_VIEWS)
	mv $(TILE_VIEWS).part $(TILE_VIEWS)
	touch $@

tile-views: $(TILE_STAMPS)/views.done

# Picture of the layout, drawn by OpenROAD from the DEF
$(TILE_BUILD)/tile.png: $(TILE_STAMPS)/gds.done $(TILE_FLOW_DIR)/image.tcl
	QT_QPA_PLATFORM=offscreen $(TILE_ORFS) OPENROAD_EXE=$(shell command -v $(OPENROAD)) run \
		RUN_SCRIPT=$(TILE_FLOW_DIR)/image.tcl RUN_LOG_NAME_STEM=image IMAGE=$@

tile-image: $(TILE_BUILD)/tile.png

# Placed DEF and netlist, for the early sign-off and the equivalence check
$(TILE_RESULTS)/3_place.def $(TILE_RESULTS)/3_place.v &: $(TILE_STAMPS)/place.done $(FLOW_COMMON)/write_placed.tcl
	$(TILE_RUN)=$(FLOW_COMMON)/write_placed.tcl RUN_LOG_NAME_STEM=write_placed

tile-placed: $(TILE_RESULTS)/3_place.def $(TILE_RESULTS)/3_place.v

# Equivalence with the RTL
# The synthesized netlist is compared as it is. The placed and the final netlists are compared in
# functional use (scan_en at 0), and both they and the reference leave out the scan outputs,
# which the RTL ties low.
$(TILE_BUILD)/equiv_synth.log: $(TILE_STAMPS)/synth.done
	$(call write_equiv_job,$(TILE_BUILD)/equiv_synth.yaml,synth/reference.v,synth/$(TILE_NAME).v,$(TILE_NAME),$(TILE_LIBS),core_clk,synth/stages)
	$(call prove,$(TILE_BUILD)/equiv_synth.yaml) > $@.part 2>&1 || (tail -5 $@.part; exit 1)
	mv $@.part $@

$(TILE_BUILD)/stitched/reference.v: $(TILE_STAMPS)/synth.done
	mkdir -p $(@D)
	$(call reference,$(TILE_NAME),$(TILE_LIBS),$@,$(TILE_RTL),scan_out)

$(TILE_BUILD)/equiv_place.log: $(TILE_RESULTS)/3_place.v $(TILE_BUILD)/stitched/reference.v
	mkdir -p $(TILE_BUILD)/place
	$(PYTHON) $(FLOW_COMMON)/drop_outputs.py $< $(TILE_BUILD)/place/$(TILE_NAME).v scan_out
	$(call write_equiv_job,$(TILE_BUILD)/equiv_place.yaml,stitched/reference.v,place/$(TILE_NAME).v,$(TILE_NAME),$(TILE_LIBS),core_clk,,scan_en=0)
	$(call prove,$(TILE_BUILD)/equiv_place.yaml) > $@.part 2>&1 || (tail -5 $@.part; exit 1)
	mv $@.part $@

$(TILE_BUILD)/equiv_final.log: $(TILE_STAMPS)/final.done $(TILE_BUILD)/stitched/reference.v
	mkdir -p $(TILE_BUILD)/final
	$(PYTHON) $(FLOW_COMMON)/drop_outputs.py $(TILE_RESULTS)/6_final.v $(TILE_BUILD)/final/$(TILE_NAME).v scan_out
	$(call write_equiv_job,$(TILE_BUILD)/equiv_final.yaml,stitched/reference.v,final/$(TILE_NAME).v,$(TILE_NAME),$(TILE_LIBS),core_clk,,scan_en=0)
	$(call prove,$(TILE_BUILD)/equiv_final.yaml) > $@.part 2>&1 || (tail -5 $@.part; exit 1)
	mv $@.part $@

tile-equiv: $(TILE_BUILD)/equiv_synth.log $(TILE_BUILD)/equiv_final.log
tile-equiv-place: $(TILE_BUILD)/equiv_place.log

# Checks of a placed tile, on its own placement or on CHECK_DB
# Both read the database alone, so a given CHECK_DB needs no placement first.
TILE_CHECK_DB = $(or $(CHECK_DB),$(TILE_RESULTS)/3_place.odb)

tile-check tile-check-placed: $(if $(CHECK_DB),,$(TILE_STAMPS)/place.done)

# Floorplan, pins and scan chains
tile-check:
	$(TILE_RUN)=$(FLOW_COMMON)/check_floorplan.tcl RUN_LOG_NAME_STEM=check CHECK_DB=$(TILE_CHECK_DB)

# Constraints (CHECK_SDC, the tile's own by default), legal placement and supply pins
tile-check-placed:
	$(TILE_RUN)=$(FLOW_COMMON)/check_placed.tcl RUN_LOG_NAME_STEM=check_placed CHECK_DB=$(TILE_CHECK_DB) \
		CHECK_SDC=$(or $(CHECK_SDC),$(TILE_SDC))

# Area by cell class and endpoint group of the synthesized and routed netlists, and the setup and
# hold slack of each endpoint group after the tree (estimated parasitics) and routed (SPEF), at
# the layout's period: measurements for the run records, in TILE_BUILD/area.
TILE_AREA_LEFS := $(foreach vt,L SL R,$(TILE_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
.PHONY: tile-area
tile-area: $(TILE_STAMPS)/final.done
	mkdir -p $(TILE_BUILD)/area
	$(PYTHON) $(TILE_ROOT)/scripts/area_by_class.py --netlist $(TILE_SYNTH)/$(TILE_NAME).v \
		$(addprefix --lef ,$(TILE_AREA_LEFS)) --label synthesized --out $(TILE_BUILD)/area/synth.txt > /dev/null
	$(PYTHON) $(TILE_ROOT)/scripts/area_by_class.py --netlist $(TILE_RESULTS)/6_final.v \
		$(addprefix --lef ,$(TILE_AREA_LEFS)) --label routed --out $(TILE_BUILD)/area/final.txt > /dev/null
	$(TILE_RUN)=$(TILE_ROOT)/scripts/group_slack.tcl RUN_LOG_NAME_STEM=group_slack_cts \
		DB=$(TILE_RESULTS)/4_cts.odb BUILT=1 OUT=$(TILE_BUILD)/area/slack_cts.txt > /dev/null
	$(TILE_RUN)=$(TILE_ROOT)/scripts/group_slack.tcl RUN_LOG_NAME_STEM=group_slack_final \
		DB=$(TILE_RESULTS)/6_final.odb SPEF=$(TILE_RESULTS)/6_final.spef BUILT=1 \
		OUT=$(TILE_BUILD)/area/slack_final.txt > /dev/null
	@tail -n 1 $(TILE_BUILD)/area/slack_cts.txt $(TILE_BUILD)/area/slack_final.txt

# Worst placed paths at SS and FF, for the run records
.PHONY: tile-worst-paths
tile-worst-paths: $(TILE_STAMPS)/place.done
	mkdir -p $(TILE_BUILD)/paths
	$(TILE_RUN)=$(TILE_ROOT)/scripts/worst_paths.tcl RUN_LOG_NAME_STEM=worst_paths \
		DB=$(TILE_RESULTS)/3_place.odb SDC=$(TILE_SDC) OUT=$(TILE_BUILD)/paths/3_place.txt > /dev/null
	@head -2 $(TILE_BUILD)/paths/3_place.txt
