# equivalence of a level's last netlist with its RTL, in eqcheck

EQUIV_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_CELL_LIBS := $(foreach vt,LVT RVT SLVT,\
  $(EQUIV_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(EQUIV_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(EQUIV_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(EQUIV_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(EQUIV_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
EQUIV_THREADS ?= 8
EQUIV_BUDGET ?= 900

comma := ,
empty :=
space := $(empty) $(empty)

# reference: level, macro libraries, more options, output
EQUIV_REFERENCE = $(SYNTH_TOOL) ref --top $(1) $(addprefix --lib ,$(EQUIV_CELL_LIBS) $(2)) --remove-port scan_out $(3) \
  --findings $(4).findings -o $(4) $(sort $(wildcard rtl/*.sv))

# The flow's synthesis again, for its inner stages: folder, level
EQUIV_HINTS = $(SYNTH_TOOL) tools/equiv_stages.tcl $(2) $(1)/synth $(EQUIV_THREADS) $(1)/in/stages

# job: folder, level, macro libraries, clocks, held inputs and resets (name:value), reset cycles,
# more keys (key:value)
EQUIV_JOB = sed -e "s|@TOP@|$(2)|" \
  -e "s|@LIBS@|$(subst $(space),$(comma) ,$(foreach lib,$(EQUIV_CELL_LIBS) $(3),'$(lib)'))|" \
  -e "s|@CLOCKS@|$(subst $(space),$(comma) ,$(strip $(4)))|" \
  -e "s|@CONSTANTS@|$(subst :,: ,$(subst $(space),$(comma) ,$(strip $(5))))|" \
  -e "s|@RESET@|$(subst :,: ,$(subst $(space),$(comma) ,$(strip $(6))))|" -e "s|@RESET_CYCLES@|$(7)|" \
  -e "s|@HINTS@|hints: ['in/stages']|" \
  -e "s|@THREADS@|$(EQUIV_THREADS)|" -e "s|@BUDGET@|$(EQUIV_BUDGET)|" \
  tools/equiv_job.yaml > $(1)/job.yaml $(foreach key,$(8),&& echo '$(subst :,: ,$(key))' >> $(1)/job.yaml)

# The checker refuses a path through a symbolic link and inputs in its working folder, so it runs
# in the build folder's real path with its inputs in in/. Only exit 0 is a proof.
EQUIV_RUN = cd $(1) && $(EQUIV_TOOL) --config job.yaml > run.log 2>&1; status=$$?; \
  grep -h 'Verdict' run.log | tail -1; \
  if [ $$status -ne 0 ]; then \
    grep -h -E 'Found difference for|diagnosis: suspect' run.log | head -6; echo "equivalence $(2): exit $$status"; exit 1; \
  fi
