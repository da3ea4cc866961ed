include = "signoff/pkr.limits.toml"
design = "designs/pkr.json"

[files]
synth = "build/pkr_b/synth.v"
def = "build/pkr_b/final.def"
gds = "build/pkr_b/final.gds"

# REV B
# Rev B draws PKR again from the frozen netlist of rev A. Its outline, 143.208 x 108.0 um (the
# same width, and a core of 384 rows for 66% at the start), is its own target.
[frozen]
start = "build/pkr/2_scan.def"
keep = ["ports", "logic"]
reason = "the RTL and the synthesized netlist are frozen for rev B, so against rev A's layout after scan insertion, ahead of the timing repair that restructures some of rev A's logic, only what the flow adds may differ (sizes, buffers, the clock tree), and the scan chains are stitched in rev A's order"

[[goal]]
figure = "die_area_um2"
max = 15467

# POWER GOAL
# Workload power with gated macro clocks (*Raja-DAS plan*, Power)
[[goal]]
figure = "power_mw"
max = 32

# MODES
[[mode]]
name = "func"
sdc = ["constraints/pkr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pkr_shift.sdc"]

# PORT BUDGETS
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# The uplink pins lie a few um from the top's own, so the uplink takes the top's 250 ps and
# the top's port buffer and wire, 41 ps in and 44 to 45 ps out at SS in the top's placed
# layout, rounded to 45 ps both ways.
[[timing.port]]
name = ["upl_*"]
modes = ["func"]
input_ns = [0.0, 0.295]
output_ns = [0.0, 0.295]

# Each partition port but the uplink leaves 40% of the period inside and 60% to the top's wire
# and pipeline register, until the top's floorplan gives measured budgets.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

