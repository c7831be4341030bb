include = "signoff/obb_slice.limits.toml"
design = "designs/obb_slice.json"
patience = 3

[files]
synth = "build/obb_slice/synth/obb_slice.v"
def = "build/obb_slice/6_final.def"
gds = "build/obb_slice/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/obb_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/obb_slice.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

# the slice is tested where it stands in the top's testbench, which needs the directory SRAMs too
[[macro]]
name = "fakeram7_2048x39"
model = ["sim/fakeram7_2048x39.sv"]

# slice port budgets, one set for all four placements
[[timing.port]]
name = ["rst_n", "in_valid", "in_clear", "in_marker", "in_row", "in_data", "out_hold", "clear"]
input_ns = [0.0, 0.42]

[[timing.port]]
name = ["in_credit", "out_valid", "out_marker", "out_data", "clear_busy"]
output_ns = [0.0, 0.60]

[[timing.port]]
name = ["scan_in"]
modes = ["func"]
input_ns = [0.0, 0.42]

[[timing.port]]
name = ["scan_out"]
modes = ["func"]
output_ns = [0.0, 0.60]

[[timing.port]]
name = ["scan_in"]
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_out"]
modes = ["shift"]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by the layout flow after the first global placement"

# the slice alone at its own ports: ladder clear timing, one-cycle resets, records at their exact cycle
[[extra_bench]]
top = "obb_slice_tb"
files = ["tests/obb_slice_tb.sv"]
plusargs = ["+test=traffic", "+test=reset"]
