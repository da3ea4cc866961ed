Release 1.1 sign-off run
========================

Commit 3a17904 was cloned into an empty folder, beside a read-only copy of the limits, and went
through ``make -k signoff`` without ``-j`` and without ``--record``, from 14:46 to 17:28 UTC on
26 December (162 minutes, exit 0). The design files are those of release 1.0. What changed
is the testbench (the six further top-bench runs and the PKR port bench's third run, which
sign-off's coverage and mutant checks count), the hand-off constraints, now one file per mode
and corner and checked at each corner, and the documents. Every level was synthesized, laid out
to GDS and views and signed off with the command's version 1.6d, rev A's levels first::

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
   PASS pin access: every pin reached with no violation
   COR IDENTITY PASS: cell cor, 269 cells, 551775 shapes, in raja_das and raja_das_b
   PIN COMPARISON PASS

The 30 hand-off constraint checks passed, one for each level, mode and corner, each with every
port's worst setup and hold slack within 1 ps of our constraints at that corner. The record
check passed at every level, so every main figure lies within 2% of ``runs/signoff.csv``, and
the frozen check passed on both rev B levels.

The tops' one open check is the ir row of each, a 'tool:' row, with the partitions' own runs in
reach (*Top: the two ir readings*)::

   OPEN  ir           0 of 2 items passed, 841 s
         fail drop/VSS: 2.9719 % (at most 1), 20.8 mV at u_cor0 (203.868, 256.617) [open: tool: ...]

The target checks judge the top's share by the strap drop instead, fed at the chip grid's
crossings: 0.71% (rev A) and 0.74% (rev B) on both rails.

.. list-table:: Main figures, release 1.0 and release 1.1
   :header-rows: 1

   * - Level
     - Setup at SS
     - Hold
     - Mutants, all and control
     - Lines and branches covered
     - DRC time
   * - cor
     - +2.9 ps, as 1.0
     - +9.9 ps, as 1.0
     - 30 of 30 and 16 of 20, as 1.0
     - 100.0% and 99.5% (99.7% and 99.0%)
     - 1358 s
   * - pkr
     - +27.5 ps, as 1.0
     - +10.5 ps, as 1.0
     - 26 of 30 and 18 of 20, as 1.0
     - 100.0% and 100.0%, as 1.0
     - 595 s
   * - raja_das
     - +4.5 ps, as 1.0
     - +5.9 ps, as 1.0
     - 30 of 30 and 17 of 20 (30 of 30 and 16 of 20)
     - 99.9% and 99.7% (99.7% and 99.2%)
     - 1761 s
   * - pkr_b
     - +24.7 ps, as 1.0
     - +6.5 ps, as 1.0
     - 26 of 30 and 18 of 20, as 1.0
     - 100.0% and 100.0%, as 1.0
     - 464 s
   * - raja_das_b
     - +15.0 ps, as 1.0
     - +1.9 ps, as 1.0
     - 30 of 30 and 17 of 20 (30 of 30 and 16 of 20)
     - 99.9% and 99.7% (99.7% and 99.2%)
     - 1783 s

Figures in parentheses are release 1.0's. Flat timing read +8.45 ps (setup at SS) and +8.06 ps
(hold at FF) on rev A and +11.84 ps and +7.93 ps on rev B, as in release 1.0. The top's
mutants now catch top 96, through ``longrun``. The mutant and coverage figures count the
further bench runs and the port benches, which a release run with ``--release`` would not; by
the twelve runs of the design alone, PKR catches 25 of 30 (83%), under the 85% bar, as in
release 1.0.

The run took 33 minutes longer than release 1.0's, most of it in the 30 hand-off checks, which
run three at a time for each level, and beside a CI run for its first 38 minutes. After the run,
``make handoff`` in the same folder collected the 75 files of the five sets (GDS, LEF, netlist,
Liberty and SPEF at each of three corners, and the constraints of both modes at each corner) in
12 s with nothing to rebuild, and removed no old single-corner file.

Nothing else was run on this build. CI passed 38 of 38 steps on a fresh clone of 3a17904 beside
this run (``runs/ci.rst``).
