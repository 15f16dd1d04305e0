# Checks of our own beside sign-off, run from the project's root (make -f tools/checks.mk check-all)

PYTHON ?= python3
CHECKS_OUT ?= build/checks

# Timer
# The router's own timer is far faster on the flat engine, but it read the worst setup slack
# 110 ps lower than OpenSTA on the same inputs, so the checks stay on OpenSTA.
CHECKS_TIMER ?= sta -no_init -exit

# Simulator, or CHECKS_SIM=icarus for Icarus Verilog, which runs the netlists but can't compile
# the RTL
CHECKS_SIM ?= poppy
ifeq ($(CHECKS_SIM),icarus)
checks_simulate = iverilog -g2012 -gsupported-assertions -o $(2)/sim.vvp -s $(3) -c $(1) && vvp -n $(2)/sim.vvp
else
checks_simulate = poppy sim -f $(1) --top $(3) --seed 1 --threads 4 -nospecify
endif

# Level names
# A derivative's make sets TILE_NAME, ENGINE_NAME and ENGINE_TILE_MASTER ahead of this file, and
# the inputs below follow them.
CHECKS_TILE_NAME ?= $(or $(TILE_NAME),gemm_tile)
CHECKS_ENGINE_NAME ?= $(or $(ENGINE_NAME),gemm_engine)
CHECKS_TILE_MASTER ?= $(or $(ENGINE_TILE_MASTER),$(CHECKS_TILE_NAME))

