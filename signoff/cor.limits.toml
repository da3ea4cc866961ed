kind = "block"
kit = "asap7"
cells = 110000

[limits]
size_ratio = 1.0
ir_drop_pct = 2.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeram_256x128 = 2.5
fakeregfile_128x64 = 1.0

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

# Outline: 217.08 x 147.96 um at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 32120
