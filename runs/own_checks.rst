Reset from X and scan shift
===========================

Two checks of our own complement sign-off, which neither starts the design from an unknown
state nor traces the scan chains. Both run in the simulator in four states, so every register
starts at X, and both come from ``tb/checks/checks.mk`` (``make xcheck`` and
``make scan-shift-LEVEL``). The first runs read the netlists and layouts in ``build`` as they
stood on 25 December at 10:23 (synthesis of every level, placement of COR and the top), when PKR
had no placement yet. At RTL freeze both ran again on the frozen netlists and final layouts of
every level: the reset check passed its nine runs (``reset check: 9 passed, 0 failed``) and the
scan walk its 108 chains (the table below).

Reset check
-----------

The bench starts with every register at X and both reset inputs at X for two ``cfg_clk``
cycles. Both resets then fall together, and each rises as soon as its minimum length has passed,
counted in edges of the clock named: ``rst_n`` after 32 ``clk`` edges and 3 ``cfg_clk`` edges
(42 ``clk`` edges at 0.709 ns and 10 ns), ``cfg_rst_n`` after 4 ``cfg_clk`` edges. Inputs stay
idle (no ``tvalid``, no strobe, no request, ``upl_tready`` high, scan off). For 400 ``clk``
cycles after both resets have ended, the bench reads at every falling ``clk`` edge the top's
control ports (``lnk0_tready`` to ``lnk7_tready``, ``upl_tvalid``, ``upl_tlast``, ``cfg_ack``)
and the control outputs of every partition instance (``out_valid``, ``out_end``,
``edge_w_valid``, ``edge_e_valid``, ``reg_done`` of each COR, ``release_valid``, ``upl_tvalid``,
``upl_tlast`` of PKR). An X or Z fails the run. A 1 with idle inputs, and a port that is not yet
0 from the edge the port description gives for a reset in progress, are listed as notes.

The partition benches hold ``rst_n`` low for 32 cycles after 8 cycles of X, since the top's
registered tree passes the core reset on with its length, and read the partition's own control
outputs. Netlist runs use the kit's cell models, written for every threshold at run time, with
specify blocks off. The chip netlist is the top's synthesized netlist with those of COR and PKR.

.. list-table::
   :header-rows: 1

   * - Run
     - Design
     - Result
     - Time (s)
   * - rtl_top
     - RTL of the top with both partitions
     - pass, no X or Z
     - 0.2
   * - rtl_cor, rtl_pkr
     - RTL of each partition alone
     - pass
     - 0.1 each
   * - netlist_cor (plain, west tie, east tie)
     - ``build/cor/synth.v``
     - pass
     - 0.3 each
   * - netlist_pkr
     - ``build/pkr/synth.v``
     - pass
     - 0.2
   * - netlist_chip
     - top, COR and PKR netlists
     - **FAIL**, 1,610 cycles of X
     - 1.3
   * - netlist_chip_cfg_lead
     - the same, ``cfg_rst_n`` falling two ``cfg_clk`` edges before ``rst_n``
     - pass
     - 1.3

``make xcheck`` takes 4 s and fails on netlist_chip. The run stays in the target.

Core released ahead of the register front end
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

In netlist_chip, ``reg_done`` of all four CORs is X from the end of the resets to the end of the
run, and ``cfg_ack`` is X for the first 14 cycles::

   cfg_ack is x at 53960, 1 clk cycles after the resets
   u_cor0.reg_done is x at 53960, 1 clk cycles after the resets
   u_cor0.reg_done: 399 cycles X or Z, 0 cycles at 1

The configuration reset reaches the front end's registers at the 5th ``cfg_clk`` edge after
``cfg_rst_n`` falls (two synchronizer stages, the trunk and one branch register of the tree),
that is 63.3 ns into this run. The core's register file leaves reset at about 47 ns, five
``clk`` edges after ``rst_n`` rises at 43.5 ns, and samples ``xfer_req`` while the front end is
still unknown. Its request synchronizer passes the X on, an unknown access reaches every COR at
48.6 ns, and the COR register state machines do not recover within the run. In silicon the
front end's power-up state can start a spurious register access whenever both resets are
released as early as allowed. The RTL run passes
only because an ``if`` or ``case`` on X takes one branch. With ``cfg_rst_n`` falling two
``cfg_clk`` edges before ``rst_n`` (netlist_chip_cfg_lead, and one edge is not enough) the
front end is reset before the core leaves reset, and the run passes. The reset section of the
port description, or the reset order, has to settle this.

