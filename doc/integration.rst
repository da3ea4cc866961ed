Integration notes
=================

These notes are for the chip team that places Raja-DAS. The block's ports and
registers are specified in *Raja-DAS ports and registers*, and its outline,
floorplan and clocking in *Raja-DAS plan*.

Hand-off set
------------

``make handoff`` collects each level's set in ``build/handoff/LEVEL``. The
chip takes the top's set of its stepping, ``raja_das`` for rev A and
``raja_das_b`` for rev B, whose files come from the layout of rev B's ID
stepping ECO, and the partitions' sets (``cor``, ``pkr``, ``pkr_b``) serve a
flat check of their own. The files of a set are named
after its level, so rev B's are ``raja_das_b.gds`` and so on, while the
cells and modules inside keep the design's names (``raja_das``, ``pkr``).

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``raja_das.gds``
     - the top's layout with COR and PKR merged in. The SRAM cells are empty,
       as in the kit.
   * - ``raja_das.lef``
     - the abstract, with pins on the outline and every layer up to M7
       blocked over the L
   * - ``raja_das.v``
     - the final netlist, with COR and PKR as instances of their own
       netlists (``cor.v``, ``pkr.v``)
   * - ``raja_das_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - timing views, each written with its corner alone
   * - ``raja_das_slow.spef`` and the other corners
     - the top's own parasitics. The partitions' are in their own sets.
   * - ``raja_das_func_slow.sdc``, ``raja_das_shift_fast.sdc`` and the
       other modes and corners
     - the constraints of each mode at each corner, standalone (below)

The timing views leave out path exceptions with ``-through`` or ``-to``,
which makes them conservative on the scan ports.

Hand-off constraints
~~~~~~~~~~~~~~~~~~~~

Our own constraints count every port budget from the register nearest the
mean clock arrival, which a helper of the sign-off command finds on the
built tree. The hand-off SDCs need no such helper. ``make handoff``
generates them from our constraints and writes that register's early and
late clock arrival into them as numbers, so that every delay counts from the
clock port. An input delay adds the late arrival for setup and the early one
for hold, and an output delay subtracts them. The timer takes no pessimism
removal between such a reference register and the capturing one, so the two
forms time alike.

The clock arrivals depend on the corner, and the tree is about 40% shorter
at the fast corner than at the slow one, so every mode has a file for each
corner. Each is measured on the final layout with its own corner's cell
libraries and SPEF, and at a top with the partitions' timing views of that
corner. A file holds at its own corner only:

.. list-table::
   :header-rows: 1

   * - Files
     - Corner
     - Cell libraries
     - Parasitics and partition views
   * - ``raja_das_func_slow.sdc``, ``raja_das_shift_slow.sdc``
     - slow
     - SS
     - ``raja_das_slow.spef``, ``cor_slow.lib``, ``pkr_slow.lib``
   * - ``raja_das_func_typical.sdc``, ``raja_das_shift_typical.sdc``
     - typical
     - TT
     - ``raja_das_typical.spef``, ``cor_typical.lib``, ``pkr_typical.lib``
   * - ``raja_das_func_fast.sdc``, ``raja_das_shift_fast.sdc``
     - fast
     - FF
     - ``raja_das_fast.spef``, ``cor_fast.lib``, ``pkr_fast.lib``