# POWER
# The top's M7 straps cross the partition's M6 pins at these points alone, so the supply is fed
# only there: VDD at x = 1.644 + 14.184k (k = 0 to 9) and VSS at x = 8.736 + 14.184k (k = 0 to 9),
# as in rev A, on the centre line of each of the 20 M6 straps of the net. The list is written by
# scripts/power_sources.py from the rev B top's and the partition's final DEF.
[power]
sources.VDD = [
  ["M6", 1.644, 3.057], ["M6", 1.644, 8.457], ["M6", 1.644, 13.857], ["M6", 1.644, 19.257], ["M6", 1.644, 24.657], ["M6", 1.644, 30.057], ["M6", 1.644, 35.457], ["M6", 1.644, 40.857], ["M6", 1.644, 46.257], ["M6", 1.644, 51.657], ["M6", 1.644, 57.057], ["M6", 1.644, 62.457], ["M6", 1.644, 67.857], ["M6", 1.644, 73.257], ["M6", 1.644, 78.657], ["M6", 1.644, 84.057], ["M6", 1.644, 89.457], ["M6", 1.644, 94.857], ["M6", 1.644, 100.257], ["M6", 1.644, 105.657],
  ["M6", 15.828, 3.057], ["M6", 15.828, 8.457], ["M6", 15.828, 13.857], ["M6", 15.828, 19.257], ["M6", 15.828, 24.657], ["M6", 15.828, 30.057], ["M6", 15.828, 35.457], ["M6", 15.828, 40.857], ["M6", 15.828, 46.257], ["M6", 15.828, 51.657], ["M6", 15.828, 57.057], ["M6", 15.828, 62.457], ["M6", 15.828, 67.857], ["M6", 15.828, 73.257], ["M6", 15.828, 78.657], ["M6", 15.828, 84.057], ["M6", 15.828, 89.457], ["M6", 15.828, 94.857], ["M6", 15.828, 100.257], ["M6", 15.828, 105.657],
  ["M6", 30.012, 3.057], ["M6", 30.012, 8.457], ["M6", 30.012, 13.857], ["M6", 30.012, 19.257], ["M6", 30.012, 24.657], ["M6", 30.012, 30.057], ["M6", 30.012, 35.457], ["M6", 30.012, 40.857], ["M6", 30.012, 46.257], ["M6", 30.012, 51.657], ["M6", 30.012, 57.057], ["M6", 30.012, 62.457], ["M6", 30.012, 67.857], ["M6", 30.012, 73.257], ["M6", 30.012, 78.657], ["M6", 30.012, 84.057], ["M6", 30.012, 89.457], ["M6", 30.012, 94.857], ["M6", 30.012, 100.257], ["M6", 30.012, 105.657],
  ["M6", 44.196, 3.057], ["M6", 44.196, 8.457], ["M6", 44.196, 13.857], ["M6", 44.196, 19.257], ["M6", 44.196, 24.657], ["M6", 44.196, 30.057], ["M6", 44.196, 35.457], ["M6", 44.196, 40.857], ["M6", 44.196, 46.257], ["M6", 44.196, 51.657], ["M6", 44.196, 57.057], ["M6", 44.196, 62.457], ["M6", 44.196, 67.857], ["M6", 44.196, 73.257], ["M6", 44.196, 78.657], ["M6", 44.196, 84.057], ["M6", 44.196, 89.457], ["M6", 44.196, 94.857], ["M6", 44.196, 100.257], ["M6", 44.196, 105.657],
  ["M6", 58.380, 3.057], ["M6", 58.380, 8.457], ["M6", 58.380, 13.857], ["M6", 58.380, 19.257], ["M6", 58.380, 24.657], ["M6", 58.380, 30.057], ["M6", 58.380, 35.457], ["M6", 58.380, 40.857], ["M6", 58.380, 46.257], ["M6", 58.380, 51.657], ["M6", 58.380, 57.057], ["M6", 58.380, 62.457], ["M6", 58.380, 67.857], ["M6", 58.380, 73.257], ["M6", 58.380, 78.657], ["M6", 58.380, 84.057], ["M6", 58.380, 89.457], ["M6", 58.380, 94.857], ["M6", 58.380, 100.257], ["M6", 58.380, 105.657],
  ["M6", 72.564, 3.057], ["M6", 72.564, 8.457], ["M6", 72.564, 13.857], ["M6", 72.564, 19.257], ["M6", 72.564, 24.657], ["M6", 72.564, 30.057], ["M6", 72.564, 35.457], ["M6", 72.564, 40.857], ["M6", 72.564, 46.257], ["M6", 72.564, 51.657], ["M6", 72.564, 57.057], ["M6", 72.564, 62.457], ["M6", 72.564, 67.857], ["M6", 72.564, 73.257], ["M6", 72.564, 78.657], ["M6", 72.564, 84.057], ["M6", 72.564, 89.457], ["M6", 72.564, 94.857], ["M6", 72.564, 100.257], ["M6", 72.564, 105.657],
  ["M6", 86.748, 3.057], ["M6", 86.748, 8.457], ["M6", 86.748, 13.857], ["M6", 86.748, 19.257], ["M6", 86.748, 24.657], ["M6", 86.748, 30.057], ["M6", 86.748, 35.457], ["M6", 86.748, 40.857], ["M6", 86.748, 46.257], ["M6", 86.748, 51.657], ["M6", 86.748, 57.057], ["M6", 86.748, 62.457], ["M6", 86.748, 67.857], ["M6", 86.748, 73.257], ["M6", 86.748, 78.657], ["M6", 86.748, 84.057], ["M6", 86.748, 89.457], ["M6", 86.748, 94.857], ["M6", 86.748, 100.257], ["M6", 86.748, 105.657],
  ["M6", 100.932, 3.057], ["M6", 100.932, 8.457], ["M6", 100.932, 13.857], ["M6", 100.932, 19.257], ["M6", 100.932, 24.657], ["M6", 100.932, 30.057], ["M6", 100.932, 35.457], ["M6", 100.932, 40.857], ["M6", 100.932, 46.257], ["M6", 100.932, 51.657], ["M6", 100.932, 57.057], ["M6", 100.932, 62.457], ["M6", 100.932, 67.857], ["M6", 100.932, 73.257], ["M6", 100.932, 78.657], ["M6", 100.932, 84.057], ["M6", 100.932, 89.457], ["M6", 100.932, 94.857], ["M6", 100.932, 100.257], ["M6", 100.932, 105.657],
  ["M6", 115.116, 3.057], ["M6", 115.116, 8.457], ["M6", 115.116, 13.857], ["M6", 115.116, 19.257], ["M6", 115.116, 24.657], ["M6", 115.116, 30.057], ["M6", 115.116, 35.457], ["M6", 115.116, 40.857], ["M6", 115.116, 46.257], ["M6", 115.116, 51.657], ["M6", 115.116, 57.057], ["M6", 115.116, 62.457], ["M6", 115.116, 67.857], ["M6", 115.116, 73.257], ["M6", 115.116, 78.657], ["M6", 115.116, 84.057], ["M6", 115.116, 89.457], ["M6", 115.116, 94.857], ["M6", 115.116, 100.257], ["M6", 115.116, 105.657],
  ["M6", 129.300, 3.057], ["M6", 129.300, 8.457], ["M6", 129.300, 13.857], ["M6", 129.300, 19.257], ["M6", 129.300, 24.657], ["M6", 129.300, 30.057], ["M6", 129.300, 35.457], ["M6", 129.300, 40.857], ["M6", 129.300, 46.257], ["M6", 129.300, 51.657], ["M6", 129.300, 57.057], ["M6", 129.300, 62.457], ["M6", 129.300, 67.857], ["M6", 129.300, 73.257], ["M6", 129.300, 78.657], ["M6", 129.300, 84.057], ["M6", 129.300, 89.457], ["M6", 129.300, 94.857], ["M6", 129.300, 100.257], ["M6", 129.300, 105.657],
]
sources.VSS = [
  ["M6", 8.736, 2.673], ["M6", 8.736, 8.073], ["M6", 8.736, 13.473], ["M6", 8.736, 18.873], ["M6", 8.736, 24.273], ["M6", 8.736, 29.673], ["M6", 8.736, 35.073], ["M6", 8.736, 40.473], ["M6", 8.736, 45.873], ["M6", 8.736, 51.273], ["M6", 8.736, 56.673], ["M6", 8.736, 62.073], ["M6", 8.736, 67.473], ["M6", 8.736, 72.873], ["M6", 8.736, 78.273], ["M6", 8.736, 83.673], ["M6", 8.736, 89.073], ["M6", 8.736, 94.473], ["M6", 8.736, 99.873], ["M6", 8.736, 105.273],
  ["M6", 22.920, 2.673], ["M6", 22.920, 8.073], ["M6", 22.920, 13.473], ["M6", 22.920, 18.873], ["M6", 22.920, 24.273], ["M6", 22.920, 29.673], ["M6", 22.920, 35.073], ["M6", 22.920, 40.473], ["M6", 22.920, 45.873], ["M6", 22.920, 51.273], ["M6", 22.920, 56.673], ["M6", 22.920, 62.073], ["M6", 22.920, 67.473], ["M6", 22.920, 72.873], ["M6", 22.920, 78.273], ["M6", 22.920, 83.673], ["M6", 22.920, 89.073], ["M6", 22.920, 94.473], ["M6", 22.920, 99.873], ["M6", 22.920, 105.273],
  ["M6", 37.104, 2.673], ["M6", 37.104, 8.073], ["M6", 37.104, 13.473], ["M6", 37.104, 18.873], ["M6", 37.104, 24.273], ["M6", 37.104, 29.673], ["M6", 37.104, 35.073], ["M6", 37.104, 40.473], ["M6", 37.104, 45.873], ["M6", 37.104, 51.273], ["M6", 37.104, 56.673], ["M6", 37.104, 62.073], ["M6", 37.104, 67.473], ["M6", 37.104, 72.873], ["M6", 37.104, 78.273], ["M6", 37.104, 83.673], ["M6", 37.104, 89.073], ["M6", 37.104, 94.473], ["M6", 37.104, 99.873], ["M6", 37.104, 105.273],
  ["M6", 51.288, 2.673], ["M6", 51.288, 8.073], ["M6", 51.288, 13.473], ["M6", 51.288, 18.873], ["M6", 51.288, 24.273], ["M6", 51.288, 29.673], ["M6", 51.288, 35.073], ["M6", 51.288, 40.473], ["M6", 51.288, 45.873], ["M6", 51.288, 51.273], ["M6", 51.288, 56.673], ["M6", 51.288, 62.073], ["M6", 51.288, 67.473], ["M6", 51.288, 72.873], ["M6", 51.288, 78.273], ["M6", 51.288, 83.673], ["M6", 51.288, 89.073], ["M6", 51.288, 94.473], ["M6", 51.288, 99.873], ["M6", 51.288, 105.273],
  ["M6", 65.472, 2.673], ["M6", 65.472, 8.073], ["M6", 65.472, 13.473], ["M6", 65.472, 18.873], ["M6", 65.472, 24.273], ["M6", 65.472, 29.673], ["M6", 65.472, 35.073], ["M6", 65.472, 40.473], ["M6", 65.472, 45.873], ["M6", 65.472, 51.273], ["M6", 65.472, 56.673], ["M6", 65.472, 62.073], ["M6", 65.472, 67.473], ["M6", 65.472, 72.873], ["M6", 65.472, 78.273], ["M6", 65.472, 83.673], ["M6", 65.472, 89.073], ["M6", 65.472, 94.473], ["M6", 65.472, 99.873], ["M6", 65.472, 105.273],
  ["M6", 79.656, 2.673], ["M6", 79.656, 8.073], ["M6", 79.656, 13.473], ["M6", 79.656, 18.873], ["M6", 79.656, 24.273], ["M6", 79.656, 29.673], ["M6", 79.656, 35.073], ["M6", 79.656, 40.473], ["M6", 79.656, 45.873], ["M6", 79.656, 51.273], ["M6", 79.656, 56.673], ["M6", 79.656, 62.073], ["M6", 79.656, 67.473], ["M6", 79.656, 72.873], ["M6", 79.656, 78.273], ["M6", 79.656, 83.673], ["M6", 79.656, 89.073], ["M6", 79.656, 94.473], ["M6", 79.656, 99.873], ["M6", 79.656, 105.273],
  ["M6", 93.840, 2.673], ["M6", 93.840, 8.073], ["M6", 93.840, 13.473], ["M6", 93.840, 18.873], ["M6", 93.840, 24.273], ["M6", 93.840, 29.673], ["M6", 93.840, 35.073], ["M6", 93.840, 40.473], ["M6", 93.840, 45.873], ["M6", 93.840, 51.273], ["M6", 93.840, 56.673], ["M6", 93.840, 62.073], ["M6", 93.840, 67.473], ["M6", 93.840, 72.873], ["M6", 93.840, 78.273], ["M6", 93.840, 83.673], ["M6", 93.840, 89.073], ["M6", 93.840, 94.473], ["M6", 93.840, 99.873], ["M6", 93.840, 105.273],
  ["M6", 108.024, 2.673], ["M6", 108.024, 8.073], ["M6", 108.024, 13.473], ["M6", 108.024, 18.873], ["M6", 108.024, 24.273], ["M6", 108.024, 29.673], ["M6", 108.024, 35.073], ["M6", 108.024, 40.473], ["M6", 108.024, 45.873], ["M6", 108.024, 51.273], ["M6", 108.024, 56.673], ["M6", 108.024, 62.073], ["M6", 108.024, 67.473], ["M6", 108.024, 72.873], ["M6", 108.024, 78.273], ["M6", 108.024, 83.673], ["M6", 108.024, 89.073], ["M6", 108.024, 94.473], ["M6", 108.024, 99.873], ["M6", 108.024, 105.273],
  ["M6", 122.208, 2.673], ["M6", 122.208, 8.073], ["M6", 122.208, 13.473], ["M6", 122.208, 18.873], ["M6", 122.208, 24.273], ["M6", 122.208, 29.673], ["M6", 122.208, 35.073], ["M6", 122.208, 40.473], ["M6", 122.208, 45.873], ["M6", 122.208, 51.273], ["M6", 122.208, 56.673], ["M6", 122.208, 62.073], ["M6", 122.208, 67.473], ["M6", 122.208, 72.873], ["M6", 122.208, 78.273], ["M6", 122.208, 83.673], ["M6", 122.208, 89.073], ["M6", 122.208, 94.473], ["M6", 122.208, 99.873], ["M6", 122.208, 105.273],
  ["M6", 136.392, 2.673], ["M6", 136.392, 8.073], ["M6", 136.392, 13.473], ["M6", 136.392, 18.873], ["M6", 136.392, 24.273], ["M6", 136.392, 29.673], ["M6", 136.392, 35.073], ["M6", 136.392, 40.473], ["M6", 136.392, 45.873], ["M6", 136.392, 51.273], ["M6", 136.392, 56.673], ["M6", 136.392, 62.073], ["M6", 136.392, 67.473], ["M6", 136.392, 72.873], ["M6", 136.392, 78.273], ["M6", 136.392, 83.673], ["M6", 136.392, 89.073], ["M6", 136.392, 94.473], ["M6", 136.392, 99.873], ["M6", 136.392, 105.273],
]

