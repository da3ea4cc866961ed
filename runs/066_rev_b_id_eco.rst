Rev B ID stepping ECO
=====================

Both steppings read ``0x52440003`` from ID. Rev B must read ``0x52440103``, and its RTL and
netlists are frozen, so the change is an ECO on rev B's final layout (*Raja-DAS plan*, ID
stepping ECO). These runs were made in a worktree of 20ea887, whose design files are those of
release 1.0, with rev A's and rev B's layouts, COR's and ``pkr_b``'s, and their whole sign-off
runs taken from builds of those same files. Rev B was not laid out again here.

The ECO stage
-------------

``flow/raja_das_b_eco/eco.tcl`` on rev B's ``8_final.odb`` took 41 s on four threads. The
first try stopped in the placer, which could not put the new gate into the rows of the
``control`` region, since a region keeps other cells out of its boxes. The gate now joins its
load's region. The second try wrote the gate and its output net under one name, which the
sign-off command's netlist reader refused (a net and an instance may not share a name in
Verilog), so the net is now ``eco_id_stepping_term``. The third try is the one that stands:

- the ID decode found by query, ``_18953_`` from an OR2 gate, read by bits 18, 22, 25, 28 and 30
- the AND2 gate on input E of bit 8's AND5 gate, in the place of a ``DECAPx4`` 0.378 um away,
  the placer's largest displacement 0.0 um
