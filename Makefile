SHELL := /bin/bash
.DEFAULT_GOAL := help
THREADS ?= 8
BUILD := build

# the flow's platform and the Python that carries the klayout module, where the shell names neither
FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= /opt/eda/bin/python3
export FLOW_HOME PYTHON_EXE

include tools/tools.mk
include $(sort $(wildcard mk/*.mk))

.PHONY: help
help:
	@echo "make test      lint, testbench and the sign-off function checks (what CI runs first)"
	@echo "make ci        test, then the flow at full size at every level and its checks"
	@echo "make model     protocol models (not in CI)"
	@echo "make signoff   every level from a clean checkout to GDS, then the whole sign-off"
