# Two-engine chain test in Poppy and Verilator: chain, chain-poppy, chain-verilator, chain-poppy-RUN, chain-verilator-RUN

ifndef CHAIN_MK
CHAIN_MK := $(lastword $(MAKEFILE_LIST))

PYTHON ?= python3
POPPY ?= poppy
VERILATOR ?= verilator
CHAIN_THREADS ?= 4
CHAIN_DIR ?= build/chain
CHAIN_PERIOD_NS ?= 1.25
CHAIN_SEED ?= 1

CHAIN_TOP := two_engines_tb
CHAIN_RTL := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('designs/gemm_engine.json'))['files']))")
CHAIN_TB := tests/chain/chain_case_pkg.sv tests/chain/chain_opmem.sv tests/chain/chain_west.sv \
	tests/chain/chain_asg.sv tests/chain/chain_south.sv tests/chain/chain_pass.sv tests/chain/chain_ahb.sv \
	tests/chain/two_engines_tb.sv
CHAIN_MODELS := tb/models/fakeram7_256x32.sv tb/models/ICGx1_ASAP7_75t_L.sv
CHAIN_SOURCES := $(CHAIN_RTL) $(CHAIN_MODELS) $(CHAIN_TB)

CHAIN_RUNS := same_list row_reset b_alone

# A run passes when it exits 0, prints no failure and ends on BENCH PASS.
chain_verdict = test $$rc -eq 0 && ! grep -q -e 'BENCH FAIL' -e '%Error' -e '%Fatal' $(1) \
	&& test "$$(grep -v -e '^- ' -e '^[[:space:]]*$$' $(1) | tail -n 1)" = "BENCH PASS"

.PHONY: chain chain-poppy chain-verilator $(addprefix chain-poppy-,$(CHAIN_RUNS)) \
	$(addprefix chain-verilator-,$(CHAIN_RUNS))

chain: chain-verilator chain-poppy

chain-poppy: $(addprefix chain-poppy-,$(CHAIN_RUNS))
chain-verilator: $(addprefix chain-verilator-,$(CHAIN_RUNS))

$(CHAIN_DIR)/files.f: $(CHAIN_SOURCES) designs/gemm_engine.json
	mkdir -p $(CHAIN_DIR)
	printf '%s\n' $(CHAIN_SOURCES) > $@

$(addprefix chain-poppy-,$(CHAIN_RUNS)): chain-poppy-%: $(CHAIN_DIR)/files.f
	mkdir -p $(CHAIN_DIR)/poppy
	@$(POPPY) sim -f $< --top $(CHAIN_TOP) --timescale 1ns/1ps --threads $(CHAIN_THREADS) \
		--cache $(CHAIN_DIR)/poppy/cache --seed $(CHAIN_SEED) +test=$* +seed=$(CHAIN_SEED) \
		+period_ns=$(CHAIN_PERIOD_NS) > $(CHAIN_DIR)/poppy/$*.log 2>&1; rc=$$?; \
	$(call chain_verdict,$(CHAIN_DIR)/poppy/$*.log) \
		&& echo "poppy $*: pass" || { echo "poppy $*: FAIL, see $(CHAIN_DIR)/poppy/$*.log"; exit 1; }

$(CHAIN_DIR)/verilator/bench: $(CHAIN_SOURCES)
	mkdir -p $(CHAIN_DIR)/verilator
	$(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
		-Wno-TIMESCALEMOD --assert --x-initial unique --x-assign unique -j $(CHAIN_THREADS) \
		--Mdir $(CHAIN_DIR)/verilator/obj --top-module $(CHAIN_TOP) -o ../bench $(CHAIN_SOURCES) \
		> $(CHAIN_DIR)/verilator/build.log 2>&1 || { tail -20 $(CHAIN_DIR)/verilator/build.log; exit 1; }

$(addprefix chain-verilator-,$(CHAIN_RUNS)): chain-verilator-%: $(CHAIN_DIR)/verilator/bench
	@$< +verilator+seed+$(CHAIN_SEED) +test=$* +seed=$(CHAIN_SEED) +period_ns=$(CHAIN_PERIOD_NS) \
		> $(CHAIN_DIR)/verilator/$*.log 2>&1; rc=$$?; \
	$(call chain_verdict,$(CHAIN_DIR)/verilator/$*.log) \
		&& echo "verilator $*: pass" || { echo "verilator $*: FAIL, see $(CHAIN_DIR)/verilator/$*.log"; exit 1; }

endif
