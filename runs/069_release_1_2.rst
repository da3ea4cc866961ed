Release 1.2 sign-off run
========================

Commit 5e2acde was cloned into an empty folder, beside a read-only copy of the limits, and went
through ``make -k signoff`` without ``-j`` and without ``--record``, from 18:52 to 21:31 UTC on
26 December (159 minutes, exit 0). Release 1.2 adds rev B's ID stepping ECO (*Rev B ID stepping
ECO*) to release 1.1: the RTL and bench patches in ``eco/``, the ECO stage on rev B's routed
database and its own sign-off configuration. The design files of both steppings are those of
release 1.0. Every level was synthesized, laid out to GDS and views and signed off with the
command's version 1.6d, rev A's levels first, then rev B's, then the ECO on rev B's final
database::

   SIGNOFF PASS cor: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   TARGETS PASS cor: 7 of 7 rows without a miss
   SIGNOFF PASS pkr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   TARGETS PASS pkr: 7 of 7 rows without a miss
   SIGNOFF OPEN raja_das (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults
   TARGETS PASS raja_das: 18 of 18 rows without a miss
   reset check: 9 passed, 0 failed
   FLAT TIMING PASS
   PASS pin access: every pin reached with no violation
   SIGNOFF PASS pkr_b: 30 passed; not applicable: antenna, rebuilt, levels, faults
   TARGETS PASS pkr_b: 8 of 8 rows without a miss
   SIGNOFF OPEN raja_das_b (not signed off): 30 passed; open: ir; not applicable: antenna, rebuilt, faults
   TARGETS PASS raja_das_b: 19 of 19 rows without a miss
   FLAT TIMING PASS
   SIGNOFF OPEN raja_das_b_eco (not signed off): 30 passed; open: ir; not applicable: antenna, rebuilt, faults
   TARGETS PASS raja_das_b: 19 of 19 rows without a miss
   FLAT TIMING PASS
   rev_a: stepping 0 on build/raja_das/final.v: BENCH PASS, ID word read 52440003
   rev_b_eco: stepping 1 on build/raja_das_b_eco/final.v: BENCH PASS, ID word read 52440103
   rev_b_bench_on_rev_a: stepping 1 on build/raja_das/final.v: BENCH FAIL, ID word read 52440003
   STEPPING BENCH PASS
   PASS pin access: every pin reached with no violation
   COR IDENTITY PASS: cell cor, 269 cells, 551775 shapes, in raja_das and raja_das_b_eco
   PIN COMPARISON PASS

The second ``TARGETS`` line after the ECO's verdict is rev B's target check run on the ECO's
layout and sign-off report. The 30 hand-off constraint checks passed, rev B's from the ECO's
layout. The record check passed at every level, the ECO's included (17 of 17 figures within 2%
of ``runs/signoff.csv``).

The ECO
-------

The ECO's own configuration passed its frozen check against rev B's final DEF (ports, pins, pin
order, outline, placement and clock tree, each with 0 changes) and its goals (cells added 1 of at
most 1, cells moved 0 of 0, nets rerouted 3 of 3, die area 245,731 um2). Sign-off's rtl check
held the ECO's synthesized netlist to the patched RTL (171 of 171 outputs and 9,245 of 9,442
register next states proved, no difference in 64 random runs of 20,000 cycles), and its
equivalence check proved the ECO's final netlist equal to that synthesized netlist (171 outputs,
9,442 registers, 1,170 macro inputs). The pin comparison finds 281 west pins moved by the strip
width and every south and notch pin where it was.

.. figure:: ../doc/images/raja_das_b_eco_gate.png
   :width: 480

   The ECO's AND2 gate (red box, at x = 62.964 um, y = 207.900 um) in a 6 x 4.5 um window of the
   ECO's GDS from this run, M1 to M5 and M7 (``make pictures``).

The tables below were written by ``make eco-table`` from this run's sign-off reports of rev B
and of the ECO.

.. list-table:: Rev B's ID stepping ECO: what changed
   :header-rows: 1

   * - Figure
     - Count
   * - Cells added
     - 1
   * - Cells removed
     - 0
   * - Cells moved
     - 0
   * - Cells resized
     - 0
   * - Nets rerouted
     - 3

.. list-table:: Rev B's ID stepping ECO: figures
   :header-rows: 1

   * - Figure
     - raja_das_b
     - raja_das_b_eco
     - Change
   * - Placed cells
     - 46866
     - 46867
     - +1
   * - Cells of the level's own synthesis
     - 28850
     - 28774
     - -76
   * - Setup slack, func, SS
     - +15.0 ps
     - +15.0 ps
     - +0.0 ps
   * - Hold slack, func, SS
     - +3.3 ps
     - +3.3 ps
     - +0.0 ps
   * - Setup slack, func, TT
     - +122.0 ps
     - +120.2 ps
     - -1.8 ps
   * - Hold slack, func, TT
     - +9.9 ps
     - +8.1 ps
     - -1.8 ps
   * - Setup slack, func, FF
     - +175.7 ps
     - +175.7 ps
     - +0.0 ps
   * - Hold slack, func, FF
     - +1.9 ps
     - +1.9 ps
     - +0.0 ps
   * - Setup slack, shift, SS
     - +168.4 ps
     - +168.4 ps
     - +0.0 ps
   * - Hold slack, shift, SS
     - +3.3 ps
     - +3.3 ps
     - +0.0 ps
   * - Setup slack, shift, TT
     - +303.8 ps
     - +302.0 ps
     - -1.8 ps
   * - Hold slack, shift, TT
     - +9.9 ps
     - +8.1 ps
     - -1.8 ps
   * - Setup slack, shift, FF
     - +371.1 ps
     - +371.1 ps
     - +0.0 ps
   * - Hold slack, shift, FF
     - +1.9 ps
     - +1.9 ps
     - +0.0 ps
   * - Verdict
     - OPEN
     - OPEN
     - none