Notes that do not fail the runs
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

- ``lnk0_tready`` to ``lnk7_tready`` are 1 from the first cycle after the reset with no reading
  open, in every top run. The port description says they stay 0 until a reading opens. The
  ingress sets ``tready`` whenever its skid buffer has room.
- In the netlist runs ``cfg_ack`` is X at the 3rd and 4th ``cfg_clk`` edges after ``cfg_rst_n``
  falls (15 ``clk`` cycles), where the port description gives 0 from the 3rd edge. The
  register is reset at the 5th.

Bad input
^^^^^^^^^

A copy of the RTL with the reset of ``held_count`` removed from ``link_ingress`` fails at RTL,
with every ``tready`` X from the first cycle after the resets (3,192 cycles of X). A copy with the
reset of ``cfg_ack`` removed from ``register_front`` passes at RTL, because the state register
is X during the reset ramp and its ``case`` falls to the branch that clears ``cfg_ack``. The RTL
run therefore cannot see a missing reset that such a branch hides, and the netlist runs are the
stronger part of the check.

Scan shift
----------

``make scan-shift-LEVEL`` writes a netlist from ``build/LEVEL/3_place.def`` with OpenROAD and the
kit's LEFs, without tap cells, and walks every chain from ``scan_in[i]`` to ``scan_out[i]``
through buffers, inverters and the ``SI`` to ``QN`` path of each scan flop. The walk must give
exactly the flops of ``build/LEVEL/scan_chains.txt`` in order, and it counts the inversions,
one per flop (``SDFH`` has only ``QN``) and one per inverter. At the top it enters each
partition instance on ``scan_in[j]`` and leaves it on ``scan_out[j]``, with the partition's own
chain from its placed netlist and chain list.

The simulation holds ``scan_en`` and ``scan_mode`` at 1, ties every other input low and shifts
a pseudo-random pattern of its own into every chain at once, each chain on the clock that its
flops trace back to (``clk`` at 10 ns, ``cfg_clk`` at 13 ns, so that a chain with a flop on the
other clock loses bits). Since every flop starts at X, each ``scan_out`` must stay X for exactly
the chain's length in shifts and then show the pattern, inverted where the inversions are odd,
for 64 more shifts.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Lengths
     - Result
     - Time (s)
   * - cor
     - 16 on ``clk``
     - 642 and 643, odd ones inverting
     - pass, all 16
     - 5
   * - pkr
     - 8 on ``clk``
     - 917 and 918
     - pass, all 8
     - 4
   * - raja_das
     - 12 own (11 on ``clk``, 1 on ``cfg_clk``), 64 through the four CORs and 8 through PKR
     - 849 and 850 own, 94 on ``cfg_clk``
     - pass, all 84
     - 7

These are the runs that ``make signoff-cor`` and ``make signoff-pkr`` made before their
sign-off runs of this session (runs 011 and 025), and the top's on its final build of 18:06 UTC.

The top's first walk on that build stopped in seven chains, for example ``scan_in[51]: the chain
stops after 643 flops at net net2227``. Timing repair had put pairs of inverters on the scan
paths between the partitions and the ports, one of them a ``CKINVDCx20``, which the walk took
for logic. It now takes ``CKINV`` cells as inverters too, and every chain passes. Some chain
paths therefore hold inverters, and the walk counts them.

Two bad inputs failed as they should. A copy of COR's placed netlist with ``SE`` of one flop of
chain 1 tied low (``correction_lane[1].u_linearity.stage1_linear[42]``) traced cleanly and
failed in simulation, with 35 of 64 bits wrong on port 1 and 319 shifts known before filling,
since that flop loads its constant ``D``. A copy of COR's chain list with two neighbouring flops
of chain 0 swapped failed the walk: ``the netlist chain (642 flops) differs from chain 0 of the
list (642 flops) at position 8``.

Not done
--------

- The runs are zero-delay with specify blocks off, so hold on the shift paths is left to timing
  sign-off, and capture through the scan flops' ``D`` was not simulated.
- The reset check ran on the synthesized netlists, not on placed or routed ones.
- With a random two-state start instead of X (three seeds of the top RTL), the reset check
  passed, and PKR's queue and uplink assertions fired at the first clock edge, before any reset,
  in two of the three seeds.

Targets outside sign-off
------------------------

