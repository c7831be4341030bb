# gate-level simulation of a netlist with the kit's cell models, without their timing
SIM_GATE = $(SIM_TOOL) sim -nospecify
