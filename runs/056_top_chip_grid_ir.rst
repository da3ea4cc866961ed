Top: chip grid contract and IR share
====================================

The top's share of the static drop read 2.31% in *Top: whole sign-off run*,
with a feed assumed every 30 um along each M7 strap from its south end. That
start left the straps over COR 3 running 26.6 um past their last feed to the
notch edge. We replaced the assumption with a chip grid that the top is
signed off against (*Raja-DAS plan*, Power grid and IR drop, Chip grid),
doubled the top's M7 straps so that the grid can keep a pitch near the
plan's 30 um, and moved the control region's clock tree off the row where
the top's own cells read their worst drop. All figures below come from the
top's layout rebuilt with both changes, at the working tree of this change.
COR and PKR were not rebuilt.

Straps and chip grid
--------------------

Between two M8 rows a strap over PKR carried 0.13 mA per um, and at the
widest legal M7 (0.544 um) the drop midway was 1.5% at a 30 um pitch. Each
rail now has a strap every 14.184 um instead of 28.368 um, with the other
rail half way, so the straps are 7.092 um apart. Every old strap position
keeps a strap. The old VDD and VSS positions now both carry VDD, and VSS
lies half way between, since two interleaved rails can't both keep their
old nets at half the pitch. The offsets inside each COR stay symmetric about
its middle (VDD at 9.252 + 14.184k, VSS at 2.16 + 14.184k), so the four COR
instances, COR 0 mirrored, give the same crossings. The generator wrote the
same list for all four. The M6 to M7 vias keep their 0.078 um cut pitch, and
the routed layout has no router violations.

The chip rows are 28.8 um apart (VDD at y = 2.56 + 28.8k, VSS at 5.2 +
28.8k, k = 0 to 12). Six pitches span the straps over COR 3 from the south
edge to the notch edge, so rows 0 and 6 sit on their ends, and row 12 lies
4.8 to 7.4 um short of the north ends. A row takes 78 of the 360 M8 tracks
in a pitch (22%, against 29% at 21.6 um). ``scripts/power_sources.py``
wrote the sources of all three levels from the top's final DEF::

   M7 sheet resistance 0.401 ohm, fed by the chip grid's M8 rows every 28.8 um, limit 1% of 0.7 V
   power cor 79.6 mW, pkr 49.0 mW, the top's own cells 12.9 mW
   pass VDD: 0.706% (4.94 mV) on the strap at x = 317.340 um (2.151 to 355.599 um), 554 feeds
   pass VSS: 0.706% (4.95 mV) on the strap at x = 324.432 um (2.151 to 355.599 um), 561 feeds
   STRAP DROP PASS

COR's M6 pins run from x = 2.16 to 214.92 um, so its outer VSS straps lie on
the pins' ends. The generator counts only a strap that lies wholly on a pin,
so COR's own run leaves those two out and sees less feed than the layout
has. COR is fed at 405 VDD and 378 VSS points, PKR at 210 of each.

The clock row
-------------

Before this change the top's own worst cells were about 70 leaf clock
buffers in one row at y = 183.33 um, x = 30 to 75 um, drawing 0.86 mW. The
control region runs from COR 0 to the core's west and north edges and keeps
other cells out. The tree builder places its buffers only where the rows
have room, so every buffer of the region's tree went to the first free row
under the region's south edge. The rails there are fed every 5.4 um through
single-cut M2 to M5 via stacks (46 ohm each), and each stack carried 0.17
mA, which with the 0.018 um M2 rail gave 10.4 mV.

``after_clock_tree`` in ``flow/raja_das/clock.tcl`` now adds every tree
buffer whose loads all lie in the control region to the region's group and
moves it to the centre of its loads, leaves first, ahead of legalisation.
96 buffers joined, and they now lie over the region's first 60 um of rows
beside their registers, where its registers are. The worst own cell in the region then reads 0.57%
(VDD) and 0.56% (VSS), at ``clkbuf_6_3__f_clk``. The mean latency of the
top's registers fell by 12.5 ps, and the balance step put the partitions'
registers back within 12 ps of it (``7_eco_balance.rpt``)::

   top registers 462.6 ps slow, 285.7 ps fast
   u_cor0 registers +3.6 ps slow, +8.5 ps fast, 6 pads, change +0, foreseen worst 8.5 ps
   u_cor1 registers -5.9 ps slow, +12.1 ps fast, 0 pads, change +0, foreseen worst 12.1 ps

The port budgets are measured from that mean, so the uplink outputs and the
link ingress lost about 10 ps of setup slack. Slow setup is +9.8 ps
(+19.5 before), slow hold +24.7 ps (+14.7) and fast hold +7.9 ps (+7.9).

Sign-off's ir check
-------------------