# MACROS
[[macro]]
name = "fakeram_256x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib" }
model = ["tb/macros/fakeram_256x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains are stitched after placement; the RTL ties scan_out low"

# REST OF THE CHIP
# The bench holds the whole chip around this partition, so the COR macros need their models.
[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

# PARTITION BENCH
# The CORs reach the packer with a fixed delay each, which the top holds to one or two
# cycles. This bench replays the model's rows with longer delays and a stalled uplink.
[[extra_bench]]
top = "pkr_port_tb"
files = ["tb/pkr_port_tb.sv"]
plusargs = ["+seed=1", "+seed=2 +case=badpackets +delays=0,3,6,9 +stall_pct=20 +bubble_pct=5",
            "+seed=3 +case=latecrc +delays=3,0,3,0 +stall_pct=10 +bubble_pct=5 +hold=200"]

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "scan_mode belongs to every level's scan interface; this partition has no test-mode multiplexer, because its flops have no asynchronous reset and its clock gates take scan_en"

[[allow]]
what = "unread_input"
names = ["cor*_row[3]", "cor*_row[4]", "cor*_col[13]", "cor*_col[20]"]
reason = "the packer's row slot takes row bits 2 to 0 alone, and every lane of a slot lies in the half that lane 0's column bit 6 gives, so the other lanes' half bits (13 and 20) carry nothing new; the COR outputs carry whole rows and columns for any consumer"
