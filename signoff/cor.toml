include = "signoff/cor.limits.toml"
design = "designs/cor.json"

[files]
synth = "build/cor/synth.v"
def = "build/cor/final.def"
gds = "build/cor/final.gds"

# POWER GOAL
# Workload power with gated macro clocks (*Raja-DAS plan*, Power)
[[goal]]
figure = "power_mw"
max = 45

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
# only there: VDD at x = 9.252 + 14.184k (k = 0 to 14) and VSS at x = 16.344 + 14.184k (k = 0 to
# 13), on the centre line of each of the 27 M6 straps of the net. The VSS straps at x = 2.16 and
# 214.92 end on the ends of the pins and are left out. The list is written by
# scripts/power_sources.py from the top's and the partition's final DEF, and is the same for
# every COR instance.
[power]
sources.VDD = [
  ["M6", 9.252, 3.313], ["M6", 9.252, 8.713], ["M6", 9.252, 14.113], ["M6", 9.252, 19.513], ["M6", 9.252, 24.913], ["M6", 9.252, 30.313], ["M6", 9.252, 35.713], ["M6", 9.252, 41.113], ["M6", 9.252, 46.513], ["M6", 9.252, 51.913], ["M6", 9.252, 57.313], ["M6", 9.252, 62.713], ["M6", 9.252, 68.113], ["M6", 9.252, 73.513], ["M6", 9.252, 78.913], ["M6", 9.252, 84.313], ["M6", 9.252, 89.713], ["M6", 9.252, 95.113], ["M6", 9.252, 100.513], ["M6", 9.252, 105.913], ["M6", 9.252, 111.313], ["M6", 9.252, 116.713], ["M6", 9.252, 122.113], ["M6", 9.252, 127.513], ["M6", 9.252, 132.913], ["M6", 9.252, 138.313], ["M6", 9.252, 143.713],
  ["M6", 23.436, 3.313], ["M6", 23.436, 8.713], ["M6", 23.436, 14.113], ["M6", 23.436, 19.513], ["M6", 23.436, 24.913], ["M6", 23.436, 30.313], ["M6", 23.436, 35.713], ["M6", 23.436, 41.113], ["M6", 23.436, 46.513], ["M6", 23.436, 51.913], ["M6", 23.436, 57.313], ["M6", 23.436, 62.713], ["M6", 23.436, 68.113], ["M6", 23.436, 73.513], ["M6", 23.436, 78.913], ["M6", 23.436, 84.313], ["M6", 23.436, 89.713], ["M6", 23.436, 95.113], ["M6", 23.436, 100.513], ["M6", 23.436, 105.913], ["M6", 23.436, 111.313], ["M6", 23.436, 116.713], ["M6", 23.436, 122.113], ["M6", 23.436, 127.513], ["M6", 23.436, 132.913], ["M6", 23.436, 138.313], ["M6", 23.436, 143.713],
  ["M6", 37.620, 3.313], ["M6", 37.620, 8.713], ["M6", 37.620, 14.113], ["M6", 37.620, 19.513], ["M6", 37.620, 24.913], ["M6", 37.620, 30.313], ["M6", 37.620, 35.713], ["M6", 37.620, 41.113], ["M6", 37.620, 46.513], ["M6", 37.620, 51.913], ["M6", 37.620, 57.313], ["M6", 37.620, 62.713], ["M6", 37.620, 68.113], ["M6", 37.620, 73.513], ["M6", 37.620, 78.913], ["M6", 37.620, 84.313], ["M6", 37.620, 89.713], ["M6", 37.620, 95.113], ["M6", 37.620, 100.513], ["M6", 37.620, 105.913], ["M6", 37.620, 111.313], ["M6", 37.620, 116.713], ["M6", 37.620, 122.113], ["M6", 37.620, 127.513], ["M6", 37.620, 132.913], ["M6", 37.620, 138.313], ["M6", 37.620, 143.713],
  ["M6", 51.804, 3.313], ["M6", 51.804, 8.713], ["M6", 51.804, 14.113], ["M6", 51.804, 19.513], ["M6", 51.804, 24.913], ["M6", 51.804, 30.313], ["M6", 51.804, 35.713], ["M6", 51.804, 41.113], ["M6", 51.804, 46.513], ["M6", 51.804, 51.913], ["M6", 51.804, 57.313], ["M6", 51.804, 62.713], ["M6", 51.804, 68.113], ["M6", 51.804, 73.513], ["M6", 51.804, 78.913], ["M6", 51.804, 84.313], ["M6", 51.804, 89.713], ["M6", 51.804, 95.113], ["M6", 51.804, 100.513], ["M6", 51.804, 105.913], ["M6", 51.804, 111.313], ["M6", 51.804, 116.713], ["M6", 51.804, 122.113], ["M6", 51.804, 127.513], ["M6", 51.804, 132.913], ["M6", 51.804, 138.313], ["M6", 51.804, 143.713],
  ["M6", 65.988, 3.313], ["M6", 65.988, 8.713], ["M6", 65.988, 14.113], ["M6", 65.988, 19.513], ["M6", 65.988, 24.913], ["M6", 65.988, 30.313], ["M6", 65.988, 35.713], ["M6", 65.988, 41.113], ["M6", 65.988, 46.513], ["M6", 65.988, 51.913], ["M6", 65.988, 57.313], ["M6", 65.988, 62.713], ["M6", 65.988, 68.113], ["M6", 65.988, 73.513], ["M6", 65.988, 78.913], ["M6", 65.988, 84.313], ["M6", 65.988, 89.713], ["M6", 65.988, 95.113], ["M6", 65.988, 100.513], ["M6", 65.988, 105.913], ["M6", 65.988, 111.313], ["M6", 65.988, 116.713], ["M6", 65.988, 122.113], ["M6", 65.988, 127.513], ["M6", 65.988, 132.913], ["M6", 65.988, 138.313], ["M6", 65.988, 143.713],
  ["M6", 80.172, 3.313], ["M6", 80.172, 8.713], ["M6", 80.172, 14.113], ["M6", 80.172, 19.513], ["M6", 80.172, 24.913], ["M6", 80.172, 30.313], ["M6", 80.172, 35.713], ["M6", 80.172, 41.113], ["M6", 80.172, 46.513], ["M6", 80.172, 51.913], ["M6", 80.172, 57.313], ["M6", 80.172, 62.713], ["M6", 80.172, 68.113], ["M6", 80.172, 73.513], ["M6", 80.172, 78.913], ["M6", 80.172, 84.313], ["M6", 80.172, 89.713], ["M6", 80.172, 95.113], ["M6", 80.172, 100.513], ["M6", 80.172, 105.913], ["M6", 80.172, 111.313], ["M6", 80.172, 116.713], ["M6", 80.172, 122.113], ["M6", 80.172, 127.513], ["M6", 80.172, 132.913], ["M6", 80.172, 138.313], ["M6", 80.172, 143.713],
  ["M6", 94.356, 3.313], ["M6", 94.356, 8.713], ["M6", 94.356, 14.113], ["M6", 94.356, 19.513], ["M6", 94.356, 24.913], ["M6", 94.356, 30.313], ["M6", 94.356, 35.713], ["M6", 94.356, 41.113], ["M6", 94.356, 46.513], ["M6", 94.356, 51.913], ["M6", 94.356, 57.313], ["M6", 94.356, 62.713], ["M6", 94.356, 68.113], ["M6", 94.356, 73.513], ["M6", 94.356, 78.913], ["M6", 94.356, 84.313], ["M6", 94.356, 89.713], ["M6", 94.356, 95.113], ["M6", 94.356, 100.513], ["M6", 94.356, 105.913], ["M6", 94.356, 111.313], ["M6", 94.356, 116.713], ["M6", 94.356, 122.113], ["M6", 94.356, 127.513], ["M6", 94.356, 132.913], ["M6", 94.356, 138.313], ["M6", 94.356, 143.713],
  ["M6", 108.540, 3.313], ["M6", 108.540, 8.713], ["M6", 108.540, 14.113], ["M6", 108.540, 19.513], ["M6", 108.540, 24.913], ["M6", 108.540, 30.313], ["M6", 108.540, 35.713], ["M6", 108.540, 41.113], ["M6", 108.540, 46.513], ["M6", 108.540, 51.913], ["M6", 108.540, 57.313], ["M6", 108.540, 62.713], ["M6", 108.540, 68.113], ["M6", 108.540, 73.513], ["M6", 108.540, 78.913], ["M6", 108.540, 84.313], ["M6", 108.540, 89.713], ["M6", 108.540, 95.113], ["M6", 108.540, 100.513], ["M6", 108.540, 105.913], ["M6", 108.540, 111.313], ["M6", 108.540, 116.713], ["M6", 108.540, 122.113], ["M6", 108.540, 127.513], ["M6", 108.540, 132.913], ["M6", 108.540, 138.313], ["M6", 108.540, 143.713],
  ["M6", 122.724, 3.313], ["M6", 122.724, 8.713], ["M6", 122.724, 14.113], ["M6", 122.724, 19.513], ["M6", 122.724, 24.913], ["M6", 122.724, 30.313], ["M6", 122.724, 35.713], ["M6", 122.724, 41.113], ["M6", 122.724, 46.513], ["M6", 122.724, 51.913], ["M6", 122.724, 57.313], ["M6", 122.724, 62.713], ["M6", 122.724, 68.113], ["M6", 122.724, 73.513], ["M6", 122.724, 78.913], ["M6", 122.724, 84.313], ["M6", 122.724, 89.713], ["M6", 122.724, 95.113], ["M6", 122.724, 100.513], ["M6", 122.724, 105.913], ["M6", 122.724, 111.313], ["M6", 122.724, 116.713], ["M6", 122.724, 122.113], ["M6", 122.724, 127.513], ["M6", 122.724, 132.913], ["M6", 122.724, 138.313], ["M6", 122.724, 143.713],
  ["M6", 136.908, 3.313], ["M6", 136.908, 8.713], ["M6", 136.908, 14.113], ["M6", 136.908, 19.513], ["M6", 136.908, 24.913], ["M6", 136.908, 30.313], ["M6", 136.908, 35.713], ["M6", 136.908, 41.113], ["M6", 136.908, 46.513], ["M6", 136.908, 51.913], ["M6", 136.908, 57.313], ["M6", 136.908, 62.713], ["M6", 136.908, 68.113], ["M6", 136.908, 73.513], ["M6", 136.908, 78.913], ["M6", 136.908, 84.313], ["M6", 136.908, 89.713], ["M6", 136.908, 95.113], ["M6", 136.908, 100.513], ["M6", 136.908, 105.913], ["M6", 136.908, 111.313], ["M6", 136.908, 116.713], ["M6", 136.908, 122.113], ["M6", 136.908, 127.513], ["M6", 136.908, 132.913], ["M6", 136.908, 138.313], ["M6", 136.908, 143.713],
  ["M6", 151.092, 3.313], ["M6", 151.092, 8.713], ["M6", 151.092, 14.113], ["M6", 151.092, 19.513], ["M6", 151.092, 24.913], ["M6", 151.092, 30.313], ["M6", 151.092, 35.713], ["M6", 151.092, 41.113], ["M6", 151.092, 46.513], ["M6", 151.092, 51.913], ["M6", 151.092, 57.313], ["M6", 151.092, 62.713], ["M6", 151.092, 68.113], ["M6", 151.092, 73.513], ["M6", 151.092, 78.913], ["M6", 151.092, 84.313], ["M6", 151.092, 89.713], ["M6", 151.092, 95.113], ["M6", 151.092, 100.513], ["M6", 151.092, 105.913], ["M6", 151.092, 111.313], ["M6", 151.092, 116.713], ["M6", 151.092, 122.113], ["M6", 151.092, 127.513], ["M6", 151.092, 132.913], ["M6", 151.092, 138.313], ["M6", 151.092, 143.713],
  ["M6", 165.276, 3.313], ["M6", 165.276, 8.713], ["M6", 165.276, 14.113], ["M6", 165.276, 19.513], ["M6", 165.276, 24.913], ["M6", 165.276, 30.313], ["M6", 165.276, 35.713], ["M6", 165.276, 41.113], ["M6", 165.276, 46.513], ["M6", 165.276, 51.913], ["M6", 165.276, 57.313], ["M6", 165.276, 62.713], ["M6", 165.276, 68.113], ["M6", 165.276, 73.513], ["M6", 165.276, 78.913], ["M6", 165.276, 84.313], ["M6", 165.276, 89.713], ["M6", 165.276, 95.113], ["M6", 165.276, 100.513], ["M6", 165.276, 105.913], ["M6", 165.276, 111.313], ["M6", 165.276, 116.713], ["M6", 165.276, 122.113], ["M6", 165.276, 127.513], ["M6", 165.276, 132.913], ["M6", 165.276, 138.313], ["M6", 165.276, 143.713],
  ["M6", 179.460, 3.313], ["M6", 179.460, 8.713], ["M6", 179.460, 14.113], ["M6", 179.460, 19.513], ["M6", 179.460, 24.913], ["M6", 179.460, 30.313], ["M6", 179.460, 35.713], ["M6", 179.460, 41.113], ["M6", 179.460, 46.513], ["M6", 179.460, 51.913], ["M6", 179.460, 57.313], ["M6", 179.460, 62.713], ["M6", 179.460, 68.113], ["M6", 179.460, 73.513], ["M6", 179.460, 78.913], ["M6", 179.460, 84.313], ["M6", 179.460, 89.713], ["M6", 179.460, 95.113], ["M6", 179.460, 100.513], ["M6", 179.460, 105.913], ["M6", 179.460, 111.313], ["M6", 179.460, 116.713], ["M6", 179.460, 122.113], ["M6", 179.460, 127.513], ["M6", 179.460, 132.913], ["M6", 179.460, 138.313], ["M6", 179.460, 143.713],
  ["M6", 193.644, 3.313], ["M6", 193.644, 8.713], ["M6", 193.644, 14.113], ["M6", 193.644, 19.513], ["M6", 193.644, 24.913], ["M6", 193.644, 30.313], ["M6", 193.644, 35.713], ["M6", 193.644, 41.113], ["M6", 193.644, 46.513], ["M6", 193.644, 51.913], ["M6", 193.644, 57.313], ["M6", 193.644, 62.713], ["M6", 193.644, 68.113], ["M6", 193.644, 73.513], ["M6", 193.644, 78.913], ["M6", 193.644, 84.313], ["M6", 193.644, 89.713], ["M6", 193.644, 95.113], ["M6", 193.644, 100.513], ["M6", 193.644, 105.913], ["M6", 193.644, 111.313], ["M6", 193.644, 116.713], ["M6", 193.644, 122.113], ["M6", 193.644, 127.513], ["M6", 193.644, 132.913], ["M6", 193.644, 138.313], ["M6", 193.644, 143.713],
  ["M6", 207.828, 3.313], ["M6", 207.828, 8.713], ["M6", 207.828, 14.113], ["M6", 207.828, 19.513], ["M6", 207.828, 24.913], ["M6", 207.828, 30.313], ["M6", 207.828, 35.713], ["M6", 207.828, 41.113], ["M6", 207.828, 46.513], ["M6", 207.828, 51.913], ["M6", 207.828, 57.313], ["M6", 207.828, 62.713], ["M6", 207.828, 68.113], ["M6", 207.828, 73.513], ["M6", 207.828, 78.913], ["M6", 207.828, 84.313], ["M6", 207.828, 89.713], ["M6", 207.828, 95.113], ["M6", 207.828, 100.513], ["M6", 207.828, 105.913], ["M6", 207.828, 111.313], ["M6", 207.828, 116.713], ["M6", 207.828, 122.113], ["M6", 207.828, 127.513], ["M6", 207.828, 132.913], ["M6", 207.828, 138.313], ["M6", 207.828, 143.713],
]
sources.VSS = [
  ["M6", 16.344, 2.673], ["M6", 16.344, 8.073], ["M6", 16.344, 13.473], ["M6", 16.344, 18.873], ["M6", 16.344, 24.273], ["M6", 16.344, 29.673], ["M6", 16.344, 35.073], ["M6", 16.344, 40.473], ["M6", 16.344, 45.873], ["M6", 16.344, 51.273], ["M6", 16.344, 56.673], ["M6", 16.344, 62.073], ["M6", 16.344, 67.473], ["M6", 16.344, 72.873], ["M6", 16.344, 78.273], ["M6", 16.344, 83.673], ["M6", 16.344, 89.073], ["M6", 16.344, 94.473], ["M6", 16.344, 99.873], ["M6", 16.344, 105.273], ["M6", 16.344, 110.673], ["M6", 16.344, 116.073], ["M6", 16.344, 121.473], ["M6", 16.344, 126.873], ["M6", 16.344, 132.273], ["M6", 16.344, 137.673], ["M6", 16.344, 143.073],
  ["M6", 30.528, 2.673], ["M6", 30.528, 8.073], ["M6", 30.528, 13.473], ["M6", 30.528, 18.873], ["M6", 30.528, 24.273], ["M6", 30.528, 29.673], ["M6", 30.528, 35.073], ["M6", 30.528, 40.473], ["M6", 30.528, 45.873], ["M6", 30.528, 51.273], ["M6", 30.528, 56.673], ["M6", 30.528, 62.073], ["M6", 30.528, 67.473], ["M6", 30.528, 72.873], ["M6", 30.528, 78.273], ["M6", 30.528, 83.673], ["M6", 30.528, 89.073], ["M6", 30.528, 94.473], ["M6", 30.528, 99.873], ["M6", 30.528, 105.273], ["M6", 30.528, 110.673], ["M6", 30.528, 116.073], ["M6", 30.528, 121.473], ["M6", 30.528, 126.873], ["M6", 30.528, 132.273], ["M6", 30.528, 137.673], ["M6", 30.528, 143.073],
  ["M6", 44.712, 2.673], ["M6", 44.712, 8.073], ["M6", 44.712, 13.473], ["M6", 44.712, 18.873], ["M6", 44.712, 24.273], ["M6", 44.712, 29.673], ["M6", 44.712, 35.073], ["M6", 44.712, 40.473], ["M6", 44.712, 45.873], ["M6", 44.712, 51.273], ["M6", 44.712, 56.673], ["M6", 44.712, 62.073], ["M6", 44.712, 67.473], ["M6", 44.712, 72.873], ["M6", 44.712, 78.273], ["M6", 44.712, 83.673], ["M6", 44.712, 89.073], ["M6", 44.712, 94.473], ["M6", 44.712, 99.873], ["M6", 44.712, 105.273], ["M6", 44.712, 110.673], ["M6", 44.712, 116.073], ["M6", 44.712, 121.473], ["M6", 44.712, 126.873], ["M6", 44.712, 132.273], ["M6", 44.712, 137.673], ["M6", 44.712, 143.073],
  ["M6", 58.896, 2.673], ["M6", 58.896, 8.073], ["M6", 58.896, 13.473], ["M6", 58.896, 18.873], ["M6", 58.896, 24.273], ["M6", 58.896, 29.673], ["M6", 58.896, 35.073], ["M6", 58.896, 40.473], ["M6", 58.896, 45.873], ["M6", 58.896, 51.273], ["M6", 58.896, 56.673], ["M6", 58.896, 62.073], ["M6", 58.896, 67.473], ["M6", 58.896, 72.873], ["M6", 58.896, 78.273], ["M6", 58.896, 83.673], ["M6", 58.896, 89.073], ["M6", 58.896, 94.473], ["M6", 58.896, 99.873], ["M6", 58.896, 105.273], ["M6", 58.896, 110.673], ["M6", 58.896, 116.073], ["M6", 58.896, 121.473], ["M6", 58.896, 126.873], ["M6", 58.896, 132.273], ["M6", 58.896, 137.673], ["M6", 58.896, 143.073],
  ["M6", 73.080, 2.673], ["M6", 73.080, 8.073], ["M6", 73.080, 13.473], ["M6", 73.080, 18.873], ["M6", 73.080, 24.273], ["M6", 73.080, 29.673], ["M6", 73.080, 35.073], ["M6", 73.080, 40.473], ["M6", 73.080, 45.873], ["M6", 73.080, 51.273], ["M6", 73.080, 56.673], ["M6", 73.080, 62.073], ["M6", 73.080, 67.473], ["M6", 73.080, 72.873], ["M6", 73.080, 78.273], ["M6", 73.080, 83.673], ["M6", 73.080, 89.073], ["M6", 73.080, 94.473], ["M6", 73.080, 99.873], ["M6", 73.080, 105.273], ["M6", 73.080, 110.673], ["M6", 73.080, 116.073], ["M6", 73.080, 121.473], ["M6", 73.080, 126.873], ["M6", 73.080, 132.273], ["M6", 73.080, 137.673], ["M6", 73.080, 143.073],
  ["M6", 87.264, 2.673], ["M6", 87.264, 8.073], ["M6", 87.264, 13.473], ["M6", 87.264, 18.873], ["M6", 87.264, 24.273], ["M6", 87.264, 29.673], ["M6", 87.264, 35.073], ["M6", 87.264, 40.473], ["M6", 87.264, 45.873], ["M6", 87.264, 51.273], ["M6", 87.264, 56.673], ["M6", 87.264, 62.073], ["M6", 87.264, 67.473], ["M6", 87.264, 72.873], ["M6", 87.264, 78.273], ["M6", 87.264, 83.673], ["M6", 87.264, 89.073], ["M6", 87.264, 94.473], ["M6", 87.264, 99.873], ["M6", 87.264, 105.273], ["M6", 87.264, 110.673], ["M6", 87.264, 116.073], ["M6", 87.264, 121.473], ["M6", 87.264, 126.873], ["M6", 87.264, 132.273], ["M6", 87.264, 137.673], ["M6", 87.264, 143.073],
  ["M6", 101.448, 2.673], ["M6", 101.448, 8.073], ["M6", 101.448, 13.473], ["M6", 101.448, 18.873], ["M6", 101.448, 24.273], ["M6", 101.448, 29.673], ["M6", 101.448, 35.073], ["M6", 101.448, 40.473], ["M6", 101.448, 45.873], ["M6", 101.448, 51.273], ["M6", 101.448, 56.673], ["M6", 101.448, 62.073], ["M6", 101.448, 67.473], ["M6", 101.448, 72.873], ["M6", 101.448, 78.273], ["M6", 101.448, 83.673], ["M6", 101.448, 89.073], ["M6", 101.448, 94.473], ["M6", 101.448, 99.873], ["M6", 101.448, 105.273], ["M6", 101.448, 110.673], ["M6", 101.448, 116.073], ["M6", 101.448, 121.473], ["M6", 101.448, 126.873], ["M6", 101.448, 132.273], ["M6", 101.448, 137.673], ["M6", 101.448, 143.073],
  ["M6", 115.632, 2.673], ["M6", 115.632, 8.073], ["M6", 115.632, 13.473], ["M6", 115.632, 18.873], ["M6", 115.632, 24.273], ["M6", 115.632, 29.673], ["M6", 115.632, 35.073], ["M6", 115.632, 40.473], ["M6", 115.632, 45.873], ["M6", 115.632, 51.273], ["M6", 115.632, 56.673], ["M6", 115.632, 62.073], ["M6", 115.632, 67.473], ["M6", 115.632, 72.873], ["M6", 115.632, 78.273], ["M6", 115.632, 83.673], ["M6", 115.632, 89.073], ["M6", 115.632, 94.473], ["M6", 115.632, 99.873], ["M6", 115.632, 105.273], ["M6", 115.632, 110.673], ["M6", 115.632, 116.073], ["M6", 115.632, 121.473], ["M6", 115.632, 126.873], ["M6", 115.632, 132.273], ["M6", 115.632, 137.673], ["M6", 115.632, 143.073],
  ["M6", 129.816, 2.673], ["M6", 129.816, 8.073], ["M6", 129.816, 13.473], ["M6", 129.816, 18.873], ["M6", 129.816, 24.273], ["M6", 129.816, 29.673], ["M6", 129.816, 35.073], ["M6", 129.816, 40.473], ["M6", 129.816, 45.873], ["M6", 129.816, 51.273], ["M6", 129.816, 56.673], ["M6", 129.816, 62.073], ["M6", 129.816, 67.473], ["M6", 129.816, 72.873], ["M6", 129.816, 78.273], ["M6", 129.816, 83.673], ["M6", 129.816, 89.073], ["M6", 129.816, 94.473], ["M6", 129.816, 99.873], ["M6", 129.816, 105.273], ["M6", 129.816, 110.673], ["M6", 129.816, 116.073], ["M6", 129.816, 121.473], ["M6", 129.816, 126.873], ["M6", 129.816, 132.273], ["M6", 129.816, 137.673], ["M6", 129.816, 143.073],
  ["M6", 144.000, 2.673], ["M6", 144.000, 8.073], ["M6", 144.000, 13.473], ["M6", 144.000, 18.873], ["M6", 144.000, 24.273], ["M6", 144.000, 29.673], ["M6", 144.000, 35.073], ["M6", 144.000, 40.473], ["M6", 144.000, 45.873], ["M6", 144.000, 51.273], ["M6", 144.000, 56.673], ["M6", 144.000, 62.073], ["M6", 144.000, 67.473], ["M6", 144.000, 72.873], ["M6", 144.000, 78.273], ["M6", 144.000, 83.673], ["M6", 144.000, 89.073], ["M6", 144.000, 94.473], ["M6", 144.000, 99.873], ["M6", 144.000, 105.273], ["M6", 144.000, 110.673], ["M6", 144.000, 116.073], ["M6", 144.000, 121.473], ["M6", 144.000, 126.873], ["M6", 144.000, 132.273], ["M6", 144.000, 137.673], ["M6", 144.000, 143.073],
  ["M6", 158.184, 2.673], ["M6", 158.184, 8.073], ["M6", 158.184, 13.473], ["M6", 158.184, 18.873], ["M6", 158.184, 24.273], ["M6", 158.184, 29.673], ["M6", 158.184, 35.073], ["M6", 158.184, 40.473], ["M6", 158.184, 45.873], ["M6", 158.184, 51.273], ["M6", 158.184, 56.673], ["M6", 158.184, 62.073], ["M6", 158.184, 67.473], ["M6", 158.184, 72.873], ["M6", 158.184, 78.273], ["M6", 158.184, 83.673], ["M6", 158.184, 89.073], ["M6", 158.184, 94.473], ["M6", 158.184, 99.873], ["M6", 158.184, 105.273], ["M6", 158.184, 110.673], ["M6", 158.184, 116.073], ["M6", 158.184, 121.473], ["M6", 158.184, 126.873], ["M6", 158.184, 132.273], ["M6", 158.184, 137.673], ["M6", 158.184, 143.073],
  ["M6", 172.368, 2.673], ["M6", 172.368, 8.073], ["M6", 172.368, 13.473], ["M6", 172.368, 18.873], ["M6", 172.368, 24.273], ["M6", 172.368, 29.673], ["M6", 172.368, 35.073], ["M6", 172.368, 40.473], ["M6", 172.368, 45.873], ["M6", 172.368, 51.273], ["M6", 172.368, 56.673], ["M6", 172.368, 62.073], ["M6", 172.368, 67.473], ["M6", 172.368, 72.873], ["M6", 172.368, 78.273], ["M6", 172.368, 83.673], ["M6", 172.368, 89.073], ["M6", 172.368, 94.473], ["M6", 172.368, 99.873], ["M6", 172.368, 105.273], ["M6", 172.368, 110.673], ["M6", 172.368, 116.073], ["M6", 172.368, 121.473], ["M6", 172.368, 126.873], ["M6", 172.368, 132.273], ["M6", 172.368, 137.673], ["M6", 172.368, 143.073],
  ["M6", 186.552, 2.673], ["M6", 186.552, 8.073], ["M6", 186.552, 13.473], ["M6", 186.552, 18.873], ["M6", 186.552, 24.273], ["M6", 186.552, 29.673], ["M6", 186.552, 35.073], ["M6", 186.552, 40.473], ["M6", 186.552, 45.873], ["M6", 186.552, 51.273], ["M6", 186.552, 56.673], ["M6", 186.552, 62.073], ["M6", 186.552, 67.473], ["M6", 186.552, 72.873], ["M6", 186.552, 78.273], ["M6", 186.552, 83.673], ["M6", 186.552, 89.073], ["M6", 186.552, 94.473], ["M6", 186.552, 99.873], ["M6", 186.552, 105.273], ["M6", 186.552, 110.673], ["M6", 186.552, 116.073], ["M6", 186.552, 121.473], ["M6", 186.552, 126.873], ["M6", 186.552, 132.273], ["M6", 186.552, 137.673], ["M6", 186.552, 143.073],
  ["M6", 200.736, 2.673], ["M6", 200.736, 8.073], ["M6", 200.736, 13.473], ["M6", 200.736, 18.873], ["M6", 200.736, 24.273], ["M6", 200.736, 29.673], ["M6", 200.736, 35.073], ["M6", 200.736, 40.473], ["M6", 200.736, 45.873], ["M6", 200.736, 51.273], ["M6", 200.736, 56.673], ["M6", 200.736, 62.073], ["M6", 200.736, 67.473], ["M6", 200.736, 72.873], ["M6", 200.736, 78.273], ["M6", 200.736, 83.673], ["M6", 200.736, 89.073], ["M6", 200.736, 94.473], ["M6", 200.736, 99.873], ["M6", 200.736, 105.273], ["M6", 200.736, 110.673], ["M6", 200.736, 116.073], ["M6", 200.736, 121.473], ["M6", 200.736, 126.873], ["M6", 200.736, 132.273], ["M6", 200.736, 137.673], ["M6", 200.736, 143.073],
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

# The top's bench runs beyond the twelve of designs/cor.json, with COR as u_cor0 to u_cor3
[[extra_bench]]
top = "raja_das_tb"
files = ["rtl/common/reset_sync.sv", "rtl/common/row_ram.sv", "rtl/common/sync_bit.sv", "rtl/pkr/*.sv", "rtl/top/*.sv",
         "rtl/raja_das.sv", "tb/link_driver.sv", "tb/raja_das_tb.sv"]
plusargs = ["+test=longrun", "+test=tagwrap +seed=8", "+test=tagbehind +seed=10", "+test=padclose", "+test=calfill +seed=9",
            "+test=skew +seed=7"]

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "scan_mode belongs to every level's scan interface; this partition has no test-mode multiplexer, because its flops have no asynchronous reset and its clock gates take scan_en"
