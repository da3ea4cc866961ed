Shared straps and rail ends
===========================

The pin comparison of the two tops failed on two VSS straps. pdngen adds a
strap of a rail to a channel that none of the rail's own M7 straps crosses.
Rev B's west channel, 9.972 um from the die edge to COR 1, holds only the VDD
strap at x = 33.66 um, so pdngen added a VSS strap at x = 34.64 um that rev A
lacks. The channel east of PKR gets a VSS strap in both steppings, but it ends
with PKR's north edge, 10.8 um lower in rev B::

   FAIL VSS (supply): rev B lacks 1 of rev A's straps east of the strip, such as M7 (462.016, 180.729) (462.560, 305.217); rev B has 2 straps that rev A lacks, such as M7 (34.368, 24.129) (34.912, 175.617)

The chip's grid lands on the same supply pins in both steppings, so both
steppings now draw the union of these straps after pdngen (``grid.tcl``,
shared straps): x = 34.64 um from y = 24.129 to 175.617 um, and x = 462.288 um
from y = 180.729 to 305.217 um, each with its pin shape and its M6 vias. Rev A
gained 29 vias on the first, rev B none. The comparison then passed::

   supply            1                  1       0
   PIN COMPARISON PASS

Rev A's top, laid out again with the straps, failed sign-off's ir check on
VDD (``--only grid,routing,clocks,slack,ir,electrical``; the other five
passed)::

   fail drop/VDD: 1.2776 % (at most 1), 8.94 mV at clkbuf_leaf_1_clk (92.718, 183.33)

The eleven nodes under 99% of the supply all lay in rows 670 and 671, at
x = 89.9 to 93.3 um, where the control region's rows end at COR 0's west
halo. The last M5 strap of each rail stands 4.3 um from that end, beyond the
half pitch that keeps an end segment no worse than the middle, and the new
placement had put three clock buffers (``clkbuf_5_0__f_clk``,
``clkbuf_leaf_1_clk``, ``clkbuf_leaf_13_clk``) there. The old placement had
none there and read 0.72%.

We tried the fix at the floorplan first, with pdngen's own rail-end pairs
(``pdngen -feed_rail_ends``), which also adds pairs in the channels between
the south CORs. Every variant placed the design anew, and none met timing
in the flow:

.. list-table:: Rail-end pair, flow's final report at SS (setup, hold)
   :header-rows: 1

   * - Variant
     - Setup
     - Hold
     - Where it missed
   * - Straps only, no pair
     - +19.1 ps
     - +9.2 ps
     - (ir 1.28% on VDD)
   * - pdngen's pairs and ours in the channels
     - -35.5 ps
     - +16.5 ps
     - clock gate enable, link 4
   * - pdngen's pairs alone
     - -47.3 ps
     - +17.6 ps
     - uplink outputs, clock gate enable of link 1
   * - pdngen's pairs, ours in the channels
     - -0.8 ps
     - -21.9 ps (-34.4 ps at FF)
     - shift hold into link 1's entries, no room for hold cells
   * - Own pair before the first repair after placement
     - +19.9 ps
     - +16.0 ps
     - none (not signed off)
   * - Own pair at the start of the clock tree stage
     - +14.4 ps
     - +8.1 ps
     - none

The placement moved with each edit of the grid, even an edit after global
placement, since legalization saw the new vias. The pair is therefore drawn
at the start of the clock tree stage (``clock.tcl``, with the procedure in
``straps.tcl``), where the cells are placed and legal. It splits the 4.3 um
gap in thirds like the channel pairs and copies the nearest strap's vias::

   GRID rail ends west of u_cor0 at x = 93.328 um, M5 pair moved 2.832 um east, 562 via stacks

On that layout the same six checks passed, and a ``make`` of the commit's
tree gave the same final DEF, byte for byte:

.. list-table:: Rev A's top, sign-off checks
   :header-rows: 1

   * - Figure
     - Straps only
     - With the rail-end pair
   * - IR drop, VDD and VSS
     - 1.278% and 0.968%
     - 0.566% and 0.565%
   * - Setup at SS, hold at FF
     - +10.4 ps, +6.0 ps
     - +4.6 ps, +5.9 ps
   * - Port register skew
     - 21.5 ps
     - 20.2 ps
   * - Clock slew
     - 54.7 ps
     - 46.4 ps
   * - Wire length
     - 800,758 um
     - 796,748 um

Rev B's top takes the same scripts and was laid out again with them (the
pair lands at the same place, since COR 0 and the control region's rows are
rev A's). The same six checks passed on it: IR 0.730% (VDD) and 0.698% (VSS)
at ``clkbuf_leaf_12_clk`` in the ingress strip, setup +15.0 ps at SS, hold
+1.9 ps, port register skew 19.8 ps at SS. The variants were run on rev A
alone, and the rest of sign-off (DRC, LVS and the function checks) was left
to the whole runs that follow.

The ir figures of this record were read in the developers' build folders. A clean clone's
ir check reads the one-node fault instead (*Release sign-off, first attempt*), so the leaf clock
buffers' drop west of COR 0 rests on these runs and on the strap drop. The chip grid also
crosses the shared strap at x = 34.64 um, and rev A's power sources missed those five feeds
until commit aab26d9.

Those ir runs gave the partitions no current, since they could not reach the partitions' own
sign-off runs (*Top: the two ir readings*). The 1.28% at the rail ends and the pass after the
fix count the top's own cells alone.
