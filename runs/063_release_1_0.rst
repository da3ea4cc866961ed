Release 1.0 sign-off run
========================

Commit aab26d9 was cloned into an empty folder, beside a read-only copy of the limits, and went
through ``make -k signoff`` without ``-j`` and without ``--record``, from 06:20 to 08:29 UTC
(129 minutes, exit 0). Every level was synthesized, laid out to GDS and views and signed off
with the command's version 1.6d, rev A's levels first, and the checks that span levels ran
after each stepping's levels::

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

The ten hand-off constraint checks passed, six for rev A's levels and four for rev B's. COR ran
once, in rev A's half, and rev B's top read its report. The record check passed at every level,
so every main figure lies within 2% of ``runs/signoff.csv``. The frozen check passed on both rev
B levels.

The tops' one open check is the ir row of each, a 'tool:' row::

   OPEN  ir           0 of 2 items passed, 825 s
         fail drop/VDD: 1.5674 % (at most 1), 11 mV at u_cor0 (203.868, 257.257) [open: tool: ...]
         fail drop/VSS: 2.9719 % (at most 1), 20.8 mV at u_cor0 (203.868, 256.617) [open: tool: ...]

Rev B's top read 1.5676% and 2.9719% at the same node. The target checks judge the top's share
by the strap drop instead, fed at the chip grid's crossings: 0.71% (rev A) and 0.74% (rev B) on
both rails.

.. list-table:: Main figures
   :header-rows: 1

   * - Level
     - Setup at SS
     - Hold
     - Flat timing, setup at SS and hold at FF
     - DRC time
   * - cor
     - +2.9 ps
     - +9.9 ps
     -
     - 795 s
   * - pkr
     - +27.5 ps
     - +10.5 ps
     -
     - 441 s
   * - raja_das
     - +4.5 ps
     - +5.9 ps
     - +8.45 ps and +8.06 ps
     - 1562 s
   * - pkr_b
     - +24.7 ps
     - +6.5 ps
     -
     - 562 s
   * - raja_das_b
     - +15.0 ps
     - +1.9 ps
     - +11.84 ps and +7.93 ps
     - 1680 s

After the run, ``make handoff`` in the same folder built the 55 files of the five sets
(GDS, LEF, netlist, Liberty and SPEF at each of three corners, and the constraints of both
modes) with nothing to rebuild, and ``make pictures`` drew the two layout pictures that the
README and the plan show. Nothing else was run on this build. CI ran on a fresh clone of
ca844be beside the first attempt (*Release sign-off, first attempt*), and again on a fresh
clone of 8fef92a, whose design and configuration files are the release's (``runs/ci.rst``).
