kind = "block"
kit = "ihp-sg13g2"
cells = 62000

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 8.68
uncertainty_ns = [0.05, 0.261]

[[timing.clock]]
name = ["disp_clk"]
modes = ["func"]
period_ns = 17.36
uncertainty_ns = [0.05, 0.521]

[[timing.clock]]
name = ["vlink_clk", "slink_clk"]
modes = ["func"]
period_ns = 18.82
uncertainty_ns = [0.05, 0.565]

[[timing.clock]]
name = ["disp_clk"]
modes = ["shift"]
period_ns = 80.0
uncertainty_ns = [0.05, 2.4]
optional = true

[[timing.clock]]
name = ["core_clk", "vlink_clk", "slink_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.port]]
name = ["vlink_data*", "slink_data*"]
modes = ["func"]
input_ns = [1.0, 8.5]
against = "pin"

[[timing.port]]
name = ["disp_video*", "disp_hsync", "disp_vsync", "disp_de"]
modes = ["func"]
output_ns = [-1.5, 7.8]
against = "pin"

[[timing.port]]
name = ["disp_*"]
load_ff = 10000

[[goal]]
figure = "bench_cycles_per_pixel"
max = 2.0

# Square die at 53% starting utilization: 2,840 um a side
[[goal]]
figure = "die_area_um2"
max = 8065600.0
