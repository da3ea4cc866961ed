include = "signoff/cor.limits.toml"
design = "designs/cor.json"

[files]
synth = "build/cor/synth.v"
def = "build/cor/final.def"
gds = "build/cor/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/cor_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cor_shift.sdc"]

# PORT BUDGETS
# The top's share of the period at each interface, from the top's measured paths with a margin
# (*Raja-DAS plan*, Partition ports). Named entries come first, since the first that matches binds.
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_pct = [0.0, 50.0]

[[timing.port]]
name = ["nbr_w_*"]
modes = ["func"]
input_pct = [0.0, 62.5]

[[timing.port]]
name = ["nbr_e_*"]
modes = ["func"]
input_pct = [0.0, 46.0]

[[timing.port]]
name = ["edge_w_*"]
modes = ["func"]
output_pct = [-7.0, 48.0]

[[timing.port]]
name = ["edge_e_*"]
modes = ["func"]
output_pct = [0.0, 46.0]

[[timing.port]]
name = ["out_*"]
modes = ["func"]
output_pct = [-2.0, 57.0]

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_pct = [0.0, 63.0]
output_pct = [0.0, 59.0]

[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_pct = [0.0, 44.0]

# Scan data, scan controls and the static ties outer_w and outer_e
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_pct = [0.0, 60.0]
output_pct = [0.0, 61.0]

[[timing.port]]
name = ["edge_w_*"]
modes = ["shift"]
output_pct = [-0.5, 45.0]

[[timing.port]]
name = ["out_*"]
modes = ["shift"]
output_pct = [-0.2, 45.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

# POWER
# The top's M7 straps cross the partition's M6 pins at these points alone, so the supply is fed
# only there: VDD at x = 9.252 + 28.368k (k = 0 to 7) and VSS at x = 23.436 + 28.368k (k = 0 to 6),
# on the centre line of each of the 27 M6 straps of the net. The list is written by
# scripts/power_sources.py from the top's and the partition's final DEF, and is the same for
# every COR instance.
[power]
sources.VDD = [
  ["M6", 9.252, 3.313], ["M6", 9.252, 8.713], ["M6", 9.252, 14.113], ["M6", 9.252, 19.513], ["M6", 9.252, 24.913], ["M6", 9.252, 30.313], ["M6", 9.252, 35.713], ["M6", 9.252, 41.113], ["M6", 9.252, 46.513], ["M6", 9.252, 51.913], ["M6", 9.252, 57.313], ["M6", 9.252, 62.713], ["M6", 9.252, 68.113], ["M6", 9.252, 73.513], ["M6", 9.252, 78.913], ["M6", 9.252, 84.313], ["M6", 9.252, 89.713], ["M6", 9.252, 95.113], ["M6", 9.252, 100.513], ["M6", 9.252, 105.913], ["M6", 9.252, 111.313], ["M6", 9.252, 116.713], ["M6", 9.252, 122.113], ["M6", 9.252, 127.513], ["M6", 9.252, 132.913], ["M6", 9.252, 138.313], ["M6", 9.252, 143.713],
  ["M6", 37.620, 3.313], ["M6", 37.620, 8.713], ["M6", 37.620, 14.113], ["M6", 37.620, 19.513], ["M6", 37.620, 24.913], ["M6", 37.620, 30.313], ["M6", 37.620, 35.713], ["M6", 37.620, 41.113], ["M6", 37.620, 46.513], ["M6", 37.620, 51.913], ["M6", 37.620, 57.313], ["M6", 37.620, 62.713], ["M6", 37.620, 68.113], ["M6", 37.620, 73.513], ["M6", 37.620, 78.913], ["M6", 37.620, 84.313], ["M6", 37.620, 89.713], ["M6", 37.620, 95.113], ["M6", 37.620, 100.513], ["M6", 37.620, 105.913], ["M6", 37.620, 111.313], ["M6", 37.620, 116.713], ["M6", 37.620, 122.113], ["M6", 37.620, 127.513], ["M6", 37.620, 132.913], ["M6", 37.620, 138.313], ["M6", 37.620, 143.713],
  ["M6", 65.988, 3.313], ["M6", 65.988, 8.713], ["M6", 65.988, 14.113], ["M6", 65.988, 19.513], ["M6", 65.988, 24.913], ["M6", 65.988, 30.313], ["M6", 65.988, 35.713], ["M6", 65.988, 41.113], ["M6", 65.988, 46.513], ["M6", 65.988, 51.913], ["M6", 65.988, 57.313], ["M6", 65.988, 62.713], ["M6", 65.988, 68.113], ["M6", 65.988, 73.513], ["M6", 65.988, 78.913], ["M6", 65.988, 84.313], ["M6", 65.988, 89.713], ["M6", 65.988, 95.113], ["M6", 65.988, 100.513], ["M6", 65.988, 105.913], ["M6", 65.988, 111.313], ["M6", 65.988, 116.713], ["M6", 65.988, 122.113], ["M6", 65.988, 127.513], ["M6", 65.988, 132.913], ["M6", 65.988, 138.313], ["M6", 65.988, 143.713],
  ["M6", 94.356, 3.313], ["M6", 94.356, 8.713], ["M6", 94.356, 14.113], ["M6", 94.356, 19.513], ["M6", 94.356, 24.913], ["M6", 94.356, 30.313], ["M6", 94.356, 35.713], ["M6", 94.356, 41.113], ["M6", 94.356, 46.513], ["M6", 94.356, 51.913], ["M6", 94.356, 57.313], ["M6", 94.356, 62.713], ["M6", 94.356, 68.113], ["M6", 94.356, 73.513], ["M6", 94.356, 78.913], ["M6", 94.356, 84.313], ["M6", 94.356, 89.713], ["M6", 94.356, 95.113], ["M6", 94.356, 100.513], ["M6", 94.356, 105.913], ["M6", 94.356, 111.313], ["M6", 94.356, 116.713], ["M6", 94.356, 122.113], ["M6", 94.356, 127.513], ["M6", 94.356, 132.913], ["M6", 94.356, 138.313], ["M6", 94.356, 143.713],
  ["M6", 122.724, 3.313], ["M6", 122.724, 8.713], ["M6", 122.724, 14.113], ["M6", 122.724, 19.513], ["M6", 122.724, 24.913], ["M6", 122.724, 30.313], ["M6", 122.724, 35.713], ["M6", 122.724, 41.113], ["M6", 122.724, 46.513], ["M6", 122.724, 51.913], ["M6", 122.724, 57.313], ["M6", 122.724, 62.713], ["M6", 122.724, 68.113], ["M6", 122.724, 73.513], ["M6", 122.724, 78.913], ["M6", 122.724, 84.313], ["M6", 122.724, 89.713], ["M6", 122.724, 95.113], ["M6", 122.724, 100.513], ["M6", 122.724, 105.913], ["M6", 122.724, 111.313], ["M6", 122.724, 116.713], ["M6", 122.724, 122.113], ["M6", 122.724, 127.513], ["M6", 122.724, 132.913], ["M6", 122.724, 138.313], ["M6", 122.724, 143.713],
  ["M6", 151.092, 3.313], ["M6", 151.092, 8.713], ["M6", 151.092, 14.113], ["M6", 151.092, 19.513], ["M6", 151.092, 24.913], ["M6", 151.092, 30.313], ["M6", 151.092, 35.713], ["M6", 151.092, 41.113], ["M6", 151.092, 46.513], ["M6", 151.092, 51.913], ["M6", 151.092, 57.313], ["M6", 151.092, 62.713], ["M6", 151.092, 68.113], ["M6", 151.092, 73.513], ["M6", 151.092, 78.913], ["M6", 151.092, 84.313], ["M6", 151.092, 89.713], ["M6", 151.092, 95.113], ["M6", 151.092, 100.513], ["M6", 151.092, 105.913], ["M6", 151.092, 111.313], ["M6", 151.092, 116.713], ["M6", 151.092, 122.113], ["M6", 151.092, 127.513], ["M6", 151.092, 132.913], ["M6", 151.092, 138.313], ["M6", 151.092, 143.713],
  ["M6", 179.460, 3.313], ["M6", 179.460, 8.713], ["M6", 179.460, 14.113], ["M6", 179.460, 19.513], ["M6", 179.460, 24.913], ["M6", 179.460, 30.313], ["M6", 179.460, 35.713], ["M6", 179.460, 41.113], ["M6", 179.460, 46.513], ["M6", 179.460, 51.913], ["M6", 179.460, 57.313], ["M6", 179.460, 62.713], ["M6", 179.460, 68.113], ["M6", 179.460, 73.513], ["M6", 179.460, 78.913], ["M6", 179.460, 84.313], ["M6", 179.460, 89.713], ["M6", 179.460, 95.113], ["M6", 179.460, 100.513], ["M6", 179.460, 105.913], ["M6", 179.460, 111.313], ["M6", 179.460, 116.713], ["M6", 179.460, 122.113], ["M6", 179.460, 127.513], ["M6", 179.460, 132.913], ["M6", 179.460, 138.313], ["M6", 179.460, 143.713],
  ["M6", 207.828, 3.313], ["M6", 207.828, 8.713], ["M6", 207.828, 14.113], ["M6", 207.828, 19.513], ["M6", 207.828, 24.913], ["M6", 207.828, 30.313], ["M6", 207.828, 35.713], ["M6", 207.828, 41.113], ["M6", 207.828, 46.513], ["M6", 207.828, 51.913], ["M6", 207.828, 57.313], ["M6", 207.828, 62.713], ["M6", 207.828, 68.113], ["M6", 207.828, 73.513], ["M6", 207.828, 78.913], ["M6", 207.828, 84.313], ["M6", 207.828, 89.713], ["M6", 207.828, 95.113], ["M6", 207.828, 100.513], ["M6", 207.828, 105.913], ["M6", 207.828, 111.313], ["M6", 207.828, 116.713], ["M6", 207.828, 122.113], ["M6", 207.828, 127.513], ["M6", 207.828, 132.913], ["M6", 207.828, 138.313], ["M6", 207.828, 143.713],
]
sources.VSS = [
  ["M6", 23.436, 2.673], ["M6", 23.436, 8.073], ["M6", 23.436, 13.473], ["M6", 23.436, 18.873], ["M6", 23.436, 24.273], ["M6", 23.436, 29.673], ["M6", 23.436, 35.073], ["M6", 23.436, 40.473], ["M6", 23.436, 45.873], ["M6", 23.436, 51.273], ["M6", 23.436, 56.673], ["M6", 23.436, 62.073], ["M6", 23.436, 67.473], ["M6", 23.436, 72.873], ["M6", 23.436, 78.273], ["M6", 23.436, 83.673], ["M6", 23.436, 89.073], ["M6", 23.436, 94.473], ["M6", 23.436, 99.873], ["M6", 23.436, 105.273], ["M6", 23.436, 110.673], ["M6", 23.436, 116.073], ["M6", 23.436, 121.473], ["M6", 23.436, 126.873], ["M6", 23.436, 132.273], ["M6", 23.436, 137.673], ["M6", 23.436, 143.073],
  ["M6", 51.804, 2.673], ["M6", 51.804, 8.073], ["M6", 51.804, 13.473], ["M6", 51.804, 18.873], ["M6", 51.804, 24.273], ["M6", 51.804, 29.673], ["M6", 51.804, 35.073], ["M6", 51.804, 40.473], ["M6", 51.804, 45.873], ["M6", 51.804, 51.273], ["M6", 51.804, 56.673], ["M6", 51.804, 62.073], ["M6", 51.804, 67.473], ["M6", 51.804, 72.873], ["M6", 51.804, 78.273], ["M6", 51.804, 83.673], ["M6", 51.804, 89.073], ["M6", 51.804, 94.473], ["M6", 51.804, 99.873], ["M6", 51.804, 105.273], ["M6", 51.804, 110.673], ["M6", 51.804, 116.073], ["M6", 51.804, 121.473], ["M6", 51.804, 126.873], ["M6", 51.804, 132.273], ["M6", 51.804, 137.673], ["M6", 51.804, 143.073],
  ["M6", 80.172, 2.673], ["M6", 80.172, 8.073], ["M6", 80.172, 13.473], ["M6", 80.172, 18.873], ["M6", 80.172, 24.273], ["M6", 80.172, 29.673], ["M6", 80.172, 35.073], ["M6", 80.172, 40.473], ["M6", 80.172, 45.873], ["M6", 80.172, 51.273], ["M6", 80.172, 56.673], ["M6", 80.172, 62.073], ["M6", 80.172, 67.473], ["M6", 80.172, 72.873], ["M6", 80.172, 78.273], ["M6", 80.172, 83.673], ["M6", 80.172, 89.073], ["M6", 80.172, 94.473], ["M6", 80.172, 99.873], ["M6", 80.172, 105.273], ["M6", 80.172, 110.673], ["M6", 80.172, 116.073], ["M6", 80.172, 121.473], ["M6", 80.172, 126.873], ["M6", 80.172, 132.273], ["M6", 80.172, 137.673], ["M6", 80.172, 143.073],
  ["M6", 108.540, 2.673], ["M6", 108.540, 8.073], ["M6", 108.540, 13.473], ["M6", 108.540, 18.873], ["M6", 108.540, 24.273], ["M6", 108.540, 29.673], ["M6", 108.540, 35.073], ["M6", 108.540, 40.473], ["M6", 108.540, 45.873], ["M6", 108.540, 51.273], ["M6", 108.540, 56.673], ["M6", 108.540, 62.073], ["M6", 108.540, 67.473], ["M6", 108.540, 72.873], ["M6", 108.540, 78.273], ["M6", 108.540, 83.673], ["M6", 108.540, 89.073], ["M6", 108.540, 94.473], ["M6", 108.540, 99.873], ["M6", 108.540, 105.273], ["M6", 108.540, 110.673], ["M6", 108.540, 116.073], ["M6", 108.540, 121.473], ["M6", 108.540, 126.873], ["M6", 108.540, 132.273], ["M6", 108.540, 137.673], ["M6", 108.540, 143.073],
  ["M6", 136.908, 2.673], ["M6", 136.908, 8.073], ["M6", 136.908, 13.473], ["M6", 136.908, 18.873], ["M6", 136.908, 24.273], ["M6", 136.908, 29.673], ["M6", 136.908, 35.073], ["M6", 136.908, 40.473], ["M6", 136.908, 45.873], ["M6", 136.908, 51.273], ["M6", 136.908, 56.673], ["M6", 136.908, 62.073], ["M6", 136.908, 67.473], ["M6", 136.908, 72.873], ["M6", 136.908, 78.273], ["M6", 136.908, 83.673], ["M6", 136.908, 89.073], ["M6", 136.908, 94.473], ["M6", 136.908, 99.873], ["M6", 136.908, 105.273], ["M6", 136.908, 110.673], ["M6", 136.908, 116.073], ["M6", 136.908, 121.473], ["M6", 136.908, 126.873], ["M6", 136.908, 132.273], ["M6", 136.908, 137.673], ["M6", 136.908, 143.073],
  ["M6", 165.276, 2.673], ["M6", 165.276, 8.073], ["M6", 165.276, 13.473], ["M6", 165.276, 18.873], ["M6", 165.276, 24.273], ["M6", 165.276, 29.673], ["M6", 165.276, 35.073], ["M6", 165.276, 40.473], ["M6", 165.276, 45.873], ["M6", 165.276, 51.273], ["M6", 165.276, 56.673], ["M6", 165.276, 62.073], ["M6", 165.276, 67.473], ["M6", 165.276, 72.873], ["M6", 165.276, 78.273], ["M6", 165.276, 83.673], ["M6", 165.276, 89.073], ["M6", 165.276, 94.473], ["M6", 165.276, 99.873], ["M6", 165.276, 105.273], ["M6", 165.276, 110.673], ["M6", 165.276, 116.073], ["M6", 165.276, 121.473], ["M6", 165.276, 126.873], ["M6", 165.276, 132.273], ["M6", 165.276, 137.673], ["M6", 165.276, 143.073],
  ["M6", 193.644, 2.673], ["M6", 193.644, 8.073], ["M6", 193.644, 13.473], ["M6", 193.644, 18.873], ["M6", 193.644, 24.273], ["M6", 193.644, 29.673], ["M6", 193.644, 35.073], ["M6", 193.644, 40.473], ["M6", 193.644, 45.873], ["M6", 193.644, 51.273], ["M6", 193.644, 56.673], ["M6", 193.644, 62.073], ["M6", 193.644, 67.473], ["M6", 193.644, 72.873], ["M6", 193.644, 78.273], ["M6", 193.644, 83.673], ["M6", 193.644, 89.073], ["M6", 193.644, 94.473], ["M6", 193.644, 99.873], ["M6", 193.644, 105.273], ["M6", 193.644, 110.673], ["M6", 193.644, 116.073], ["M6", 193.644, 121.473], ["M6", 193.644, 126.873], ["M6", 193.644, 132.273], ["M6", 193.644, 137.673], ["M6", 193.644, 143.073],
]

# MACROS
[[macro]]
name = "fakeram_256x128"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib" }
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["tb/macros/fakeregfile_128x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains are stitched after placement; the RTL ties scan_out low"

# REST OF THE CHIP
# The bench holds the whole chip around this partition, so the packer's banks need their model.
[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

# PARTITION BENCH
# The top's bench samples reg_rdata only with reg_done and never sees the valid
# outputs while the partition is in reset, so this bench drives the ports alone.
[[extra_bench]]
top = "cor_port_tb"
files = ["tb/cor_port_tb.sv"]
plusargs = ["+seed=1", "+seed=2 +outer=1"]

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "scan_mode belongs to every level's scan interface; this partition has no test-mode multiplexer, because its flops have no asynchronous reset and its clock gates take scan_en"