The other sets follow the same pattern (``cor_func_fast.sdc``,
``raja_das_b_shift_typical.sdc`` and so on, with ``pkr_b`` views in rev B's
top). The first lines of each file say that it is generated and from which
constraints, name its corner in a line of its own (``# Corner: fast``), and
give the layout and SPEF it was measured on with their SHA-1 sums. The SRAM
macros have typical views only, which every corner reads with the
constraints' 10% derate. The arrivals are measured with clocks propagated
and the constraints' own 5% derates. The mean is taken over the rising-edge
flops of the clock, without SRAMs, partitions and clock gates. The reference
register is chosen at each corner, so it can differ between the files of one
mode, and each file names its own.

The figures below come from ``make handoff`` on the final layouts of commit
20ea887, whose design files are those of release 1.0. Each cell gives the
reference register's early and late arrival. Rev B's set is now written from
the layout of its ID stepping ECO (*Rev B ID stepping ECO*). On that layout
every cell of rev B's rows reads the same but one: func, ``clk``, typical
reads 311.504 / 363.274 ps, since the ECO moved the mean arrival of the 9,348
registers by 0.0006 ps and another register became the nearest to it. All
six of rev B's hand-off SDCs pass the hand-off check at their corners on the
ECO's netlist. The three SPEF files of a level are one extraction, since one
set of RC rules serves every corner, so the corners differ by their cell
libraries and partition views.

.. list-table:: Clock references of the hand-off SDCs, early and late arrival at each corner (``make handoff``, commit 20ea887)
   :header-rows: 1

   * - Level
     - Mode
     - Clock
     - Registers
     - Slow (ps)
     - Typical (ps)
     - Fast (ps)
   * - ``cor``
     - func
     - ``clk``
     - 10,282
     - 194.312 / 229.800
     - 145.864 / 171.924
     - 119.417 / 140.008
   * - ``cor``
     - shift
     - ``clk``
     - 1,436
     - 195.949 / 231.130
     - 147.427 / 172.748
     - 120.671 / 140.574
   * - ``pkr``
     - func
     - ``clk``
     - 7,343
     - 177.844 / 214.590
     - 131.561 / 157.657
     - 106.843 / 125.456
   * - ``pkr``
     - shift
     - ``clk``
     - 663
     - 174.797 / 208.437
     - 130.432 / 154.178
     - 105.806 / 124.167
   * - ``pkr_b``
     - func
     - ``clk``
     - 7,343
     - 178.322 / 214.998
     - 132.874 / 157.517
     - 105.460 / 127.608
   * - ``pkr_b``
     - shift
     - ``clk``
     - 663
     - 181.391 / 214.267
     - 134.442 / 156.873
     - 107.691 / 125.249
   * - ``raja_das``
     - func
     - ``clk``
     - 9,348
     - 392.963 / 460.439
     - 299.200 / 347.476
     - 246.629 / 284.583
   * - ``raja_das``
     - func and shift
     - ``cfg_clk``
     - 94
     - 64.183 / 76.210
     - 48.307 / 57.067
     - 39.142 / 46.038
   * - ``raja_das``
     - shift
     - ``clk``
     - 2,511
     - 397.034 / 458.941
     - 302.182 / 349.869
     - 251.253 / 286.210
   * - ``raja_das_b``
     - func
     - ``clk``
     - 9,348
     - 409.647 / 478.101
     - 311.812 / 362.963
     - 257.664 / 298.399
   * - ``raja_das_b``
     - func and shift
     - ``cfg_clk``
     - 94
     - 72.346 / 85.171
     - 53.656 / 62.699
     - 43.050 / 50.323
   * - ``raja_das_b``
     - shift
     - ``clk``
     - 2,511
     - 411.279 / 472.943
     - 314.153 / 362.693
     - 260.842 / 299.744

In shift mode the timer passes no edge through a clock gate whose test
enable is held, so the registers behind such gates have no arrival and are
left out of the mean, as sign-off leaves them. An integrator should note
what the files assume:

- The numbers hold on this layout only. On any new layout they must be
  measured again (``make handoff`` does it at every corner).
- Every input is driven by ``BUFx4_ASAP7_75t_L`` and every output drives
  5 fF. The chip replaces both with its own drivers and loads.
- The budgets are the block's own (*Raja-DAS plan*, Timing budget). The
  reset bounds of the top (``set_max_delay -ignore_clock_latency``) still
  count from the reference arrival, as in our constraints, since the input
  delay holds it.

``make handoff-check`` times each hand-off SDC against our own constraints
on the final netlist of its level, with the cell libraries, SPEF and
partition views of the file's corner. Every port's worst setup and hold
slack must agree within 1 ps, the file must name the corner it is checked
at, and it must read without a message. On the layouts above all 30
checks passed (five levels, two modes, three corners), and no port slack
differed by more than 0.001 ps. The worst port slacks at the fast corner,
where the chip times hold, were these:

.. list-table:: Worst port slacks at the fast corner, our constraints against the hand-off SDC (``make handoff-check``)
   :header-rows: 1

   * - Level and mode
     - Input setup (ps)
     - Input hold (ps)
     - Output setup (ps)
     - Output hold (ps)
   * - ``cor`` func
     - 115.556 / 115.556
     - 14.991 / 14.992
     - 154.042 / 154.043
     - 17.975 / 17.975
   * - ``cor`` shift
     - 5349.983 / 5349.983
     - 20.924 / 20.924
     - 3771.818 / 3771.818
     - 16.351 / 16.351
   * - ``pkr`` func
     - 149.164 / 149.165
     - 14.700 / 14.700
     - 149.924 / 149.924
     - 39.056 / 39.055
   * - ``pkr`` shift
     - 5301.789 / 5301.789
     - 17.080 / 17.079
     - 5365.034 / 5365.035
     - 49.418 / 49.418
   * - ``pkr_b`` func
     - 148.865 / 148.864
     - 7.003 / 7.004
     - 154.424 / 154.425
     - 53.229 / 53.229
   * - ``pkr_b`` shift
     - 5294.221 / 5294.221
     - 21.475 / 21.475
     - 5368.466 / 5368.466
     - 55.430 / 55.430
   * - ``raja_das`` func
     - 180.847 / 180.847
     - 9.380 / 9.380
     - 255.663 / 255.663
     - 58.773 / 58.773
   * - ``raja_das`` shift
     - 395.485 / 395.485
     - 15.702 / 15.702
     - 4835.169 / 4835.170
     - 58.398 / 58.398
   * - ``raja_das_b`` func
     - 180.965 / 180.965
     - 6.775 / 6.775
     - 269.056 / 269.056
     - 59.901 / 59.901
   * - ``raja_das_b`` shift
     - 379.312 / 379.311
     - 14.400 / 14.400
     - 4776.594 / 4776.594
     - 56.723 / 56.723

A file taken at the wrong corner moves every budget by the difference of
the arrivals. Timed at the fast corner, COR's functional file for the slow
corner moved all 730 port slacks, by 74.9 ps (hold) or 89.8 ps (setup). Its
worst input hold slack read 89.9 ps where our constraints give 15.0 ps, and
the check failed on it.

Placement
---------

- The die is the L of *Raja-DAS plan* (Outline): a 715.5 x 357.75 um box
  whose north-east corner, 250.425 x 178.875 um, belongs to the uplink
  framer. The LEF's outline is the bounding box, since the kit's technology
  LEF has no overlap layer, so a tool that checks overlaps will see the
  framer inside it.
- The module links enter on the south edge in link order, with ``clk``
  between links 3 and 4. The register port and the reading strobe enter on
  the west edge. The uplink leaves on the notch edges. The north and east
  edges carry no signals.
- The uplink pins sit 0.144 um inside the notch's west edge (x = 465.075 um).
  The abstract opens an M4 channel from each of them to the edge (below).

Uplink pins
~~~~~~~~~~~

Each uplink pin is an M4 rectangle 0.084 x 0.024 um on an M4 track, and
ends 0.144 um short of the notch edge (x = 465.075 um).

.. list-table::
   :header-rows: 1

   * - Pins
     - Layer
     - x (um)
     - y of the centre lines (um)
   * - ``upl_tready``, ``upl_tvalid``, ``upl_tlast``, then ``upl_tdata[0]``
       to ``upl_tdata[127]``, from south to north
     - M4
     - 464.847 to 464.931
     - 189.756 to 283.740, 0.72 um apart

The abstract blocks M1 to M7 over the whole L, except for one channel on
M4 in front of each uplink pin. A channel runs from the pin's east end
(x = 464.931 um) to the notch edge, and spans the pin's width plus 0.072 um
on each side (0.168 um in all). The 0.072 um is M4's spacing to a wide
shape, which the router applies to the blockage. Pins on the die edge get
no channel, and the partitions' abstracts are unchanged by this.

The abstract script opens a channel only where the final layout has no
metal of another net in it. In the top's final layout the 131 channels
hold no wire, via, supply wire or cell on M2, M3 or M4, and the top's GDS
has no shape there on M2 to M4 or V1 to V4. Each pin rectangle is covered
by drawn M4 in the GDS. With a foreign M4 stub added to one channel, the
script kept that channel closed and opened the other 130.

``make pin-access`` routes a wire from the notch to each of the 131 pins in
a small top that holds only the abstract. The router reaches every pin
straight along M4 through its channel.

.. list-table::
   :header-rows: 1

   * - Abstract
     - Router violations
   * - Closed over the whole L
     - 393 shorts (131 each on M2, M3 and M4, at the pins)
   * - M4 channels
     - 0

The pins stay inside the edge. Drawn onto the edge in the top's final
layout, they gave 262 router violations against the notch (131 end-of-line
spacing and 131 shorts on M4).

Supply
------

The top's supply pins are its M7 straps, VDD and VSS in turn, one of each
rail every 14.184 um. The chip grid must join them from M8. The static drop
limit of 3% per rail is shared out as 2.0% inside a partition and 1.0% in the
top. Fed only at the top's crossings, COR drops 0.71% (VDD) and 0.75% (VSS)
and PKR 0.55% and 1.02% (*Top: chip grid contract and IR share*).

The top is signed off against this chip grid on M8:

- Each row holds a VDD and a VSS strap, 1.6 um wide and 1.04 um apart, and
  the rows repeat every 28.8 um.
- In the block's coordinates (origin at the south-west corner of the
  bounding box) the VDD centre lines lie at y = 2.56 + 28.8k um and the VSS
  centre lines at y = 5.2 + 28.8k um, k = 0 to 12. The chip places the block
  so that its grid has this phase.
