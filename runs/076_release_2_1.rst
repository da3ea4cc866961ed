Release 2.1 sign-off run
========================

Commit 7a1e04f (tag ``release-2.1``) was cloned into an empty folder on a new machine (15 cores,
47 GB), beside a read-only copy of the limits, and ran ``make -k -j2 signoff SIGNOFF_JOBS=7
SIGNOFF_JOBS_raja_das=8 SIGNOFF_JOBS_raja_das_b=8`` and then ``make handoff``, from 16:21 to
18:36 UTC on 27 December, with the command's version 1.6d. The tops' figures in
``runs/signoff.csv`` had been written again from ``--record`` runs on the same layouts and
committed first (*CRC beat header and release 2.1 layouts*). CI ran on the same commit beside the
first 35 minutes of the run (``runs/ci.rst``).

We used ``-j2`` so that both steppings would end within the session, rev A and rev B side by
side. Under it make started the power windows and the macro clock checks at once, before any
layout existed, since their prerequisites were only their scripts, and both failed within a
second. Everything else ran in its order. We ran ``make macro-clocks`` and ``make
power-windows`` again in the same clone after the run, on its layouts, and the Makefile now makes
both wait for the layouts (commit after the release).

What the run gave
-----------------

::

   SIGNOFF PASS cor: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pkr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pkr_b: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF OPEN raja_das (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF OPEN raja_das_b (not signed off): 30 passed; open: ir; not applicable: antenna, rebuilt, faults
   SIGNOFF OPEN raja_das_b_eco (not signed off): 30 passed; open: ir; not applicable: antenna, rebuilt, faults
   TARGETS PASS cor: 7 of 7 rows without a miss
   TARGETS PASS pkr: 7 of 7 rows without a miss
   TARGETS PASS pkr_b: 8 of 8 rows without a miss
   TARGETS PASS raja_das: 18 of 18 rows without a miss
   TARGETS PASS raja_das_b: 19 of 19 rows without a miss (rev B, and again on the ECO's layout)
   reset check: 9 passed, 0 failed
   FLAT TIMING PASS (raja_das, raja_das_b, raja_das_b_eco)
   STEPPING BENCH PASS
   COR IDENTITY PASS: cell cor, 257 cells, 554891 shapes, in raja_das and raja_das_b_eco
   PIN COMPARISON PASS (west 281 moved as required, south 409 and notch 131 the same, 0 faulty)
   PASS pin access: every pin reached with no violation (both tops)
   PASS view corners cor, pkr, pkr_b
   NETLIST RUNS PASS raja_das: 7 of 7 runs passed on the final netlists
   NETLIST RUNS PASS raja_das_b_eco: 7 of 7 runs passed on the final netlists
   FAIL power windows: sign-off failed in cor_reading, cor_idle, pkr_reading, pkr_idle, pkr_b_reading, pkr_b_idle
   make signoff exit 2 (the power windows and the nine macro clock reports, above)
   make handoff exit 0

The 30 hand-off constraint checks passed (five levels, two modes, three corners). The record
check passed at every level, and the ECO's frozen check and goals passed (cells added 1, moved
0, nets rerouted 3). Both tops and the ECO read 1.38% on VSS at u_cor0's centre and 0.78% on
VDD; the ir check stays a 'tool:' row, and the strap drop (0.32% on both rails) stands in for
the top's share. The final DEF of every level equals the one in the developers' build of the
same commit, byte for byte.

After the run, in the same clone:

::

   MACRO CLOCKS PASS cor: 28 of 28 rows without a miss
   MACRO CLOCKS PASS pkr: 22 of 22 rows without a miss
   MACRO CLOCKS PASS pkr_b: 22 of 22 rows without a miss
   PASS power windows (12 of 12 runs; idle macro activity power within 0.5 mW at every level)

The macro clock pins keep a slew of at most 43.1 ps and each line buffer's rclk and wclk lie
within 0.65 ps, as in release 2.0, since COR and PKR did not change. The power windows give
336.9 mW over one reading and 138.3 mW between readings at rev A's top (338.2 and 138.9 mW at
rev B's and the ECO's), and the chip averages 150.7 mW at 20,000 readings/s (151.4 mW rev B),
against 151.2 and 151.0 mW in release 2.0.

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Setup at SS / hold (ps)
     - Clock slew at TT (ps)
     - Port skew at SS (ps)
     - Power (mW)
     - Flat timing, setup SS / hold FF (ps)
   * - COR
     - +13.8 / +9.8
     - 35.2
     - 14.9
     - 36.95
     -
   * - PKR
     - +42.9 / +9.5
     - 36.6
     - 16.3
     - 21.70
     -
   * - Rev B's PKR
     - +29.6 / +9.6
     - 35.0
     - 12.6
     - 21.96
     -
   * - Rev A's top
     - +3.9 / +1.8
     - 48.7
     - 30.2
     - 181.81
     - +17.6 / +7.0
   * - Rev B's top
     - +6.4 / +4.4
     - 43.8
     - 24.7
     - 182.56
     - +8.5 / +7.8
   * - ECO
     - +8.7 / +4.4
     - 43.8
     - 24.7
     - 182.56
     - +8.5 / +7.8

