.DELETE_ON_ERROR:

FLOW_THREADS := 8
RTL_FILES := $(sort $(wildcard rtl/*.sv))
VIEWER := QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit

# The top's ECO and final timing read the parasitics that OpenROAD extracts from the written DEF,
# the extraction that the sign-off makes.
export EXTRACT := openroad -no_init -no_splash -exit

# slice

SLICE := $(BUILD)/obb_slice
SLICE_SDC := constraints/obb_slice.func.sdc
SLICE_FLOW := flow/common.tcl flow/obb_slice/settings.tcl
SLICE_STAGE = $(LAYOUT) -threads $(FLOW_THREADS)

$(SLICE)/synth.hash: $(RTL_FILES) tools/synth.tcl constraints/obb_slice.func.sdc constraints/obb_slice.ports.sdc FORCE
	@scripts/stamp.sh $@ $(filter-out FORCE,$^)

$(SLICE)/synth/obb_slice.v: $(SLICE)/synth.hash
	@mkdir -p $(SLICE)/synth $(SLICE)/logs
	$(SYNTH) obb_slice $(SLICE)/synth $(FLOW_THREADS) > $(SLICE)/logs/synth.log 2>&1 || (tail -20 $(SLICE)/logs/synth.log; exit 1)
	@grep -E '^(cells|registers|area|slvt)' $(SLICE)/logs/synth.log

$(SLICE)/1_floorplan.hash: $(SLICE)/synth/obb_slice.v $(SLICE_SDC) constraints/obb_slice.ports.sdc $(SLICE_FLOW) flow/obb_slice/floorplan.tcl FORCE
	@scripts/stamp.sh $@ $(filter-out FORCE,$^)

$(SLICE)/1_floorplan.odb: $(SLICE)/1_floorplan.hash
	NETLIST=$(SLICE)/synth/obb_slice.v SDC=$(SLICE_SDC) OUT=$@ $(SLICE_STAGE) flow/obb_slice/floorplan.tcl > $(SLICE)/logs/1_floorplan.log 2>&1 || (tail -20 $(SLICE)/logs/1_floorplan.log; exit 1)
	@grep -E '^(area|outline|macros):' $(SLICE)/logs/1_floorplan.log

$(SLICE)/2_pdn.hash: $(SLICE)/1_floorplan.odb $(SLICE_FLOW) flow/obb_slice/pdn.tcl FORCE
	@scripts/stamp.sh $@ $(filter-out FORCE,$^)

$(SLICE)/2_pdn.odb: $(SLICE)/2_pdn.hash
	IN=$(SLICE)/1_floorplan.odb SDC=$(SLICE_SDC) OUT=$@ $(SLICE_STAGE) flow/obb_slice/pdn.tcl > $(SLICE)/logs/2_pdn.log 2>&1 || (tail -20 $(SLICE)/logs/2_pdn.log; exit 1)

$(SLICE)/3_scan.hash: $(SLICE)/2_pdn.odb $(SLICE_FLOW) flow/obb_slice/scan_swap.tcl FORCE
	@scripts/stamp.sh $@ $(filter-out FORCE,$^)

$(SLICE)/3_scan.odb: $(SLICE)/3_scan.hash
	IN=$(SLICE)/2_pdn.odb SDC=$(SLICE_SDC) OUT=$@ $(SLICE_STAGE) flow/obb_slice/scan_swap.tcl > $(SLICE)/logs/3_scan.log 2>&1 || (tail -20 $(SLICE)/logs/3_scan.log; exit 1)
	@grep -E '^scan:' $(SLICE)/logs/3_scan.log

$(SLICE)/4_place.hash: $(SLICE)/3_scan.odb $(SLICE_FLOW) flow/obb_slice/place.tcl flow/obb_slice/scan_stitch.tcl FORCE
	@scripts/stamp.sh $@ $(filter-out FORCE,$^)

$(SLICE)/4_place.odb $(SLICE)/4_place.def &: $(SLICE)/4_place.hash
	IN=$(SLICE)/3_scan.odb SDC=$(SLICE_SDC) OUT=$(SLICE)/4_place.odb DEF=$(SLICE)/4_place.def REPORTS=$(SLICE)/reports $(SLICE_STAGE) flow/obb_slice/place.tcl > $(SLICE)/logs/4_place.log 2>&1 || (tail -20 $(SLICE)/logs/4_place.log; exit 1)
	@grep -E '^(scan:|worst slack|tns)' $(SLICE)/logs/4_place.log

$(SLICE)/4_place_png.hash: $(SLICE)/4_place.def flow/picture.tcl FORCE
	@scripts/stamp.sh $@ $(filter-out FORCE,$^)

$(SLICE)/4_place.png: $(SLICE)/4_place_png.hash
	DEF=$(SLICE)/4_place.def MACROS=fakeram_256x128 IMAGE=$@ $(VIEWER) flow/picture.tcl > $(SLICE)/logs/picture.log 2>&1 || (tail -20 $(SLICE)/logs/picture.log; exit 1)

.PHONY: slice-synth slice-floorplan slice-pdn slice-scan slice-place slice-check top-synth FORCE
slice-synth: $(SLICE)/synth/obb_slice.v
slice-floorplan: $(SLICE)/1_floorplan.odb
slice-pdn: $(SLICE)/2_pdn.odb
slice-scan: $(SLICE)/3_scan.odb
slice-place: $(SLICE)/4_place.def $(SLICE)/4_place.png

# floorplan and scan targets of the placed slice
slice-check: $(SLICE)/4_place.def
	DEF=$< SETTINGS=flow/obb_slice/settings.tcl $(VIEWER) scripts/check_floorplan.tcl

# top

TOP := $(BUILD)/obb_top

$(TOP)/synth.hash: $(RTL_FILES) tools/synth.tcl constraints/obb_top.func.sdc FORCE
	@scripts/stamp.sh $@ $(filter-out FORCE,$^)

$(TOP)/synth/obb_top.v: $(TOP)/synth.hash
	@mkdir -p $(TOP)/synth $(TOP)/logs
	$(SYNTH) obb_top $(TOP)/synth $(FLOW_THREADS) > $(TOP)/logs/synth.log 2>&1 || (tail -20 $(TOP)/logs/synth.log; exit 1)
	@grep -E '^(cells|registers|area|slvt)' $(TOP)/logs/synth.log

top-synth: $(TOP)/synth/obb_top.v
