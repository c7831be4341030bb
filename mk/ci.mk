# what CI runs, and the whole sign-off

SIGNOFF_OUT := $(BUILD)/signoff_ci
LEVELS_SIGNED := obb_slice obb_top

.PHONY: lint test ci flow-ci flow-gate early signoff

lint:
	verilator --lint-only -Wall --top-module obb_top $(sort $(wildcard rtl/*.sv)) $(sort $(wildcard sim/*.sv))

# function checks of the sign-off command at both levels, each with its own output folder
test: lint bench bench-selfcheck
	@for level in $(LEVELS_SIGNED); do \
	  signoff run signoff/$$level.toml --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/$$level.function || exit 1; \
	done

# the flow at full size through detailed routing at every level, and its floorplan check
flow-ci: slice-finish slice-check slice-views top-finish

# negative slack or router violations fail unless signoff/pending lists them
flow-gate: flow-ci
	python3 scripts/flow_gate.py $(BUILD) $(LEVELS_SIGNED)

early: flow-ci
	signoff run signoff/obb_slice.toml --early $(SLICE)/4_place.def --out $(SIGNOFF_OUT)/obb_slice.early
	signoff run signoff/obb_top.toml --early $(TOP)/4_place.def --out $(SIGNOFF_OUT)/obb_top.early

ci: test flow-gate early equiv

# Every level from a clean checkout to GDS, the project's own checks, then the whole sign-off, slice
# first. A failed check is reported at the end and does not hold back the sign-off runs.
# SIGNOFF_FLAGS=--release judges both levels against the release bars as well.
SIGNOFF_FLAGS ?=
signoff: slice-gds slice-views top-gds
	@failed=""; \
	$(MAKE) --no-print-directory -k checks || failed="$$failed checks"; \
	signoff run signoff/obb_slice.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/obb_slice || failed="$$failed obb_slice"; \
	signoff run signoff/obb_top.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/obb_top || failed="$$failed obb_top"; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi
