# PE, tile and wrapper unit tests
#   make -C tests/unit            tests of the package as written
#   make -C tests/unit variants   SUM_STAGES = 3, PE_COLS = 3 and PE_COLS = 5

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
UNIT := $(ROOT)/tests/unit
BUILD ?= $(ROOT)/build/rtl_tile/unit
PKG ?= $(ROOT)/rtl/gemm_pkg.sv
ARRAY_COLUMNS ?= $(shell expr 4 \* $$(sed -n "s/.*PE_COLS = \([0-9]*\);.*/\1/p" $(PKG)))
PYTHON ?= python3
VERILATOR ?= verilator
JOBS ?= 8
SEED ?= 1
PE_VECTORS ?= 250000
TILE_TOKENS ?= 3000
KIT_VERILOG = $(FLOW_HOME)/platforms/asap7/verilog

VERILATOR_FLAGS := --binary --timing -j $(JOBS) --build-jobs $(JOBS) -Wno-fatal -Wno-lint -Wno-style

DATAPATH := $(ROOT)/rtl/leading_zeros.sv $(ROOT)/rtl/lza.sv $(ROOT)/rtl/clock_gate.sv
WRAPPERS := $(ROOT)/rtl/clock_gate.sv $(ROOT)/rtl/sync_2ff.sv $(ROOT)/rtl/sram_256x32.sv
MODELS := $(UNIT)/icg_model.sv

.PHONY: all variants pe pe-broken tile tile-bad-schedule wrappers wrappers-broken
.PHONY: stages3 columns3 columns5 clean

all: pe pe-broken tile tile-bad-schedule wrappers wrappers-broken

variants: stages3 columns3 columns5

# Vectors
$(BUILD)/pe_vectors.hex: $(UNIT)/gen_pe_vectors.py $(UNIT)/fma_golden.py
	mkdir -p $(BUILD)
	$(PYTHON) $(UNIT)/gen_pe_vectors.py --count $(PE_VECTORS) --seed $(SEED) --output $@

$(BUILD)/tile_tokens.hex: $(UNIT)/gen_tile_vectors.py $(UNIT)/fma_golden.py
	mkdir -p $(BUILD)
	$(PYTHON) $(UNIT)/gen_tile_vectors.py --tokens $(TILE_TOKENS) --seed $(SEED) \
	  --columns $(ARRAY_COLUMNS) --prefix $(BUILD)/tile

# Simulation builds: folder, top, sources
define build_sim
$(BUILD)/$(1)/sim: $(3) $(MODELS) $(UNIT)/$(2).sv
	rm -rf $(BUILD)/$(1)
	mkdir -p $(BUILD)/$(1)
	$(VERILATOR) $(VERILATOR_FLAGS) --Mdir $(BUILD)/$(1)/obj --top-module $(2) -o ../sim \
	  $(3) $(MODELS) $(UNIT)/$(2).sv > $(BUILD)/$(1)/build.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/build.log; exit 1; }
endef

$(eval $(call build_sim,pe,pe_tb,$(PKG) $(DATAPATH) $(ROOT)/rtl/pe.sv))
$(eval $(call build_sim,pe_broken,pe_tb,$(PKG) $(DATAPATH) $(BUILD)/broken/pe.sv))
$(eval $(call build_sim,tile,tile_tb,$(PKG) $(DATAPATH) $(ROOT)/rtl/pe.sv $(ROOT)/rtl/gemm_tile.sv))
$(eval $(call build_sim,wrappers,wrappers_tb,$(WRAPPERS) $(ROOT)/rtl/reset_sync.sv $(KIT_VERILOG)/fakeram7_256x32.v))
$(eval $(call build_sim,wrappers_broken,wrappers_tb,$(WRAPPERS) $(BUILD)/broken/reset_sync.sv $(KIT_VERILOG)/fakeram7_256x32.v))

$(KIT_VERILOG)/fakeram7_256x32.v:
	@echo "no model of the memory macro at $@ (is FLOW_HOME set?)"; exit 1

# Broken copies: a PE that rounds half up, a reset synchronizer with one stage
$(BUILD)/broken/pe.sv: $(ROOT)/rtl/pe.sv
	mkdir -p $(dir $@)
	sed 's/assign round_up = round_bit && (sticky_bit || mant\[0\]);/assign round_up = round_bit;/' $< > $@
	! cmp -s $< $@ || { echo "the broken copy is unchanged"; exit 1; }

