kind = "block"
kit = "asap7"
cells = 36000

[limits]
size_ratio = 1.0
ir_drop_pct = 2.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeram_256x64 = 1.5

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.709
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

# Outline: 143.208 x 117.72 um at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 16859
