# Engine unit tests
#   make -C tests/unit/engine            lint, smoke runs, stall-free limit and the broken copies
#   make -C tests/unit/engine stages3    the same smoke runs with SUM_STAGES = 3

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
HERE := $(ROOT)/tests/unit/engine
BUILD ?= $(ROOT)/build/rtl_engine/unit
VERILATOR ?= verilator
JOBS ?= 8
KIT_CELLS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

WAIVE := -Wno-SPECIFYIGN -Wno-TIMESCALEMOD
SIM_FLAGS := --binary --timing --assert -j $(JOBS) --build-jobs $(JOBS) -Wno-fatal -Wno-lint -Wno-style $(WAIVE)

RTL := $(shell sed -n 's|^rtl/|$(ROOT)/rtl/|p' $(HERE)/engine_smoke.f)
MODELS := $(HERE)/fakeram7_256x32.sv $(HERE)/ICGx1_ASAP7_75t_L.sv $(KIT_CELLS)
TB := $(HERE)/engine_smoke_tb.sv

.PHONY: all lint smoke boundary broken stages3 clean

all: lint smoke boundary broken

$(KIT_CELLS):
	@echo "no kit cell models at $@ (is FLOW_HOME set?)"; exit 1

# Lint of the engine with every warning, less those from the kit's cell models
lint: $(KIT_CELLS)
	mkdir -p $(BUILD)
	$(VERILATOR) --lint-only -Wall $(WAIVE) --top-module gemm_engine $(RTL) $(MODELS) \
	  > $(BUILD)/lint.log 2>&1 || true
	@grep '^%Warning.*/rtl/' $(BUILD)/lint.log | grep -v 'pe.sv\|lza.sv\|gemm_tile.sv' || true
	@! grep '^%Error' $(BUILD)/lint.log | grep -v 'Exiting due to'

# Simulation build: folder, sources, what the sources are made from
define build_sim
$(BUILD)/$(1)/sim: $(3) $(MODELS) $(TB)
	rm -rf $(BUILD)/$(1)
	mkdir -p $(BUILD)/$(1)
	$(VERILATOR) $(SIM_FLAGS) --Mdir $(BUILD)/$(1)/obj --top-module engine_smoke_tb -o ../sim \
	  $(2) $(MODELS) $(TB) > $(BUILD)/$(1)/build.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/build.log; exit 1; }
endef

BROKEN := bank_free weight_depth return_depth east_credit west_ready

COPY = $(addprefix $(BUILD)/$(1)_src/,$(notdir $(RTL)))

$(eval $(call build_sim,smoke,$(RTL),$(RTL)))
$(foreach b,stages3 $(BROKEN),$(eval $(call build_sim,$(b),$(call COPY,$(b)),$(BUILD)/$(b)_src/stamp)))

# A run passes with its summary line and no failure
define expect_pass
	@echo "run $(2)"
	@$(1) > $(2) 2>&1; status=$$?; grep -h "passed\|FAIL\|Error" $(2) | head -5; \
	  [ $$status -eq 0 ] && grep -q ', 0 failed' $(2)
endef

# A broken copy must stop on the named assertion
define expect_assert
	@echo "run $(2), which must fail on $(3)"
	@$(1) > $(2) 2>&1; status=$$?; \
	  [ $$status -ne 0 ] && grep -q 'Assertion failed.*$(3)' $(2) && echo "stopped on $(3), as it must"
endef

ARGS_1 := +seed=1 +latency=7
ARGS_2 := +seed=2 +latency=1
ARGS_3 := +seed=3 +latency=40
ARGS_4 := +seed=4 +latency=13 +east_stall=60 +west_gap=50
ARGS_5 := +seed=7 +latency=20 +long_delay=0

smoke stages3: %: $(BUILD)/%/sim
	$(call expect_pass,$(BUILD)/$*/sim $(ARGS_1),$(BUILD)/$*/run1.log)
	$(call expect_pass,$(BUILD)/$*/sim $(ARGS_2),$(BUILD)/$*/run2.log)
	$(call expect_pass,$(BUILD)/$*/sim $(ARGS_3),$(BUILD)/$*/run3.log)
	$(call expect_pass,$(BUILD)/$*/sim $(ARGS_4),$(BUILD)/$*/run4.log)
	$(call expect_pass,$(BUILD)/$*/sim $(ARGS_5),$(BUILD)/$*/run5.log)

# Blocks of 46 + L tokens run without a stall and one token less stalls once
define expect_stall
	@echo "run $(2), which must stall"
	@$(1) > $(2) 2>&1; grep -q 'south beats took' $(2) && echo "stalled, as it must"
endef

boundary: $(BUILD)/smoke/sim
	$(call expect_pass,$(BUILD)/smoke/sim +seed=5 +latency=7 +long_tokens=53,$(BUILD)/smoke/tokens53.log)
	$(call expect_stall,$(BUILD)/smoke/sim +seed=5 +latency=7 +long_tokens=52,$(BUILD)/smoke/tokens52.log)
	$(call expect_pass,$(BUILD)/smoke/sim +seed=6 +latency=40 +long_tokens=86,$(BUILD)/smoke/tokens86.log)
	$(call expect_stall,$(BUILD)/smoke/sim +seed=6 +latency=40 +long_tokens=85,$(BUILD)/smoke/tokens85.log)