``scripts/check_targets.py LEVEL`` holds a level's final layout to the targets of *Partition
hand-off: Raja-DAS* (Floorplan) that the sign-off command does not measure. It prints one row
per target with its limit and figure, and exits nonzero on a miss, on a missing input or report
section, and on a report line it cannot read. Where ``scripts/check_floorplan.py`` already
measures a target (utilization, channels, pin edges and order, orientation), the script calls
its functions on the final DEF.

It reads:

- the level's final DEF (``build/LEVEL/final.def``), the kit's LEFs and the partitions' LEF
  views, and for a partition its floorplan DEF (``build/LEVEL/1_floorplan.def``);
- a clock report per level. For a partition, ``scripts/clock_ports.tcl`` writes
  ``build/targets/LEVEL/clock_ports.rpt`` in OpenROAD from the final DEF and SPEF with the
  views' constraints. It gives the late arrival of the rising edge at every register, and at the
  registers on port paths (scan ports aside), from the partition's ``clk`` pin at the slow and
  fast corners. For the top it reads ``build/raja_das/7_eco_clock_ports.rpt`` from the top's
  flow, with the mean arrival of the top's registers and each partition's pin latency;
- each level's sign-off report (``build/signoff_LEVEL/report.json``) for its ``ir`` check, and
  ``signoff/LEVEL.limits.toml`` for the drop shares and the clock period.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured on
   * - Utilization of each partition
     - COR 62% and PKR 60% at the start, within 1 point, on the final die. The final figure is
       reported.
     - floorplan DEF and final DEF
   * - Channels between partitions
     - at most 15 um
     - top
   * - SLVT share of cells
     - at most 35%, taps, fill and decap aside
     - every level, and at the top also the whole chip with each partition counted once per
       instance
   * - Pin edges and order
     - the plan's pin table, and every signal pin in one of its groups
     - every level
   * - Macro and partition orientation
     - macros N or FN, partitions N, COR 0 alone mirrored
     - every level
   * - Port registers of each partition
     - pin latency at the top plus the partition's port-register latency within 5% of the
       period (35.45 ps) of the top's mean, at both corners
     - top. A partition reports its insertion delay, since sign-off judges its registers
       against its own mean.
   * - IR split
     - partition at most 2.0%, top at most 1.0%, their sum at most 3% per rail
     - every level. The run must be fed at its ``power.sources``, as many as its configuration
       lists, and the report's DEF must be the one checked.

Results
^^^^^^^

We ran the script on ``build/cor`` and ``build/pkr`` as they stood on 25 December at 16:00, and
on a copy of the top's final DEF (14:16) and ECO clock report (14:17) in ``build/targets``,
taken before the top was rebuilt. PKR's ``ir`` was read from a new run fed at the top's strap
crossings (below), and COR's from its whole sign-off run.

.. list-table::
   :header-rows: 1

   * - Target
     - COR
     - PKR
     - Top
   * - Utilization, start and final
     - 61.9%, 67.0%
     - 60.2%, 67.8%
     - no target
   * - Channels
     -
     -
     - 3.288 to 9.864 um
   * - SLVT share
     - 11.7% of 52,957 cells
     - 7.3% of 29,532 cells
     - 9.3% own, 10.9% of 281,992 in the chip
   * - Pins
     - 368 of 368 in their groups
     - 533 of 533 in their groups
     - 821 of 821 in their groups
   * - Orientation
     - 10 macros, 5 FN and 5 N
     - 8 macros, 4 FN and 4 N
     - COR 0 FN, the rest N
   * - Port-register latency, slow (fast)
     - 203.1 to 232.7 ps (120.6 to 146.8)
     - 206.2 to 215.3 ps (126.7 to 136.2)
     - **FAIL**, 4 of 5 partitions, below
   * - IR drop, VDD and VSS
     - 0.81% and 1.45%
     - **FAIL**, 0.90% and 2.23%
     - **FAIL**, no sign-off run of the top
   * - Verdict
     - pass, 7 of 7 rows
     - **FAIL**, 6 of 7 rows
     - **FAIL**, 9 of 15 rows

Offsets of each partition's port registers from the mean arrival of the top's registers
(476.9 ps at SS, 303.3 ps at FF), with the pin latencies of the top's ECO stage:

.. list-table::
   :header-rows: 1

   * - Instance
     - Pin latency SS
     - Offset SS
     - Offset FF
   * - ``u_cor0``
     - 237.3 ps
     - **-36.5** to -6.9 ps
     - -33.0 to -6.8 ps
   * - ``u_cor1``
     - 216.4 ps
     - **-57.4** to -27.8 ps
     - **-39.2** to -13.0 ps
   * - ``u_cor2``
     - 243.1 ps
     - -30.7 to -1.1 ps
     - -32.7 to -6.5 ps
   * - ``u_cor3``
     - 299.8 ps
     - +26.0 to **+55.6** ps
     - -3.1 to +23.1 ps
   * - ``u_pkr``
     - 306.3 ps
     - +35.6 to **+44.7** ps
     - +11.3 to +20.8 ps

