# reports on the routed layouts for the run records

REPORT_DIR ?= $(BUILD)/reports
REPORT_SLICE ?= $(SLICE)
REPORT_TOP ?= $(TOP)
REPORT_SLICE_VIEWS ?= $(REPORT_SLICE)/views
REPORT_THREADS := 4
KIT_LEF := $(FLOW_HOME)/platforms/asap7/lef

.PHONY: clock-stages netlist-census

# clock path stage by stage, one session at SS and one at FF per level

clock_stage_inputs_obb_slice = IN=$(REPORT_SLICE)/6_final.odb SPEF=$(REPORT_SLICE)/reports/6_final.spef
clock_stage_inputs_obb_top = IN=$(REPORT_TOP)/6_final.odb SPEF=$(REPORT_TOP)/reports/6_final.spef \
  SLICE_LEF=$(REPORT_SLICE_VIEWS)/obb_slice.lef SLICE_LIB=$(REPORT_SLICE_VIEWS)/obb_slice_$(2).lib

define clock_stage
	LEVEL=$(1) CORNER=$(2) $(clock_stage_inputs_$(1)) DATA=$(REPORT_DIR)/clock_stages_$(1).data \
	  OUT=$(REPORT_DIR)/clock_stages_$(1).txt $(LAYOUT) -threads $(REPORT_THREADS) scripts/clock_stages.tcl \
	  > $(REPORT_DIR)/logs/clock_stages_$(1)_$(2).log 2>&1 || { tail -5 $(REPORT_DIR)/logs/clock_stages_$(1)_$(2).log; exit 1; }
	@grep '^clock stages:' $(REPORT_DIR)/logs/clock_stages_$(1)_$(2).log
endef

clock-stages:
	@mkdir -p $(REPORT_DIR)/logs
	@rm -f $(REPORT_DIR)/clock_stages_obb_slice.* $(REPORT_DIR)/clock_stages_obb_top.*
	$(call clock_stage,obb_slice,ss)
	$(call clock_stage,obb_slice,ff)
	$(call clock_stage,obb_top,ss)
	$(call clock_stage,obb_top,ff)

# what the flow adds to each level's netlist, by class

census_obb_slice = --synth $(REPORT_SLICE)/synth/obb_slice.v --def $(REPORT_SLICE)/6_final.def --netlist $(REPORT_SLICE)/6_final.v \
  --lef $(KIT_LEF)/fakeram_256x128.lef
census_obb_top = --synth $(REPORT_TOP)/synth/obb_top.v --def $(REPORT_TOP)/6_final.def --netlist $(REPORT_TOP)/6_final.v \
  --lef $(KIT_LEF)/fakeram7_2048x39.lef --lef $(REPORT_SLICE_VIEWS)/obb_slice.lef

define netlist_census
	python3 scripts/netlist_census.py --level $(1) $(census_$(1)) \
	  $(foreach vt,R L SL,--lef $(KIT_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) --out $(REPORT_DIR)/netlist_census_$(1).txt
endef

netlist-census:
	@mkdir -p $(REPORT_DIR)
	@rm -f $(REPORT_DIR)/netlist_census_obb_slice.txt $(REPORT_DIR)/netlist_census_obb_top.txt
	$(call netlist_census,obb_slice)
	$(call netlist_census,obb_top)
