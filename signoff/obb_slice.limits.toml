kind = "block"
kit = "asap7"
cells = 110000

[limits]
ir_drop_pct = 0.8

[routing]
top_layer = "M6"
top_supply_layer = "M6"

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

[power]
macro_mw = { fakeram_256x128 = 5.0 }

[[goal]]
figure = "die_area_um2"
max = 61838
