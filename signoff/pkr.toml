include = "signoff/pkr.limits.toml"
design = "designs/pkr.json"

[files]
synth = "build/pkr/synth.v"
def = "build/pkr/final.def"
gds = "build/pkr/final.gds"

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
plusargs = ["+seed=1", "+seed=2 +case=badpackets +delays=0,3,6,9 +stall_pct=20 +bubble_pct=5"]

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "scan_mode belongs to every level's scan interface; this partition has no test-mode multiplexer, because its flops have no asynchronous reset and its clock gates take scan_en"

[[allow]]
what = "unread_input"
names = ["cor*_row[3]", "cor*_row[4]", "cor*_col[13]", "cor*_col[20]"]
reason = "the packer's row slot takes row bits 2 to 0 alone, and every lane of a slot lies in the half that lane 0's column bit 6 gives, so the other lanes' half bits (13 and 20) carry nothing new; the COR outputs carry whole rows and columns for any consumer"
