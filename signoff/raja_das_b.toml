include = "signoff/raja_das.limits.toml"
design = "design.json"

[files]
synth = "build/raja_das_b/synth.v"
def = "build/raja_das_b/final.def"
gds = "build/raja_das_b/final.gds"

# REV B
# Rev B lays out the frozen netlist of rev A in an outline without the west strip of 0.04 W:
# 686.88 x 357.75 um, drawn in rev A's frame from x = 28.62 um. Its bounding box is its own target.
[frozen]
start = "build/raja_das/final.def"
keep = ["ports", "logic", "pin_order"]
reason = "the RTL and the synthesized netlists are frozen for rev B, so against rev A's final layout only what the flow adds may differ (sizes, buffers, the clock tree), and the scan chains are stitched in rev A's order; every pin keeps its edge and order, since the west pins move with the edge by the strip width and every other pin stays where it is"

[[goal]]
figure = "die_area_um2"
max = 245731

# MODES
[[mode]]
name = "func"
sdc = ["constraints/raja_das_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/raja_das_shift.sdc"]

# POWER
# The chip's grid above M7 is not known yet, so the top is fed at an assumed crossing every 30 um
# along each of its M7 straps, from the strap's south end. The partitions draw the power of their
# own sign-off runs. The list is written by scripts/power_sources.py from the top's placed DEF,
# whose straps are those of its floorplan.
[power]
sources.VDD = [
  ["M7", 34.640, 24.513], ["M7", 34.640, 54.513], ["M7", 34.640, 84.513], ["M7", 34.640, 114.513], ["M7", 34.640, 144.513], ["M7", 34.640, 174.513],
  ["M7", 47.844, 2.151], ["M7", 47.844, 32.151], ["M7", 47.844, 62.151], ["M7", 47.844, 92.151], ["M7", 47.844, 122.151], ["M7", 47.844, 152.151], ["M7", 47.844, 182.151], ["M7", 47.844, 212.151], ["M7", 47.844, 242.151], ["M7", 47.844, 272.151], ["M7", 47.844, 302.151], ["M7", 47.844, 332.151],
  ["M7", 76.212, 2.151], ["M7", 76.212, 32.151], ["M7", 76.212, 62.151], ["M7", 76.212, 92.151], ["M7", 76.212, 122.151], ["M7", 76.212, 152.151], ["M7", 76.212, 182.151], ["M7", 76.212, 212.151], ["M7", 76.212, 242.151], ["M7", 76.212, 272.151], ["M7", 76.212, 302.151], ["M7", 76.212, 332.151],
  ["M7", 104.580, 2.151], ["M7", 104.580, 32.151], ["M7", 104.580, 62.151], ["M7", 104.580, 92.151], ["M7", 104.580, 122.151], ["M7", 104.580, 152.151], ["M7", 104.580, 182.151], ["M7", 104.580, 212.151], ["M7", 104.580, 242.151], ["M7", 104.580, 272.151], ["M7", 104.580, 302.151], ["M7", 104.580, 332.151],
  ["M7", 132.948, 2.151], ["M7", 132.948, 32.151], ["M7", 132.948, 62.151], ["M7", 132.948, 92.151], ["M7", 132.948, 122.151], ["M7", 132.948, 152.151], ["M7", 132.948, 182.151], ["M7", 132.948, 212.151], ["M7", 132.948, 242.151], ["M7", 132.948, 272.151], ["M7", 132.948, 302.151], ["M7", 132.948, 332.151],
  ["M7", 161.316, 2.151], ["M7", 161.316, 32.151], ["M7", 161.316, 62.151], ["M7", 161.316, 92.151], ["M7", 161.316, 122.151], ["M7", 161.316, 152.151], ["M7", 161.316, 182.151], ["M7", 161.316, 212.151], ["M7", 161.316, 242.151], ["M7", 161.316, 272.151], ["M7", 161.316, 302.151], ["M7", 161.316, 332.151],
  ["M7", 189.684, 2.151], ["M7", 189.684, 32.151], ["M7", 189.684, 62.151], ["M7", 189.684, 92.151], ["M7", 189.684, 122.151], ["M7", 189.684, 152.151], ["M7", 189.684, 182.151], ["M7", 189.684, 212.151], ["M7", 189.684, 242.151], ["M7", 189.684, 272.151], ["M7", 189.684, 302.151], ["M7", 189.684, 332.151],
  ["M7", 218.052, 2.151], ["M7", 218.052, 32.151], ["M7", 218.052, 62.151], ["M7", 218.052, 92.151], ["M7", 218.052, 122.151], ["M7", 218.052, 152.151], ["M7", 218.052, 182.151], ["M7", 218.052, 212.151], ["M7", 218.052, 242.151], ["M7", 218.052, 272.151], ["M7", 218.052, 302.151], ["M7", 218.052, 332.151],
  ["M7", 246.420, 2.151], ["M7", 246.420, 32.151], ["M7", 246.420, 62.151], ["M7", 246.420, 92.151], ["M7", 246.420, 122.151], ["M7", 246.420, 152.151], ["M7", 246.420, 182.151], ["M7", 246.420, 212.151], ["M7", 246.420, 242.151], ["M7", 246.420, 272.151], ["M7", 246.420, 302.151], ["M7", 246.420, 332.151],
  ["M7", 258.192, 24.513], ["M7", 258.192, 54.513], ["M7", 258.192, 84.513], ["M7", 258.192, 114.513], ["M7", 258.192, 144.513], ["M7", 258.192, 174.513],
  ["M7", 274.788, 2.151], ["M7", 274.788, 32.151], ["M7", 274.788, 62.151], ["M7", 274.788, 92.151], ["M7", 274.788, 122.151], ["M7", 274.788, 152.151], ["M7", 274.788, 182.151], ["M7", 274.788, 212.151], ["M7", 274.788, 242.151], ["M7", 274.788, 272.151], ["M7", 274.788, 302.151], ["M7", 274.788, 332.151],
  ["M7", 303.156, 2.151], ["M7", 303.156, 32.151], ["M7", 303.156, 62.151], ["M7", 303.156, 92.151], ["M7", 303.156, 122.151], ["M7", 303.156, 152.151], ["M7", 303.156, 182.151], ["M7", 303.156, 212.151], ["M7", 303.156, 242.151], ["M7", 303.156, 272.151], ["M7", 303.156, 302.151], ["M7", 303.156, 332.151],
  ["M7", 331.524, 2.151], ["M7", 331.524, 32.151], ["M7", 331.524, 62.151], ["M7", 331.524, 92.151], ["M7", 331.524, 122.151], ["M7", 331.524, 152.151], ["M7", 331.524, 182.151], ["M7", 331.524, 212.151], ["M7", 331.524, 242.151], ["M7", 331.524, 272.151], ["M7", 331.524, 302.151], ["M7", 331.524, 332.151],
  ["M7", 359.892, 2.151], ["M7", 359.892, 32.151], ["M7", 359.892, 62.151], ["M7", 359.892, 92.151], ["M7", 359.892, 122.151], ["M7", 359.892, 152.151], ["M7", 359.892, 182.151], ["M7", 359.892, 212.151], ["M7", 359.892, 242.151], ["M7", 359.892, 272.151], ["M7", 359.892, 302.151], ["M7", 359.892, 332.151],
  ["M7", 388.260, 2.151], ["M7", 388.260, 32.151], ["M7", 388.260, 62.151], ["M7", 388.260, 92.151], ["M7", 388.260, 122.151], ["M7", 388.260, 152.151], ["M7", 388.260, 182.151], ["M7", 388.260, 212.151], ["M7", 388.260, 242.151], ["M7", 388.260, 272.151], ["M7", 388.260, 302.151], ["M7", 388.260, 332.151],
  ["M7", 416.628, 2.151], ["M7", 416.628, 32.151], ["M7", 416.628, 62.151], ["M7", 416.628, 92.151], ["M7", 416.628, 122.151], ["M7", 416.628, 152.151], ["M7", 416.628, 182.151], ["M7", 416.628, 212.151], ["M7", 416.628, 242.151], ["M7", 416.628, 272.151], ["M7", 416.628, 302.151], ["M7", 416.628, 332.151],
  ["M7", 444.996, 2.151], ["M7", 444.996, 32.151], ["M7", 444.996, 62.151], ["M7", 444.996, 92.151], ["M7", 444.996, 122.151], ["M7", 444.996, 152.151], ["M7", 444.996, 182.151], ["M7", 444.996, 212.151], ["M7", 444.996, 242.151], ["M7", 444.996, 272.151], ["M7", 444.996, 302.151], ["M7", 444.996, 332.151],
  ["M7", 462.288, 181.113], ["M7", 462.288, 211.113], ["M7", 462.288, 241.113], ["M7", 462.288, 271.113],
  ["M7", 473.364, 2.151], ["M7", 473.364, 32.151], ["M7", 473.364, 62.151], ["M7", 473.364, 92.151], ["M7", 473.364, 122.151], ["M7", 473.364, 152.151],
  ["M7", 485.136, 24.513], ["M7", 485.136, 54.513], ["M7", 485.136, 84.513], ["M7", 485.136, 114.513], ["M7", 485.136, 144.513], ["M7", 485.136, 174.513],
  ["M7", 501.732, 2.151], ["M7", 501.732, 32.151], ["M7", 501.732, 62.151], ["M7", 501.732, 92.151], ["M7", 501.732, 122.151], ["M7", 501.732, 152.151],
  ["M7", 530.100, 2.151], ["M7", 530.100, 32.151], ["M7", 530.100, 62.151], ["M7", 530.100, 92.151], ["M7", 530.100, 122.151], ["M7", 530.100, 152.151],
  ["M7", 558.468, 2.151], ["M7", 558.468, 32.151], ["M7", 558.468, 62.151], ["M7", 558.468, 92.151], ["M7", 558.468, 122.151], ["M7", 558.468, 152.151],
  ["M7", 586.836, 2.151], ["M7", 586.836, 32.151], ["M7", 586.836, 62.151], ["M7", 586.836, 92.151], ["M7", 586.836, 122.151], ["M7", 586.836, 152.151],
  ["M7", 615.204, 2.151], ["M7", 615.204, 32.151], ["M7", 615.204, 62.151], ["M7", 615.204, 92.151], ["M7", 615.204, 122.151], ["M7", 615.204, 152.151],
  ["M7", 643.572, 2.151], ["M7", 643.572, 32.151], ["M7", 643.572, 62.151], ["M7", 643.572, 92.151], ["M7", 643.572, 122.151], ["M7", 643.572, 152.151],
  ["M7", 671.940, 2.151], ["M7", 671.940, 32.151], ["M7", 671.940, 62.151], ["M7", 671.940, 92.151], ["M7", 671.940, 122.151], ["M7", 671.940, 152.151],
  ["M7", 700.308, 2.151], ["M7", 700.308, 32.151], ["M7", 700.308, 62.151], ["M7", 700.308, 92.151], ["M7", 700.308, 122.151], ["M7", 700.308, 152.151],
  ["M7", 711.184, 24.129], ["M7", 711.184, 54.129], ["M7", 711.184, 84.129], ["M7", 711.184, 114.129], ["M7", 711.184, 144.129], ["M7", 711.184, 174.129],
]
sources.VSS = [
  ["M7", 33.660, 2.151], ["M7", 33.660, 32.151], ["M7", 33.660, 62.151], ["M7", 33.660, 92.151], ["M7", 33.660, 122.151], ["M7", 33.660, 152.151], ["M7", 33.660, 182.151], ["M7", 33.660, 212.151], ["M7", 33.660, 242.151], ["M7", 33.660, 272.151], ["M7", 33.660, 302.151], ["M7", 33.660, 332.151],
  ["M7", 62.028, 2.151], ["M7", 62.028, 32.151], ["M7", 62.028, 62.151], ["M7", 62.028, 92.151], ["M7", 62.028, 122.151], ["M7", 62.028, 152.151], ["M7", 62.028, 182.151], ["M7", 62.028, 212.151], ["M7", 62.028, 242.151], ["M7", 62.028, 272.151], ["M7", 62.028, 302.151], ["M7", 62.028, 332.151],
  ["M7", 90.396, 2.151], ["M7", 90.396, 32.151], ["M7", 90.396, 62.151], ["M7", 90.396, 92.151], ["M7", 90.396, 122.151], ["M7", 90.396, 152.151], ["M7", 90.396, 182.151], ["M7", 90.396, 212.151], ["M7", 90.396, 242.151], ["M7", 90.396, 272.151], ["M7", 90.396, 302.151], ["M7", 90.396, 332.151],
  ["M7", 118.764, 2.151], ["M7", 118.764, 32.151], ["M7", 118.764, 62.151], ["M7", 118.764, 92.151], ["M7", 118.764, 122.151], ["M7", 118.764, 152.151], ["M7", 118.764, 182.151], ["M7", 118.764, 212.151], ["M7", 118.764, 242.151], ["M7", 118.764, 272.151], ["M7", 118.764, 302.151], ["M7", 118.764, 332.151],
  ["M7", 147.132, 2.151], ["M7", 147.132, 32.151], ["M7", 147.132, 62.151], ["M7", 147.132, 92.151], ["M7", 147.132, 122.151], ["M7", 147.132, 152.151], ["M7", 147.132, 182.151], ["M7", 147.132, 212.151], ["M7", 147.132, 242.151], ["M7", 147.132, 272.151], ["M7", 147.132, 302.151], ["M7", 147.132, 332.151],
  ["M7", 175.500, 2.151], ["M7", 175.500, 32.151], ["M7", 175.500, 62.151], ["M7", 175.500, 92.151], ["M7", 175.500, 122.151], ["M7", 175.500, 152.151], ["M7", 175.500, 182.151], ["M7", 175.500, 212.151], ["M7", 175.500, 242.151], ["M7", 175.500, 272.151], ["M7", 175.500, 302.151], ["M7", 175.500, 332.151],
  ["M7", 203.868, 2.151], ["M7", 203.868, 32.151], ["M7", 203.868, 62.151], ["M7", 203.868, 92.151], ["M7", 203.868, 122.151], ["M7", 203.868, 152.151], ["M7", 203.868, 182.151], ["M7", 203.868, 212.151], ["M7", 203.868, 242.151], ["M7", 203.868, 272.151], ["M7", 203.868, 302.151], ["M7", 203.868, 332.151],
  ["M7", 232.236, 2.151], ["M7", 232.236, 32.151], ["M7", 232.236, 62.151], ["M7", 232.236, 92.151], ["M7", 232.236, 122.151], ["M7", 232.236, 152.151], ["M7", 232.236, 182.151], ["M7", 232.236, 212.151], ["M7", 232.236, 242.151], ["M7", 232.236, 272.151], ["M7", 232.236, 302.151], ["M7", 232.236, 332.151],
  ["M7", 260.604, 2.151], ["M7", 260.604, 32.151], ["M7", 260.604, 62.151], ["M7", 260.604, 92.151], ["M7", 260.604, 122.151], ["M7", 260.604, 152.151], ["M7", 260.604, 182.151], ["M7", 260.604, 212.151], ["M7", 260.604, 242.151], ["M7", 260.604, 272.151], ["M7", 260.604, 302.151], ["M7", 260.604, 332.151],
  ["M7", 288.972, 2.151], ["M7", 288.972, 32.151], ["M7", 288.972, 62.151], ["M7", 288.972, 92.151], ["M7", 288.972, 122.151], ["M7", 288.972, 152.151], ["M7", 288.972, 182.151], ["M7", 288.972, 212.151], ["M7", 288.972, 242.151], ["M7", 288.972, 272.151], ["M7", 288.972, 302.151], ["M7", 288.972, 332.151],
  ["M7", 317.340, 2.151], ["M7", 317.340, 32.151], ["M7", 317.340, 62.151], ["M7", 317.340, 92.151], ["M7", 317.340, 122.151], ["M7", 317.340, 152.151], ["M7", 317.340, 182.151], ["M7", 317.340, 212.151], ["M7", 317.340, 242.151], ["M7", 317.340, 272.151], ["M7", 317.340, 302.151], ["M7", 317.340, 332.151],
  ["M7", 345.708, 2.151], ["M7", 345.708, 32.151], ["M7", 345.708, 62.151], ["M7", 345.708, 92.151], ["M7", 345.708, 122.151], ["M7", 345.708, 152.151], ["M7", 345.708, 182.151], ["M7", 345.708, 212.151], ["M7", 345.708, 242.151], ["M7", 345.708, 272.151], ["M7", 345.708, 302.151], ["M7", 345.708, 332.151],
  ["M7", 374.076, 2.151], ["M7", 374.076, 32.151], ["M7", 374.076, 62.151], ["M7", 374.076, 92.151], ["M7", 374.076, 122.151], ["M7", 374.076, 152.151], ["M7", 374.076, 182.151], ["M7", 374.076, 212.151], ["M7", 374.076, 242.151], ["M7", 374.076, 272.151], ["M7", 374.076, 302.151], ["M7", 374.076, 332.151],
  ["M7", 402.444, 2.151], ["M7", 402.444, 32.151], ["M7", 402.444, 62.151], ["M7", 402.444, 92.151], ["M7", 402.444, 122.151], ["M7", 402.444, 152.151], ["M7", 402.444, 182.151], ["M7", 402.444, 212.151], ["M7", 402.444, 242.151], ["M7", 402.444, 272.151], ["M7", 402.444, 302.151], ["M7", 402.444, 332.151],
  ["M7", 430.812, 2.151], ["M7", 430.812, 32.151], ["M7", 430.812, 62.151], ["M7", 430.812, 92.151], ["M7", 430.812, 122.151], ["M7", 430.812, 152.151], ["M7", 430.812, 182.151], ["M7", 430.812, 212.151], ["M7", 430.812, 242.151], ["M7", 430.812, 272.151], ["M7", 430.812, 302.151], ["M7", 430.812, 332.151],
  ["M7", 459.180, 2.151], ["M7", 459.180, 32.151], ["M7", 459.180, 62.151], ["M7", 459.180, 92.151], ["M7", 459.180, 122.151], ["M7", 459.180, 152.151], ["M7", 459.180, 182.151], ["M7", 459.180, 212.151], ["M7", 459.180, 242.151], ["M7", 459.180, 272.151], ["M7", 459.180, 302.151], ["M7", 459.180, 332.151],
  ["M7", 487.548, 2.151], ["M7", 487.548, 32.151], ["M7", 487.548, 62.151], ["M7", 487.548, 92.151], ["M7", 487.548, 122.151], ["M7", 487.548, 152.151],
  ["M7", 515.916, 2.151], ["M7", 515.916, 32.151], ["M7", 515.916, 62.151], ["M7", 515.916, 92.151], ["M7", 515.916, 122.151], ["M7", 515.916, 152.151],
  ["M7", 544.284, 2.151], ["M7", 544.284, 32.151], ["M7", 544.284, 62.151], ["M7", 544.284, 92.151], ["M7", 544.284, 122.151], ["M7", 544.284, 152.151],
  ["M7", 572.652, 2.151], ["M7", 572.652, 32.151], ["M7", 572.652, 62.151], ["M7", 572.652, 92.151], ["M7", 572.652, 122.151], ["M7", 572.652, 152.151],
  ["M7", 601.020, 2.151], ["M7", 601.020, 32.151], ["M7", 601.020, 62.151], ["M7", 601.020, 92.151], ["M7", 601.020, 122.151], ["M7", 601.020, 152.151],
  ["M7", 629.388, 2.151], ["M7", 629.388, 32.151], ["M7", 629.388, 62.151], ["M7", 629.388, 92.151], ["M7", 629.388, 122.151], ["M7", 629.388, 152.151],
  ["M7", 657.756, 2.151], ["M7", 657.756, 32.151], ["M7", 657.756, 62.151], ["M7", 657.756, 92.151], ["M7", 657.756, 122.151], ["M7", 657.756, 152.151],
  ["M7", 686.124, 2.151], ["M7", 686.124, 32.151], ["M7", 686.124, 62.151], ["M7", 686.124, 92.151], ["M7", 686.124, 122.151], ["M7", 686.124, 152.151],
  ["M7", 711.824, 24.129], ["M7", 711.824, 54.129], ["M7", 711.824, 84.129], ["M7", 711.824, 114.129], ["M7", 711.824, 144.129], ["M7", 711.824, 174.129],
]

# PARTITIONS
[[macro]]
name = "cor"
lef = "build/cor/views/cor.lef"
gds = "build/cor/final.gds"
lib = { slow = "build/cor/views/cor_slow.lib", typical = "build/cor/views/cor_typical.lib", fast = "build/cor/views/cor_fast.lib" }

[[macro]]
name = "pkr"
lef = "build/pkr_b/views/pkr_b.lef"
gds = "build/pkr_b/final.gds"
lib = { slow = "build/pkr_b/views/pkr_b_slow.lib", typical = "build/pkr_b/views/pkr_b_typical.lib", fast = "build/pkr_b/views/pkr_b_fast.lib" }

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
