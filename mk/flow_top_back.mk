# top back end: clock tree, routing, ECO and the final layout

TOP_BACK_VIEWS := $(TOP_VIEWS) SLICE_LIB_FF=$(SLICE_VIEWS)/obb_slice_ff.lib
TOP_BACK_LIBS := $(SLICE_VIEWS)/obb_slice_ss.lib $(SLICE_VIEWS)/obb_slice_ff.lib
TOP_LAYER_MAP := $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
SLICE_GDS := $(SLICE)/6_final.gds

$(TOP)/5_cts.hash: $(TOP)/4_place.odb $(TOP_BACK_LIBS) $(TOP_FLOW) flow/obb_top/cts.tcl flow/obb_top/clock.tcl FORCE
	@scripts/stamp.sh $@ $(filter-out FORCE,$^)

$(TOP)/5_cts.odb $(TOP)/5_cts.def &: $(TOP)/5_cts.hash
	IN=$(TOP)/4_place.odb SDC=$(TOP_SDC) $(TOP_BACK_VIEWS) OUT=$(TOP)/5_cts.odb DEF=$(TOP)/5_cts.def REPORTS=$(TOP)/reports $(TOP_STAGE) flow/obb_top/cts.tcl > $(TOP)/logs/5_cts.log 2>&1 || (tail -20 $(TOP)/logs/5_cts.log; exit 1)
	@grep -E '^(cts:|clock:|worst slack|tns)' $(TOP)/logs/5_cts.log

$(TOP)/6_1_route.hash: $(TOP)/5_cts.odb $(TOP_BACK_LIBS) $(TOP_FLOW) flow/obb_top/route.tcl FORCE
	@scripts/stamp.sh $@ $(filter-out FORCE,$^)

$(TOP)/6_1_route.odb $(TOP)/6_1_route.def &: $(TOP)/6_1_route.hash
	IN=$(TOP)/5_cts.odb SDC=$(TOP_SDC) $(TOP_BACK_VIEWS) OUT=$(TOP)/6_1_route.odb DEF=$(TOP)/6_1_route.def REPORTS=$(TOP)/reports THREADS=$(FLOW_THREADS) $(TOP_STAGE) flow/obb_top/route.tcl > $(TOP)/logs/6_1_route.log 2>&1 || (tail -20 $(TOP)/logs/6_1_route.log; exit 1)
	@grep -E '^(route:|worst slack|tns)' $(TOP)/logs/6_1_route.log

$(TOP)/6_2_eco.hash: $(TOP)/6_1_route.odb $(TOP_BACK_LIBS) $(TOP_FLOW) flow/obb_top/eco.tcl flow/obb_top/ports.tcl flow/obb_top/clock.tcl flow/extract.tcl $(REPAIR_SETTINGS) FORCE
	@scripts/stamp.sh $@ $(filter-out FORCE,$^)

$(TOP)/6_2_eco.odb $(TOP)/6_2_eco.def &: $(TOP)/6_2_eco.hash
	IN=$(TOP)/6_1_route.odb SDC=$(TOP_SDC) $(TOP_BACK_VIEWS) OUT=$(TOP)/6_2_eco.odb DEF=$(TOP)/6_2_eco.def REPORTS=$(TOP)/reports THREADS=$(FLOW_THREADS) $(TOP_STAGE) flow/obb_top/eco.tcl > $(TOP)/logs/6_2_eco.log 2>&1 || (tail -20 $(TOP)/logs/6_2_eco.log; exit 1)
	@grep -E '^(eco:|worst slack|tns)' $(TOP)/logs/6_2_eco.log

# the top's side of the slice output budgets, by threshold swaps on the routed layout
$(TOP)/6_3_budget.hash: $(TOP)/6_2_eco.odb $(TOP)/6_2_eco.def $(TOP_BACK_LIBS) $(TOP_FLOW) constraints/obb_slice.ports.sdc flow/obb_top/budget.tcl flow/obb_top/ports.tcl flow/obb_top/clock.tcl flow/extract.tcl FORCE
	@scripts/stamp.sh $@ $(filter-out FORCE,$^)

$(TOP)/6_3_budget.odb $(TOP)/6_3_budget.def &: $(TOP)/6_3_budget.hash
	IN=$(TOP)/6_2_eco.odb IN_DEF=$(TOP)/6_2_eco.def SDC=$(TOP_SDC) SLICE_PORTS_SDC=constraints/obb_slice.ports.sdc $(TOP_BACK_VIEWS) OUT=$(TOP)/6_3_budget.odb DEF=$(TOP)/6_3_budget.def REPORTS=$(TOP)/reports $(TOP_STAGE) flow/obb_top/budget.tcl > $(TOP)/logs/6_3_budget.log 2>&1 || (tail -20 $(TOP)/logs/6_3_budget.log; exit 1)
	@grep -E '^budget:' $(TOP)/logs/6_3_budget.log

