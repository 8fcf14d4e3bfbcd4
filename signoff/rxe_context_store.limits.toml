kind = "block"
kit = "asap7"
cells = 38000

[limits]
ir_drop_pct = 1.5

[timing]
max_slew_ns = 0.100

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.005, 0.040]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.005, 0.040]

[power]
corner = "SS"
macro_mw = { fakeram_256x64 = 2.0 }

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[goal]]
figure = "die_area_um2"
max = 16173