The ECO's synthesis is that of the patched RTL, so its cell count is its own; the layout keeps
every cell of rev B's. The two changes at TT are one cause. The worst setup path at TT
(``rdg_angle[21]`` to ``u_sequencer.angle_in[21]``) and the worst hold path
(``lnk1_tdata[25]`` to a held beat of link 1) are input paths, both timed against the clock at a
reference register that sign-off takes as the port registers' nearest to their mean arrival.
The ECO moved that mean by 0.5 fs (0.3448316 to 0.3448321 ns), which turned the choice from
``g_edge[2].u_east_going.g_stage[1].data[10]`` (0.344831 ns) to
``g_link[7].u_ingress.term[30]`` (0.344833 ns). Their arrivals are the same to 2 fs. We did
not trace the two clock paths; a shift of 1.8 ps on every input path, setup and hold alike, fits
a reference whose clock path shares less of the tree with those paths' registers, so that more
of the 5% derate stays on them. No path of the design changed: the
same three input paths lead in both runs with the same steps between them, and SS and FF chose
the same register in both.

Rev B's flat timing read +11.84 ps (setup at SS) and +7.93 ps (hold at FF) on both layouts.

The ir rows, tried again
------------------------

The three tops' ir check was run again with this release, as part of each sign-off run. It
reads what it read in release 1.1, on the node at u_cor0's centre where it attaches the
partition's whole current::

   OPEN  ir           0 of 2 items passed, 782 s
         fail drop/VDD: 1.5674 % (at most 1), 11 mV at u_cor0 (203.868, 257.257) [open: tool: ...]
         fail drop/VSS: 2.9719 % (at most 1), 20.8 mV at u_cor0 (203.868, 256.617) [open: tool: ...]

Rev B and the ECO read 1.5676% and 2.9719% at the same node. The strap drop, which stands in
for the top's share, read 0.71% (rev A) and 0.74% (rev B and the ECO) on both rails.

Main figures
------------

.. list-table:: Main figures of release 1.2, against release 1.1
   :header-rows: 1

   * - Level
     - Setup at SS
     - Hold
     - Mutants, all and control
     - Lines and branches covered
     - DRC time
   * - cor
     - +2.9 ps, as 1.1
     - +9.9 ps, as 1.1
     - 30 of 30 and 16 of 20, as 1.1
     - 100.0% and 99.5%, as 1.1
     - 788 s
   * - pkr
     - +27.5 ps, as 1.1
     - +10.5 ps, as 1.1
     - 26 of 30 and 18 of 20, as 1.1
     - 100.0% and 100.0%, as 1.1
     - 382 s
   * - raja_das
     - +4.5 ps, as 1.1
     - +5.9 ps, as 1.1
     - 30 of 30 and 17 of 20, as 1.1
     - 99.9% and 99.7%, as 1.1
     - 1632 s
   * - pkr_b
     - +24.7 ps, as 1.1
     - +6.5 ps, as 1.1
     - 26 of 30 and 18 of 20, as 1.1
     - 100.0% and 100.0%, as 1.1
     - 414 s
   * - raja_das_b
     - +15.0 ps, as 1.1
     - +1.9 ps, as 1.1
     - 30 of 30 and 17 of 20, as 1.1
     - 99.9% and 99.7%, as 1.1
     - 1469 s
   * - raja_das_b_eco
     - +15.0 ps
     - +1.9 ps
     - 30 of 30 and 17 of 20
     - 99.9% and 99.7%
     - 1433 s

After the run, ``make handoff`` in the same folder collected the 75 files of the five sets in
14 s with nothing to rebuild. Rev B's set (GDS, LEF, netlist, Liberty and SPEF at each corner)
is the ECO's. CI passed 39 of 39 steps on a fresh clone of 5e2acde beside the first 25 minutes of
this run (``runs/ci.rst``).

After the release
-----------------

On the same build, with main at c79d9a2 checked out (whose changes touch no stage's inputs, so
nothing was rebuilt), three checks that came after the release ran on the release's layouts::

   PASS view corners cor: 698 tables of 349 clock arcs, each fastest in the fast view and slowest in the slow one
   PASS view corners pkr: 578 tables of 289 clock arcs, each fastest in the fast view and slowest in the slow one
   PASS view corners pkr_b: 578 tables of 289 clock arcs, each fastest in the fast view and slowest in the slow one
   NETLIST RUNS PASS raja_das: 6 of 6 runs passed on the final netlists
   NETLIST RUNS PASS raja_das_b_eco: 6 of 6 runs passed on the final netlists
   equivalence of raja_das_b_eco, layout.v: exit 0 after 6 s

The netlist runs simulated the six further top-bench runs (``longrun``, ``tagwrap``,
``tagbehind``, ``padclose``, ``calfill`` and ``skew``) on the final netlists of the top, the
CORs and PKR of each stepping, the ECO's with the patched bench, each with 0 errors and 0
mismatched beats (``longrun`` compares 71,808 uplink beats). ``make equiv-layout`` proved the
ECO's final netlist equal to the patched RTL.

Not run on this build: the PKR port bench beyond sign-off's own runs, and the protocol models
and write queue depth model, which do not read the layouts.