- A row joins every M7 strap of its net that it crosses, with vias over the
  whole overlap. Row 0 then feeds the south end of every strap, row 6 the
  ends of the straps over COR 3 at the notch edge (y = 178.875 um), and row
  12 lies 4.8 um (VSS) and 7.4 um (VDD) short of the north ends, where only
  the top's own cells load the straps.
- The top's M7 straps, which are its supply pins, are 0.544 um wide and run
  north to south at x = 5.292 + 14.184k um (VDD) and x = 12.384 + 14.184k um
  (VSS), with short straps of their own in the channels between partitions.
  Two short VSS straps are added where rev B's outline differs, and both
  steppings draw them: x = 34.64 um from y = 24.129 to 175.617 um, and
  x = 462.288 um from y = 180.729 to 305.217 um.
- With the 1.0 um that a signal wire must keep from a 1.6 um strap, a row
  takes a band of 6.28 um, 78 of the 360 M8 tracks in each pitch (22%) over
  the block.

On this grid our strap drop (``make strap-drop``) reads 0.71% on both rails
with each partition's current drawn at its crossings, within the top's 1.0%
(*Top: chip grid contract and IR share*). The drop between rows grows with
the square of the pitch, and the pitch for 1.0% is 34 um over PKR and 36 um
over COR. A row phase that misses the notch edge leaves the straps over
COR 3 running up to 26 um past their last row. Sign-off's own ir check puts
each partition's whole current on one node at its centre, which says little
of either level, and reads 1.57% (VDD) and 2.97% (VSS) there. The channel
rows between the south CORs and the rows that end at COR 0's west halo have
M5 pairs of their own (*Shared straps and rail ends*). The lower readings of
that check that we quoted before (0.57% in rev A and 0.73% in rev B, at leaf
clock buffers) came from runs that could not reach the partitions' own
sign-off runs, and so gave the partitions no current. They count the top's
own 12.6 mW alone (*Top: the two ir readings*).