# the slice clock pins brought earlier on the routed layout: a buffer that every slice pin passes and
# one that every top register passes take their SLVT cells as a pair of equal gain
$(TOP)/6_4_trunk.hash: $(TOP)/6_3_budget.odb $(TOP)/6_3_budget.def $(TOP_BACK_LIBS) $(TOP_FLOW) flow/obb_top/trunk.tcl flow/obb_top/ports.tcl flow/obb_top/clock.tcl flow/extract.tcl FORCE
	@scripts/stamp.sh $@ $(filter-out FORCE,$^)

$(TOP)/6_4_trunk.odb $(TOP)/6_4_trunk.def &: $(TOP)/6_4_trunk.hash
	IN=$(TOP)/6_3_budget.odb IN_DEF=$(TOP)/6_3_budget.def SDC=$(TOP_SDC) $(TOP_BACK_VIEWS) OUT=$(TOP)/6_4_trunk.odb DEF=$(TOP)/6_4_trunk.def REPORTS=$(TOP)/reports $(TOP_STAGE) flow/obb_top/trunk.tcl > $(TOP)/logs/6_4_trunk.log 2>&1 || (tail -20 $(TOP)/logs/6_4_trunk.log; exit 1)
	@grep -E '^trunk:' $(TOP)/logs/6_4_trunk.log

$(TOP)/6_final.hash: $(TOP)/6_4_trunk.odb $(TOP_BACK_LIBS) $(TOP_FLOW) flow/obb_top/finish.tcl flow/obb_top/ports.tcl flow/obb_top/clock.tcl flow/extract.tcl FORCE
	@scripts/stamp.sh $@ $(filter-out FORCE,$^)

$(TOP)/6_final.odb $(TOP)/6_final.def $(TOP)/6_final.v &: $(TOP)/6_final.hash
	IN=$(TOP)/6_4_trunk.odb SDC=$(TOP_SDC) $(TOP_BACK_VIEWS) OUT=$(TOP)/6_final.odb DEF=$(TOP)/6_final.def NETLIST=$(TOP)/6_final.v REPORTS=$(TOP)/reports THREADS=$(FLOW_THREADS) $(TOP_STAGE) flow/obb_top/finish.tcl > $(TOP)/logs/6_final.log 2>&1 || (tail -20 $(TOP)/logs/6_final.log; exit 1)
	@grep -E '^(final:|clock:|worst slack|tns)' $(TOP)/logs/6_final.log

# kit cells and the routed slice from their GDS, the directory SRAMs as black boxes
$(TOP)/gds.hash: $(TOP)/6_final.def $(SLICE_GDS) $(SLICE_VIEWS)/obb_slice.lef flow/obb_top/gds.py FORCE
	@scripts/stamp.sh $@ $(filter-out FORCE,$^)

$(TOP)/6_final.gds: $(TOP)/gds.hash
	$(PYTHON_EXE) flow/obb_top/gds.py --def $(TOP)/6_final.def --tech $(TOP_LAYER_MAP) --platform $(FLOW_HOME)/platforms/asap7 \
	  --slice-lef $(SLICE_VIEWS)/obb_slice.lef --slice-gds $(SLICE_GDS) --out $@ > $(TOP)/logs/gds.log 2>&1 || (tail -20 $(TOP)/logs/gds.log; exit 1)
	@grep -E '^gds:' $(TOP)/logs/gds.log

$(TOP)/6_final_png.hash: $(TOP)/6_final.def $(SLICE_VIEWS)/obb_slice.lef flow/obb_top/picture.tcl FORCE
	@scripts/stamp.sh $@ $(filter-out FORCE,$^)

$(TOP)/6_final.png: $(TOP)/6_final_png.hash
	DEF=$(TOP)/6_final.def SLICE_LEF=$(SLICE_VIEWS)/obb_slice.lef IMAGE=$@ $(VIEWER) flow/obb_top/picture.tcl > $(TOP)/logs/picture_final.log 2>&1 || (tail -20 $(TOP)/logs/picture_final.log; exit 1)

# stage databases stay for the ECO and for later looks, though only the final ones are asked for
.SECONDARY: $(TOP)/5_cts.odb $(TOP)/5_cts.def $(TOP)/6_1_route.odb $(TOP)/6_1_route.def $(TOP)/6_2_eco.odb $(TOP)/6_2_eco.def \
  $(TOP)/6_3_budget.odb $(TOP)/6_3_budget.def $(TOP)/6_4_trunk.odb $(TOP)/6_4_trunk.def

.PHONY: top-cts top-route top-eco top-budget top-trunk top-finish top-gds
top-cts: $(TOP)/5_cts.def
top-route: $(TOP)/6_1_route.def
top-eco: $(TOP)/6_2_eco.def
top-budget: $(TOP)/6_3_budget.def
top-trunk: $(TOP)/6_4_trunk.def
top-finish: $(TOP)/6_final.def $(TOP)/6_final.png
top-gds: $(TOP)/6_final.gds
