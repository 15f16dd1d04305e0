# Read beside the flow's Makefile, so that a stage's variables are in the environment

STAGE_INPUTS_PY := $(dir $(lastword $(MAKEFILE_LIST)))stage_inputs.py

.PHONY: stage-inputs
stage-inputs:
	@$(PYTHON_EXE) $(STAGE_INPUTS_PY) $(RECORD) --stage $(STAGE) --files $(INPUTS)
