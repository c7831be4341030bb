include tools/equiv.mk tools/gate_sim.mk

CHECKS := $(BUILD)/checks
CHECK_SLICE := $(BUILD)/obb_slice
CHECK_TOP := $(BUILD)/obb_top

# The last layout of each level, final when it exists. The checks take what the flow has left and
# never start a flow stage themselves, because other layout runs may share the build folder.
SLICE_LAST ?= $(firstword $(wildcard $(CHECK_SLICE)/6_final.v) $(CHECK_SLICE)/4_place.odb)
TOP_LAST ?= $(firstword $(wildcard $(CHECK_TOP)/6_final.v) $(CHECK_TOP)/4_place.odb)
SLICE_LAST_DEF ?= $(firstword $(wildcard $(CHECK_SLICE)/6_final.def) $(CHECK_SLICE)/4_place.def)
TOP_LAST_DEF ?= $(firstword $(wildcard $(CHECK_TOP)/6_final.def) $(CHECK_TOP)/4_place.def)

.PHONY: checks equiv equiv-slice equiv-top scan-sim scan-sim-slice scan-sim-top x-check figures figures-slice figures-top \
  figures-clock figures-clock-slice figures-clock-top

checks: equiv scan-sim x-check figures flat-timing

# inputs that must exist
require = @for file in $(1); do test -f $$file || { echo "missing $$file"; exit 1; }; done

# netlists, written by the router from a database or taken as the flow wrote them; each check
# keeps its own copy, so that checks can run side by side

define netlist_from
	$(call require,$(1))
	@mkdir -p $(dir $(2))
	@if [ "$(suffix $(1))" = .odb ]; then \
	  IN=$(1) NETLIST=$(2) $(LAYOUT) scripts/write_netlist.tcl > $(2).log 2>&1 || { tail -20 $(2).log; rm -f $(2); exit 1; }; \
	else \
	  cp $(1) $(2); \
	fi
	@echo "netlist: $(2) from $(1)"
endef

# equivalence with scan held off and the scan outputs removed on both sides

EQUIV := $(realpath $(BUILD))/checks/equiv

define equivalence
	@test -d "$(realpath $(BUILD))" || { echo "no build folder"; exit 1; }
	@rm -rf $(EQUIV)/$(1)
	@mkdir -p $(EQUIV)/$(1)/in
	@$(call EQUIV_REFERENCE,$(1),$(2),$(3),$(EQUIV)/$(1)/in/ref.v) > $(EQUIV)/$(1)/reference.log 2>&1 || { tail -20 $(EQUIV)/$(1)/reference.log; exit 1; }
	@tclsh scripts/remove_ports.tcl $(CHECKS)/equiv/$(1).v $(EQUIV)/$(1)/in/net.v scan_out
	@$(call EQUIV_HINTS,$(EQUIV)/$(1),$(1)) > $(EQUIV)/$(1)/hints.log 2>&1 || { tail -20 $(EQUIV)/$(1)/hints.log; exit 1; }
	@$(call EQUIV_JOB,$(EQUIV)/$(1),$(1),$(2),$(4),$(5),$(6),$(7),$(8))
	@start=$$(date +%s); $(call EQUIV_RUN,$(EQUIV)/$(1),$(1)); echo "equivalence $(1): proved in $$(( $$(date +%s) - start )) s"
endef

equiv: equiv-slice equiv-top

equiv-slice:
	$(call netlist_from,$(SLICE_LAST),$(CHECKS)/equiv/obb_slice.v)
	$(call equivalence,obb_slice,$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib,,clk,scan_en:0,rst_n:0,2,golden_x:free)

# The slice is a black box of the top. With test_mode held low the reset synchronizers' bypass
# muxes leave logic from the reset inputs to their clears that no longer depends on them. The
# merge FIFO's read of its twelve entries is unknown past the end in the RTL, so an unknown of the
# RTL may take any value, and registers without a reset may start in any state.
equiv-top:
	$(call netlist_from,$(TOP_LAST),$(CHECKS)/equiv/obb_top.v)
	$(call equivalence,obb_top,$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_2048x39.lib,--blackbox obb_slice,clk,scan_en:0 test_mode:0,rst_n:0 aresetn:0,8,golden_x:dont_care unset_registers:chosen_after_reset logic_that_cancels:allow control_rule:off)