Power
-----

For the chip's power budget, take the top's figures of the stepping. A top
counts each of its partitions at the partition's own figure, so the
partition rows below are already in it and must not be added again. Every
figure is sign-off's at TT and 709 ps on release 2.0's layouts, in the three
runs that *Raja-DAS plan* (Power) defines: the bench's workload run, one
reading, and an idle stretch between readings. The average at 20,000
readings/s is one reading's energy plus the idle power for the rest of the
50 us.

.. list-table:: Power of each level, release 2.0 (workload: the partitions' sign-off runs and the tops' record runs, *Release 2.0 layouts with gated macro clocks*; windows: ``make power-windows``, *Release 2.0 sign-off run*)
   :header-rows: 1

   * - Level
     - Stepping
     - Workload (mW)
     - One reading (mW)
     - One reading (nJ)
     - Idle (mW)
     - Average at 20,000 readings/s (mW)
   * - ``cor``, each of four
     - both
     - 36.95
     - 68.00
     - 212.7
     - 28.23
     - 30.71
   * - ``pkr``
     - rev A
     - 21.70
     - 42.64
     - 133.4
     - 16.00
     - 17.66
   * - ``pkr_b``
     - rev B
     - 21.96
     - 43.37
     - 135.6
     - 16.13
     - 17.83
   * - ``raja_das``
     - rev A
     - 182.36
     - 338.21
     - 1,057.7
     - 138.68
     - 151.16
   * - ``raja_das_b_eco``
     - rev B, as shipped
     - 182.20
     - 337.82
     - 1,056.5
     - 138.58
     - 151.04