$(BUILD)/broken/reset_sync.sv: $(ROOT)/rtl/reset_sync.sv
	mkdir -p $(dir $@)
	sed 's/assign rst_n_sync = stages\[1\];/assign rst_n_sync = stages[0];/' $< > $@
	! cmp -s $< $@ || { echo "the broken copy is unchanged"; exit 1; }

# A run passes only with its PASS line, and an expected failure needs a mismatch
define expect_pass
	@echo "run $(2)"
	@$(1) > $(2) 2>&1; status=$$?; grep -h "PASS\|Error\|FAIL" $(2) | head -5; \
	  [ $$status -eq 0 ] && grep -q '^PASS' $(2)
endef

define expect_mismatch
	@echo "run $(2), which must fail"
	@$(1) > $(2) 2>&1; status=$$?; grep -h "PASS\|Error\|FAIL" $(2) | head -1; \
	  [ $$status -ne 0 ] && grep -q 'expected' $(2) && ! grep -q '^PASS' $(2)
endef

PE_ARGS = +vectors=$(BUILD)/pe_vectors.hex +count=$(PE_VECTORS) +seed=$(SEED)
TILE_BLOCKS = $$(( $$(wc -l < $(BUILD)/tile_weights.hex) / (8 * $(ARRAY_COLUMNS)) ))
TILE_ARGS = +prefix=$(BUILD)/tile +tokens=$(TILE_TOKENS) +blocks=$(TILE_BLOCKS) +seed=$(SEED)

pe: $(BUILD)/pe/sim $(BUILD)/pe_vectors.hex
	$(call expect_pass,$(BUILD)/pe/sim $(PE_ARGS) +gap=0,$(BUILD)/pe/run_gap0.log)
	$(call expect_pass,$(BUILD)/pe/sim $(PE_ARGS) +gap=30,$(BUILD)/pe/run_gap30.log)

pe-broken: $(BUILD)/pe_broken/sim $(BUILD)/pe_vectors.hex
	$(call expect_mismatch,$(BUILD)/pe_broken/sim $(PE_ARGS),$(BUILD)/pe_broken/run.log)

tile: $(BUILD)/tile/sim $(BUILD)/tile_tokens.hex
	$(call expect_pass,$(BUILD)/tile/sim $(TILE_ARGS) +gap=0,$(BUILD)/tile/run_gap0.log)
	$(call expect_pass,$(BUILD)/tile/sim $(TILE_ARGS) +gap=40,$(BUILD)/tile/run_gap40.log)

# Rewriting a bank one cycle early, or using new weights one cycle early, must fail
tile-bad-schedule: $(BUILD)/tile/sim $(BUILD)/tile_tokens.hex
	$(call expect_mismatch,$(BUILD)/tile/sim $(TILE_ARGS) +early=1,$(BUILD)/tile/run_early.log)
	$(call expect_mismatch,$(BUILD)/tile/sim $(TILE_ARGS) +eager=1,$(BUILD)/tile/run_eager.log)

wrappers: $(BUILD)/wrappers/sim
	$(call expect_pass,$(BUILD)/wrappers/sim,$(BUILD)/wrappers/run.log)

wrappers-broken: $(BUILD)/wrappers_broken/sim
	$(call expect_mismatch,$(BUILD)/wrappers_broken/sim,$(BUILD)/wrappers_broken/run.log)

# Variants of the package
$(BUILD)/stages3/gemm_pkg.sv: $(ROOT)/rtl/gemm_pkg.sv
	mkdir -p $(dir $@)
	sed 's/SUM_STAGES = 2;/SUM_STAGES = 3;/' $< > $@
	grep -q 'SUM_STAGES = 3;' $@

$(BUILD)/columns%/gemm_pkg.sv: $(ROOT)/rtl/gemm_pkg.sv
	mkdir -p $(dir $@)
	sed 's/PE_COLS = 4;/PE_COLS = $*;/' $< > $@
	grep -q 'PE_COLS = $*;' $@

stages3: $(BUILD)/stages3/gemm_pkg.sv
	$(MAKE) -f $(UNIT)/Makefile BUILD=$(BUILD)/stages3 PKG=$< pe tile tile-bad-schedule

columns3: $(BUILD)/columns3/gemm_pkg.sv
	$(MAKE) -f $(UNIT)/Makefile BUILD=$(BUILD)/columns3 PKG=$< ARRAY_COLUMNS=12 tile

columns5: $(BUILD)/columns5/gemm_pkg.sv
	$(MAKE) -f $(UNIT)/Makefile BUILD=$(BUILD)/columns5 PKG=$< ARRAY_COLUMNS=20 tile

clean:
	rm -rf $(BUILD)
