# hand-off views for chip integration, from the routed layouts of both levels

HANDOFF ?= $(BUILD)/handoff
HANDOFF_SLICE := $(HANDOFF)/obb_slice
HANDOFF_TOP := $(HANDOFF)/obb_top
HANDOFF_THREADS := 4
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift

.PHONY: handoff pin-order
.PRECIOUS: $(HANDOFF)/stamps/obb_slice.%.sdc.hash $(HANDOFF)/stamps/obb_top.%.sdc.hash

# each view and the files it comes from, for the manifest
HANDOFF_SOURCES := \
  obb_slice/obb_slice.gds=$(SLICE)/6_final.gds \
  obb_slice/obb_slice.lef=$(SLICE_VIEWS)/obb_slice.lef \
  $(foreach corner,$(HANDOFF_CORNERS),obb_slice/obb_slice_$(corner).lib=$(SLICE_VIEWS)/obb_slice_$(corner).lib) \
  obb_slice/obb_slice.v=$(SLICE)/6_final.v \
  $(foreach corner,$(HANDOFF_CORNERS),obb_slice/obb_slice_$(corner).spef=$(SLICE)/6_final.def) \
  $(foreach mode,$(HANDOFF_MODES),obb_slice/obb_slice.$(mode).sdc=constraints/obb_slice.$(mode).sdc \
    obb_slice/obb_slice.$(mode).sdc=constraints/obb_slice.ports.sdc obb_slice/obb_slice.$(mode).sdc=$(SLICE)/6_final.odb) \
  obb_top/obb_top.gds=$(TOP)/6_final.gds \
  obb_top/obb_top.gds=$(SLICE)/6_final.gds \
  obb_top/obb_top.v=$(TOP)/6_final.v \
  $(foreach corner,$(HANDOFF_CORNERS),obb_top/obb_top_$(corner).spef=$(TOP)/reports/6_final.spef) \
  $(foreach mode,$(HANDOFF_MODES),obb_top/obb_top.$(mode).sdc=constraints/obb_top.$(mode).sdc \
    obb_top/obb_top.$(mode).sdc=$(TOP)/6_final.odb) \
  pin_order.rst=$(TOP)/6_final.def \
  pin_order.rst=$(SLICE)/6_final.def

HANDOFF_FILES := $(addprefix $(HANDOFF)/,$(sort $(foreach pair,$(HANDOFF_SOURCES),$(firstword $(subst =, ,$(pair))))))

handoff: $(HANDOFF)/MANIFEST.txt $(HANDOFF)/README.txt

# slice

$(HANDOFF_SLICE)/obb_slice.gds: $(SLICE)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_SLICE)/obb_slice.lef: $(SLICE_VIEWS)/obb_slice.lef
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_SLICE)/obb_slice_%.lib: $(SLICE_VIEWS)/obb_slice_%.lib
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_SLICE)/obb_slice.v: $(SLICE)/6_final.v
	@mkdir -p $(@D)
	cp $< $@

# The kit has one set of extraction rules, so every corner takes the one extraction that the final
# stage writes from its own database. A SPEF older than that database belongs to another run.
define final_spef
	@test -f $(1)/reports/6_final.spef || { echo "handoff: missing $(1)/reports/6_final.spef"; exit 1; }
	@test ! $(1)/reports/6_final.spef -ot $(1)/6_final.odb || { echo "handoff: $(1)/reports/6_final.spef is older than $(1)/6_final.odb"; exit 1; }
	@mkdir -p $(@D)
	cp $(1)/reports/6_final.spef $@
endef

# The slice's final stage extracts without the kit's via resistance, so its DEF is extracted again
# with it, as the top's final stage and the flat timing extract.
HANDOFF_SLICE_SPEF := $(HANDOFF)/extract/obb_slice.spef
$(HANDOFF_SLICE_SPEF): $(SLICE)/6_final.def flow/extract.tcl
	@mkdir -p $(@D) $(HANDOFF)/logs
	DEF=$< SPEF=$@ MACRO_LEFS=$(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef \
	  $(EXTRACT) flow/extract.tcl > $(HANDOFF)/logs/obb_slice.extract.log 2>&1 || (tail -20 $(HANDOFF)/logs/obb_slice.extract.log; exit 1)

$(HANDOFF_SLICE)/obb_slice_%.spef: $(HANDOFF_SLICE_SPEF)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/stamps/obb_slice.%.sdc.hash: constraints/obb_slice.%.sdc constraints/obb_slice.ports.sdc $(SLICE)/6_final.odb $(HANDOFF_SLICE_SPEF) flow/handoff/constraints.tcl FORCE
	@scripts/stamp.sh $@ $(filter-out FORCE,$^)

$(HANDOFF_SLICE)/obb_slice.%.sdc: $(HANDOFF)/stamps/obb_slice.%.sdc.hash
	@mkdir -p $(@D) $(HANDOFF)/logs
	LEVEL=obb_slice IN=$(SLICE)/6_final.odb SPEF=$(HANDOFF_SLICE_SPEF) SDC=constraints/obb_slice.$*.sdc OUT=$@ \
	  $(LAYOUT) -threads $(HANDOFF_THREADS) flow/handoff/constraints.tcl > $(HANDOFF)/logs/obb_slice.$*.log 2>&1 || (tail -20 $(HANDOFF)/logs/obb_slice.$*.log; exit 1)
	@grep -E '^constraints:' $(HANDOFF)/logs/obb_slice.$*.log

# top, its GDS with the slice merged in all four places

$(HANDOFF_TOP)/obb_top.gds: $(TOP)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_TOP)/obb_top.v: $(TOP)/6_final.v
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_TOP)/obb_top_%.spef: $(TOP)/6_final.odb
	$(call final_spef,$(TOP))

