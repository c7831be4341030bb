# top-level testbench, in Verilator and in the four-state simulator

BENCH_DIR := $(BUILD)/bench
BENCH_SOURCES := model/obb_model_pkg.sv tb/obb_tb.sv $(sort $(wildcard rtl/*.sv)) $(sort $(wildcard sim/*.sv))
BENCH_RUNS := smoke spacing workload latency directory_fill row_reuse commands book_clear reset_core reset_axi reset_both reset_test_mode random
BENCH_SEED ?= 1
BENCH_PERIOD ?= 0.8
BENCH_BINARY := $(BENCH_DIR)/verilator/Vobb_tb

# the slice alone at its own ports
SLICE_BENCH_SOURCES := tests/obb_slice_tb.sv rtl/obb_slice.sv rtl/obb_slice_group.sv rtl/obb_group_queue.sv rtl/obb_side_engine.sv rtl/obb_sram_256x128.sv sim/fakeram_256x128.sv
SLICE_BENCH_RUNS := traffic reset
SLICE_BENCH_BINARY := $(BENCH_DIR)/slice/Vobb_slice_tb

# a run passes when its last line, before the simulator's own footer, is BENCH PASS
BENCH_JUDGE = grep -v -E '^- |^FIGURE |^$$' $(1) | tail -1 | grep -qx 'BENCH PASS' && ! grep -q -E 'BENCH FAIL|%Error' $(1)

.PHONY: bench bench-run bench-selfcheck bench-random-start bench-proof bench-four-state

$(BENCH_BINARY): $(BENCH_SOURCES)
	@mkdir -p $(BENCH_DIR)
	verilator --binary --timing -Wno-fatal --top-module obb_tb -Mdir $(BENCH_DIR)/verilator -j $(THREADS) $(BENCH_SOURCES) > $(BENCH_DIR)/build.log 2>&1 || (tail -30 $(BENCH_DIR)/build.log; exit 1)

$(SLICE_BENCH_BINARY): $(SLICE_BENCH_SOURCES)
	@mkdir -p $(BENCH_DIR)/slice
	verilator --binary --timing -Wno-fatal --top-module obb_slice_tb -Mdir $(BENCH_DIR)/slice -j $(THREADS) $(SLICE_BENCH_SOURCES) > $(BENCH_DIR)/slice/build.log 2>&1 || (tail -30 $(BENCH_DIR)/slice/build.log; exit 1)

bench: $(BENCH_BINARY) $(SLICE_BENCH_BINARY) bench-proof
	@failed=0; total_start=$$(date +%s.%N); \
	for run in $(BENCH_RUNS) $(addprefix slice_,$(SLICE_BENCH_RUNS)); do \
	  case $$run in \
	    slice_*) binary=$(SLICE_BENCH_BINARY); test=$${run#slice_} ;; \
	    *) binary=$(BENCH_BINARY); test=$$run ;; \
	  esac; \
	  start=$$(date +%s.%N); \
	  $$binary +test=$$test +seed=$(BENCH_SEED) +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/$$run.log 2>&1; \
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
bench-selfcheck: $(BENCH_BINARY) $(SLICE_BENCH_BINARY)
	$(BENCH_BINARY) +test=smoke +inject=1 +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/selfcheck.log 2>&1 || true
	@if $(call BENCH_JUDGE,$(BENCH_DIR)/selfcheck.log); then echo "the bench passed a wrong record"; exit 1; fi
	@grep -m1 'BENCH FAIL' $(BENCH_DIR)/selfcheck.log
	$(SLICE_BENCH_BINARY) +test=traffic +inject=1 +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/slice_selfcheck.log 2>&1 || true
	@if $(call BENCH_JUDGE,$(BENCH_DIR)/slice_selfcheck.log); then echo "the slice bench passed a wrong record"; exit 1; fi
	@grep -m1 'BENCH FAIL' $(BENCH_DIR)/slice_selfcheck.log

# the reset runs from random start states: every register and memory bit without an initial value is random
BENCH_RANDOM_RUNS := reset_core reset_axi reset_both reset_test_mode slice_reset
BENCH_RANDOM_SEEDS := 1 2 3

bench-random-start: $(BENCH_BINARY) $(SLICE_BENCH_BINARY)
	@failed=0; for run in $(BENCH_RANDOM_RUNS); do \
	  case $$run in \
	    slice_*) binary=$(SLICE_BENCH_BINARY); test=$${run#slice_} ;; \
	    *) binary=$(BENCH_BINARY); test=$$run ;; \
	  esac; \
	  for start in $(BENCH_RANDOM_SEEDS); do \
	    log=$(BENCH_DIR)/$$run.random$$start.log; \
	    $$binary +verilator+rand+reset+2 +verilator+seed+$$start +test=$$test +seed=$(BENCH_SEED) +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	    if $(call BENCH_JUDGE,$$log); then echo "$$run start $$start pass"; else echo "$$run start $$start FAIL"; failed=1; fi; \
	  done; \
	done; exit $$failed

# the ingress never accepts a pair while its second entry is full, from the first reset on; no bench can
# reach a fault that shows only in that state, so the invariant is proved by k-induction instead
bench-proof:
	@mkdir -p $(BENCH_DIR)
	sby -f -d $(BENCH_DIR)/ingress_accept tests/obb_ingress_accept.sby > $(BENCH_DIR)/ingress_accept.log 2>&1 || (tail -20 $(BENCH_DIR)/ingress_accept.log; exit 1)
	@grep -m1 'DONE (PASS' $(BENCH_DIR)/ingress_accept.log

bench-four-state:
	@mkdir -p $(BENCH_DIR)/four_state
	@failed=0; for run in $(BENCH_RUNS); do \
	  $(SIM_FOUR_STATE) $(BENCH_SOURCES) --top obb_tb +test=$$run +seed=$(BENCH_SEED) +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/four_state/$$run.log 2>&1; \
	  if $(call BENCH_JUDGE,$(BENCH_DIR)/four_state/$$run.log); then echo "$$run pass"; else echo "$$run FAIL"; failed=1; fi; \
	done; \
	for run in $(SLICE_BENCH_RUNS); do \
	  $(SIM_FOUR_STATE) $(SLICE_BENCH_SOURCES) --top obb_slice_tb +test=$$run +seed=$(BENCH_SEED) +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/four_state/slice_$$run.log 2>&1; \
	  if $(call BENCH_JUDGE,$(BENCH_DIR)/four_state/slice_$$run.log); then echo "slice_$$run pass"; else echo "slice_$$run FAIL"; failed=1; fi; \
	done; exit $$failed