Rev B's own layout, before the ID stepping ECO, gives the ECO's figures to
0.02 mW. Rev B's workload figures were recorded on the layout before the
last change of its port pads, and its windows on the final layout. Points to
note:

- Each macro counts a configured power whatever its activity, 2.5 mW per
  ``fakeram_256x128``, 1.5 mW per ``fakeram_256x64`` and 1.0 mW per
  ``fakeregfile_128x64`` (the IR assumption of *Raja-DAS plan*, Power grid
  and IR drop). That is 22.0 mW in each COR and 12.0 mW in PKR, 100.0 mW of
  the top's 138.7 mW between readings. The rest of the macro power rests on
  the macros' typical-only views, so every figure is an estimate.
- Every macro clock is gated, so a macro is clocked only in the cycles in
  which it is enabled, and not at all between readings.
- The idle figure was taken with the register port still and steady inputs.
  Software that polls registers between readings, or links that toggle while
  idle, add to it.
- The window runs count activity without cell delays, so glitch power is
  not in any figure.

Second stepping
---------------

Rev B gives the gantry's timing block a full-height strip of 28.62 um (4%
of the bounding box's width) along the west edge. Its RTL and synthesized
netlists are rev A's.

Software tells the steppings apart by the ID register (``0x8000``), whose
bits 15:8 hold the stepping.

.. list-table::
   :header-rows: 1

   * - Stepping
     - ID at L = 3
     - Stepping field (bits 15:8)
   * - rev A (``raja_das``)
     - ``0x52440003``
     - ``0x00``
   * - rev B (``raja_das_b``)
     - ``0x52440103``
     - ``0x01``

Rev B's ID is set by an ECO on its final layout: one AND2 gate in the place
of a fill cell, three nets routed again, no cell moved (*Raja-DAS plan*, ID
stepping ECO). Rev B's hand-off set is written from that ECO's layout. Its
Liberty libraries are named after the ECO level (``raja_das_b_eco_slow`` and
so on), and the cell in every file is ``raja_das`` as before.

- The die is drawn in rev A's frame, from x = 28.62 to 715.5 um, so its box
  is 686.88 x 357.75 um and the notch is rev A's. The abstract says
  ``ORIGIN -28.62 0`` and ``SIZE 686.88 BY 357.75``, and the GDS keeps rev
  A's coordinates, so the cell's origin lies 28.62 um west of its outline.
- The west pins move by exactly 28.62 um, in the same order and on the same
  layers. Every south and notch pin keeps its place, shape and layer, which
  ``make pin-compare`` checks pin by pin against rev A.
- The four COR instances are the one COR layout at rev A's places. PKR is
  drawn again at 66% in a 143.208 x 108 um outline at rev A's place, with
  every pin where rev A's are.
- The M7 straps over the remaining outline are rev A's, so the chip grid
  of Supply holds as it stands, rows and phase included. Both steppings
  draw the same straps east of the strip, the two short VSS straps of
  Supply included (*Raja-DAS plan*, Rev B).
- Clocks, resets and modes are rev A's. The scan chains are stitched in rev
  A's order, so the chains and their ports are the same.

Clocks, resets and scan
-----------------------

- ``clk`` runs at 1.41 GHz and ``cfg_clk`` at 100 MHz, asynchronous to it.
  The port budgets count from the mean clock arrival at the port registers,
  and the top balances the partitions' port registers to that mean. In
  ``shift`` both clocks run at 100 MHz.
- ``rst_n`` and ``cfg_rst_n`` are asynchronous, and each is synchronized in
  its own domain for assertion and release. Their minimum lengths are in
  *Raja-DAS ports and registers* (Resets).
- There are 84 scan chains between ``scan_in`` and ``scan_out``: 64 through
  the four CORs, 8 through PKR and the top's own 12. Bit 83 shifts on
  ``cfg_clk``, every other bit on ``clk``. The longest chain holds 918 flops.
  ``scan_en`` selects the scan path and opens every clock gate.
  ``scan_mode`` belongs to the scan interface of every level but no logic
  reads it, since no flop has an asynchronous reset to bypass.
- The macro enables are scan flops, so in shift every macro is written with
  scan data. Calibration must be loaded again after a scan test.