Sign-off's ir check (``--only ir``, 547 s) still loads each partition's
whole current on one node::

   OPEN  ir           0 of 2 items passed, 547 s
         fail drop/VDD: 1.5674 % (at most 1), 11 mV at u_cor0 (203.868, 257.257)
         fail drop/VSS: 2.9717 % (at most 1), 20.8 mV at u_cor0 (203.868, 256.617)
         note: static, with ideal supplies: VDD at the 554 points of power.sources; VSS at the 561 points of power.sources

The worst nodes lie at the centre of ``u_cor0`` in x (95.328 + 217.08/2 =
203.868 um) and 0.467 um (VDD) and 1.107 um (VSS) below its centre in y
(257.724 um). The three south CORs read 1.47% (VDD) and 2.94% (VSS) at their
centres. Each is one line of the voltage file, among the top's own cells
that carry the instance's name::

   Instance,Terminal,Layer,X location,Y location,Voltage
   timeout_report\[7\]$_DFF_P_,VDD,M1,93.0150,19.7100,0.699027
   u_cor0,VDD,M1,203.8680,257.2570,0.689028
   u_cor0_10866,VDD,M1,311.7690,181.7100,0.698252
   u_cor0_10867,VDD,M1,311.9310,181.7100,0.698193

The figure at those nodes follows where the straps fall against the
instance's centre, not the grid. The centre of ``u_cor0`` now lies on a VDD
strap and half way between two VSS straps, so VDD fell from 4.18% to 1.57%
there and VSS rose from 1.89% to 2.97%.

Apart from the partitions' nodes, the worst cell is one leaf clock buffer,
``clkbuf_leaf_73_clk`` (51 uW), at the west end of a 5.8 um row in the
channel between COR 2 and COR 3. The core grid's 5.4 um M5 pitch leaves one
via stack per rail in each such row, 3.4 um from the buffer, and the current
runs that far along the M2 rail::

   clkbuf_leaf_73_clk,VDD,M1,485.2440,85.5900,0.691695
   PHY_EDGE_ROW_309_3_Left_3975,VDD,M1,484.7040,85.5900,0.691758
   FILLER_308_8937,VDD,M1,485.3520,85.5900,0.692191
   clkbuf_leaf_73_clk,VSS,M1,485.2440,85.8600,0.007498

This is a true miss of the top's own grid, 1.19% (VDD) and 1.07% (VSS)
against 1.0%. No other own cell reads over 0.85%. We tried two changes to
the M5 straps and took both out again:

- A second M5 pair 3.2 um into each channel, repeating with the CORs. It
  runs through the ingress strip as well, and the rebuilt layout missed slow
  setup by 34.8 ps on the link ingress.
- The M5 pairs shifted by 1.512 um, so that each channel row between COR 1
  and COR 2 has a stack of each rail at both ends. The rows between COR 2
  and COR 3 sit 0.76 um further along the 5.4 um pitch, so no offset serves
  both. Sign-off's ir check then read 1.29% (VSS) at the west end of a row
  between COR 2 and COR 3 and 1.09% (VDD) at a cluster of leaf clock
  buffers in the ingress strip at x = 375 um, and fast hold fell to +1.7 ps.