- 0 violations after the route of the three nets and 0 after fill, 0 faults in the wiring check

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - Rev B
     - ECO
   * - Setup, SS / FF (flow)
     - +19.1 / +181.2 ps
     - +19.1 / +181.2 ps
   * - Hold, SS / FF (flow)
     - +13.6 / +7.9 ps
     - +13.6 / +7.9 ps
   * - Setup at ``local_value[8]``, worst path, SS
     - +97.5 ps
     - +97.5 ps
   * - Setup through the OA22 branch, SS
     - +153.3 ps
     - +131.1 ps
   * - Hold at ``local_value[8]``
     - +39.9 ps
     - +39.9 ps
   * - Flat timing, func: setup SS, hold FF
     - +11.84, +7.93 ps
     - +11.84, +7.93 ps
   * - Flat timing, shift: setup SS, hold FF
     - +168.89, +7.93 ps
     - +168.89, +7.93 ps
   * - cells added, moved, nets rerouted (sign-off's frozen check)
     -
     - 1, 0, 3

The DEF of the ECO differs from rev B's in two cells and three nets: the fill cell
``FILLER_762_596`` gave way to ``eco_id_stepping`` and ``FILLER_762_602`` (a ``DECAPx1``), and
``_18872_``, ``_18953_`` and ``eco_id_stepping_term`` were routed again. The fast-corner setup
of the flat timing read 177.23 ps against rev B's 178.61 ps, on a path that was not the worst.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Time
   * - ``make equiv-layout-raja_das_b_eco``, ECO netlist against the patched RTL
     - EQUIVALENT (exit 0)
     - 17 s
   * - the same, rev B's layout without the ECO
     - NOT-EQUIVALENT at ``cfg_rdata[8]`` (exit 1), as it must
     - 359 s
   * - ``make stepping-bench``
     - rev A's netlist reads ``52440003`` and passes, the ECO's reads ``52440103`` and passes,
       and the bench of rev B fails on rev A's netlist, as it must
     - 68 s
   * - ``make flat-timing-raja_das_b_eco``
     - FLAT TIMING PASS
     - 145 s
   * - ``make steppings``, rev A against the ECO
     - COR IDENTITY PASS, PIN COMPARISON PASS (281 west pins moved, 409 south and 131 notch pins
       the same)
     - 61 s
   * - ``make pin-access-raja_das_b`` on the ECO's abstract
     - PASS, 131 pins
     - 2 s
   * - ``make handoff-raja_das_b`` from the ECO
     - 11 files, the LEF the same as rev B's
     - 176 s
   * - rev B's target checks on the ECO's layout
     - TARGETS PASS raja_das_b: 19 of 19 rows without a miss, strap drop 0.74% on both rails
     - 4 s

The first equivalence run held the ECO's netlist to the patched RTL with rev A's synthesis
stages as hints, as the other layouts are held, and ended without an answer after 528 s
(exit 2): the checker found no relation between the registers. The stages of the patched RTL's
own synthesis gave the proof in 17 s, so ``tools/equiv.mk`` takes those for the ECO. Run against
the unpatched RTL with rev A's stages, the ECO's netlist also ended without an answer (526 s,
exit 2), which fails but shows no difference, so the case without the ECO above is the one
that shows the check failing on a bad input.

Sign-off
--------

A run without drc, before the configuration's last fix, passed every check it finished but
frozen and ir. Frozen failed because the new gate and the fill were listed under ``except``
while neither is a change to any kept item ("2 frozen.except names that match no change"), so
nothing is excepted now, and frozen then passed with 6 of 6 items (89 s). The ir check read
1.5676% (VDD) and 2.9719% (VSS) at ``u_cor0``'s centre, rev B's own figures, and stands in
``signoff/pending`` as a 'tool:' row. That run was stopped in its mutants check to start the
whole run.

The whole run, with ``--record`` and four jobs, took 78 minutes (14:03 to 15:22 UTC) and wrote
the ECO level's first 15 figures to ``runs/signoff.csv``::

   SIGNOFF OPEN raja_das_b_eco (not signed off): 28 passed; open: ir; not applicable: lock, antenna, rebuilt, faults, record

.. list-table:: Whole run, main items
   :header-rows: 1

   * - Check
     - Result
   * - frozen
     - 6 of 6 items, 0 changes each; cells added 1, removed 0, resized 0, moved 0, nets rerouted 3
   * - goals
     - 6 of 6, ``cells_added`` 1 (at most 1), ``cells_moved`` 0 (at most 0), ``nets_rerouted`` 3
       (at most 3)
   * - equiv, rtl
     - pass, the ECO's netlist against the patched RTL's synthesis and against the patched RTL
       (197 of 29,667 compare points on random cycles)
   * - bench, gatesim
     - 16 of 16 and 24 of 24; the register run reads ``52440103`` twice on the patched RTL
   * - mutants
     - 30 of 30 caught, 16 of 20 in control logic (at least 70%)
   * - slack
     - setup +15.0 ps (func, SS), hold +1.9 ps (func, FF), as rev B's release run
   * - drc
     - 258 rules, pass (4,691 s)
   * - ir
     - 1.5676% (VDD) and 2.9719% (VSS) at ``u_cor0``'s centre, open on its 'tool:' row
   * - levels
     - pass, COR's and ``pkr_b``'s whole runs on the same GDS

Rev B's target checks, run by hand on the ECO's layout with this run's strap drop, gave TARGETS
PASS raja_das_b: 19 of 19 rows, and the strap drop 0.74% on both rails, as rev B's.

Runs on commit 9a8c9b9
----------------------

The ECO's files were then carried onto commit 9a8c9b9. There the hand-off constraints have a
file for each mode at each corner, and the top bench has six further runs, which rev B's
sign-off configuration lists as extra bench runs. The bench patch was written again against
that bench with the same hunks, so that it applies with ``--fuzz=0`` and no offset, and the
ECO's configuration lists the same six runs on its patched bench, built for rev B. The RTL patch
applied as it was.

The five levels' layouts and the ECO's layout were taken by symbolic links from the builds they
were made in, with their content stamps copied. Every layout stamp matched, so make built no
layout stage, and the stamp of the ECO's synthesis matched too. The ECO's views were made
again, because ``flow/raja_das_b_eco/eco.tcl`` had changed after they were written (the ECO
stage run on that script gave the same DEF and GDS), and they came out byte for byte the same.
Every tool ran at four threads, and the hand-off check's two timer sessions at two threads
each.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Time
   * - ``make equiv-layout-raja_das_b_eco``
     - EQUIVALENT (exit 0)
     - 10 s
   * - ``make stepping-bench``
     - PASS: rev A's netlist reads ``52440003``, the ECO's ``52440103``, and the bench of rev B
       fails on rev A's netlist, as it must
     - 23 s
   * - ``make handoff-raja_das_b``
     - 15 files from the ECO's layout, six SDCs among them, the LEF the same as rev B's
     - 247 s
   * - ``make handoff-check-raja_das_b``
     - 6 of 6 PASS, func and shift at each corner, 821 ports, largest difference 0.001 ps, no
       message reading the hand-off SDCs
     - 1,097 s
   * - ``make pin-access-raja_das_b``
     - PASS, 131 pins on the ECO's abstract
     - 8 s
   * - ``make steppings``
     - COR IDENTITY PASS, PIN COMPARISON PASS (281 west pins moved, 409 south and 131 notch
       pins the same)
     - 33 s
   * - ``make flat-timing-raja_das_b_eco``
     - FLAT TIMING PASS, func setup +11.84 ps (SS), hold +7.93 ps (FF), as before
     - 62 s

Of the hand-off SDCs, only the typical corner's func file names a reference register for
``clk`` other than rev B's layout gives. The ECO moved the mean arrival of the 9,348 registers by
0.0006 ps (337.388028 to 337.388590 ps), so that another register came nearest the mean, with
arrivals of 311.504 and 363.274 ps instead of 311.812 and 362.963 ps. Every other reference is
rev B's.

Sign-off ran with ``--only lock,design,bench,coverage,frozen,goals`` and four jobs (112 s)::

   SIGNOFF FAIL raja_das_b_eco (not signed off): 4 passed; failed: goals; not applicable: lock

The goals check could not read ``die_area_um2``, which the placement check measures and this
selection left out. The six extra runs passed on the patched bench, and coverage read 99.89% of
lines and 99.70% of branches with them (99.7% and 99.2% by the design's bench alone). A second
run, ``--only bench,placement,frozen,goals`` (96 s), read goals 6 of 6 and frozen 6 of 6 items
with cells added 1, moved 0 and nets rerouted 3.

What was not run
----------------

- Rev B was not laid out again from its netlist here, and ``make signoff`` was not run as a
  whole. The runs took rev B's, COR's and ``pkr_b``'s layouts, and COR's and ``pkr_b``'s
  sign-off reports, from builds of the release 1.0 design files.
- The lock check read N/A, since the worktree had no shared lock folder beside it.
- The levels check read COR's and ``pkr_b``'s reports from builds of the release 1.0 design
  files, not from runs of this worktree.
- ``make signoff-raja_das_b_eco`` and ``make targets-raja_das_b_eco`` were not run as make
  targets. The same commands were run by hand, with four jobs instead of the rule's twelve.
- CI's new step for the ECO's design and bench was not run under ``make ci``.
- On 9a8c9b9 no whole sign-off of the ECO was run, so the mutants check, which now counts the
  six extra runs, gatesim and the layout checks were not run there. The lock check read N/A
  again.