The top balances each partition pin against the latest insertion delay of the partition's slow
view (about 240 ps for COR), while COR's port registers lie 203 to 233 ps behind its pin, so
even a balanced COR sits up to 37 ps early. COR 1, COR 3 and PKR also carry the imbalance of
the ECO stage's routed wires, which the balance struck after the global route did not see.

PKR fed at the M7 crossings
^^^^^^^^^^^^^^^^^^^^^^^^^^^

The top's M7 straps cross PKR's M6 pins at x = 15.828 + 28.368k um (k = 0 to 4) for VDD and
x = 30.012 + 28.368k um (k = 0 to 3) for VSS, in PKR's own coordinates, on each of the 21 M6
straps of a rail (the top's ``via6_7`` cuts over PKR sit at exactly these points). The next VSS
strap west lies at x = 1.644 um, half a micron short of the M6 straps' west end at 2.16 um, so
it feeds nothing. ``signoff/pkr.toml`` now feeds the run at these 105 and 84 points, and
``signoff run signoff/pkr.toml --only ir -j 4`` gave:

.. list-table::
   :header-rows: 1

   * - Feed
     - VDD
     - VSS
     - Worst place
   * - every M6 pin shape (*PKR: whole sign-off run*)
     - 0.60%
     - 0.90%
     - ``clkbuf_2_2__f_clk``
   * - the top's M7 crossings
     - 0.90%
     - **2.23%** (15.6 mV)
     - ``clkbuf_leaf_2_clk`` at (5.508, 62.1)

::

   FAIL  ir           1 of 2 items passed, 303 s
           fail drop/VSS: 2.2267 % (at most 2), 15.6 mV at clkbuf_leaf_2_clk (5.508, 62.1)

The VSS drop gathers in the west 20 um (2.23% and 1.93% in the first two 10 um bands, at most
1.16% further east). There each VSS strap is fed from one side over 27.85 um, where the end
segment rule of *Raja-DAS plan* (Power grid and IR drop) allows 14.18 um. PKR's share of the
drop limit is therefore not met. A VSS feed at PKR's west end would cure it, for example M6
straps that reach the strap at x = 1.644 um, or PKR placed about 0.8 um further west, or wider
M6 straps as in COR. None was tried here.

Bad inputs
^^^^^^^^^^

Each check failed once on a doctored copy in ``build/targets/bad``:

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Row printed
   * - utilization
     - COR's floorplan DEF without two calibration banks
     - ``FAIL utilization at the start ... 52.7%``
   * - channels
     - the top's DEF with COR 2 moved 8 um east
     - ``channel between u_cor1 and u_cor2 is 17.864 um, at most 15.0``
   * - SLVT share
     - PKR's DEF with every RVT cell renamed to its SLVT twin
     - ``FAIL SLVT share ... 85.7% of 29532 cells``
   * - pins
     - the top's DEF with ``lnk0_tdata[0]`` and ``lnk1_tdata[0]`` swapped, and PKR's with
       ``upl_tlast`` on the north edge
     - ``bits of lnk0_tdata on the south edge are out of order``, ``pin upl_tlast is on the
       north edge, expected east``
   * - orientation
     - the top's DEF with COR 1 mirrored
     - ``macro u_cor1 is FN, expected N``
   * - port registers
     - the top's clock report with COR 2's slow pin latency at 290.0 ps, and COR's clock
       report with one line reworded
     - ``FAIL port registers of u_cor2 ... slow +16.2 to +45.8 ps``, ``cannot read 'slow port
       registers 335, latency 203.1 ps to 232.7 ps'``
   * - IR split
     - COR's report with VSS at 2.31%, PKR's earlier report fed over its pins, and a made-up
       top report (VDD 0.5%, VSS 0.9%) for the sums
     - ``VSS over 2.0%``, ``VSS fed over its 21 pins, not at the points the level above
       gives``, ``FAIL IR drop of pkr and the top ... VSS 3.13%``

A doctored partition DEF also fails the IR row, because the sign-off report names another
layout.

Not run
^^^^^^^

- The top has no sign-off IR run, so its drop and the sums per rail are not measured, and the
  top's row fails on the missing report.
- The top's clock report comes from its ECO stage, while the partitions' reports come from
  their final SPEF with no driver on ``clk``. The slew that the top's clock buffer gives at a
  partition pin is therefore not in the partition's figure.
- Rev B (``pkr_b``, ``raja_das_b``) has no layout, and was not checked.

Top GDS merge
-------------

``scripts/merge_gds.py`` runs in the top's final stage, after the router has written the top's
own layout with the kit's cells and with an empty cell for each partition
(``build/raja_das/8_final_own.gds``). It reads that file and each partition's final GDS with
KLayout's Python module. Each partition's top cell fills the empty cell of its name, and every
cell below it that the top already holds must match it object for object (shapes per layer and
datatype with their properties, and instances by cell name, transformation and array). Such a
cell is then taken once. A cell that the top does not hold is copied. The merge stops, and the
final stage with it, on a cell that differs, a partition cell that is not empty in the top, a
partition GDS with more than one top cell or a database unit of its own, and on a file that it
cannot read. The output carries no date, so a rerun writes the same bytes.

It failed on each bad input:

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - a COR GDS with one 1/0 box of ``AND2x2_ASAP7_75t_L`` moved by 4 database units
     - **FAIL** ``cell AND2x2_ASAP7_75t_L of ... differs from the top's (1 objects only in ...,
       1 only in the top)``
   * - the router's merged top as the top's own layout, whose ``cor`` cell is full
     - **FAIL** ``the top's cell cor is not empty``
   * - a missing partition GDS
     - **FAIL** ``Unable to open file``
   * - the kit's LVT GDS given as a partition
     - **FAIL** ``has 212 top cells``

