Clean sign-off of rev A: first run
==================================

We cloned commit 6af1fc8 into an empty folder, with ``build/`` empty, and ran
``make -k -j2 signoff-rev-a`` at 23:42 UTC. Synthesis, every layout stage and both
partitions' whole sign-off runs came out of the one call, with COR and PKR side by side::

   SIGNOFF PASS pkr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   TARGETS PASS pkr: 7 of 7 rows without a miss
   SIGNOFF PASS cor: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   TARGETS PASS cor: 7 of 7 rows without a miss

The top never reached its sign-off run. Its flow gate read a layout that stopped after the
clock tree::

   FAIL the flow stops after 4_cts, short of 8_final, and signoff/pending lists no row for it
   FAIL setup slack -168.5 ps at 4_cts, slow corner, and signoff/pending lists no row for it
   FLOW GATE FAIL raja_das

The cause was the make file, not the layout. Under ``-j2`` the hand-off constraint check of the
top reached the top's stage files through its own prerequisites, so the top-level make built
the stages beside the make that the top's layout target had started. The stage stamps, which
every make call writes, were written by both. The flow gate then ran on a half-built layout.
The same layout, built alone from the same scripts, is byte-identical to the one we built in the
work tree (final DEF ``ff8822af...``).

Fix (commit 0ad7f70): the hand-off checks, the pin access test and the four-state reset check
wait for their levels' layout targets and build their files in a make of their own; a rev B
layout waits for its rev A layout; and each make writes a stamp's sums to a file of its own, so
that makes side by side that find the sums unchanged leave the stamp alone. The next clean runs
were made without ``-j``.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup at SS
     - Hold at FF
     - IR drop, worst rail
   * - COR
     - SIGNOFF PASS
     - +2.9 ps
     - +9.9 ps
     - 0.75% (VSS)
   * - PKR
     - SIGNOFF PASS
     - +27.5 ps
     - +10.5 ps
     - 1.02% (VSS)
   * - Top
     - not run (flow gate on a half-built layout)
     -
     -
     -

COR's setup slack fell from +8.6 ps to +2.9 ps, since its west edge inputs now have the
62.5% budget that the top's measured path asks for (*COR port budgets from the top's paths*).
The run took 27 minutes to the top's flow gate.