# Inputs
CHECKS_TILE_DIR ?= build/$(CHECKS_TILE_NAME)/results/asap7/$(CHECKS_TILE_NAME)/base
CHECKS_ENGINE_DIR ?= build/$(CHECKS_ENGINE_NAME)/results/asap7/$(CHECKS_ENGINE_NAME)/base
CHECKS_TILE_VIEWS ?= build/$(CHECKS_TILE_NAME)/views
CHECKS_ENGINE_VIEWS ?= build/$(CHECKS_ENGINE_NAME)/views
CHECKS_TILE_NETLIST ?= $(CHECKS_TILE_DIR)/6_final.v
CHECKS_TILE_SPEF_slow ?= $(CHECKS_TILE_DIR)/6_final.spef
CHECKS_TILE_SPEF_fast ?= $(CHECKS_TILE_DIR)/6_final.spef
CHECKS_TILE_SPEF_typical ?= $(CHECKS_TILE_DIR)/6_final.spef
CHECKS_TILE_LIB_slow ?= $(CHECKS_TILE_DIR)/$(CHECKS_TILE_NAME)_slow.lib
CHECKS_TILE_LIB_fast ?= $(CHECKS_TILE_DIR)/$(CHECKS_TILE_NAME)_fast.lib
CHECKS_TILE_LIB_typical ?= $(CHECKS_TILE_DIR)/$(CHECKS_TILE_NAME)_typical.lib
CHECKS_ENGINE_NETLIST ?= $(CHECKS_ENGINE_DIR)/6_final.v
CHECKS_ENGINE_SPEF_slow ?= $(CHECKS_ENGINE_DIR)/6_final.spef
CHECKS_ENGINE_SPEF_fast ?= $(CHECKS_ENGINE_DIR)/6_final.spef
CHECKS_ENGINE_SPEF_typical ?= $(CHECKS_ENGINE_DIR)/6_final.spef
CHECKS_ENGINE_LIB_slow ?= $(CHECKS_ENGINE_VIEWS)/$(CHECKS_ENGINE_NAME)_slow.lib
CHECKS_ENGINE_LIB_fast ?= $(CHECKS_ENGINE_VIEWS)/$(CHECKS_ENGINE_NAME)_fast.lib
CHECKS_ENGINE_LIB_typical ?= $(CHECKS_ENGINE_VIEWS)/$(CHECKS_ENGINE_NAME)_typical.lib
CHECKS_ENGINE_SYNTH ?= build/$(CHECKS_ENGINE_NAME)/synth/$(CHECKS_ENGINE_NAME).v
CHECKS_VT_TILE ?= $(CHECKS_TILE_NETLIST)
CHECKS_VT_ENGINE ?= $(CHECKS_ENGINE_NETLIST)
CHECKS_TILE_SDC ?= constraints/gemm_tile.sdc
CHECKS_ENGINE_SDC ?= constraints/gemm_engine.sdc
CHECKS_SRAM_MODEL ?= tb/models/fakeram7_256x32.sv
CHECKS_ICG_MODEL ?= tb/models/ICGx1_ASAP7_75t_L.sv
# The engine's RTL folder is that of the first source in its design description (a derivative's
# patched copy), or rtl where the description is not read.
CHECKS_RTL_DIR ?= $(or $(patsubst %/,%,$(dir $(patsubst $(PROJECT_ROOT)/%,%,$(firstword $(ENGINE_SOURCES))))),rtl)
CHECKS_ENGINE_RTL ?= $(CHECKS_RTL_DIR)/gemm_pkg.sv $(CHECKS_RTL_DIR)/engine_pkg.sv \
	$(filter-out %/gemm_pkg.sv %/engine_pkg.sv,$(sort $(wildcard $(CHECKS_RTL_DIR)/*.sv)))

# Kit views at SS for slow, TT for typical and FF for fast
# The SRAM has only its typical view, which stands in every corner.
CHECKS_KIT_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
# RVT as well, so that a tile built with RVT cells (tried in release 1.4, not released) is timed.
CHECKS_VTS ?= LVT SLVT RVT
CHECKS_CORNER_slow := SS
CHECKS_CORNER_fast := FF
CHECKS_CORNER_typical := TT
checks_kit_libs = $(foreach vt,$(CHECKS_VTS),$(addprefix $(CHECKS_KIT_LIB)/asap7sc7p5t_, \
	AO_$(vt)_$(CHECKS_CORNER_$(1))_nldm_211120.lib.gz INVBUF_$(vt)_$(CHECKS_CORNER_$(1))_nldm_220122.lib.gz \
	OA_$(vt)_$(CHECKS_CORNER_$(1))_nldm_211120.lib.gz SIMPLE_$(vt)_$(CHECKS_CORNER_$(1))_nldm_211120.lib.gz \
	SEQ_$(vt)_$(CHECKS_CORNER_$(1))_nldm_220123.lib))
CHECKS_SRAM_LIB ?= $(CHECKS_KIT_LIB)/fakeram7_256x32.lib

# $(call checks_run,LOG,NAME,COMMAND): the check's verdict lines, and its status
checks_run = mkdir -p $(dir $(1)); ( $(3) ) > $(1) 2>&1; status=$$?; \
	grep -h '^$(2)' $(1) || echo "$(2): FAIL, no verdict; see $(1)"; \
	[ $$status -eq 0 ] && grep -q '^$(2).*: PASS' $(1)

.PHONY: own-checks check-all check-flat-timing check-clock-latency check-vt check-models check-scan \
	check-xprop check-spares

# Speed grades
# One layout serves both grades, so the checks that time it run once for each grade's functional
# core_clk period (flow/common/grade.mk), each grade in a folder of its own under CHECKS_OUT; the
# simulations and the threshold count run once.
include flow/common/grade.mk
CHECKS_MAKEFILE := $(firstword $(MAKEFILE_LIST))

# $(call checks_at_grade,GRADE,TARGETS,MORE): the targets at that grade, with further variables,
# CHECKS_JOBS at a time. A flat timing session holds about 6 GB.
CHECKS_JOBS ?= 4
checks_at_grade = $(MAKE) --no-print-directory -f $(CHECKS_MAKEFILE) -k -j $(CHECKS_JOBS) $(2) \
	CHECKS_OUT=$(CHECKS_OUT)/grade_$(1) CORE_PERIOD_FUNC=$(GRADE_PERIOD_$(1)) $(3)

# With make signoff handoff in one command, the view, clock and abutment checks run once a grade, in
# handoff-check, on the files that are handed off (copies of the same routed results).
CHECKS_IN_HANDOFF := $(if $(filter handoff,$(MAKECMDGOALS)),check-models check-clock-latency check-abutment)
CHECKS_TIMED := $(filter-out $(CHECKS_IN_HANDOFF),check-models check-clock-latency check-abutment check-flat-timing)
CHECKS_ONCE := check-vt check-scan check-xprop check-spares
CHECKS_GRADE_RUNS := $(addprefix own-checks-grade-,$(GRADES))
.PHONY: $(CHECKS_GRADE_RUNS)

own-checks check-all: $(CHECKS_ONCE) $(CHECKS_GRADE_RUNS)

$(CHECKS_GRADE_RUNS): own-checks-grade-%:
	@echo "checks at the $* MHz grade (core_clk $(GRADE_PERIOD_$*) ps):"
	@$(call checks_at_grade,$*,$(CHECKS_TIMED))

# Flat timing, one session a mode and corner
CHECKS_FLAT_RUNS := $(foreach mode,func shift,$(foreach corner,slow fast,check-flat-timing-$(mode)-$(corner)))
.PHONY: $(CHECKS_FLAT_RUNS)
check-flat-timing: $(CHECKS_FLAT_RUNS)

checks_flat_env = TOP=$(CHECKS_ENGINE_NAME) TILE_NETLIST=$(CHECKS_TILE_NETLIST) ENGINE_NETLIST=$(CHECKS_ENGINE_NETLIST) \
	TILE_SPEF=$(CHECKS_TILE_SPEF_$(1)) ENGINE_SPEF=$(CHECKS_ENGINE_SPEF_$(1)) SDC=$(CHECKS_ENGINE_SDC) \
	LIBS="$(call checks_kit_libs,$(1)) $(CHECKS_SRAM_LIB)"

define checks_flat_run
check-flat-timing-$(1)-$(2):
	@$$(call checks_run,$$(CHECKS_OUT)/flat/$(1)_$(2).log,flat_timing,\
		$$(call checks_flat_env,$(2)) MODE=$(1) CORNER=$(2) OUT_DIR=$$(CHECKS_OUT)/flat \
		TILE_HOLD=$(if $(filter fast,$(2)),1,0) $$(CHECKS_TIMER) scripts/flat_timing.tcl)
endef
$(foreach mode,func shift,$(foreach corner,slow fast,$(eval $(call checks_flat_run,$(mode),$(corner)))))

# Clock insertion delay and skew
.PHONY: check-clock-latency-slow check-clock-latency-fast
check-clock-latency: check-clock-latency-slow check-clock-latency-fast

# The verdict is followed by each clock's minimum, mean and maximum arrival.
define checks_latency_run
check-clock-latency-$(1):
	@$$(call checks_run,$$(CHECKS_OUT)/latency/$(1).log,clock_latency,\
		$$(call checks_flat_env,$(1)) CORNER=$(1) OUT_DIR=$$(CHECKS_OUT)/latency \
		$$(CHECKS_TIMER) scripts/clock_latency.tcl); verdict=$$$$?; \
		grep -h '^  [a-z_]*_clk: ' $$(CHECKS_OUT)/latency/$(1).log; exit $$$$verdict
endef
$(foreach corner,slow fast,$(eval $(call checks_latency_run,$(corner))))

# SLVT share, from netlists or DEF
check-vt:
	@$(call checks_run,$(CHECKS_OUT)/vt/vt.log,vt_share,\
		$(PYTHON) scripts/vt_share.py --tile $(CHECKS_VT_TILE) --engine $(CHECKS_VT_ENGINE))

# Views against the routed levels, at every corner that has a view
CHECKS_MODEL_CORNERS := slow typical fast
CHECKS_MODEL_RUNS := $(foreach level,tile engine,$(foreach corner,$(CHECKS_MODEL_CORNERS),check-models-$(level)-$(corner)))
.PHONY: $(CHECKS_MODEL_RUNS)
check-models: $(CHECKS_MODEL_RUNS)

checks_model_env_tile = TOP=$(CHECKS_TILE_NAME) LEVEL=tile SDC=$(CHECKS_TILE_SDC) NETLIST=$(CHECKS_TILE_NETLIST) \
	SPEF=$(CHECKS_TILE_SPEF_$(1)) LIMIT_PS=10
checks_model_env_engine = TOP=$(CHECKS_ENGINE_NAME) LEVEL=engine SDC=$(CHECKS_ENGINE_SDC) NETLIST=$(CHECKS_ENGINE_NETLIST) \
	SPEF=$(CHECKS_ENGINE_SPEF_$(1)) LIMIT_PS=10
checks_macros_tile =
checks_macros_engine = $(CHECKS_SRAM_LIB) $(CHECKS_TILE_LIB_$(1))
checks_view_tile = $(CHECKS_TILE_LIB_$(1))
checks_view_engine = $(CHECKS_ENGINE_LIB_$(1))

define checks_model_run
check-models-$(1)-$(2):
	@$$(call checks_run,$$(CHECKS_OUT)/models/$(1)_$(2).log,model_vs_routed,\
		$$(call checks_model_env_$(1),$(2)) CORNER=$(2) RESULTS=$$(CHECKS_OUT)/models/$(1)_$(2).routed \
		ROLE=routed LIBS="$$(call checks_kit_libs,$(2)) $$(call checks_macros_$(1),$(2))" \
		$$(CHECKS_TIMER) scripts/model_vs_routed.tcl && \
		$$(call checks_model_env_$(1),$(2)) CORNER=$(2) RESULTS=$$(CHECKS_OUT)/models/$(1)_$(2).routed \
		ROLE=model LIBS="$$(call checks_kit_libs,$(2)) $$(call checks_macros_$(1),$(2)) $$(call checks_view_$(1),$(2))" \
		$$(CHECKS_TIMER) scripts/model_vs_routed.tcl)
endef
$(foreach level,tile engine,$(foreach corner,$(CHECKS_MODEL_CORNERS),$(eval $(call checks_model_run,$(level),$(corner)))))

# Two engines abutted in a row, from the engine's timing view and pin order, at SS and FF
CHECKS_ENGINE_PINS ?= $(CHECKS_ENGINE_VIEWS)/$(CHECKS_ENGINE_NAME).pins
CHECKS_ABUTMENT_RUNS := $(foreach corner,slow fast,check-abutment-$(corner))
.PHONY: check-abutment $(CHECKS_ABUTMENT_RUNS)
check-abutment: $(CHECKS_ABUTMENT_RUNS)

define checks_abutment_run
check-abutment-$(1):
	@$$(call checks_run,$$(CHECKS_OUT)/abutment/$(1).log,abutment,\
		LIB=$$(CHECKS_ENGINE_LIB_$(1)) PINS=$$(CHECKS_ENGINE_PINS) CORNER=$(1) \
		RESULTS=$$(CHECKS_OUT)/abutment/$(1) $$(CHECKS_TIMER) scripts/abutment_timing.tcl)
endef
$(foreach corner,slow fast,$(eval $(call checks_abutment_run,$(corner))))

# Inputs of the model and clock checks from two folders of hand-off views:
# $(call checks_view_inputs,TILE_VIEWS,ENGINE_VIEWS)
checks_view_inputs = CHECKS_TILE_NETLIST=$(1)/$(CHECKS_TILE_NAME).v CHECKS_ENGINE_NETLIST=$(2)/$(CHECKS_ENGINE_NAME).v \
	CHECKS_ENGINE_PINS=$(2)/$(CHECKS_ENGINE_NAME).pins \
	$(foreach corner,$(CHECKS_MODEL_CORNERS),CHECKS_TILE_SPEF_$(corner)=$(1)/$(CHECKS_TILE_NAME).spef \
	CHECKS_ENGINE_SPEF_$(corner)=$(2)/$(CHECKS_ENGINE_NAME).spef CHECKS_TILE_LIB_$(corner)=$(1)/$(CHECKS_TILE_NAME)_$(corner).lib \
	CHECKS_ENGINE_LIB_$(corner)=$(2)/$(CHECKS_ENGINE_NAME)_$(corner).lib)

# Scan shift through every chain
.PHONY: check-scan-tile check-scan-engine
check-scan: check-scan-tile check-scan-engine

check-scan-tile:
	@$(call checks_run,$(CHECKS_OUT)/scan/tile.log,scan_shift,\
		$(PYTHON) scripts/scan_shift.py --netlist $(CHECKS_TILE_NETLIST) --chains 2 \
			--listing $(CHECKS_TILE_DIR) --used-spares $(CHECKS_TILE_SPARES_USED) \
			--hold scan_en=1 --out $(CHECKS_OUT)/scan/tile && \
		$(call checks_simulate,$(CHECKS_OUT)/scan/tile/files.f,$(CHECKS_OUT)/scan/tile,scan_shift_tb))

check-scan-engine:
	@$(call checks_run,$(CHECKS_OUT)/scan/engine.log,scan_shift,\
		$(PYTHON) scripts/scan_shift.py --netlist $(CHECKS_ENGINE_NETLIST) --chains 9 \
			--listing $(CHECKS_ENGINE_DIR) --tile-netlist $(CHECKS_TILE_NETLIST) --tile-columns \
			$(foreach chain,0 1 2 3 4 5 6 7,--clock $(chain)=core_clk) --clock 8=fabric_clk \
			--macro-model fakeram7_256x32=$(CHECKS_SRAM_MODEL) \
			--used-spares $(CHECKS_ENGINE_SPARE_FLOPS_USED) --tile-used-spares $(CHECKS_TILE_SPARES_USED) \
			--hold scan_en=1 --hold core_rst_n=1 --hold fabric_rst_n=1 --out $(CHECKS_OUT)/scan/engine && \
		$(call checks_simulate,$(CHECKS_OUT)/scan/engine/files.f,$(CHECKS_OUT)/scan/engine,scan_shift_tb))

# Spare cells of each routed level against their plan: clusters, masters, clocks, tie state and
# reach (scripts/spare_inventory.tcl), read from the final database by the router. An ECO on spares
# gives the inventory every spare it uses and the scan check its spare flops alone, and holds the
# clusters beside the four control units to release 1.2's change without the margin (bare).
CHECKS_TILE_SPARES_USED ?= flow/$(CHECKS_TILE_NAME)/spares_used.txt
CHECKS_ENGINE_SPARES_USED ?= flow/$(CHECKS_ENGINE_NAME)/spares_used.txt
CHECKS_ENGINE_SPARE_FLOPS_USED ?= flow/$(CHECKS_ENGINE_NAME)/spares_used.txt
CHECKS_SPARE_CHANGE_BAR ?= margin
PNR_EXE ?= $(shell command -v laypnr)
CHECKS_PNR ?= $(PNR_EXE) -no_init -no_splash -exit
CHECKS_TILE_DB ?= $(CHECKS_TILE_DIR)/6_final.odb
CHECKS_ENGINE_DB ?= $(CHECKS_ENGINE_DIR)/6_final.odb
CHECKS_SPARES_tile = DB=$(CHECKS_TILE_DB) LEVEL=tile SPARE_USED=$(CHECKS_TILE_SPARES_USED) SCAN_KEEP_PLAIN=
CHECKS_SPARES_engine = DB=$(CHECKS_ENGINE_DB) LEVEL=engine SPARE_USED=$(CHECKS_ENGINE_SPARES_USED) \
	SPARE_CHANGE_BAR=$(CHECKS_SPARE_CHANGE_BAR) \
	SCAN_KEEP_PLAIN='*.metastable* *.stable*'

.PHONY: check-spares-tile check-spares-engine
check-spares: check-spares-tile check-spares-engine

define checks_spares_run
check-spares-$(1):
	@$$(call checks_run,$$(CHECKS_OUT)/spares/$(1).log,spare_inventory,\
		$$(CHECKS_SPARES_$(1)) FLOW_COMMON=flow/common $$(CHECKS_PNR) scripts/spare_inventory.tcl)
endef
$(foreach level,tile engine,$(eval $(call checks_spares_run,$(level))))

# Control outputs known after reset, on the RTL and on the synthesized netlist
# The testbench instantiates gemm_engine unless its file list defines XCHECK_DUT as another top.
.PHONY: check-xprop-rtl check-xprop-netlist
check-xprop: check-xprop-rtl check-xprop-netlist

# $(call checks_xcheck_run,FOLDER): the testbench on FOLDER/files.f
checks_xcheck_define = $(if $(filter-out gemm_engine,$(CHECKS_ENGINE_NAME)),echo +define+XCHECK_DUT=$(CHECKS_ENGINE_NAME) >> $(1) && )
checks_xcheck_run = $(call checks_xcheck_define,$(1)/files.f)$(call checks_simulate,$(1)/files.f,$(1),xcheck_tb)

check-xprop-rtl:
	@mkdir -p $(CHECKS_OUT)/xprop/rtl
	@printf '%s\n' $(CHECKS_ENGINE_RTL) $(CHECKS_SRAM_MODEL) $(CHECKS_ICG_MODEL) scripts/xcheck_tb.sv \
		> $(CHECKS_OUT)/xprop/rtl/files.f
	@$(call checks_run,$(CHECKS_OUT)/xprop/rtl.log,xcheck,\
		$(call checks_xcheck_run,$(CHECKS_OUT)/xprop/rtl))

check-xprop-netlist:
	@$(call checks_run,$(CHECKS_OUT)/xprop/netlist.log,xcheck,\
		$(PYTHON) scripts/scan_shift.py --models-only --netlist $(CHECKS_ENGINE_SYNTH) --chains 9 \
			--tile-netlist $(CHECKS_TILE_NETLIST) --macro-model fakeram7_256x32=$(CHECKS_SRAM_MODEL) \
			--out $(CHECKS_OUT)/xprop/netlist && \
		echo $(abspath scripts/xcheck_tb.sv) >> $(CHECKS_OUT)/xprop/netlist/files.f && \
		$(call checks_xcheck_run,$(CHECKS_OUT)/xprop/netlist))

# Hold-repair cells of each level by what they sit on, with the scan hops' hold timing at the fast
# corner and sign-off's power table of the same layout (a measurement, not a check: it fails only
# when an input is missing or can't be read). Figures go to HOLD_CELLS_OUT/LEVEL.json.
HOLD_CELLS_OUT ?= $(CHECKS_OUT)/hold_cells
CHECKS_TILE_POWER ?= build/signoff/$(CHECKS_TILE_NAME)/power/instances.tsv
CHECKS_ENGINE_POWER ?= build/signoff/$(CHECKS_ENGINE_NAME)/power/instances.tsv
CHECKS_TILE_VIEW_fast ?= $(CHECKS_TILE_VIEWS)/$(CHECKS_TILE_NAME)_fast.lib
hold_cells_libs = $(addprefix --lib ,$(call checks_kit_libs,fast))

hold_cells_tile_args = --netlist $(CHECKS_TILE_NETLIST) $(hold_cells_libs)
hold_cells_engine_args = --netlist $(CHECKS_ENGINE_NETLIST) $(hold_cells_libs) --lib $(CHECKS_SRAM_LIB) \
	--lib $(CHECKS_TILE_VIEW_fast) --sram fakeram7_256x32 --block $(CHECKS_TILE_MASTER)
hold_cells_tile_timing = TOP=$(CHECKS_TILE_NAME) NETLIST=$(CHECKS_TILE_NETLIST) SPEF=$(CHECKS_TILE_SPEF_fast) \
	SDC=$(CHECKS_TILE_SDC) LIBS="$(call checks_kit_libs,fast)"
hold_cells_engine_timing = TOP=$(CHECKS_ENGINE_NAME) NETLIST=$(CHECKS_ENGINE_NETLIST) SPEF=$(CHECKS_ENGINE_SPEF_fast) \
	SDC=$(CHECKS_ENGINE_SDC) LIBS="$(call checks_kit_libs,fast) $(CHECKS_SRAM_LIB) $(CHECKS_TILE_VIEW_fast)"
hold_cells_power_tile = $(CHECKS_TILE_POWER)
hold_cells_power_engine = $(CHECKS_ENGINE_POWER)
checks_name_tile = $(CHECKS_TILE_NAME)
checks_name_engine = $(CHECKS_ENGINE_NAME)

.PHONY: hold-cells hold-cells-tile hold-cells-engine
hold-cells: hold-cells-tile hold-cells-engine

# The loads of the repair cells first, then their timing and the scan hops', then the figures
define hold_cells_run
hold-cells-$(1):
	@mkdir -p $$(HOLD_CELLS_OUT)
	@$$(PYTHON) scripts/hold_cells.py $$(hold_cells_$(1)_args) --label $$(checks_name_$(1)) \
		--ends-list $$(HOLD_CELLS_OUT)/$(1)_ends.txt > $$(HOLD_CELLS_OUT)/$(1)_list.log \
		|| { cat $$(HOLD_CELLS_OUT)/$(1)_list.log; exit 1; }
	@$$(hold_cells_$(1)_timing) HOPS=$$(HOLD_CELLS_OUT)/$(1)_hops.tsv ENDS=$$(HOLD_CELLS_OUT)/$(1)_ends.txt \
		ENDS_OUT=$$(HOLD_CELLS_OUT)/$(1)_ends.tsv $$(CHECKS_TIMER) scripts/hold_hops.tcl \
		> $$(HOLD_CELLS_OUT)/$(1)_hops.log 2>&1 || { tail -1 $$(HOLD_CELLS_OUT)/$(1)_hops.log; exit 1; }
	@tail -1 $$(HOLD_CELLS_OUT)/$(1)_hops.log
	@$$(PYTHON) scripts/hold_cells.py $$(hold_cells_$(1)_args) --label $$(checks_name_$(1)) \
		--power $$(hold_cells_power_$(1)) --hops $$(HOLD_CELLS_OUT)/$(1)_hops.tsv \
		--ends $$(HOLD_CELLS_OUT)/$(1)_ends.tsv --json $$(HOLD_CELLS_OUT)/$$(checks_name_$(1)).json \
		--list $$(HOLD_CELLS_OUT)/$$(checks_name_$(1)).tsv
endef
$(foreach level,tile engine,$(eval $(call hold_cells_run,$(level))))