The final stage stops with the script's message when it exits nonzero, which we saw with a
missing input.

Rev B against rev A
-------------------

Two checks hold rev B's top to rev A's where the two steppings must agree. They come from the
Makefile as ``make cor-identity`` and ``make pin-compare`` (both as ``make steppings``), which
build the final layouts of ``raja_das`` and ``raja_das_b`` first and write their output to
``build/steppings``. Each exits nonzero on a difference, on a missing file, cell or stamp line,
and on a line that it cannot read.

COR identity
^^^^^^^^^^^^

``scripts/cor_identity.py`` runs in KLayout's Python module. It first reads each top's final
stage stamp (``build/TOP/8_final.inputs``), which holds the SHA-1 sum of every partition GDS that
the top's GDS takes in, and requires the entry ``cor/final.gds`` in both to carry the sum of
``build/cor/final.gds``. It then reads the COR GDS and both merged top GDS files and compares the
tree under the cell ``cor`` cell by cell. Every object is compared as text with its properties
(box, polygon, path, text with its size, font and alignment, and every instance with its cell,
transformation and array), per layer and datatype, with repeats counted. Each top is compared
with the COR GDS, and rev B's top with rev A's. It prints one row per layer and a row each for
instances, cells and the database unit.

Every cell under COR, COR's own cell among them, must match the COR GDS object for object. The
kit's own layouts hold a few shapes twice (58 of the 212 cells of the LVT file), and those
repeats are the same in the COR GDS and in the top, so they are counted like any other object.

Until the top's GDS was merged one cell at a time (*Top: GDS merge, each cell once*), the check
let a cell under COR pass when every one of its objects was repeated by the same factor, since
the router's merge gave each kit cell and via under COR its objects two or three times. That
allowance is gone. The check was seen to fail on each bad input below, made from the new top's
GDS with ``klayout.db`` in ``build/revb_checks/bad`` (the doctored files stay outside the
repository). The second top in the first row is a copy of the new top written again by KLayout.

.. list-table::
   :header-rows: 1

   * - Second top
     - Result
   * - the new top's GDS written again, unchanged
     - pass, 269 cells and 551,775 shapes, 660,138 instances, against the COR GDS and the top
   * - the top's GDS of the router's merge (rev A before the fix)
     - **FAIL** ``layer 1/0 differs in AND2x2_ASAP7_75t_L, ... and 245 more``, on every layer of
       the kit cells
   * - one 1/0 box of ``AND2x2_ASAP7_75t_L`` drawn twice
     - **FAIL** ``layer 1/0 differs in AND2x2_ASAP7_75t_L``
   * - every shape of ``INVx1_ASAP7_75t_R`` drawn twice, which the old check passed with a note
     - **FAIL** ``layer 1/0 differs in INVx1_ASAP7_75t_R``, and on each of its layers
   * - one M3 box of ``cor`` (30/0) 1 database unit wider
     - **FAIL** ``layer 30/0 differs in cor``
   * - a stamp whose ``cor/final.gds`` sum differs in its last digit
     - **FAIL** ``merged cor/final.gds with sum ...f8, not ...f7``
   * - a missing top GDS, and the PKR GDS given as the COR GDS
     - **FAIL** ``Unable to open file``, ``has no cell cor``

