# Tools of the flow and their command lines

ifndef TOOLS_MK
TOOLS_MK := $(lastword $(MAKEFILE_LIST))
TOOLS_DIR := $(patsubst %/,%,$(dir $(TOOLS_MK)))

ifeq ($(strip $(FLOW_HOME)),)
$(error FLOW_HOME must name the OpenROAD-flow-scripts flow folder)
endif

THREADS ?= 8
PYTHON ?= python3

# Programs
SYNTH ?= gatesyn
PNR_EXE ?= $(shell command -v laypnr)
SIM ?= poppy
EQUIV ?= eqcheck
OPENROAD ?= openroad
KLAYOUT ?= klayout

# Hold repair options, which the layout stages take as an input of their own
include $(TOOLS_DIR)/hold_repair.mk

# Sign-off's folder, for the SDC helper where synthesis can't follow the link itself
SIGNOFF_HOME := $(patsubst %/bin/,%,$(dir $(realpath $(shell command -v signoff))))

# Synthesis
# $(call synthesize,TOP,FILE_LIST,SDC,OUT_DIR,LIBS,LEFS,DONT_USE,MORE)
# MORE holds further key=value words of synth.tcl, such as leak_price=0.1.
synthesize = $(SYNTH) --run-record $(4)/run.json $(TOOLS_DIR)/synth.tcl \
	top=$(1) files=$(2) sdc=$(3) out=$(4) threads=$(THREADS) \
	signoff_home=$(SIGNOFF_HOME) "libs=$(strip $(5))" "lefs=$(strip $(6))" \
	"dont_use=$(strip $(7))" $(8)

# The same with black boxes, modules kept as instances with their ports alone
# $(call synthesize_boxed,TOP,FILE_LIST,SDC,OUT_DIR,LIBS,LEFS,DONT_USE,MORE,BOXES,BOX_SOURCES)
# MORE is a Tcl list here, such as {macro_libs=A B}. The boxes' sources are read ahead of the
# script, which adds the rest of the design to the same read.
synthesize_boxed = $(SYNTH) --run-record $(4)/run.json \
	-e "read_rtl $(addprefix -blackbox ,$(9)) $(10)" \
	"set argv {top=$(1) files=$(2) sdc=$(3) out=$(4) threads=$(THREADS) signoff_home=$(SIGNOFF_HOME) \
	{libs=$(strip $(5))} {lefs=$(strip $(6))} {dont_use=$(strip $(7))} $(8)}" \
	"source $(TOOLS_DIR)/synth.tcl"

# Layout: the stock flow, run by the router
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS)

# A script in a session of the router: $(call pnr_script,SCRIPT,LOG)
pnr_script = $(PNR_EXE) -no_init -no_splash -threads $(THREADS) -exit $(1) 2>&1 | tee $(2)

# Simulation: $(call simulate,FILE_LIST,TOP,SEED)
simulate = $(SIM) sim -f $(1) --top $(2) --seed $(3)

# Equivalence
# $(call reference,TOP,LIBS,OUT,SOURCES,REMOVED_OUTPUTS) writes synthesis's reference of the RTL.
reference = $(SYNTH) ref --top $(1) $(addprefix --lib ,$(2)) $(addprefix --remove-port ,$(5)) -o $(3) $(4)

# $(call write_equiv_job,JOB,GOLDEN,CANDIDATE,TOP,LIBS,CLOCKS,HINTS,CONSTANTS) writes a job for a
# netlist against a reference, CONSTANTS being a list of port=value. Paths count from the job's
# folder, in which the check runs, because eqcheck takes no input through a symbolic link or in
# its own folder. With more than one clock the job turns the control rule off, which eqcheck
# needs for several clocks: glitches and crossings are then left to sign-off's crossings check.
comma := ,
quoted = $(subst $(eval) $(eval),$(comma) ,$(foreach word,$(1),'$(word)'))
write_equiv_job = printf '%s\n' 'input_paths:' \
	"  - ['$(2)', '$(2).boxes']" "  - ['$(3)', '$(2).boxes']" \
	"verilog_design1_top: '$(4)'" "verilog_design2_top: '$(4)'" \
	"liberty_files: [$(call quoted,$(5))]" 'mode: replace' 'golden_x: free' 'coarse_cells: true' \
	"clock: [$(call quoted,$(6))]" $(if $(7),"hints: ['$(7)']") \
	$(if $(8),"constants: {$(subst =,: ,$(subst $(eval) $(eval),$(comma) ,$(8)))}") \
	$(if $(word 2,$(6)),'control_rule: off') 'budget_wall_s: 900' > $(1)

# $(call prove,JOB)
prove = cd $(realpath $(dir $(1))) && $(EQUIV) --config $(notdir $(1))

endif