# scan shift through every chain of the last netlist, with the kit's cell models

SCAN_SIM := $(CHECKS)/scan_sim
CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog
RVT_MODELS := $(wildcard $(CELL_MODELS)/stdcell/asap7sc7p5t_*_RVT_*.v)

# The kit has Verilog models of its RVT cells only. The LVT and SLVT cells share their function and
# are made from them by name, without the primitives, which the RVT files already define.
$(SCAN_SIM)/cells/models.done: $(RVT_MODELS)
	@mkdir -p $(@D)
	@test -n "$(RVT_MODELS)" || { echo "scan: no cell models in $(CELL_MODELS)/stdcell"; exit 1; }
	@for vt in L SL; do \
	  for model in $(RVT_MODELS); do \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model | awk '/^primitive/ {skip = 1} !skip {print} /^endprimitive/ {skip = 0}' \
	      > $(@D)/$$(basename $$model | sed "s/_RVT_/_$${vt}VT_/"); \
	  done; \
	done
	@touch $@

define scan_shift
	@start=$$(date +%s); \
	$(SIM_GATE) $(3) tests/scan_shift_tb.sv $(2) $(RVT_MODELS) $(SCAN_SIM)/cells/*.v \
	  --top scan_shift_tb +chains=$(SCAN_SIM)/$(1)/chains.txt > $(SCAN_SIM)/$(1)/run.log 2>&1; status=$$?; \
	grep -E '^chain .* wrong|^SCAN SHIFT' $(SCAN_SIM)/$(1)/run.log; \
	echo "scan shift $(1): $$(( $$(date +%s) - start )) s"; \
	grep -q '^SCAN SHIFT PASS' $(SCAN_SIM)/$(1)/run.log && [ $$status -eq 0 ]
endef

scan-sim: scan-sim-slice scan-sim-top

scan-sim-slice: $(SCAN_SIM)/cells/models.done
	$(call netlist_from,$(SLICE_LAST),$(SCAN_SIM)/obb_slice/obb_slice.v)
	tclsh scripts/scan_chains.tcl $(SCAN_SIM)/obb_slice/obb_slice.v 8 > $(SCAN_SIM)/obb_slice/chains.txt
	$(call scan_shift,obb_slice,$(SCAN_SIM)/obb_slice/obb_slice.v $(CELL_MODELS)/fakeram_256x128.v,)

# the top with the slice's own netlist in its four places
scan-sim-top: $(SCAN_SIM)/cells/models.done
	$(call netlist_from,$(SLICE_LAST),$(SCAN_SIM)/obb_top/obb_slice.v)
	$(call netlist_from,$(TOP_LAST),$(SCAN_SIM)/obb_top/obb_top.v)
	tclsh scripts/scan_chains.tcl $(SCAN_SIM)/obb_top/obb_slice.v 8 > $(SCAN_SIM)/obb_top/slice_chains.txt
	tclsh scripts/scan_chains.tcl $(SCAN_SIM)/obb_top/obb_top.v 36 obb_slice $(SCAN_SIM)/obb_top/slice_chains.txt > $(SCAN_SIM)/obb_top/chains.txt
	$(call scan_shift,obb_top,$(SCAN_SIM)/obb_top/obb_top.v $(SCAN_SIM)/obb_top/obb_slice.v $(CELL_MODELS)/fakeram_256x128.v $(CELL_MODELS)/fakeram7_2048x39.v,-DTOP_LEVEL)

# four-state run of the top RTL from a joint reset at time zero

X_CHECK := $(CHECKS)/x_check
X_CHECK_RTL ?= rtl
X_CHECK_SOURCES := tests/x_check_tb.sv $(sort $(wildcard $(X_CHECK_RTL)/*.sv)) $(sort $(wildcard sim/*.sv))

x-check: $(X_CHECK_SOURCES)
	@mkdir -p $(X_CHECK)
	@$(SIM_FOUR_STATE) $(X_CHECK_SOURCES) --top x_check_tb > $(X_CHECK)/run.log 2>&1; status=$$?; \
	sed -n '/^joint reset released/,$$p' $(X_CHECK)/run.log | grep -v '^- '; grep '^X ' $(X_CHECK)/run.log; \
	grep -q '^X-CHECK PASS' $(X_CHECK)/run.log && [ $$status -eq 0 ]

# figures of the last layout that the sign-off command does not measure

FIGURES := $(CHECKS)/figures

figures: figures-slice figures-top figures-clock

figures-slice:
	$(call require,$(SLICE_LAST_DEF) $(CHECK_SLICE)/logs/synth.log)
	@mkdir -p $(FIGURES)
	@echo "figures obb_slice: $(SLICE_LAST_DEF)"
	@LEVEL=obb_slice DEF=$(SLICE_LAST_DEF) SYNTH_LOG=$(CHECK_SLICE)/logs/synth.log COUNTS=$(FIGURES)/obb_slice.counts \
	  $(VIEWER) scripts/figures.tcl > $(FIGURES)/obb_slice.log 2>&1; status=$$?; \
	grep -E '^(figure|cells|pins|pin |figures|Error)' $(FIGURES)/obb_slice.log; [ $$status -eq 0 ]

figures-top: figures-slice
	$(call require,$(TOP_LAST_DEF) $(CHECK_TOP)/logs/synth.log $(CHECK_SLICE)/views/obb_slice.lef)
	@echo "figures obb_top: $(TOP_LAST_DEF)"
	@LEVEL=obb_top DEF=$(TOP_LAST_DEF) SYNTH_LOG=$(CHECK_TOP)/logs/synth.log SLICE_SYNTH_LOG=$(CHECK_SLICE)/logs/synth.log \
	  SLICE_COUNTS=$(FIGURES)/obb_slice.counts SLICE_LEF=$(CHECK_SLICE)/views/obb_slice.lef COUNTS=$(FIGURES)/obb_top.counts \
	  $(VIEWER) scripts/figures.tcl > $(FIGURES)/obb_top.log 2>&1; status=$$?; \
	grep -E '^(figure|cells|pins|pin |slice |figures|Error)' $(FIGURES)/obb_top.log; [ $$status -eq 0 ]

# Clock insertion and skew from the final trees and their extracted parasitics: the slice alone,
# and the top flat with the slice's netlist and parasitics in its four places.
figures-clock: figures-clock-slice figures-clock-top

figures-clock-slice:
	$(call require,$(CHECK_SLICE)/6_final.odb $(CHECK_SLICE)/reports/6_final.spef)
	@mkdir -p $(FIGURES)
	@LEVEL=obb_slice IN=$(CHECK_SLICE)/6_final.odb SPEF=$(CHECK_SLICE)/reports/6_final.spef \
	  $(LAYOUT) -threads $(FLOW_THREADS) scripts/clock_figures.tcl > $(FIGURES)/clock_slice.log 2>&1; status=$$?; \
	grep -E '^clock:|Error' $(FIGURES)/clock_slice.log; [ $$status -eq 0 ]

figures-clock-top:
	$(call require,$(CHECK_TOP)/6_final.v $(CHECK_TOP)/reports/6_final.spef $(CHECK_SLICE)/6_final.v $(CHECK_SLICE)/reports/6_final.spef)
	@mkdir -p $(FIGURES)
	@LEVEL=obb_top NETLIST=$(CHECK_TOP)/6_final.v SPEF=$(CHECK_TOP)/reports/6_final.spef \
	  SLICE_NETLIST=$(CHECK_SLICE)/6_final.v SLICE_SPEF=$(CHECK_SLICE)/reports/6_final.spef \
	  $(LAYOUT) -threads $(FLOW_THREADS) scripts/clock_figures.tcl > $(FIGURES)/clock_top.log 2>&1; status=$$?; \
	grep -E '^clock:|Error' $(FIGURES)/clock_top.log; [ $$status -eq 0 ]
