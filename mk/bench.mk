# top-level testbench, in Verilator and in the four-state simulator

BENCH_DIR := $(BUILD)/bench
BENCH_SOURCES := model/obb_model_pkg.sv tb/obb_tb.sv $(sort $(wildcard rtl/*.sv)) $(sort $(wildcard sim/*.sv))
BENCH_RUNS := smoke spacing workload latency directory_fill row_reuse commands book_clear reset_core reset_axi reset_both random
BENCH_SEED ?= 1
BENCH_PERIOD ?= 0.8
BENCH_BINARY := $(BENCH_DIR)/verilator/Vobb_tb

# a run passes when its last line, before the simulator's own footer, is BENCH PASS
BENCH_JUDGE = grep -v -E '^- |^FIGURE |^$$' $(1) | tail -1 | grep -qx 'BENCH PASS' && ! grep -q -E 'BENCH FAIL|%Error' $(1)

.PHONY: bench bench-run bench-selfcheck bench-four-state

$(BENCH_BINARY): $(BENCH_SOURCES)
	@mkdir -p $(BENCH_DIR)
	verilator --binary --timing -Wno-fatal --top-module obb_tb -Mdir $(BENCH_DIR)/verilator -j $(THREADS) $(BENCH_SOURCES) > $(BENCH_DIR)/build.log 2>&1 || (tail -30 $(BENCH_DIR)/build.log; exit 1)

bench: $(BENCH_BINARY)
	@failed=0; total_start=$$(date +%s.%N); \
	for run in $(BENCH_RUNS); do \
	  start=$$(date +%s.%N); \
	  $(BENCH_BINARY) +test=$$run +seed=$(BENCH_SEED) +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/$$run.log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  if $(call BENCH_JUDGE,$(BENCH_DIR)/$$run.log); then verdict=pass; else verdict=FAIL; failed=1; fi; \
	  printf '%-16s %s %6.2f s  %s\n' $$run $$verdict $$seconds "$$(grep -h '^FIGURE' $(BENCH_DIR)/$$run.log | tr '\n' ' ')"; \
	done; \
	printf 'all runs %.2f s\n' $$(echo "$$(date +%s.%N) - $$total_start" | bc); \
	exit $$failed

# one run: make bench-run BENCH_TEST=random BENCH_SEED=7
bench-run: $(BENCH_BINARY)
	$(BENCH_BINARY) +test=$(BENCH_TEST) +seed=$(BENCH_SEED) +period_ns=$(BENCH_PERIOD) | tee $(BENCH_DIR)/$(BENCH_TEST).log
	@$(call BENCH_JUDGE,$(BENCH_DIR)/$(BENCH_TEST).log)

# the checks must fail once on a wrong expected record
bench-selfcheck: $(BENCH_BINARY)
	$(BENCH_BINARY) +test=smoke +inject=1 +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/selfcheck.log 2>&1 || true
	@if $(call BENCH_JUDGE,$(BENCH_DIR)/selfcheck.log); then echo "the bench passed a wrong record"; exit 1; fi
	@grep -m1 'BENCH FAIL' $(BENCH_DIR)/selfcheck.log

bench-four-state:
	@mkdir -p $(BENCH_DIR)/four_state
	@failed=0; for run in $(BENCH_RUNS); do \
	  $(SIM_FOUR_STATE) $(BENCH_SOURCES) --top obb_tb +test=$$run +seed=$(BENCH_SEED) +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/four_state/$$run.log 2>&1; \
	  if $(call BENCH_JUDGE,$(BENCH_DIR)/four_state/$$run.log); then echo "$$run pass"; else echo "$$run FAIL"; failed=1; fi; \
	done; exit $$failed
