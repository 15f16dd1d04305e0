# The 128-MAC derivative: release 1.6's function at four PE columns a tile
#
# Its sources are a copy of the released ones with patches on top, in the order of the releases:
# release 1.6's RTL and bench patches, then the derivative's own. Nothing under rtl/, tb/ or
# tests/ changes, so every release 1.x configuration keeps its sources.

DERIVATIVE_DIR := $(PROJECT_ROOT)/derivative
DERIVATIVE_BUILD ?= $(PROJECT_ROOT)/build/c4
override DERIVATIVE_BUILD := $(abspath $(DERIVATIVE_BUILD))
DERIVATIVE_STAMPS = $(DERIVATIVE_BUILD)/stamps
DERIVATIVE_SOURCES = $(DERIVATIVE_BUILD)/src
DERIVATIVE_PATCHES = $(PROJECT_ROOT)/eco/release_1.6/rtl.patch $(PROJECT_ROOT)/eco/release_1.6/bench.patch \
	$(DERIVATIVE_DIR)/rtl.patch $(wildcard $(DERIVATIVE_DIR)/bench.patch $(DERIVATIVE_DIR)/tile_bench.patch)

# Patched sources
DERIVATIVE_COPIED = rtl tb model tests/tile

$(DERIVATIVE_STAMPS)/sources.in: FORCE
	@mkdir -p $(DERIVATIVE_STAMPS)
	@$(PYTHON) $(FLOW_COMMON)/stage_inputs.py $@ \
		--files $(DERIVATIVE_PATCHES) $(sort $(foreach dir,$(DERIVATIVE_COPIED),$(shell find $(dir) -type f)))

$(DERIVATIVE_STAMPS)/sources.done: $(DERIVATIVE_STAMPS)/sources.in
	rm -rf $(DERIVATIVE_SOURCES)
	mkdir -p $(DERIVATIVE_SOURCES)/tests
	cp -r rtl tb model $(DERIVATIVE_SOURCES)/
	cp -r tests/tile $(DERIVATIVE_SOURCES)/tests/
	for patch in $(DERIVATIVE_PATCHES); do \
		patch -p1 -d $(DERIVATIVE_SOURCES) --forward --batch < $$patch || exit 1; \
	done
	touch $@

.PHONY: c4-sources
c4-sources: $(DERIVATIVE_STAMPS)/sources.done

# Vectors at four columns
# The model of the derivative's copy writes the engine cases and the tile streams beside its
# sources, so they are made again whenever the sources are.
DERIVATIVE_PE_COLS = 4
DERIVATIVE_CASES = $(DERIVATIVE_SOURCES)/tests/cases

$(DERIVATIVE_STAMPS)/cases.done: $(DERIVATIVE_STAMPS)/sources.done
	rm -rf $(DERIVATIVE_CASES)
	$(PYTHON) $(DERIVATIVE_SOURCES)/model/gen_cases.py --pe-cols $(DERIVATIVE_PE_COLS) --out $(DERIVATIVE_CASES)
	$(PYTHON) $(DERIVATIVE_SOURCES)/model/gen_tile_cases.py --pe-cols $(DERIVATIVE_PE_COLS) \
		--out $(DERIVATIVE_CASES)/tile
	touch $@

.PHONY: c4-cases
c4-cases: $(DERIVATIVE_STAMPS)/cases.done

# The derivative's engine testbench in the simulator that sign-off uses, with its design's files
# and each run's plusargs pointed at the derivative's cases
DERIVATIVE_DESIGN = $(PROJECT_ROOT)/designs/gemm_engine_c4.json
derivative_list = $(shell $(PYTHON) -c \
	'import json,sys; print(" ".join(json.load(open(sys.argv[1]))$(2)))' $(1))
DERIVATIVE_RTL = $(call derivative_list,$(DERIVATIVE_DESIGN),["files"])
DERIVATIVE_BENCH_FILES = $(call derivative_list,$(DERIVATIVE_DESIGN),["bench"]["files"])
DERIVATIVE_BENCH_DIR = $(patsubst $(PROJECT_ROOT)/%,%,$(DERIVATIVE_BUILD))/bench
derivative_bench_args = $(foreach run,$(BENCH_RUNS),\
	"BENCH_ARGS_$(run)=$(BENCH_ARGS_$(run)) +cases=$(patsubst $(PROJECT_ROOT)/%,%,$(DERIVATIVE_CASES))")
derivative_bench = $(MAKE) --no-print-directory $(1) BENCH_DIR=$(2) "BENCH_RTL=$(3)" \
	"BENCH_TB=$(DERIVATIVE_BENCH_FILES)" $(derivative_bench_args)

# Both sustained runs must keep the walk at 90% of the peak rate or more.
DERIVATIVE_MIN_UTILIZATION ?= 90

.PHONY: c4-bench c4-bench-four-state
c4-bench: $(DERIVATIVE_STAMPS)/cases.done
	$(call derivative_bench,bench-verilator,$(DERIVATIVE_BENCH_DIR),$(DERIVATIVE_RTL))
	@for run in workload_row workload_col; do \
		figure=$$(awk '$$1 == "FIGURE" && $$2 == "mac_utilization_pct" { print $$3 }' \
			$(DERIVATIVE_BENCH_DIR)/verilator/$$run.log); \
		echo "$$run: mac_utilization_pct $${figure:-missing}"; \
		awk -v figure="$$figure" -v bar=$(DERIVATIVE_MIN_UTILIZATION) \
			'BEGIN { exit !(figure != "" && figure + 0 >= bar) }' \
			|| { echo "c4-bench: $$run is below $(DERIVATIVE_MIN_UTILIZATION)% or printed no figure"; exit 1; }; \
	done

c4-bench-four-state: $(DERIVATIVE_STAMPS)/cases.done
	$(call derivative_bench,bench-four-state,$(DERIVATIVE_BENCH_DIR),$(DERIVATIVE_RTL))

# START_REFUSED stuck at 0 in a copy of the derivative's RTL, which the bench must catch
# The target passes when at least one run fails on the copy. It fails when the edit changes
# nothing, when the bench does not build, and when every run passes.
DERIVATIVE_STUCK = $(DERIVATIVE_BUILD)/stuck_refused
DERIVATIVE_STUCK_FROM = start_refused_q <= start_refused;
DERIVATIVE_STUCK_TO = start_refused_q <= 1'b0;
DERIVATIVE_STUCK_RTL = $(subst $(patsubst $(PROJECT_ROOT)/%,%,$(DERIVATIVE_SOURCES))/,\
	$(patsubst $(PROJECT_ROOT)/%,%,$(DERIVATIVE_STUCK))/,$(DERIVATIVE_RTL))

.PHONY: c4-stuck-refused
c4-stuck-refused: $(DERIVATIVE_STAMPS)/cases.done
	rm -rf $(DERIVATIVE_STUCK)
	mkdir -p $(DERIVATIVE_STUCK)
	cp -r $(DERIVATIVE_SOURCES)/rtl $(DERIVATIVE_STUCK)/
	sed -i "s/$(DERIVATIVE_STUCK_FROM)/$(DERIVATIVE_STUCK_TO)/" $(DERIVATIVE_STUCK)/rtl/ahb_regs.sv
	@! cmp -s $(DERIVATIVE_SOURCES)/rtl/ahb_regs.sv $(DERIVATIVE_STUCK)/rtl/ahb_regs.sv \
		|| { echo "c4-stuck-refused: the edit changed nothing in ahb_regs.sv"; exit 1; }
	@diff $(DERIVATIVE_SOURCES)/rtl/ahb_regs.sv $(DERIVATIVE_STUCK)/rtl/ahb_regs.sv || true
	@$(call derivative_bench,-k bench-verilator,$(DERIVATIVE_STUCK)/bench,$(DERIVATIVE_STUCK_RTL)) \
		> $(DERIVATIVE_STUCK)/bench.log 2>&1; \
	grep -E '^verilator [a-z_]+: (pass|FAIL)' $(DERIVATIVE_STUCK)/bench.log; \
	runs=$$(grep -cE '^verilator [a-z_]+: (pass|FAIL)' $(DERIVATIVE_STUCK)/bench.log); \
	failed=$$(grep -cE '^verilator [a-z_]+: FAIL' $(DERIVATIVE_STUCK)/bench.log); \
	if [ $$runs -ne $(words $(BENCH_RUNS)) ]; then \
		tail -20 $(DERIVATIVE_STUCK)/bench.log; \
		echo "c4-stuck-refused: $$runs of $(words $(BENCH_RUNS)) runs ran"; exit 1; \
	elif [ $$failed -eq 0 ]; then \
		echo "c4-stuck-refused: every run passed with START_REFUSED stuck at 0"; exit 1; \
	else \
		echo "c4-stuck-refused: caught, $$failed of $$runs runs failed"; \
	fi

# Sign-off's function groups on both levels of the derivative, for CI
# The two run side by side, the engine's mutants taking most of the time, as the released
# levels do in signoff-function.
DERIVATIVE_FUNCTION_THREADS ?= 11

.PHONY: c4-function
c4-function: $(DERIVATIVE_STAMPS)/cases.done
	mkdir -p $(SIGNOFF_OUT)
	$(SIGNOFF) run signoff/gemm_tile_c4.toml -j 4 --only $(FUNCTION_CHECKS) --out $(SIGNOFF_OUT)/gemm_tile_c4 \
		> $(SIGNOFF_OUT).gemm_tile_c4.log 2>&1 & tile=$$!; \
	$(SIGNOFF) run signoff/gemm_engine_c4.toml -j $(DERIVATIVE_FUNCTION_THREADS) --only $(FUNCTION_CHECKS) \
		--out $(SIGNOFF_OUT)/gemm_engine_c4; \
	engine=$$?; wait $$tile; tile=$$?; cat $(SIGNOFF_OUT).gemm_tile_c4.log; \
	test $$engine -eq 0 -a $$tile -eq 0