# Broken copies, each in a folder of its own with every engine source
$(BUILD)/stages3_src/stamp: $(RTL)
	rm -rf $(dir $@)
	mkdir -p $(dir $@)
	cp $(RTL) $(dir $@)
	sed -i 's/SUM_STAGES = 2;/SUM_STAGES = 3;/' $(dir $@)gemm_pkg.sv
	! cmp -s $(ROOT)/rtl/gemm_pkg.sv $(dir $@)gemm_pkg.sv
	touch $@

# A bank freed 19 cycles early
$(BUILD)/bank_free_src/stamp: $(RTL)
	rm -rf $(dir $@)
	mkdir -p $(dir $@)
	cp $(RTL) $(dir $@)
	sed -i 's/BANK_FREE_DELAY = LAST_WEIGHT_READ;/BANK_FREE_DELAY = 2;/' $(dir $@)engine_pkg.sv
	! cmp -s $(ROOT)/rtl/engine_pkg.sv $(dir $@)engine_pkg.sv
	touch $@

# Two more registers on the column write enables
$(BUILD)/weight_depth_src/stamp: $(RTL)
	rm -rf $(dir $@)
	mkdir -p $(dir $@)
	cp $(RTL) $(dir $@)
	sed -i -e 's/split_we_q <= return_we;/late_q <= {late_q[ARRAY_COLS-1:0], return_we}; split_we_q <= late_q[2*ARRAY_COLS-1:ARRAY_COLS];/' \
	  -e 's/^  logic \[ARRAY_COLS-1:0\] split_we_q;/  logic [ARRAY_COLS-1:0] split_we_q; logic [2*ARRAY_COLS-1:0] late_q;/' \
	  $(dir $@)weight_distributor.sv
	! cmp -s $(ROOT)/rtl/weight_distributor.sv $(dir $@)weight_distributor.sv
	touch $@

# Two more registers on the return inside the operand port
$(BUILD)/return_depth_src/stamp: $(RTL)
	rm -rf $(dir $@)
	mkdir -p $(dir $@)
	cp $(RTL) $(dir $@)
	sed -i -e 's/^  assign return_valid = keep;/  logic [1:0] late_valid_q; logic [COLUMN_WIDTH+BEAT_WIDTH:0] late_beat_q [2];\n  always_ff @(posedge core_clk) begin late_valid_q <= {late_valid_q[0], keep} \& {2{rst_n}}; late_beat_q[1] <= late_beat_q[0]; late_beat_q[0] <= {column_q, bank_q, rsp_data_q}; end\n  assign return_valid = late_valid_q[1];/' \
	  -e 's/^  assign return_column = column_q;/  assign {return_column, return_bank, return_data} = late_beat_q[1];/' \
	  -e '/^  assign return_bank = bank_q;/d' -e '/^  assign return_data = rsp_data_q;/d' \
	  $(dir $@)operand_port.sv
	! cmp -s $(ROOT)/rtl/operand_port.sv $(dir $@)operand_port.sv
	touch $@

# Two credits more than the east FIFO holds
$(BUILD)/east_credit_src/stamp: $(RTL)
	rm -rf $(dir $@)
	mkdir -p $(dir $@)
	cp $(RTL) $(dir $@)
	sed -i "s/credit_q <= CREDIT_WIDTH'(EAST_DEPTH);/credit_q <= CREDIT_WIDTH'(EAST_DEPTH + 2);/" $(dir $@)act_ingress.sv
	! cmp -s $(ROOT)/rtl/act_ingress.sv $(dir $@)act_ingress.sv
	touch $@

# West ready without the margin for the beat in flight
$(BUILD)/west_ready_src/stamp: $(RTL)
	rm -rf $(dir $@)
	mkdir -p $(dir $@)
	cp $(RTL) $(dir $@)
	sed -i "s/WEST_COUNT_WIDTH'(WEST_DEPTH - 1));/WEST_COUNT_WIDTH'(WEST_DEPTH + 1));/" $(dir $@)act_ingress.sv
	! cmp -s $(ROOT)/rtl/act_ingress.sv $(dir $@)act_ingress.sv
	touch $@

broken: $(addprefix $(BUILD)/,$(addsuffix /sim,$(BROKEN)))
	$(call expect_assert,$(BUILD)/bank_free/sim +seed=3 +latency=1,$(BUILD)/bank_free/run.log,bank_not_in_use)
	$(call expect_assert,$(BUILD)/weight_depth/sim +seed=1,$(BUILD)/weight_depth/run.log,weight_depth_top)
	$(call expect_assert,$(BUILD)/return_depth/sim +seed=1,$(BUILD)/return_depth/run.log,weight_depth_top)
	$(call expect_assert,$(BUILD)/east_credit/sim +seed=1 +east_stall=60,$(BUILD)/east_credit/run.log,east_no_overflow)
	$(call expect_assert,$(BUILD)/west_ready/sim +seed=1 +west_gap=0 +east_stall=50,$(BUILD)/west_ready/run.log,west_no_overflow)

clean:
	rm -rf $(BUILD)
