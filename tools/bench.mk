# Engine testbench runs in Poppy and Verilator: bench, bench-poppy, bench-verilator, poppy-RUN, verilator-RUN

ifndef BENCH_MK
BENCH_MK := $(lastword $(MAKEFILE_LIST))

PYTHON ?= python3
POPPY ?= poppy
VERILATOR ?= verilator
BENCH_THREADS ?= 4
BENCH_DIR ?= build/bench
BENCH_PERIOD_NS ?= 1.25

BENCH_TOP := gemm_engine_tb
BENCH_RTL := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('designs/gemm_engine.json'))['files']))")
BENCH_TB := tb/gemm_tb_pkg.sv tb/gemm_tb_opmem.sv tb/gemm_tb_west.sv tb/gemm_tb_asg.sv \
	tb/gemm_tb_south.sv tb/gemm_tb_east.sv tb/gemm_engine_tb.sv
BENCH_MODELS := tb/models/fakeram7_256x32.sv tb/models/ICGx1_ASAP7_75t_L.sv
BENCH_SOURCES := $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_TB)

# Runs, with the plusargs that design.json lists for each
BENCH_RUNS := workload_row workload_col random random_b latency \
	core_reset fabric_reset reset_outstanding errors ahb small stray
BENCH_ARGS_workload_row := +test=workload_row
BENCH_ARGS_workload_col := +test=workload_col
BENCH_ARGS_random := +test=random +seed=1
BENCH_ARGS_random_b := +test=random +seed=7
BENCH_ARGS_latency := +test=latency
BENCH_ARGS_core_reset := +test=core_reset
BENCH_ARGS_fabric_reset := +test=fabric_reset
BENCH_ARGS_reset_outstanding := +test=reset_outstanding
BENCH_ARGS_errors := +test=errors
BENCH_ARGS_ahb := +test=ahb
BENCH_ARGS_small := +test=small
BENCH_ARGS_stray := +test=stray

# A run passes when it exits 0, prints no failure and its last line of its own is BENCH PASS.
bench_verdict = test $$rc -eq 0 && ! grep -q -e 'BENCH FAIL' -e '%Error' -e '%Fatal' $(1) \
	&& test "$$(grep -v -e '^FIGURE ' -e '^- ' -e '^[[:space:]]*$$' $(1) | tail -n 1)" = "BENCH PASS"

.PHONY: bench bench-poppy bench-verilator $(addprefix poppy-,$(BENCH_RUNS)) $(addprefix verilator-,$(BENCH_RUNS))

bench: bench-verilator bench-poppy

bench-poppy: $(addprefix poppy-,$(BENCH_RUNS))

# The same runs under a name that speaks of the four-state simulator, not of the tool
.PHONY: bench-four-state
bench-four-state: bench-poppy
bench-verilator: $(addprefix verilator-,$(BENCH_RUNS))

$(BENCH_DIR)/files.f: $(BENCH_SOURCES) designs/gemm_engine.json
	mkdir -p $(BENCH_DIR)
	printf '%s\n' $(BENCH_SOURCES) > $@

# Poppy compiles and runs in one call, and keeps its work in the cache between runs.
$(addprefix poppy-,$(BENCH_RUNS)): poppy-%: $(BENCH_DIR)/files.f
	mkdir -p $(BENCH_DIR)/poppy
	@$(POPPY) sim -f $< --top $(BENCH_TOP) --timescale 1ns/1ps --threads $(BENCH_THREADS) \
		--cache $(BENCH_DIR)/poppy/cache --seed 1 $(BENCH_ARGS_$*) +period_ns=$(BENCH_PERIOD_NS) \
		> $(BENCH_DIR)/poppy/$*.log 2>&1; rc=$$?; \
	$(call bench_verdict,$(BENCH_DIR)/poppy/$*.log) \
		&& echo "poppy $*: pass" || { echo "poppy $*: FAIL, see $(BENCH_DIR)/poppy/$*.log"; exit 1; }

# Verilator as sign-off builds it
$(BENCH_DIR)/verilator/bench: $(BENCH_SOURCES)
	mkdir -p $(BENCH_DIR)/verilator
	$(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
		-Wno-TIMESCALEMOD --assert --x-initial unique --x-assign unique -j $(BENCH_THREADS) \
		--Mdir $(BENCH_DIR)/verilator/obj --top-module $(BENCH_TOP) -o ../bench $(BENCH_SOURCES) \
		> $(BENCH_DIR)/verilator/build.log 2>&1 || { tail -20 $(BENCH_DIR)/verilator/build.log; exit 1; }

$(addprefix verilator-,$(BENCH_RUNS)): verilator-%: $(BENCH_DIR)/verilator/bench
	@$< +verilator+seed+1 $(BENCH_ARGS_$*) +period_ns=$(BENCH_PERIOD_NS) \
		> $(BENCH_DIR)/verilator/$*.log 2>&1; rc=$$?; \
	$(call bench_verdict,$(BENCH_DIR)/verilator/$*.log) \
		&& echo "verilator $*: pass" || { echo "verilator $*: FAIL, see $(BENCH_DIR)/verilator/$*.log"; exit 1; }

endif
