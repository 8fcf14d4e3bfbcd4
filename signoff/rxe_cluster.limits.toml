kind = "block"
kit = "asap7"
cells = 26000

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
name = ["ctl_clk"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.005, 0.040]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.005, 0.040]

[[timing.port]]
name = ["in_tready"]
modes = ["func"]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_ns = [0.0, 0.440]

[[timing.port]]
name = ["match_ready"]
modes = ["func"]
input_ns = [0.0, 0.500]

[[timing.port]]
name = ["match_*"]
modes = ["func"]
output_ns = [0.0, 0.625]

[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.0, 1.125]
output_ns = [0.0, 1.125]

[[timing.port]]
name = ["ctl_phase"]
modes = ["func"]
output_ns = [0.0, 0.625]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[power]
corner = "SS"

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[[goal]]
figure = "bench_scan_gbps"
min = 25.6

[[goal]]
figure = "die_area_um2"
max = 94690
