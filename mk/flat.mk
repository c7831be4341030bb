# flat timing of both routed levels, and the slice port budgets against it

FLAT := $(BUILD)/flat
FLAT_SLICE_NETLIST ?= $(SLICE)/6_final.v
# The slice's wires are extracted again from its DEF, as the top's flow and the sign-off extract
# them, with the kit's via resistance, which the slice's own final stage leaves out.
FLAT_SLICE_DEF ?= $(SLICE)/6_final.def
FLAT_SLICE_MACROS ?= $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef
FLAT_TOP_NETLIST ?= $(TOP)/6_final.v
FLAT_TOP_SPEF ?= $(TOP)/reports/6_final.spef
FLAT_CONSTRAINTS ?= constraints
PENDING ?= signoff/pending

FLAT_RUNS := func_ss func_ff shift_ss shift_ff
FLAT_KEYS := $(foreach run,$(FLAT_RUNS),flat_setup_$(run) flat_hold_$(run)) flat_insertion_core flat_insertion_axi flat_skew_core flat_skew_axi flat_insertion_slice_pin

.PHONY: flat-timing flat-check budget-table

# The inputs are copied first, so that all four sessions time the same layouts while the levels'
# flows go on writing theirs.
flat-timing:
	@for file in $(FLAT_SLICE_NETLIST) $(FLAT_SLICE_DEF) $(FLAT_SLICE_MACROS) $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF); do \
	  test -f $$file || { echo "flat: missing $$file"; exit 1; }; \
	done
	@rm -rf $(FLAT)/inputs $(FLAT)/reports $(FLAT)/logs
	@mkdir -p $(FLAT)/inputs $(FLAT)/reports $(FLAT)/logs
	@cp $(FLAT_SLICE_NETLIST) $(FLAT)/inputs/obb_slice.v
	@cp $(FLAT_SLICE_DEF) $(FLAT)/inputs/obb_slice.def
	@DEF=$(FLAT)/inputs/obb_slice.def SPEF=$(FLAT)/inputs/obb_slice.spef MACRO_LEFS=$(FLAT_SLICE_MACROS) \
	  $(EXTRACT) flow/extract.tcl > $(FLAT)/logs/slice_extract.log 2>&1 || { tail -5 $(FLAT)/logs/slice_extract.log; exit 1; }
	@cp $(FLAT_TOP_NETLIST) $(FLAT)/inputs/obb_top.v
	@cp $(FLAT_TOP_SPEF) $(FLAT)/inputs/obb_top.spef
	@{ echo "started $$(date -u '+%Y-%m-%d %H:%M') UTC"; \
	  echo "commit $$(git rev-parse --short HEAD)"; \
	  echo "changed since the commit: $$(git status --porcelain -- flow/flat_timing.tcl $(FLAT_CONSTRAINTS) | awk '{print $$2}' | tr '\n' ' ')"; \
	  for file in $(FLAT_SLICE_NETLIST) $(FLAT_SLICE_DEF) $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF); do \
	    echo "input $$file $$(date -u -r $$file '+%Y-%m-%d %H:%M') $$(md5sum < $$file | cut -c1-12)"; \
	  done; } > $(FLAT)/run.txt
	@start=$$(date +%s); failed=0; \
	for run in $(FLAT_RUNS); do \
	  MODE=$${run%_*} CORNER=$${run#*_} CONSTRAINTS=$(FLAT_CONSTRAINTS) REPORTS=$(FLAT)/reports \
	  SLICE_NETLIST=$(FLAT)/inputs/obb_slice.v SLICE_SPEF=$(FLAT)/inputs/obb_slice.spef \
	  TOP_NETLIST=$(FLAT)/inputs/obb_top.v TOP_SPEF=$(FLAT)/inputs/obb_top.spef \
	    $(LAYOUT) -threads $(FLOW_THREADS) flow/flat_timing.tcl > $(FLAT)/logs/$$run.log 2>&1 || failed=1; \
	  grep -E '^(flat:|Error)' $(FLAT)/logs/$$run.log; \
	done; \
	echo "flat: four sessions in $$(( $$(date +%s) - start )) s" | tee -a $(FLAT)/run.txt; \
	$(MAKE) --no-print-directory flat-check FLAT=$(FLAT) PENDING=$(PENDING) && [ $$failed -eq 0 ]

# Every figure must be there, and a miss must be listed in the pending file. The port budgets are
# judged on setup at SS in the functional mode, one verdict for each slice port group.
flat-check:
	@listed=" $$(test ! -f $(PENDING) || awk '!/^[[:space:]]*#/ && NF {print $$1}' $(PENDING) | tr '\n' ' ') "; \
	tclsh scripts/budget_table.tcl -check $(FLAT)/reports/ports_setup_func_ss.txt $(FLAT_CONSTRAINTS)/obb_slice.ports.sdc \
	  $(FLAT)/reports/summary_budget.txt > /dev/null || exit 1; \
	cat $(addprefix $(FLAT)/reports/summary_,$(addsuffix .txt,$(FLAT_RUNS) budget)) > $(FLAT)/summary.txt || exit 1; \
	failed=0; open=0; \
	for key in $(FLAT_KEYS); do \
	  if [ $$(grep -cE " $$key$$" $(FLAT)/summary.txt) -ne 1 ]; then \
	    echo "flat: $$key not measured"; failed=1; \
	  fi; \
	done; \
	if ! grep -qE ": (met|miss) flat_budget_" $(FLAT)/summary.txt; then \
	  echo "flat: no port budget judged"; failed=1; \
	fi; \
	while read -r line; do \
	  if ! [[ "$$line" =~ :\ (met|miss)\ ([a-z_0-9]+)$$ ]]; then \
	    echo "flat: unread summary line: $$line"; failed=1; \
	  elif [ "$${BASH_REMATCH[1]}" = met ]; then \
	    :; \
	  elif [[ "$$listed" == *" $${BASH_REMATCH[2]} "* ]]; then \
	    echo "flat: $${BASH_REMATCH[2]} misses and is listed in $(PENDING)"; open=1; \
	  else \
	    echo "$$line"; echo "flat: $${BASH_REMATCH[2]} misses and is not listed in $(PENDING)"; failed=1; \
	  fi; \
	done < $(FLAT)/summary.txt; \
	if [ $$failed -ne 0 ]; then echo "FLAT TIMING FAIL"; exit 1; fi; \
	if [ $$open -ne 0 ]; then echo "FLAT TIMING OPEN"; else echo "FLAT TIMING PASS"; fi

# the generated tables of the budget document, from the last flat run
budget-table:
	@test -f $(FLAT)/reports/ports_setup_func_ss.txt || { echo "budget table: no flat run in $(FLAT)"; exit 1; }
	tclsh scripts/budget_table.tcl $(FLAT)/reports/ports_setup_func_ss.txt $(FLAT_CONSTRAINTS)/obb_slice.ports.sdc $(FLAT)/run.txt doc/budgets.rst
