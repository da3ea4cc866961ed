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
start = "build/raja_das/2_scan.def"
keep = ["ports", "logic", "pin_order"]
reason = "the RTL and the synthesized netlists are frozen for rev B, so against rev A's layout after scan insertion, ahead of the timing repair that restructured some of rev A's logic, only what the flow adds may differ (sizes, buffers, the clock tree), and the scan chains are stitched in rev A's order; every pin keeps its edge and order, since the west pins move with the edge by the strip width and every other pin stays where it is"

# 686.88 x 357.75 um is 245,731.32 um2
[[goal]]
figure = "die_area_um2"
max = 245732

# POWER GOAL
# Workload power with gated macro clocks (*Raja-DAS plan*, Power)
[[goal]]
figure = "power_mw"
max = 230

# MODES
[[mode]]
name = "func"
sdc = ["constraints/raja_das_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/raja_das_shift.sdc"]

# POWER
# The top is fed where the chip grid's M8 rows cross its M7 straps: a VDD and a VSS strap in each
# row, 1.6 um wide, centre lines at y = 2.56 + 28.8k and 5.2 + 28.8k um, each feed at the middle
# of an overlap of at least the M7 strap's width. The rows are those of rev A, over the outline
# of rev B. The partitions draw the power of their own sign-off runs. The list is written by
# scripts/power_sources.py --chip-grid from the top's final DEF.
[power]
sources.VDD = [
  ["M7", 33.660, 2.755], ["M7", 33.660, 31.360], ["M7", 33.660, 60.160], ["M7", 33.660, 88.960], ["M7", 33.660, 117.760], ["M7", 33.660, 146.560], ["M7", 33.660, 175.360], ["M7", 33.660, 204.160], ["M7", 33.660, 232.960], ["M7", 33.660, 261.760], ["M7", 33.660, 290.560], ["M7", 33.660, 319.360], ["M7", 33.660, 348.160],
  ["M7", 47.844, 2.755], ["M7", 47.844, 31.360], ["M7", 47.844, 60.160], ["M7", 47.844, 88.960], ["M7", 47.844, 117.760], ["M7", 47.844, 146.560], ["M7", 47.844, 175.360], ["M7", 47.844, 204.160], ["M7", 47.844, 232.960], ["M7", 47.844, 261.760], ["M7", 47.844, 290.560], ["M7", 47.844, 319.360], ["M7", 47.844, 348.160],
  ["M7", 62.028, 2.755], ["M7", 62.028, 31.360], ["M7", 62.028, 60.160], ["M7", 62.028, 88.960], ["M7", 62.028, 117.760], ["M7", 62.028, 146.560], ["M7", 62.028, 175.360], ["M7", 62.028, 204.160], ["M7", 62.028, 232.960], ["M7", 62.028, 261.760], ["M7", 62.028, 290.560], ["M7", 62.028, 319.360], ["M7", 62.028, 348.160],
  ["M7", 76.212, 2.755], ["M7", 76.212, 31.360], ["M7", 76.212, 60.160], ["M7", 76.212, 88.960], ["M7", 76.212, 117.760], ["M7", 76.212, 146.560], ["M7", 76.212, 175.360], ["M7", 76.212, 204.160], ["M7", 76.212, 232.960], ["M7", 76.212, 261.760], ["M7", 76.212, 290.560], ["M7", 76.212, 319.360], ["M7", 76.212, 348.160],
  ["M7", 90.396, 2.755], ["M7", 90.396, 31.360], ["M7", 90.396, 60.160], ["M7", 90.396, 88.960], ["M7", 90.396, 117.760], ["M7", 90.396, 146.560], ["M7", 90.396, 175.360], ["M7", 90.396, 204.160], ["M7", 90.396, 232.960], ["M7", 90.396, 261.760], ["M7", 90.396, 290.560], ["M7", 90.396, 319.360], ["M7", 90.396, 348.160],
  ["M7", 104.580, 2.755], ["M7", 104.580, 31.360], ["M7", 104.580, 60.160], ["M7", 104.580, 88.960], ["M7", 104.580, 117.760], ["M7", 104.580, 146.560], ["M7", 104.580, 175.360], ["M7", 104.580, 204.160], ["M7", 104.580, 232.960], ["M7", 104.580, 261.760], ["M7", 104.580, 290.560], ["M7", 104.580, 319.360], ["M7", 104.580, 348.160],
  ["M7", 118.764, 2.755], ["M7", 118.764, 31.360], ["M7", 118.764, 60.160], ["M7", 118.764, 88.960], ["M7", 118.764, 117.760], ["M7", 118.764, 146.560], ["M7", 118.764, 175.360], ["M7", 118.764, 204.160], ["M7", 118.764, 232.960], ["M7", 118.764, 261.760], ["M7", 118.764, 290.560], ["M7", 118.764, 319.360], ["M7", 118.764, 348.160],
  ["M7", 132.948, 2.755], ["M7", 132.948, 31.360], ["M7", 132.948, 60.160], ["M7", 132.948, 88.960], ["M7", 132.948, 117.760], ["M7", 132.948, 146.560], ["M7", 132.948, 175.360], ["M7", 132.948, 204.160], ["M7", 132.948, 232.960], ["M7", 132.948, 261.760], ["M7", 132.948, 290.560], ["M7", 132.948, 319.360], ["M7", 132.948, 348.160],
  ["M7", 147.132, 2.755], ["M7", 147.132, 31.360], ["M7", 147.132, 60.160], ["M7", 147.132, 88.960], ["M7", 147.132, 117.760], ["M7", 147.132, 146.560], ["M7", 147.132, 175.360], ["M7", 147.132, 204.160], ["M7", 147.132, 232.960], ["M7", 147.132, 261.760], ["M7", 147.132, 290.560], ["M7", 147.132, 319.360], ["M7", 147.132, 348.160],
  ["M7", 161.316, 2.755], ["M7", 161.316, 31.360], ["M7", 161.316, 60.160], ["M7", 161.316, 88.960], ["M7", 161.316, 117.760], ["M7", 161.316, 146.560], ["M7", 161.316, 175.360], ["M7", 161.316, 204.160], ["M7", 161.316, 232.960], ["M7", 161.316, 261.760], ["M7", 161.316, 290.560], ["M7", 161.316, 319.360], ["M7", 161.316, 348.160],
  ["M7", 175.500, 2.755], ["M7", 175.500, 31.360], ["M7", 175.500, 60.160], ["M7", 175.500, 88.960], ["M7", 175.500, 117.760], ["M7", 175.500, 146.560], ["M7", 175.500, 175.360], ["M7", 175.500, 204.160], ["M7", 175.500, 232.960], ["M7", 175.500, 261.760], ["M7", 175.500, 290.560], ["M7", 175.500, 319.360], ["M7", 175.500, 348.160],
  ["M7", 189.684, 2.755], ["M7", 189.684, 31.360], ["M7", 189.684, 60.160], ["M7", 189.684, 88.960], ["M7", 189.684, 117.760], ["M7", 189.684, 146.560], ["M7", 189.684, 175.360], ["M7", 189.684, 204.160], ["M7", 189.684, 232.960], ["M7", 189.684, 261.760], ["M7", 189.684, 290.560], ["M7", 189.684, 319.360], ["M7", 189.684, 348.160],
  ["M7", 203.868, 2.755], ["M7", 203.868, 31.360], ["M7", 203.868, 60.160], ["M7", 203.868, 88.960], ["M7", 203.868, 117.760], ["M7", 203.868, 146.560], ["M7", 203.868, 175.360], ["M7", 203.868, 204.160], ["M7", 203.868, 232.960], ["M7", 203.868, 261.760], ["M7", 203.868, 290.560], ["M7", 203.868, 319.360], ["M7", 203.868, 348.160],
  ["M7", 218.052, 2.755], ["M7", 218.052, 31.360], ["M7", 218.052, 60.160], ["M7", 218.052, 88.960], ["M7", 218.052, 117.760], ["M7", 218.052, 146.560], ["M7", 218.052, 175.360], ["M7", 218.052, 204.160], ["M7", 218.052, 232.960], ["M7", 218.052, 261.760], ["M7", 218.052, 290.560], ["M7", 218.052, 319.360], ["M7", 218.052, 348.160],
  ["M7", 232.236, 2.755], ["M7", 232.236, 31.360], ["M7", 232.236, 60.160], ["M7", 232.236, 88.960], ["M7", 232.236, 117.760], ["M7", 232.236, 146.560], ["M7", 232.236, 175.360], ["M7", 232.236, 204.160], ["M7", 232.236, 232.960], ["M7", 232.236, 261.760], ["M7", 232.236, 290.560], ["M7", 232.236, 319.360], ["M7", 232.236, 348.160],
  ["M7", 246.420, 2.755], ["M7", 246.420, 31.360], ["M7", 246.420, 60.160], ["M7", 246.420, 88.960], ["M7", 246.420, 117.760], ["M7", 246.420, 146.560], ["M7", 246.420, 175.360], ["M7", 246.420, 204.160], ["M7", 246.420, 232.960], ["M7", 246.420, 261.760], ["M7", 246.420, 290.560], ["M7", 246.420, 319.360], ["M7", 246.420, 348.160],
  ["M7", 260.604, 2.755], ["M7", 260.604, 31.360], ["M7", 260.604, 60.160], ["M7", 260.604, 88.960], ["M7", 260.604, 117.760], ["M7", 260.604, 146.560], ["M7", 260.604, 175.360], ["M7", 260.604, 204.160], ["M7", 260.604, 232.960], ["M7", 260.604, 261.760], ["M7", 260.604, 290.560], ["M7", 260.604, 319.360], ["M7", 260.604, 348.160],
  ["M7", 274.788, 2.755], ["M7", 274.788, 31.360], ["M7", 274.788, 60.160], ["M7", 274.788, 88.960], ["M7", 274.788, 117.760], ["M7", 274.788, 146.560], ["M7", 274.788, 175.360], ["M7", 274.788, 204.160], ["M7", 274.788, 232.960], ["M7", 274.788, 261.760], ["M7", 274.788, 290.560], ["M7", 274.788, 319.360], ["M7", 274.788, 348.160],
  ["M7", 288.972, 2.755], ["M7", 288.972, 31.360], ["M7", 288.972, 60.160], ["M7", 288.972, 88.960], ["M7", 288.972, 117.760], ["M7", 288.972, 146.560], ["M7", 288.972, 175.360], ["M7", 288.972, 204.160], ["M7", 288.972, 232.960], ["M7", 288.972, 261.760], ["M7", 288.972, 290.560], ["M7", 288.972, 319.360], ["M7", 288.972, 348.160],
  ["M7", 303.156, 2.755], ["M7", 303.156, 31.360], ["M7", 303.156, 60.160], ["M7", 303.156, 88.960], ["M7", 303.156, 117.760], ["M7", 303.156, 146.560], ["M7", 303.156, 175.360], ["M7", 303.156, 204.160], ["M7", 303.156, 232.960], ["M7", 303.156, 261.760], ["M7", 303.156, 290.560], ["M7", 303.156, 319.360], ["M7", 303.156, 348.160],
  ["M7", 317.340, 2.755], ["M7", 317.340, 31.360], ["M7", 317.340, 60.160], ["M7", 317.340, 88.960], ["M7", 317.340, 117.760], ["M7", 317.340, 146.560], ["M7", 317.340, 175.360], ["M7", 317.340, 204.160], ["M7", 317.340, 232.960], ["M7", 317.340, 261.760], ["M7", 317.340, 290.560], ["M7", 317.340, 319.360], ["M7", 317.340, 348.160],
  ["M7", 331.524, 2.755], ["M7", 331.524, 31.360], ["M7", 331.524, 60.160], ["M7", 331.524, 88.960], ["M7", 331.524, 117.760], ["M7", 331.524, 146.560], ["M7", 331.524, 175.360], ["M7", 331.524, 204.160], ["M7", 331.524, 232.960], ["M7", 331.524, 261.760], ["M7", 331.524, 290.560], ["M7", 331.524, 319.360], ["M7", 331.524, 348.160],
  ["M7", 345.708, 2.755], ["M7", 345.708, 31.360], ["M7", 345.708, 60.160], ["M7", 345.708, 88.960], ["M7", 345.708, 117.760], ["M7", 345.708, 146.560], ["M7", 345.708, 175.360], ["M7", 345.708, 204.160], ["M7", 345.708, 232.960], ["M7", 345.708, 261.760], ["M7", 345.708, 290.560], ["M7", 345.708, 319.360], ["M7", 345.708, 348.160],
  ["M7", 359.892, 2.755], ["M7", 359.892, 31.360], ["M7", 359.892, 60.160], ["M7", 359.892, 88.960], ["M7", 359.892, 117.760], ["M7", 359.892, 146.560], ["M7", 359.892, 175.360], ["M7", 359.892, 204.160], ["M7", 359.892, 232.960], ["M7", 359.892, 261.760], ["M7", 359.892, 290.560], ["M7", 359.892, 319.360], ["M7", 359.892, 348.160],
  ["M7", 374.076, 2.755], ["M7", 374.076, 31.360], ["M7", 374.076, 60.160], ["M7", 374.076, 88.960], ["M7", 374.076, 117.760], ["M7", 374.076, 146.560], ["M7", 374.076, 175.360], ["M7", 374.076, 204.160], ["M7", 374.076, 232.960], ["M7", 374.076, 261.760], ["M7", 374.076, 290.560], ["M7", 374.076, 319.360], ["M7", 374.076, 348.160],
  ["M7", 388.260, 2.755], ["M7", 388.260, 31.360], ["M7", 388.260, 60.160], ["M7", 388.260, 88.960], ["M7", 388.260, 117.760], ["M7", 388.260, 146.560], ["M7", 388.260, 175.360], ["M7", 388.260, 204.160], ["M7", 388.260, 232.960], ["M7", 388.260, 261.760], ["M7", 388.260, 290.560], ["M7", 388.260, 319.360], ["M7", 388.260, 348.160],
  ["M7", 402.444, 2.755], ["M7", 402.444, 31.360], ["M7", 402.444, 60.160], ["M7", 402.444, 88.960], ["M7", 402.444, 117.760], ["M7", 402.444, 146.560], ["M7", 402.444, 175.360], ["M7", 402.444, 204.160], ["M7", 402.444, 232.960], ["M7", 402.444, 261.760], ["M7", 402.444, 290.560], ["M7", 402.444, 319.360], ["M7", 402.444, 348.160],
  ["M7", 416.628, 2.755], ["M7", 416.628, 31.360], ["M7", 416.628, 60.160], ["M7", 416.628, 88.960], ["M7", 416.628, 117.760], ["M7", 416.628, 146.560], ["M7", 416.628, 175.360], ["M7", 416.628, 204.160], ["M7", 416.628, 232.960], ["M7", 416.628, 261.760], ["M7", 416.628, 290.560], ["M7", 416.628, 319.360], ["M7", 416.628, 348.160],
  ["M7", 430.812, 2.755], ["M7", 430.812, 31.360], ["M7", 430.812, 60.160], ["M7", 430.812, 88.960], ["M7", 430.812, 117.760], ["M7", 430.812, 146.560], ["M7", 430.812, 175.360], ["M7", 430.812, 204.160], ["M7", 430.812, 232.960], ["M7", 430.812, 261.760], ["M7", 430.812, 290.560], ["M7", 430.812, 319.360], ["M7", 430.812, 348.160],
  ["M7", 444.996, 2.755], ["M7", 444.996, 31.360], ["M7", 444.996, 60.160], ["M7", 444.996, 88.960], ["M7", 444.996, 117.760], ["M7", 444.996, 146.560], ["M7", 444.996, 175.360], ["M7", 444.996, 204.160], ["M7", 444.996, 232.960], ["M7", 444.996, 261.760], ["M7", 444.996, 290.560], ["M7", 444.996, 319.360], ["M7", 444.996, 348.160],
  ["M7", 459.180, 2.755], ["M7", 459.180, 31.360], ["M7", 459.180, 60.160], ["M7", 459.180, 88.960], ["M7", 459.180, 117.760], ["M7", 459.180, 146.560], ["M7", 459.180, 175.360], ["M7", 459.180, 204.160], ["M7", 459.180, 232.960], ["M7", 459.180, 261.760], ["M7", 459.180, 290.560], ["M7", 459.180, 319.360], ["M7", 459.180, 348.160],
  ["M7", 473.364, 2.755], ["M7", 473.364, 31.360], ["M7", 473.364, 60.160], ["M7", 473.364, 88.960], ["M7", 473.364, 117.760], ["M7", 473.364, 146.560], ["M7", 473.364, 175.360],
  ["M7", 487.548, 2.755], ["M7", 487.548, 31.360], ["M7", 487.548, 60.160], ["M7", 487.548, 88.960], ["M7", 487.548, 117.760], ["M7", 487.548, 146.560], ["M7", 487.548, 175.360],
  ["M7", 501.732, 2.755], ["M7", 501.732, 31.360], ["M7", 501.732, 60.160], ["M7", 501.732, 88.960], ["M7", 501.732, 117.760], ["M7", 501.732, 146.560], ["M7", 501.732, 175.360],
  ["M7", 515.916, 2.755], ["M7", 515.916, 31.360], ["M7", 515.916, 60.160], ["M7", 515.916, 88.960], ["M7", 515.916, 117.760], ["M7", 515.916, 146.560], ["M7", 515.916, 175.360],
  ["M7", 530.100, 2.755], ["M7", 530.100, 31.360], ["M7", 530.100, 60.160], ["M7", 530.100, 88.960], ["M7", 530.100, 117.760], ["M7", 530.100, 146.560], ["M7", 530.100, 175.360],
  ["M7", 544.284, 2.755], ["M7", 544.284, 31.360], ["M7", 544.284, 60.160], ["M7", 544.284, 88.960], ["M7", 544.284, 117.760], ["M7", 544.284, 146.560], ["M7", 544.284, 175.360],
  ["M7", 558.468, 2.755], ["M7", 558.468, 31.360], ["M7", 558.468, 60.160], ["M7", 558.468, 88.960], ["M7", 558.468, 117.760], ["M7", 558.468, 146.560], ["M7", 558.468, 175.360],
  ["M7", 572.652, 2.755], ["M7", 572.652, 31.360], ["M7", 572.652, 60.160], ["M7", 572.652, 88.960], ["M7", 572.652, 117.760], ["M7", 572.652, 146.560], ["M7", 572.652, 175.360],
  ["M7", 586.836, 2.755], ["M7", 586.836, 31.360], ["M7", 586.836, 60.160], ["M7", 586.836, 88.960], ["M7", 586.836, 117.760], ["M7", 586.836, 146.560], ["M7", 586.836, 175.360],
  ["M7", 601.020, 2.755], ["M7", 601.020, 31.360], ["M7", 601.020, 60.160], ["M7", 601.020, 88.960], ["M7", 601.020, 117.760], ["M7", 601.020, 146.560], ["M7", 601.020, 175.360],
  ["M7", 615.204, 2.755], ["M7", 615.204, 31.360], ["M7", 615.204, 60.160], ["M7", 615.204, 88.960], ["M7", 615.204, 117.760], ["M7", 615.204, 146.560], ["M7", 615.204, 175.360],
  ["M7", 629.388, 2.755], ["M7", 629.388, 31.360], ["M7", 629.388, 60.160], ["M7", 629.388, 88.960], ["M7", 629.388, 117.760], ["M7", 629.388, 146.560], ["M7", 629.388, 175.360],
  ["M7", 643.572, 2.755], ["M7", 643.572, 31.360], ["M7", 643.572, 60.160], ["M7", 643.572, 88.960], ["M7", 643.572, 117.760], ["M7", 643.572, 146.560], ["M7", 643.572, 175.360],
  ["M7", 657.756, 2.755], ["M7", 657.756, 31.360], ["M7", 657.756, 60.160], ["M7", 657.756, 88.960], ["M7", 657.756, 117.760], ["M7", 657.756, 146.560], ["M7", 657.756, 175.360],
  ["M7", 671.940, 2.755], ["M7", 671.940, 31.360], ["M7", 671.940, 60.160], ["M7", 671.940, 88.960], ["M7", 671.940, 117.760], ["M7", 671.940, 146.560], ["M7", 671.940, 175.360],
  ["M7", 686.124, 2.755], ["M7", 686.124, 31.360], ["M7", 686.124, 60.160], ["M7", 686.124, 88.960], ["M7", 686.124, 117.760], ["M7", 686.124, 146.560], ["M7", 686.124, 175.360],
  ["M7", 700.308, 2.755], ["M7", 700.308, 31.360], ["M7", 700.308, 60.160], ["M7", 700.308, 88.960], ["M7", 700.308, 117.760], ["M7", 700.308, 146.560], ["M7", 700.308, 175.360],
  ["M7", 711.184, 31.360], ["M7", 711.184, 60.160], ["M7", 711.184, 88.960], ["M7", 711.184, 117.760], ["M7", 711.184, 146.560], ["M7", 711.184, 175.280],
]
sources.VSS = [
  ["M7", 34.640, 34.000], ["M7", 34.640, 62.800], ["M7", 34.640, 91.600], ["M7", 34.640, 120.400], ["M7", 34.640, 149.200],
  ["M7", 40.752, 5.200], ["M7", 40.752, 34.000], ["M7", 40.752, 62.800], ["M7", 40.752, 91.600], ["M7", 40.752, 120.400], ["M7", 40.752, 149.200], ["M7", 40.752, 178.000], ["M7", 40.752, 206.800], ["M7", 40.752, 235.600], ["M7", 40.752, 264.400], ["M7", 40.752, 293.200], ["M7", 40.752, 322.000], ["M7", 40.752, 350.800],
  ["M7", 54.936, 5.200], ["M7", 54.936, 34.000], ["M7", 54.936, 62.800], ["M7", 54.936, 91.600], ["M7", 54.936, 120.400], ["M7", 54.936, 149.200], ["M7", 54.936, 178.000], ["M7", 54.936, 206.800], ["M7", 54.936, 235.600], ["M7", 54.936, 264.400], ["M7", 54.936, 293.200], ["M7", 54.936, 322.000], ["M7", 54.936, 350.800],
  ["M7", 69.120, 5.200], ["M7", 69.120, 34.000], ["M7", 69.120, 62.800], ["M7", 69.120, 91.600], ["M7", 69.120, 120.400], ["M7", 69.120, 149.200], ["M7", 69.120, 178.000], ["M7", 69.120, 206.800], ["M7", 69.120, 235.600], ["M7", 69.120, 264.400], ["M7", 69.120, 293.200], ["M7", 69.120, 322.000], ["M7", 69.120, 350.800],
  ["M7", 83.304, 5.200], ["M7", 83.304, 34.000], ["M7", 83.304, 62.800], ["M7", 83.304, 91.600], ["M7", 83.304, 120.400], ["M7", 83.304, 149.200], ["M7", 83.304, 178.000], ["M7", 83.304, 206.800], ["M7", 83.304, 235.600], ["M7", 83.304, 264.400], ["M7", 83.304, 293.200], ["M7", 83.304, 322.000], ["M7", 83.304, 350.800],
  ["M7", 97.488, 5.200], ["M7", 97.488, 34.000], ["M7", 97.488, 62.800], ["M7", 97.488, 91.600], ["M7", 97.488, 120.400], ["M7", 97.488, 149.200], ["M7", 97.488, 178.000], ["M7", 97.488, 206.800], ["M7", 97.488, 235.600], ["M7", 97.488, 264.400], ["M7", 97.488, 293.200], ["M7", 97.488, 322.000], ["M7", 97.488, 350.800],
  ["M7", 111.672, 5.200], ["M7", 111.672, 34.000], ["M7", 111.672, 62.800], ["M7", 111.672, 91.600], ["M7", 111.672, 120.400], ["M7", 111.672, 149.200], ["M7", 111.672, 178.000], ["M7", 111.672, 206.800], ["M7", 111.672, 235.600], ["M7", 111.672, 264.400], ["M7", 111.672, 293.200], ["M7", 111.672, 322.000], ["M7", 111.672, 350.800],
  ["M7", 125.856, 5.200], ["M7", 125.856, 34.000], ["M7", 125.856, 62.800], ["M7", 125.856, 91.600], ["M7", 125.856, 120.400], ["M7", 125.856, 149.200], ["M7", 125.856, 178.000], ["M7", 125.856, 206.800], ["M7", 125.856, 235.600], ["M7", 125.856, 264.400], ["M7", 125.856, 293.200], ["M7", 125.856, 322.000], ["M7", 125.856, 350.800],
  ["M7", 140.040, 5.200], ["M7", 140.040, 34.000], ["M7", 140.040, 62.800], ["M7", 140.040, 91.600], ["M7", 140.040, 120.400], ["M7", 140.040, 149.200], ["M7", 140.040, 178.000], ["M7", 140.040, 206.800], ["M7", 140.040, 235.600], ["M7", 140.040, 264.400], ["M7", 140.040, 293.200], ["M7", 140.040, 322.000], ["M7", 140.040, 350.800],
  ["M7", 154.224, 5.200], ["M7", 154.224, 34.000], ["M7", 154.224, 62.800], ["M7", 154.224, 91.600], ["M7", 154.224, 120.400], ["M7", 154.224, 149.200], ["M7", 154.224, 178.000], ["M7", 154.224, 206.800], ["M7", 154.224, 235.600], ["M7", 154.224, 264.400], ["M7", 154.224, 293.200], ["M7", 154.224, 322.000], ["M7", 154.224, 350.800],
  ["M7", 168.408, 5.200], ["M7", 168.408, 34.000], ["M7", 168.408, 62.800], ["M7", 168.408, 91.600], ["M7", 168.408, 120.400], ["M7", 168.408, 149.200], ["M7", 168.408, 178.000], ["M7", 168.408, 206.800], ["M7", 168.408, 235.600], ["M7", 168.408, 264.400], ["M7", 168.408, 293.200], ["M7", 168.408, 322.000], ["M7", 168.408, 350.800],
  ["M7", 182.592, 5.200], ["M7", 182.592, 34.000], ["M7", 182.592, 62.800], ["M7", 182.592, 91.600], ["M7", 182.592, 120.400], ["M7", 182.592, 149.200], ["M7", 182.592, 178.000], ["M7", 182.592, 206.800], ["M7", 182.592, 235.600], ["M7", 182.592, 264.400], ["M7", 182.592, 293.200], ["M7", 182.592, 322.000], ["M7", 182.592, 350.800],
  ["M7", 196.776, 5.200], ["M7", 196.776, 34.000], ["M7", 196.776, 62.800], ["M7", 196.776, 91.600], ["M7", 196.776, 120.400], ["M7", 196.776, 149.200], ["M7", 196.776, 178.000], ["M7", 196.776, 206.800], ["M7", 196.776, 235.600], ["M7", 196.776, 264.400], ["M7", 196.776, 293.200], ["M7", 196.776, 322.000], ["M7", 196.776, 350.800],
  ["M7", 210.960, 5.200], ["M7", 210.960, 34.000], ["M7", 210.960, 62.800], ["M7", 210.960, 91.600], ["M7", 210.960, 120.400], ["M7", 210.960, 149.200], ["M7", 210.960, 178.000], ["M7", 210.960, 206.800], ["M7", 210.960, 235.600], ["M7", 210.960, 264.400], ["M7", 210.960, 293.200], ["M7", 210.960, 322.000], ["M7", 210.960, 350.800],
  ["M7", 225.144, 5.200], ["M7", 225.144, 34.000], ["M7", 225.144, 62.800], ["M7", 225.144, 91.600], ["M7", 225.144, 120.400], ["M7", 225.144, 149.200], ["M7", 225.144, 178.000], ["M7", 225.144, 206.800], ["M7", 225.144, 235.600], ["M7", 225.144, 264.400], ["M7", 225.144, 293.200], ["M7", 225.144, 322.000], ["M7", 225.144, 350.800],
  ["M7", 239.328, 5.200], ["M7", 239.328, 34.000], ["M7", 239.328, 62.800], ["M7", 239.328, 91.600], ["M7", 239.328, 120.400], ["M7", 239.328, 149.200], ["M7", 239.328, 178.000], ["M7", 239.328, 206.800], ["M7", 239.328, 235.600], ["M7", 239.328, 264.400], ["M7", 239.328, 293.200], ["M7", 239.328, 322.000], ["M7", 239.328, 350.800],
  ["M7", 253.512, 5.200], ["M7", 253.512, 34.000], ["M7", 253.512, 62.800], ["M7", 253.512, 91.600], ["M7", 253.512, 120.400], ["M7", 253.512, 149.200], ["M7", 253.512, 178.000], ["M7", 253.512, 206.800], ["M7", 253.512, 235.600], ["M7", 253.512, 264.400], ["M7", 253.512, 293.200], ["M7", 253.512, 322.000], ["M7", 253.512, 350.800],
  ["M7", 258.192, 34.000], ["M7", 258.192, 62.800], ["M7", 258.192, 91.600], ["M7", 258.192, 120.400], ["M7", 258.192, 149.200],
  ["M7", 267.696, 5.200], ["M7", 267.696, 34.000], ["M7", 267.696, 62.800], ["M7", 267.696, 91.600], ["M7", 267.696, 120.400], ["M7", 267.696, 149.200], ["M7", 267.696, 178.000], ["M7", 267.696, 206.800], ["M7", 267.696, 235.600], ["M7", 267.696, 264.400], ["M7", 267.696, 293.200], ["M7", 267.696, 322.000], ["M7", 267.696, 350.800],
  ["M7", 281.880, 5.200], ["M7", 281.880, 34.000], ["M7", 281.880, 62.800], ["M7", 281.880, 91.600], ["M7", 281.880, 120.400], ["M7", 281.880, 149.200], ["M7", 281.880, 178.000], ["M7", 281.880, 206.800], ["M7", 281.880, 235.600], ["M7", 281.880, 264.400], ["M7", 281.880, 293.200], ["M7", 281.880, 322.000], ["M7", 281.880, 350.800],
  ["M7", 296.064, 5.200], ["M7", 296.064, 34.000], ["M7", 296.064, 62.800], ["M7", 296.064, 91.600], ["M7", 296.064, 120.400], ["M7", 296.064, 149.200], ["M7", 296.064, 178.000], ["M7", 296.064, 206.800], ["M7", 296.064, 235.600], ["M7", 296.064, 264.400], ["M7", 296.064, 293.200], ["M7", 296.064, 322.000], ["M7", 296.064, 350.800],
  ["M7", 310.248, 5.200], ["M7", 310.248, 34.000], ["M7", 310.248, 62.800], ["M7", 310.248, 91.600], ["M7", 310.248, 120.400], ["M7", 310.248, 149.200], ["M7", 310.248, 178.000], ["M7", 310.248, 206.800], ["M7", 310.248, 235.600], ["M7", 310.248, 264.400], ["M7", 310.248, 293.200], ["M7", 310.248, 322.000], ["M7", 310.248, 350.800],
  ["M7", 324.432, 5.200], ["M7", 324.432, 34.000], ["M7", 324.432, 62.800], ["M7", 324.432, 91.600], ["M7", 324.432, 120.400], ["M7", 324.432, 149.200], ["M7", 324.432, 178.000], ["M7", 324.432, 206.800], ["M7", 324.432, 235.600], ["M7", 324.432, 264.400], ["M7", 324.432, 293.200], ["M7", 324.432, 322.000], ["M7", 324.432, 350.800],
  ["M7", 338.616, 5.200], ["M7", 338.616, 34.000], ["M7", 338.616, 62.800], ["M7", 338.616, 91.600], ["M7", 338.616, 120.400], ["M7", 338.616, 149.200], ["M7", 338.616, 178.000], ["M7", 338.616, 206.800], ["M7", 338.616, 235.600], ["M7", 338.616, 264.400], ["M7", 338.616, 293.200], ["M7", 338.616, 322.000], ["M7", 338.616, 350.800],
  ["M7", 352.800, 5.200], ["M7", 352.800, 34.000], ["M7", 352.800, 62.800], ["M7", 352.800, 91.600], ["M7", 352.800, 120.400], ["M7", 352.800, 149.200], ["M7", 352.800, 178.000], ["M7", 352.800, 206.800], ["M7", 352.800, 235.600], ["M7", 352.800, 264.400], ["M7", 352.800, 293.200], ["M7", 352.800, 322.000], ["M7", 352.800, 350.800],
  ["M7", 366.984, 5.200], ["M7", 366.984, 34.000], ["M7", 366.984, 62.800], ["M7", 366.984, 91.600], ["M7", 366.984, 120.400], ["M7", 366.984, 149.200], ["M7", 366.984, 178.000], ["M7", 366.984, 206.800], ["M7", 366.984, 235.600], ["M7", 366.984, 264.400], ["M7", 366.984, 293.200], ["M7", 366.984, 322.000], ["M7", 366.984, 350.800],
  ["M7", 381.168, 5.200], ["M7", 381.168, 34.000], ["M7", 381.168, 62.800], ["M7", 381.168, 91.600], ["M7", 381.168, 120.400], ["M7", 381.168, 149.200], ["M7", 381.168, 178.000], ["M7", 381.168, 206.800], ["M7", 381.168, 235.600], ["M7", 381.168, 264.400], ["M7", 381.168, 293.200], ["M7", 381.168, 322.000], ["M7", 381.168, 350.800],
  ["M7", 395.352, 5.200], ["M7", 395.352, 34.000], ["M7", 395.352, 62.800], ["M7", 395.352, 91.600], ["M7", 395.352, 120.400], ["M7", 395.352, 149.200], ["M7", 395.352, 178.000], ["M7", 395.352, 206.800], ["M7", 395.352, 235.600], ["M7", 395.352, 264.400], ["M7", 395.352, 293.200], ["M7", 395.352, 322.000], ["M7", 395.352, 350.800],
  ["M7", 409.536, 5.200], ["M7", 409.536, 34.000], ["M7", 409.536, 62.800], ["M7", 409.536, 91.600], ["M7", 409.536, 120.400], ["M7", 409.536, 149.200], ["M7", 409.536, 178.000], ["M7", 409.536, 206.800], ["M7", 409.536, 235.600], ["M7", 409.536, 264.400], ["M7", 409.536, 293.200], ["M7", 409.536, 322.000], ["M7", 409.536, 350.800],
  ["M7", 423.720, 5.200], ["M7", 423.720, 34.000], ["M7", 423.720, 62.800], ["M7", 423.720, 91.600], ["M7", 423.720, 120.400], ["M7", 423.720, 149.200], ["M7", 423.720, 178.000], ["M7", 423.720, 206.800], ["M7", 423.720, 235.600], ["M7", 423.720, 264.400], ["M7", 423.720, 293.200], ["M7", 423.720, 322.000], ["M7", 423.720, 350.800],
  ["M7", 437.904, 5.200], ["M7", 437.904, 34.000], ["M7", 437.904, 62.800], ["M7", 437.904, 91.600], ["M7", 437.904, 120.400], ["M7", 437.904, 149.200], ["M7", 437.904, 178.000], ["M7", 437.904, 206.800], ["M7", 437.904, 235.600], ["M7", 437.904, 264.400], ["M7", 437.904, 293.200], ["M7", 437.904, 322.000], ["M7", 437.904, 350.800],
  ["M7", 452.088, 5.200], ["M7", 452.088, 34.000], ["M7", 452.088, 62.800], ["M7", 452.088, 91.600], ["M7", 452.088, 120.400], ["M7", 452.088, 149.200], ["M7", 452.088, 178.000], ["M7", 452.088, 206.800], ["M7", 452.088, 235.600], ["M7", 452.088, 264.400], ["M7", 452.088, 293.200], ["M7", 452.088, 322.000], ["M7", 452.088, 350.800],
  ["M7", 462.288, 206.800], ["M7", 462.288, 235.600], ["M7", 462.288, 264.400], ["M7", 462.288, 293.200],
  ["M7", 466.272, 5.200], ["M7", 466.272, 34.000], ["M7", 466.272, 62.800], ["M7", 466.272, 91.600], ["M7", 466.272, 120.400], ["M7", 466.272, 149.200], ["M7", 466.272, 178.000],
  ["M7", 480.456, 5.200], ["M7", 480.456, 34.000], ["M7", 480.456, 62.800], ["M7", 480.456, 91.600], ["M7", 480.456, 120.400], ["M7", 480.456, 149.200], ["M7", 480.456, 178.000],
  ["M7", 485.136, 34.000], ["M7", 485.136, 62.800], ["M7", 485.136, 91.600], ["M7", 485.136, 120.400], ["M7", 485.136, 149.200],
  ["M7", 494.640, 5.200], ["M7", 494.640, 34.000], ["M7", 494.640, 62.800], ["M7", 494.640, 91.600], ["M7", 494.640, 120.400], ["M7", 494.640, 149.200], ["M7", 494.640, 178.000],
  ["M7", 508.824, 5.200], ["M7", 508.824, 34.000], ["M7", 508.824, 62.800], ["M7", 508.824, 91.600], ["M7", 508.824, 120.400], ["M7", 508.824, 149.200], ["M7", 508.824, 178.000],
  ["M7", 523.008, 5.200], ["M7", 523.008, 34.000], ["M7", 523.008, 62.800], ["M7", 523.008, 91.600], ["M7", 523.008, 120.400], ["M7", 523.008, 149.200], ["M7", 523.008, 178.000],
  ["M7", 537.192, 5.200], ["M7", 537.192, 34.000], ["M7", 537.192, 62.800], ["M7", 537.192, 91.600], ["M7", 537.192, 120.400], ["M7", 537.192, 149.200], ["M7", 537.192, 178.000],
  ["M7", 551.376, 5.200], ["M7", 551.376, 34.000], ["M7", 551.376, 62.800], ["M7", 551.376, 91.600], ["M7", 551.376, 120.400], ["M7", 551.376, 149.200], ["M7", 551.376, 178.000],
  ["M7", 565.560, 5.200], ["M7", 565.560, 34.000], ["M7", 565.560, 62.800], ["M7", 565.560, 91.600], ["M7", 565.560, 120.400], ["M7", 565.560, 149.200], ["M7", 565.560, 178.000],
  ["M7", 579.744, 5.200], ["M7", 579.744, 34.000], ["M7", 579.744, 62.800], ["M7", 579.744, 91.600], ["M7", 579.744, 120.400], ["M7", 579.744, 149.200], ["M7", 579.744, 178.000],
  ["M7", 593.928, 5.200], ["M7", 593.928, 34.000], ["M7", 593.928, 62.800], ["M7", 593.928, 91.600], ["M7", 593.928, 120.400], ["M7", 593.928, 149.200], ["M7", 593.928, 178.000],
  ["M7", 608.112, 5.200], ["M7", 608.112, 34.000], ["M7", 608.112, 62.800], ["M7", 608.112, 91.600], ["M7", 608.112, 120.400], ["M7", 608.112, 149.200], ["M7", 608.112, 178.000],
  ["M7", 622.296, 5.200], ["M7", 622.296, 34.000], ["M7", 622.296, 62.800], ["M7", 622.296, 91.600], ["M7", 622.296, 120.400], ["M7", 622.296, 149.200], ["M7", 622.296, 178.000],
  ["M7", 636.480, 5.200], ["M7", 636.480, 34.000], ["M7", 636.480, 62.800], ["M7", 636.480, 91.600], ["M7", 636.480, 120.400], ["M7", 636.480, 149.200], ["M7", 636.480, 178.000],
  ["M7", 650.664, 5.200], ["M7", 650.664, 34.000], ["M7", 650.664, 62.800], ["M7", 650.664, 91.600], ["M7", 650.664, 120.400], ["M7", 650.664, 149.200], ["M7", 650.664, 178.000],
  ["M7", 664.848, 5.200], ["M7", 664.848, 34.000], ["M7", 664.848, 62.800], ["M7", 664.848, 91.600], ["M7", 664.848, 120.400], ["M7", 664.848, 149.200], ["M7", 664.848, 178.000],
  ["M7", 679.032, 5.200], ["M7", 679.032, 34.000], ["M7", 679.032, 62.800], ["M7", 679.032, 91.600], ["M7", 679.032, 120.400], ["M7", 679.032, 149.200], ["M7", 679.032, 178.000],
  ["M7", 693.216, 5.200], ["M7", 693.216, 34.000], ["M7", 693.216, 62.800], ["M7", 693.216, 91.600], ["M7", 693.216, 120.400], ["M7", 693.216, 149.200], ["M7", 693.216, 178.000],
  ["M7", 707.400, 5.200], ["M7", 707.400, 34.000], ["M7", 707.400, 62.800], ["M7", 707.400, 91.600], ["M7", 707.400, 120.400], ["M7", 707.400, 149.200], ["M7", 707.400, 178.000],
  ["M7", 711.824, 34.000], ["M7", 711.824, 62.800], ["M7", 711.824, 91.600], ["M7", 711.824, 120.400], ["M7", 711.824, 149.200],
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

# BENCH RUNS BEYOND THE TWELVE OF design.json
# Sign-off counts these for coverage and mutants, but not for the bench check or at a release.
[[extra_bench]]
top = "raja_das_tb"
files = ["tb/link_driver.sv", "tb/raja_das_tb.sv"]
plusargs = ["+test=longrun", "+test=tagwrap +seed=8", "+test=tagbehind +seed=10", "+test=padclose", "+test=calfill +seed=9",
            "+test=skew +seed=7", "+test=badpackets +case=crcheader +seed=12"]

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
