include = "signoff/obb_top.limits.toml"
design = "designs/obb_top.json"
patience = 4

[files]
synth = "build/obb_top/synth/obb_top.v"
def = "build/obb_top/6_final.def"
gds = "build/obb_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/obb_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/obb_top.shift.sdc"]

[[macro]]
name = "obb_slice"
lef = "build/obb_slice/views/obb_slice.lef"
gds = "build/obb_slice/6_final.gds"
lib = { slow = "build/obb_slice/views/obb_slice_ss.lib", typical = "build/obb_slice/views/obb_slice_tt.lib", fast = "build/obb_slice/views/obb_slice_ff.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_2048x39"
model = ["sim/fakeram7_2048x39.sv"]

# scan ports carry no functional data; the shift mode times them at the locked 2 ns
[[timing.port]]
name = ["scan_in"]
modes = ["func"]
input_ns = [0.0, 0.32]

[[timing.port]]
name = ["scan_out"]
modes = ["func"]
output_ns = [0.0, 0.40]

# the design's bench already has the twelve runs that the sign-off command takes, so this run of the same
# bench counts for the mutant and coverage checks but not at a release
[[extra_bench]]
top = "obb_tb"
files = ["model/obb_model_pkg.sv", "tb/obb_tb.sv"]
plusargs = ["+test=reset_test_mode"]
timescale = "1ns/1ps"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by the layout flow after the first global placement"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_ingress.*", "u_counters.*", "u_directory_control.*"]
modes = ["func"]
reason = "qin*_ready falls with the asynchronously asserted core reset, so that no quote is accepted at the edge that resets the logic behind it; the ingress, the counters and the directory control sample that ready, and whatever the assertion edge leaves in them is cleared by their synchronous reset within two cycles of the same reset"

[[crossing]]
scheme = "static"
from = ["scan_in"]
modes = ["func"]
reason = "scan_in carries data only in the shift mode; in the functional mode scan_en is low and every scan input is deselected"

[[crossing]]
scheme = "reset"
from = ["rst_n", "aresetn"]
modes = ["func"]
reason = "both resets assert asynchronously and are released through the reset synchronizers"

[[crossing]]
scheme = "other"
from = ["rst_n", "aresetn"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so scan controls the resets directly"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "the registers are 32-bit words, so the slave ignores address bits [1:0] as the interface states"
