# synthesis, layout, simulation and equivalence tools

SYNTH_TOOL := gatesyn
LAYOUT_TOOL := laypnr
SIM_TOOL := poppy
EQUIV_TOOL := eqcheck

SYNTH_SCRIPT := tools/synth.tcl

# synthesis: one netlist per level, see tools/synth.tcl for its arguments
SYNTH = $(SYNTH_TOOL) $(SYNTH_SCRIPT)

# layout: a stage script runs in a fresh session and exits
LAYOUT = $(LAYOUT_TOOL) -no_init -no_splash -exit

# four-state simulation: sources, --top and plusargs follow
SIM_FOUR_STATE = $(SIM_TOOL) sim

# every tool of the team's flow must be installed
.PHONY: tools-check
tools-check:
	@for tool in $(SYNTH_TOOL) $(LAYOUT_TOOL) $(SIM_TOOL) $(EQUIV_TOOL); do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done

# settings of the layout tool's own for the top's ECO, sourced by flow/obb_top/eco.tcl
export REPAIR_SETTINGS := tools/repair_settings.tcl