$(HANDOFF)/stamps/obb_top.%.sdc.hash: constraints/obb_top.%.sdc $(TOP)/6_final.odb $(SLICE_VIEWS)/obb_slice.lef $(SLICE_VIEWS)/obb_slice_ss.lib flow/handoff/constraints.tcl FORCE
	@scripts/stamp.sh $@ $(filter-out FORCE,$^)

$(HANDOFF_TOP)/obb_top.%.sdc: $(HANDOFF)/stamps/obb_top.%.sdc.hash
	@mkdir -p $(@D) $(HANDOFF)/logs
	LEVEL=obb_top IN=$(TOP)/6_final.odb SPEF=$(TOP)/reports/6_final.spef SDC=constraints/obb_top.$*.sdc OUT=$@ \
	  SLICE_LEF=$(SLICE_VIEWS)/obb_slice.lef SLICE_LIB=$(SLICE_VIEWS)/obb_slice_ss.lib \
	  $(LAYOUT) -threads $(HANDOFF_THREADS) flow/handoff/constraints.tcl > $(HANDOFF)/logs/obb_top.$*.log 2>&1 || (tail -20 $(HANDOFF)/logs/obb_top.$*.log; exit 1)
	@grep -E '^constraints:' $(HANDOFF)/logs/obb_top.$*.log

# pin order of these layouts

$(HANDOFF)/stamps/pin_order.hash: $(TOP)/6_final.def $(SLICE)/6_final.def scripts/pin_order.py FORCE
	@scripts/stamp.sh $@ $(filter-out FORCE,$^)

$(HANDOFF)/pin_order.rst: $(HANDOFF)/stamps/pin_order.hash
	@mkdir -p $(@D)
	python3 scripts/pin_order.py --top-def $(TOP)/6_final.def --slice-def $(SLICE)/6_final.def --out $@

# every view with its checksum, its sources and their dates, and the commit of the checkout
$(HANDOFF)/MANIFEST.txt: $(HANDOFF_FILES)
	@{ echo "# generated by make handoff (mk/handoff.mk)"; \
	  echo "commit $$(git rev-parse HEAD)"; \
	  changed=$$(git status --porcelain -- constraints flow scripts mk tools rtl | awk '{print $$2}' | tr '\n' ' '); \
	  echo "uncommitted changes: $${changed:-none}"; \
	  echo "file sha256 source source_modified_utc"; \
	  for pair in $(HANDOFF_SOURCES); do \
	    file=$${pair%%=*}; source=$${pair#*=}; \
	    test -f $(HANDOFF)/$$file -a -f $$source || { echo "handoff: missing $$file or $$source" >&2; exit 1; }; \
	    echo "$$file $$(sha256sum < $(HANDOFF)/$$file | cut -d' ' -f1) $$source $$(date -u -r $$source '+%Y-%m-%dT%H:%M:%S')"; \
	  done; } > $@.part
	@mv $@.part $@
	@echo "handoff: $(words $(HANDOFF_FILES)) views in $(HANDOFF), listed in $@"

define HANDOFF_README
Oshun-OBB hand-off views

This folder was generated by make handoff (mk/handoff.mk) from the routed
layouts of both levels. MANIFEST.txt gives each file's sha256, the files it
was made from with their modification times, and the commit of the checkout.

obb_slice/  the hardened slice obb_slice: GDS, LEF abstract, Liberty at SS,
            TT and FF, netlist, SPEF per corner, constraints of the func
            and shift modes
obb_top/    the top obb_top: GDS with the slice GDS merged in its four
            placements, netlist, SPEF per corner, constraints of both modes
pin_order.rst  the pin order of both levels, read from these layouts

SPEF. The kit has one set of extraction rules, so each level has one
extraction of its final DEF, with the kit's via resistance: the top's is
written by its final layout stage, the slice's by this target. The files
for SS, TT and FF are that one extraction under each corner's name. The
slice's Liberty views were written from its final stage's extraction,
which leaves the via resistance out.

Constraints. Each mode file is given with the slice port budgets inlined.
Port delays count from the mean clock arrival at the registers. In place of
the sign-off command's procedure that finds that arrival, each file names
the register clock pin whose arrival is the mean in this layout at SS
(-reference_pin), so the files hold only for the layouts listed in
MANIFEST.txt. axi_clk_out is forwarded on its port, so the AXI ports count
from that clock itself.

The placements, clocks, resets, scan chains, budgets and keep-outs that the
integration must keep are given in Oshun-OBB integration, the project's
integration notes.
endef

$(HANDOFF)/README.txt: export README_TEXT = $(HANDOFF_README)
$(HANDOFF)/README.txt: mk/handoff.mk
	@mkdir -p $(@D)
	printenv README_TEXT > $@

# The document is read from the layouts that are there, so it can be refreshed without starting a
# layout stage. Both DEF files must exist.
PIN_ORDER_TOP_DEF ?= $(TOP)/6_final.def
PIN_ORDER_SLICE_DEF ?= $(SLICE)/6_final.def
# the run and commit that made them, named in the document when given
PIN_ORDER_SOURCE ?=

pin-order:
	python3 scripts/pin_order.py --top-def $(PIN_ORDER_TOP_DEF) --slice-def $(PIN_ORDER_SLICE_DEF) --out doc/pin_order.rst \
	  $(if $(PIN_ORDER_SOURCE),--source "$(PIN_ORDER_SOURCE)")