Before and after
----------------

Release 2.0's sign-off reports were on the machine that this one replaced, so the figures
before are those of ``runs/signoff.csv`` at release 2.0, which that release's record runs wrote.

.. list-table::
   :header-rows: 1

   * - Figure
     - Rev A's top, 2.0
     - 2.1
     - Rev B's top, 2.0
     - 2.1
     - ECO, 2.0
     - 2.1
   * - Setup at SS (ps)
     - +10.7
     - +3.9
     - +2.3
     - +6.4
     - +2.3
     - +8.7
   * - Hold (ps)
     - +3.6
     - +1.8
     - +2.2
     - +4.4
     - +2.2
     - +4.4
   * - Power (mW)
     - 182.36
     - 181.81
     - 182.20
     - 182.56
     - 182.20
     - 182.56
   * - Synthesized cells
     - 28,850
     - 28,802
     - 28,850
     - 28,802
     - 28,774
     - 28,704
   * - Cell area (um2)
     - 7,378.0
     - 7,095.8
     - 7,276.1
     - 7,208.3
     - 7,276.2
     - 7,208.3
   * - Wire length (um)
     - 822,094
     - 780,969
     - 794,613
     - 799,522
     - 794,627
     - 799,534

Rev A's margins shrank: setup by 6.8 ps, on ``upl_tready`` into PKR, and hold at FF by 1.8 ps,
on a scan path in link 2's ingress. Rev B's grew. COR, PKR and rev B's PKR did not change.

Rev B's ID stepping ECO
-----------------------

Written by ``make eco-table`` from the run's sign-off reports of rev B and of the ECO.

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
     - 44736
     - 44737
     - +1
   * - Cells of the level's own synthesis
     - 28802
     - 28704
     - -98
   * - Setup slack, func, SS
     - +6.4 ps
     - +8.7 ps
     - +2.3 ps
   * - Hold slack, func, SS
     - +11.7 ps
     - +11.7 ps
     - +0.0 ps
   * - Setup slack, func, TT
     - +127.1 ps
     - +127.1 ps
     - +0.0 ps
   * - Hold slack, func, TT
     - +12.1 ps
     - +12.1 ps
     - +0.0 ps
   * - Setup slack, func, FF
     - +183.0 ps
     - +183.0 ps
     - +0.0 ps
   * - Hold slack, func, FF
     - +4.4 ps
     - +4.4 ps
     - +0.0 ps
   * - Setup slack, shift, SS
     - +146.4 ps
     - +148.8 ps
     - +2.3 ps
   * - Hold slack, shift, SS
     - +11.7 ps
     - +11.7 ps
     - +0.0 ps
   * - Setup slack, shift, TT
     - +287.4 ps
     - +287.4 ps
     - +0.0 ps
   * - Hold slack, shift, TT
     - +12.1 ps
     - +12.1 ps
     - +0.0 ps
   * - Setup slack, shift, FF
     - +358.2 ps
     - +358.2 ps
     - +0.0 ps
   * - Hold slack, shift, FF
     - +4.4 ps
     - +4.4 ps
     - +0.0 ps
   * - Verdict
     - OPEN
     - OPEN
     - none

The ECO's worst setup path at SS is rev B's (``upl_tready`` into PKR), which the ECO does not
touch, and reads 2.3 ps more; we have not traced where the difference comes from.

Not run or not judged
---------------------

- A whole ``make -j2 signoff`` with the Makefile's new ordering of the power windows and the
  macro clock checks.
- Sign-off's coverage counts the top bench alone, which does not reach the framer's missing
  ``tlast`` in its CRC step (``link_ingress.sv`` line 381); the unit bench does.
