kind = "block"
kit = "asap7"
cells = 60000

[limits]
ir_drop_pct = 2.2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 0.8

[[timing.clock]]
name = ["axi_clk", "axi_clk_out"]
modes = ["func"]
period_ns = 1.6
uncertainty_ns = [0.008, 0.024]

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.8
uncertainty_ns = [0.008, 0.024]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.024]

[[timing.port]]
name = ["qin0_*", "qin1_*"]
modes = ["func"]
input_ns = [0.0, 0.32]
output_ns = [0.0, 0.36]

[[timing.port]]
name = ["tob0_*", "tob1_*"]
modes = ["func"]
output_ns = [0.0, 0.40]

[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 0.72]
output_ns = [0.0, 0.72]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[power]
macro_mw = { fakeram7_2048x39 = 4.0 }

[[goal]]
figure = "bench_quotes_per_cycle"
min = 2.0

[[goal]]
figure = "bench_tob_latency_cycles"
max = 14

[[goal]]
figure = "die_area_um2"
max = 319128
