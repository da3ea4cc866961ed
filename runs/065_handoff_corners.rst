Hand-off constraints at every corner
====================================

Until now each level's hand-off set held one SDC per mode, whose clock references were
measured at the slow corner alone. The clock tree is about 40% shorter at the fast corner
(COR's mean arrival is 212.1 ps at SS and 129.7 ps at FF, the top's 426.7 ps and 265.6 ps), so
an integrator timing hold at the fast corner with that file counted every budget of the core
clock from an arrival 69 to 90 ps too late at a partition and 146 to 180 ps too late at a top.

``make handoff`` now writes one file per level, mode and corner (``LEVEL_MODE_CORNER.sdc``).
Each corner's clock report is measured on the final layout with that corner's cell libraries,
the level's SPEF of that corner and, at a top, the partitions' timing views of that corner.
The generator refuses a report of another corner, and each file names its corner in a line of
its own (``# Corner: fast``). ``make handoff-check`` times every file against our own constraints
at its corner, and also fails when the file names another corner. The old single-corner files
are no longer built, and ``make handoff`` removes them from a set made before.

Run
---

The final layouts, SPEF and views of all five levels were taken from the developers' build
folder by symbolic links, with their content stamps copied, at commit 20ea887 (the design files
of release 1.0). Every stamp matched, so make rebuilt no layout stage and no view. The timer
ran at two threads a session, and the check's two sessions side by side, four threads in all.

.. list-table::
   :header-rows: 1

   * - Step
     - Level
     - Time (s)
     - Result
   * - ``make handoff-cor`` (first call)
     - cor
     - 98
     - the set of 15 files
   * - ``make handoff-pkr``
     - pkr
     - 109
     - the set of 15 files
   * - ``make handoff-pkr_b``
     - pkr_b
     - 121
     - the set of 15 files
   * - ``make handoff-raja_das``
     - raja_das
     - 169
     - the set of 15 files
   * - ``make handoff-raja_das_b``
     - raja_das_b
     - 153
     - the set of 15 files
   * - ``make handoff`` again
     - all five
     - 12
     - nothing rebuilt
   * - ``make handoff-check-cor``
     - cor
     - 538
     - 6 of 6 passed
   * - ``make handoff-check-pkr``
     - pkr
     - 620
     - 6 of 6 passed
   * - ``make handoff-check-pkr_b``
     - pkr_b
     - 539
     - 6 of 6 passed
   * - ``make handoff-check-raja_das``
     - raja_das
     - 1,051
     - 6 of 6 passed
   * - ``make handoff-check-raja_das_b``
     - raja_das_b
     - 1,031
     - 6 of 6 passed

``make handoff`` thus built 75 files, 15 in each set, where it had built 55. All 30 checks
passed, and no port slack differed by more than 0.001 ps between the two forms. For COR's
functional mode::

   cor func fast: 368 ports, 730 slacks compared, 0 messages reading the hand-off SDC, largest difference 0.000 ps
   paths              source (ps)   hand-off (ps)  difference
   input setup            115.556         115.556      -0.000
   input hold              14.991          14.992       0.000
   output setup           154.042         154.043       0.000
   output hold             17.975          17.975      -0.000
   PASS cor func fast: every port slack within 1.0 ps of the source constraints

Bad inputs
----------

Two wrong files were checked at the fast corner on COR's functional mode:

.. list-table::
   :header-rows: 1

   * - Hand-off SDC
     - Result
   * - ``cor_func_slow.sdc`` as built
     - **FAIL** in 86 s: ``is for the slow corner, checked at fast``, and all 730 port slacks
       apart, by 74.9 ps (hold) or 89.8 ps (setup), for example ``edge_e_data[0] hold slack
       57.526 ps with the source, -17.369 ps standalone``
   * - a copy of it whose corner line says fast (``build/handoff_bad``)
     - **FAIL** in 84 s on the same 730 slacks alone. The worst input hold slack read 89.887 ps
       against 14.991 ps, and the worst output hold slack -56.920 ps against 17.975 ps

Not run
-------

- The sign-off command was not run, since no design file changed. The timing views and the
  flat timing were not run again.
- The first check of COR (445 s) and the first build of its set ran before the make rules
  took their final form, which writes the same commands. The times above are of the runs whose
  results are quoted.
- The check lines of rev B's levels name the design (``pkr``, ``raja_das``), not the level,
  since the check is given the design to link. Each level's log is its own.
