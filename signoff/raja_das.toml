include = "signoff/raja_das.limits.toml"
design = "design.json"

[files]
synth = "build/raja_das/synth.v"
def = "build/raja_das/final.def"
gds = "build/raja_das/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/raja_das_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/raja_das_shift.sdc"]

# PARTITIONS
[[macro]]
name = "cor"
lef = "build/cor/views/cor.lef"
gds = "build/cor/final.gds"
lib = { slow = "build/cor/views/cor_slow.lib", typical = "build/cor/views/cor_typical.lib", fast = "build/cor/views/cor_fast.lib" }

[[macro]]
name = "pkr"
lef = "build/pkr/views/pkr.lef"
gds = "build/pkr/final.gds"
lib = { slow = "build/pkr/views/pkr_slow.lib", typical = "build/pkr/views/pkr_typical.lib", fast = "build/pkr/views/pkr_fast.lib" }

# MACROS INSIDE THE PARTITIONS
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

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
reason = "both resets are asynchronous pins, each taken through a two-flop synchronizer of its own domain for assertion and release"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_front.xfer_req"]
reason = "register port request, a level held until acknowledged, into the core through u_register_file.u_sync_request"

[[crossing]]
scheme = "qualified"
from = ["u_register_front.xfer_we", "u_register_front.xfer_addr", "u_register_front.xfer_wdata"]
reason = "held stable while the request is high, and sampled by the core on its synchronized request"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_file.core_ack", "u_register_file.core_active"]
reason = "acknowledge and busy levels back to the register port, through u_register_front.u_sync_acknowledge and u_sync_active"

[[crossing]]
scheme = "qualified"
from = ["u_register_file.core_rdata"]
reason = "read data held while the acknowledge is high, and sampled by the register port on its synchronized acknowledge"

[[crossing]]
scheme = "static"
from = ["scan_in*"]
modes = ["func"]
reason = "scan data reach the partitions' chains, whose scan multiplexers scan_en = 0 holds on their functional inputs in this mode; the partitions' timing views do not show the multiplexer, and the testbench drives scan_in with noise in every functional run"