A run takes about 25 s. Rev B's top was not checked against the new rev A top, because rev B
has not yet been built with the new merge.

Pin comparison
^^^^^^^^^^^^^^

``scripts/pin_compare.py`` reads the PINS section and the die of both final DEF files, with
coordinates kept exact, and places every pin shape in rev A's frame. Rev B's die may be drawn in
that frame, with its west edge at the strip width, or from x = 0, and the script takes the shift
from the die (``--shift`` sets it instead). Rev B's die must be rev A's with the west edge moved
by the strip width (28.62 um). Each pin is given an edge by the die edge that it lies within
0.5 um of (west, south, notch west, notch south, east, north). The rules are:

- a west pin of rev A must be a west pin of rev B, on the same layer, with the same direction and
  shapes, moved by exactly the strip width in x and not in y, in the same place along the edge
  (counted among the west pins of both tops);
- every other signal pin must keep its edge, layer, direction, shapes and position;
- every strap of the supply pins ``VDD`` and ``VSS`` must stay as it is, except those that lay
  wholly in the strip, which must be gone, and rev B may add none;
- a pin present in one top only fails.

The full table (pin, edge, layer, shape, position in each top, status and the reason of a fault)
goes to ``build/steppings/pins.txt``, and the script prints per edge how many pins are the same,
moved as required and faulty.

Rev A against itself with a strip of 0 passed (281 west, 409 south, 131 notch west and 2 supply
pins, all the same). The other inputs were copies of rev A's final DEF in
``build/revb_checks/bad``, compared with rev A at a strip of 28.62 um. The passing copy has the
die's west edge at 28.62 um, every west pin moved by 28.62 um and the VDD strap at
x = 19.204 um removed. Each bad copy is that one with one fault added.

.. list-table::
   :header-rows: 1

   * - Rev B input
     - Result
   * - the passing copy
     - pass, 281 west pins moved as required, every south and notch pin the same
   * - the passing copy drawn from x = 0
     - pass
   * - rev A itself, shift 0
     - **FAIL** on the die and on all 281 west pins (``moved 0.000, 0.000 um, expected 28.620,
       0.000``)
   * - ``lnk3_tdata[5]`` moved 0.864 um east
     - **FAIL** ``lnk3_tdata[5] (south): moved 0.864, 0.000 um, expected 0.000, 0.000``
   * - ``cfg_addr[3]`` moved by 28.56 um
     - **FAIL** ``cfg_addr[3] (west): moved 28.560, 0.000 um, expected 28.620, 0.000``
   * - ``cfg_wdata[4]`` and ``cfg_wdata[5]`` swapped
     - **FAIL** on both, ``place 221 along the west edge in rev A, 222 in rev B``
   * - ``rdg_strobe`` on M6, and ``upl_tvalid`` on M5
     - **FAIL** ``layer M4 in rev A, M6 in rev B``, ``layer M4 in rev A, M5 in rev B``
   * - ``cfg_we`` removed
     - **FAIL** ``cfg_we (west): only in rev A``
   * - the VDD strap in the strip kept
     - **FAIL** ``rev B has 1 straps west of its die``
   * - a pin with an unknown keyword, a missing file
     - **FAIL** ``keyword 'WEIRD' is not read``, ``No such file or directory``

On rev A's final DEF against rev B's first final DEF (22:10, 25 December) every signal pin
passed, and ``VDD`` failed. The placed DEF of rev B had given the same result.

::

   west              0                281       0
   south           409                  0       0
   notch_west      131                  0       0
   supply            1                  0       1
   FAIL VDD (supply): rev B lacks 1 of rev A's straps east of the strip, such as M7 (462.016,
   181.113) (462.560, 305.601); rev B has 2 straps that rev A lacks, such as M7 (34.368, 24.513)
   (34.912, 176.001)

The VDD strap over PKR at x = 462.016 um ends at y = 294.801 um instead of 305.601 um, and a new
VDD strap at x = 34.368 um runs over the south band from y = 24.513 to 176.001 um. ``VSS`` is
unchanged. The check holds the supply pins to the rule for every other pin, so these two straps
must either go or be listed as allowed with their reason.
