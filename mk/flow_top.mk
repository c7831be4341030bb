# slice views for the top, from the slice's latest layout

SLICE_VIEWS := $(SLICE)/views
SLICE_VIEW_SOURCE ?= $(SLICE)/4_place.odb

$(SLICE_VIEWS)/views.hash: $(SLICE_VIEW_SOURCE) $(SLICE_SDC) constraints/obb_slice.ports.sdc flow/obb_slice/views.tcl FORCE
	@scripts/stamp.sh $@ $(filter-out FORCE,$^)

$(SLICE_VIEWS)/obb_slice.lef $(SLICE_VIEWS)/obb_slice_ss.lib &: $(SLICE_VIEWS)/views.hash
	@mkdir -p $(SLICE)/logs
	IN=$(SLICE_VIEW_SOURCE) SDC=$(SLICE_SDC) VIEWS=$(SLICE_VIEWS) CORNER=ss $(SLICE_STAGE) flow/obb_slice/views.tcl > $(SLICE)/logs/views_ss.log 2>&1 || (tail -20 $(SLICE)/logs/views_ss.log; exit 1)

$(SLICE_VIEWS)/obb_slice_%.lib: $(SLICE_VIEWS)/views.hash
	@mkdir -p $(SLICE)/logs
	IN=$(SLICE_VIEW_SOURCE) SDC=$(SLICE_SDC) VIEWS=$(SLICE_VIEWS) CORNER=$* $(SLICE_STAGE) flow/obb_slice/views.tcl > $(SLICE)/logs/views_$*.log 2>&1 || (tail -20 $(SLICE)/logs/views_$*.log; exit 1)

SLICE_VIEW_FILES := $(SLICE_VIEWS)/obb_slice.lef $(SLICE_VIEWS)/obb_slice_ss.lib $(SLICE_VIEWS)/obb_slice_tt.lib $(SLICE_VIEWS)/obb_slice_ff.lib

# top

TOP_SDC := constraints/obb_top.func.sdc
TOP_FLOW := flow/common.tcl flow/obb_top/settings.tcl
TOP_STAGE = $(LAYOUT_TOOL) -no_init -no_splash -threads $(FLOW_THREADS) -exit
TOP_VIEWS := SLICE_LEF=$(SLICE_VIEWS)/obb_slice.lef SLICE_LIB=$(SLICE_VIEWS)/obb_slice_ss.lib

$(TOP)/1_floorplan.hash: $(TOP)/synth/obb_top.v $(TOP_SDC) $(SLICE_VIEWS)/obb_slice.lef $(SLICE_VIEWS)/obb_slice_ss.lib $(TOP_FLOW) flow/obb_top/floorplan.tcl FORCE
	@scripts/stamp.sh $@ $(filter-out FORCE,$^)

$(TOP)/1_floorplan.odb $(TOP)/1_floorplan.def &: $(TOP)/1_floorplan.hash
	NETLIST=$(TOP)/synth/obb_top.v SDC=$(TOP_SDC) $(TOP_VIEWS) OUT=$(TOP)/1_floorplan.odb DEF=$(TOP)/1_floorplan.def $(TOP_STAGE) flow/obb_top/floorplan.tcl > $(TOP)/logs/1_floorplan.log 2>&1 || (tail -20 $(TOP)/logs/1_floorplan.log; exit 1)
	@grep -E '^(outline|slice|directory|lookup channel|region|pins):' $(TOP)/logs/1_floorplan.log

$(TOP)/2_pdn.hash: $(TOP)/1_floorplan.odb $(TOP_FLOW) flow/obb_top/pdn.tcl FORCE
	@scripts/stamp.sh $@ $(filter-out FORCE,$^)

$(TOP)/2_pdn.odb $(TOP)/2_pdn.def &: $(TOP)/2_pdn.hash
	IN=$(TOP)/1_floorplan.odb SDC=$(TOP_SDC) $(TOP_VIEWS) OUT=$(TOP)/2_pdn.odb DEF=$(TOP)/2_pdn.def $(TOP_STAGE) flow/obb_top/pdn.tcl > $(TOP)/logs/2_pdn.log 2>&1 || (tail -20 $(TOP)/logs/2_pdn.log; exit 1)

$(TOP)/3_scan.hash: $(TOP)/2_pdn.odb $(TOP_FLOW) flow/obb_top/scan_swap.tcl FORCE
	@scripts/stamp.sh $@ $(filter-out FORCE,$^)

$(TOP)/3_scan.odb $(TOP)/3_scan.def &: $(TOP)/3_scan.hash
	IN=$(TOP)/2_pdn.odb SDC=$(TOP_SDC) $(TOP_VIEWS) OUT=$(TOP)/3_scan.odb DEF=$(TOP)/3_scan.def $(TOP_STAGE) flow/obb_top/scan_swap.tcl > $(TOP)/logs/3_scan.log 2>&1 || (tail -20 $(TOP)/logs/3_scan.log; exit 1)
	@grep -E '^scan:' $(TOP)/logs/3_scan.log

$(TOP)/4_place.hash: $(TOP)/3_scan.odb $(SLICE_VIEW_FILES) $(TOP_FLOW) flow/obb_top/place.tcl flow/obb_top/scan_stitch.tcl FORCE
	@scripts/stamp.sh $@ $(filter-out FORCE,$^)

$(TOP)/4_place.odb $(TOP)/4_place.def &: $(TOP)/4_place.hash
	IN=$(TOP)/3_scan.odb SDC=$(TOP_SDC) $(TOP_VIEWS) OUT=$(TOP)/4_place.odb DEF=$(TOP)/4_place.def REPORTS=$(TOP)/reports $(TOP_STAGE) flow/obb_top/place.tcl > $(TOP)/logs/4_place.log 2>&1 || (tail -20 $(TOP)/logs/4_place.log; exit 1)
	@grep -E '^(scan:|worst slack|tns)' $(TOP)/logs/4_place.log

$(TOP)/4_place_png.hash: $(TOP)/4_place.def $(SLICE_VIEWS)/obb_slice.lef flow/obb_top/picture.tcl FORCE
	@scripts/stamp.sh $@ $(filter-out FORCE,$^)

$(TOP)/4_place.png: $(TOP)/4_place_png.hash
	DEF=$(TOP)/4_place.def SLICE_LEF=$(SLICE_VIEWS)/obb_slice.lef IMAGE=$@ $(VIEWER) flow/obb_top/picture.tcl > $(TOP)/logs/picture.log 2>&1 || (tail -20 $(TOP)/logs/picture.log; exit 1)

.PHONY: slice-views top-floorplan top-pdn top-scan top-place
slice-views: $(SLICE_VIEW_FILES)
top-floorplan: $(TOP)/1_floorplan.def
top-pdn: $(TOP)/2_pdn.def
top-scan: $(TOP)/3_scan.def
top-place: $(TOP)/4_place.def $(TOP)/4_place.png
