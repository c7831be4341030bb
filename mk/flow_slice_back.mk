# slice back end: clock tree, routing, ECO and the final layout

SLICE_LAYER_MAP := $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt

# the top's views of the slice come from the routed layout
SLICE_VIEW_SOURCE := $(SLICE)/6_final.odb

$(SLICE)/5_cts.hash: $(SLICE)/4_place.odb $(SLICE_FLOW) flow/obb_slice/cts.tcl FORCE
	@scripts/stamp.sh $@ $(filter-out FORCE,$^)

$(SLICE)/5_cts.odb $(SLICE)/5_cts.def &: $(SLICE)/5_cts.hash
	IN=$(SLICE)/4_place.odb SDC=$(SLICE_SDC) OUT=$(SLICE)/5_cts.odb DEF=$(SLICE)/5_cts.def REPORTS=$(SLICE)/reports $(SLICE_STAGE) flow/obb_slice/cts.tcl > $(SLICE)/logs/5_cts.log 2>&1 || (tail -20 $(SLICE)/logs/5_cts.log; exit 1)
	@grep -E '^(cts:|clock:|worst slack|tns)' $(SLICE)/logs/5_cts.log

$(SLICE)/6_1_route.hash: $(SLICE)/5_cts.odb $(SLICE_FLOW) flow/obb_slice/route.tcl FORCE
	@scripts/stamp.sh $@ $(filter-out FORCE,$^)

$(SLICE)/6_1_route.odb $(SLICE)/6_1_route.def &: $(SLICE)/6_1_route.hash
	IN=$(SLICE)/5_cts.odb SDC=$(SLICE_SDC) OUT=$(SLICE)/6_1_route.odb DEF=$(SLICE)/6_1_route.def REPORTS=$(SLICE)/reports THREADS=$(FLOW_THREADS) $(SLICE_STAGE) flow/obb_slice/route.tcl > $(SLICE)/logs/6_1_route.log 2>&1 || (tail -20 $(SLICE)/logs/6_1_route.log; exit 1)
	@grep -E '^(route:|worst slack|tns)' $(SLICE)/logs/6_1_route.log

# The ECO runs once a mode: the functional constraints first, then those of scan shift, whose
# smaller input budget on scan_in leaves hold to mend that the functional repair cannot see.
SLICE_SHIFT_SDC := constraints/obb_slice.shift.sdc

$(SLICE)/6_2_eco.hash: $(SLICE)/6_1_route.odb $(SLICE_SHIFT_SDC) $(SLICE_FLOW) flow/obb_slice/eco.tcl FORCE
	@scripts/stamp.sh $@ $(filter-out FORCE,$^)

$(SLICE)/6_2_eco.odb $(SLICE)/6_2_eco.def &: $(SLICE)/6_2_eco.hash
	IN=$(SLICE)/6_1_route.odb SDC=$(SLICE_SDC) OUT=$(SLICE)/6_2_eco_func.odb DEF=$(SLICE)/6_2_eco_func.def REPORTS=$(SLICE)/reports THREADS=$(FLOW_THREADS) $(SLICE_STAGE) flow/obb_slice/eco.tcl > $(SLICE)/logs/6_2_eco_func.log 2>&1 || (tail -20 $(SLICE)/logs/6_2_eco_func.log; exit 1)
	@grep -E '^(eco:|tns)' $(SLICE)/logs/6_2_eco_func.log
	IN=$(SLICE)/6_2_eco_func.odb SDC=$(SLICE_SHIFT_SDC) OUT=$(SLICE)/6_2_eco.odb DEF=$(SLICE)/6_2_eco.def REPORTS=$(SLICE)/reports THREADS=$(FLOW_THREADS) $(SLICE_STAGE) flow/obb_slice/eco.tcl > $(SLICE)/logs/6_2_eco_shift.log 2>&1 || (tail -20 $(SLICE)/logs/6_2_eco_shift.log; exit 1)
	@grep -E '^(eco:|tns)' $(SLICE)/logs/6_2_eco_shift.log

$(SLICE)/6_final.hash: $(SLICE)/6_2_eco.odb $(SLICE_FLOW) flow/obb_slice/finish.tcl FORCE
	@scripts/stamp.sh $@ $(filter-out FORCE,$^)

$(SLICE)/6_final.odb $(SLICE)/6_final.def $(SLICE)/6_final.v &: $(SLICE)/6_final.hash
	IN=$(SLICE)/6_2_eco.odb SDC=$(SLICE_SDC) OUT=$(SLICE)/6_final.odb DEF=$(SLICE)/6_final.def NETLIST=$(SLICE)/6_final.v REPORTS=$(SLICE)/reports THREADS=$(FLOW_THREADS) $(SLICE_STAGE) flow/obb_slice/finish.tcl > $(SLICE)/logs/6_final.log 2>&1 || (tail -20 $(SLICE)/logs/6_final.log; exit 1)
	@grep -E '^(final:|worst slack|tns)' $(SLICE)/logs/6_final.log

# cells from the kit's GDS, the macros as black boxes where the kit has none
$(SLICE)/gds.hash: $(SLICE)/6_final.def scripts/gds_merge.py FORCE
	@scripts/stamp.sh $@ $(filter-out FORCE,$^)

$(SLICE)/6_final.gds: $(SLICE)/gds.hash
	$(PYTHON_EXE) scripts/gds_merge.py --def $(SLICE)/6_final.def --tech $(SLICE_LAYER_MAP) --platform $(FLOW_HOME)/platforms/asap7 --out $@ > $(SLICE)/logs/gds.log 2>&1 || (tail -20 $(SLICE)/logs/gds.log; exit 1)
	@grep -E '^gds:' $(SLICE)/logs/gds.log

$(SLICE)/6_final_png.hash: $(SLICE)/6_final.def flow/picture.tcl FORCE
	@scripts/stamp.sh $@ $(filter-out FORCE,$^)

$(SLICE)/6_final.png: $(SLICE)/6_final_png.hash
	DEF=$(SLICE)/6_final.def MACROS=fakeram_256x128 IMAGE=$@ $(VIEWER) flow/picture.tcl > $(SLICE)/logs/picture_final.log 2>&1 || (tail -20 $(SLICE)/logs/picture_final.log; exit 1)

.PHONY: slice-cts slice-route slice-eco slice-finish slice-gds
slice-cts: $(SLICE)/5_cts.def
slice-route: $(SLICE)/6_1_route.def
slice-eco: $(SLICE)/6_2_eco.def
slice-finish: $(SLICE)/6_final.def $(SLICE)/6_final.png
slice-gds: $(SLICE)/6_final.gds