A cluster of leaf buffers drops about 1% wherever a rail reaches it through
one single-cut stack, so the remaining fix is more stacks over the top's own
rows (a finer M5 pitch away from the partitions' south pins), which we have
not built.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Chip grid at 21.6 um, one strap a rail per 28.368 um
     - Chip grid at 28.8 um, straps doubled, control tree moved
   * - Strap drop, VDD / VSS
     - 0.79% / 0.78%
     - 0.71% / 0.71%
   * - Sign-off ir, partition node, VDD
     - 4.19% (``u_cor1``)
     - 1.57% (``u_cor0``)
   * - Sign-off ir, partition node, VSS
     - 1.89% (``u_cor0``)
     - 2.97% (``u_cor0``)
   * - Sign-off ir, the top's own cells, VDD
     - 1.49% at (48.492, 183.33), the clock row
     - 1.19% at (485.244, 85.59), a channel row's end
   * - Sign-off ir, the top's own cells, VSS
     - 1.45% at (48.492, 183.6)
     - 1.07% at (485.244, 85.86)
   * - COR's own ir, VDD / VSS
     - 0.81% / 1.45%
     - 0.71% / 0.75%
   * - PKR's own ir, VDD / VSS
     - 0.84% / 1.22%
     - 0.55% / 1.02%
   * - Slow setup / slow hold / fast hold
     - +19.5 / +14.7 / +7.9 ps
     - +9.8 / +24.7 / +7.9 ps

The flow gate passes on the rebuilt layout (no router violations, 46,905
nets routed). The target check passes 18 of 18 rows with the runs above,
with the sums of COR and the top at 1.41% (VDD) and 1.46% (VSS) and of PKR
and the top at 1.25% and 1.72%. The channel buffer was a true miss at this point; the next section mends
it.

Not run: the top's whole sign-off run on this layout (DRC among it, which
must confirm the vias where COR's outer VSS straps end on its pins and the
new straps' spacing), flat timing, and COR's and PKR's whole runs on the new
sources.

Channel straps
--------------

The layout was rebuilt after the RTL and regions changed, so we ran the ir
check again on the layout at main before changing anything (``--only ir``,
606 s). The partitions' nodes read as before, 1.57% (VDD) and 2.97% (VSS)
at ``u_cor0``. The worst own cell had moved but had the same cause. It is
the leaf of the clock tree ``clkbuf_4_11__f_clk`` at the west end of a
channel row between COR 2 and COR 3, where the row's only stacks lie 3.4 um
(VDD) and 3.2 um (VSS) to the east::

   clkbuf_4_11__f_clk,VDD,M1,485.2440,55.8900,0.692679
   clkbuf_4_11__f_clk,VSS,M1,485.2440,55.6200,0.007514

That is 1.05% (VDD) and 1.07% (VSS). The channel between COR 1 and COR 2
read 0.86% at ``clkbuf_1_0_0_clk`` (258.282, 68.31), also at a row's west
end. The rows in both channels are 5.8 um long and start 2 um east of one
COR and end 2 um west of the next. With the core grid's 5.4 um M5 pitch each
row crosses one pair, 3.8 to 4.2 um from the row's west end and 1.7 to 2.0
um from its east end. The next pair west lies in the COR's halo, where no
rail reaches it.

``grid.tcl`` now adds one more M5 pair in each channel between two south
CORs, drawn as special wires once pdngen has laid the core grid (the call
heads ``pins.tcl``). The pair splits the larger end gap in thirds on the M5
tracks. It takes the straps' width, the via stacks to every rail of its net
and the M5 to M6 vias from the channel's own pair, so no new via is
defined. It runs over the CORs' height only, from y = 25.92 to 173.88 um,
and leaves the ingress strip's tracks alone. The floorplan log reads::

   GRID channel at x = 255.672 um, M5 pair moved -2.784 um from x = 261.660 um, 547 via stacks
   GRID channel at x = 482.616 um, M5 pair moved -2.688 um from x = 488.460 um, 547 via stacks

The new VSS straps lie at x = 258.876 and 485.772 um, each with its VDD
strap 0.192 um east. Every point of a channel row now lies within 1.4 um
of a stack of each rail, except the rows' east ends, which stay up to 2.0 um
from one as before. The script stops
the floorplan if a channel has no rails or no strap over them, or if the
pair it copies from lacks a whole stack. We took the M2 to M3 vias off the
VSS strap at x = 488.46 um in a copy of the floorplan, and the script
stopped with ``no whole VSS via stack at 488.46 173.34 um to copy``.

After the change the worst own cells lie in the ingress strip under COR 1,
where rows run the whole width and a stack stands every 5.4 um::

   clkbuf_6_7__f_clk,VDD,M1,145.4220,15.9300,0.693645
   clkbuf_6_7__f_clk,VSS,M1,145.4220,15.6600,0.005862

The channels' worst cells read 0.44% (VDD) and 0.39% (VSS), at
``clkbuf_7_7__f_clk`` (485.244, 60.75). The ir check (665 s) still fails
on the partitions' nodes, which the pair doesn't change.

.. list-table::
   :header-rows: 1

   * - Figure
     - Layout at main
     - Channel straps added
   * - Sign-off ir, partition node, VDD / VSS
     - 1.57% / 2.97% (``u_cor0``)
     - 1.57% / 2.97% (``u_cor0``)
   * - Sign-off ir, the top's own cells, VDD
     - 1.05% at (485.244, 55.89), ``clkbuf_4_11__f_clk``
     - 0.91% at (145.422, 15.93), ``clkbuf_6_7__f_clk``
   * - Sign-off ir, the top's own cells, VSS
     - 1.07% at (485.244, 55.62), ``clkbuf_4_11__f_clk``
     - 0.84% at (145.422, 15.66), ``clkbuf_6_7__f_clk``
   * - Sign-off ir, worst cell in a south channel, VDD / VSS
     - 1.05% / 1.07%
     - 0.44% / 0.39%
   * - Strap drop, VDD / VSS
     - 0.71% / 0.71%
     - 0.71% / 0.71%
   * - Slow setup / slow hold / fast hold
     - +16.0 / +8.4 / +7.1 ps
     - +19.7 / +17.6 / +7.9 ps

The flow gate passes on the rebuilt layout (no router violations, 46,961
nets routed). The strap drop passes with the power of the earlier whole
run, and with the power of this change's ir run it reads the same 0.71%.
The placement and the clock tree moved with the new straps. The mean
latency of the top's registers fell from 467.4 to 454.0 ps at the slow
corner (``7_eco_balance.rpt``), and we did not split the slack changes
between the two.

Not run: the top's whole sign-off run (DRC among it, which must confirm the
copied stacks and the straps' spacing to the routing in the channels), the
target check, flat timing, and rev B, whose top sources the same scripts and
will get a pair in each of its south channels when it is next laid out.
