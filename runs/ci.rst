Continuous integration
======================

CI runs ``bash .ci/run`` in a fresh clone with an empty build folder. The script installs make,
Python and pytest, checks that the machine's tools are there, and calls ``make ci``. Every step
of ``make ci`` writes its log and a one-line result to ``build/ci``, and a failed step stops none
of the others. The run ends with the results, the last lines of every failed step's log, and the
line ``N passed, N failed``. It exits 1 if any step failed.

Steps
-----

.. list-table::
   :header-rows: 1

   * - Step
     - Levels
     - What passes
   * - ``model``
     - none
     - the model tests (pytest)
   * - ``unit-benches``
     - none
     - ``make unit-benches``: the five unit benches in the simulator, each ending without an error
   * - ``check``
     - cor, pkr, raja_das, raja_das_b_eco
     - ``signoff run --only lock,design,bench`` exits 0 (the ECO's on its patched copy of the
       sources)
   * - ``coverage``
     - cor, pkr, raja_das
     - ``signoff run --only coverage`` exits 0
   * - ``mutants``
     - cor, pkr, raja_das
     - ``signoff run --only mutants`` exits 0, on ten jobs
   * - ``synth``
     - cor, pkr, raja_das
     - synthesis and its SLVT share
   * - ``views``
     - cor, pkr
     - the LEF and the three timing views from 8_final
   * - ``gate``
     - cor, pkr, raja_das
     - ``scripts/flow_gate.py`` on the flow's reports, below
   * - ``equiv``
     - cor, pkr, raja_das
     - ``make equiv-layout-LEVEL``: the netlist of the last DEF that the flow wrote is equal to
       the RTL
   * - ``early``
     - cor, pkr, raja_das
     - ``signoff run --early`` on ``build/LEVEL/placed.def`` exits 0
   * - ``floorplan``
     - cor, pkr, raja_das
     - ``scripts/check_floorplan.py`` on the floorplan and on the placement with its chains

Each sign-off run writes to a folder of its own, ``build/ci/signoff/LEVEL_STEP``. The flows
themselves (``flow-LEVEL``) are listed but not counted, because the gate judges how far each one
went. COR and PKR run to 8_final, since the top reads the views of that stage. The top runs to
7_eco, whose ECO ends in a detailed route, and skips the fill, GDS and parasitics of 8_final.

Order and time
--------------

Two lanes run side by side under ``make -j 3``. The first runs the RTL steps one at a time, each
sign-off run on six cores. The second synthesizes the three levels on four threads each, lays out
COR and PKR at once on four threads each, and judges them. The top's flow starts once both sets
of views are written, on eight threads. A step stops at its own limit, and no step runs past 165
minutes from the start of ``make ci``, so that the summary is always printed inside CI's 180
minutes.

We timed every step that needs no new layout, with ``make CI=/tmp/... STEP`` on the working tree
of 25 December, while other work kept the machine at a load of about 10. The layout steps read
the layouts then in ``build``.

.. list-table::
   :header-rows: 1

   * - Step
     - cor (s)
     - pkr (s)
     - raja_das (s)
     - Result
   * - ``model``
     - 9
     -
     -
     - 42 passed
   * - ``check``
     - 60
     - 50
     - 49
     - all pass
   * - ``coverage``
     - 69
     - 57
     - 56
     - all pass
   * - ``mutants``
     - 285
     - 249
     - 284
     - all pass
   * - ``early``
     - 114
     - 127
     - not run
     - both pass
   * - ``floorplan``
     - 2
     - 2
     - 2
     - the top fails, below
   * - ``equiv``
     - not run
     - 14
     - not run
     - PKR's 8_final is equal to the RTL
   * - ``gate``
     - 1
     - 1
     - 1
     - all fail, below

The RTL lane takes about 20 minutes (1,168 s). The flows take their times from the latest runs on
eight threads. COR went from its netlist to 8_final and its views in about two minutes, PKR in less,
and the top took about three minutes to 5_grt. On four threads we expect three to four minutes for
each partition. Synthesis takes about 10 s a level. The layout lane then needs about 15 minutes
besides the top's detailed route and ECO, which have not run yet. If these take under ten minutes,
the whole run ends within about 25 minutes, inside the aim of 30 minutes that *Partition hand-off:
Raja-DAS* (Hand-off) sets for CI. The router's own limit is an hour, so a top that does not close
can stretch CI to about 80 minutes, still inside the 180.

The flow gate
-------------

``scripts/flow_gate.py LEVEL --goal STAGE`` judges the flow in ``build/LEVEL`` up to the goal. A
stage counts as reached when its database exists and is newer than the one before it, and only
the reports of stages reached are judged. A report or log that should be there and is not fails
the gate. The patterns of the router's messages come from ``tools/messages.toml``, and a gate
that can't read them fails.

.. list-table::
   :header-rows: 1

   * - Fails on
     - Read from
     - Listed as
   * - the flow stopping short of the goal
     - the stage databases, and the error lines of the stage that stopped
     - ``LEVEL.flow.stage``
   * - a constraint that matches nothing
     - every stage log, for the timer's "not found" warnings
     - never
   * - an unconstrained endpoint
     - ``STAGE_check_setup.rpt`` of 3_place, 6_route, 7_eco and 8_final, which must be empty
     - never
   * - an unconnected supply
     - ``STAGE_checks.rpt`` of the same stages, ``supply VDD pass`` and ``supply VSS pass``
     - never
   * - an unrouted net
     - ``wiring`` in ``STAGE_checks.rpt`` of the routed stages (opens), and the last routed DEF,
       where every net of two or more pins must have wires
     - never
   * - an illegal macro
     - the last DEF: every block is FIXED, inside the die outline and clear of every other block
     - never
   * - a router violation
     - the markers in ``STAGE_drc.rpt`` of the routed stages, and the count in the error of a
       routed stage that stopped
     - ``LEVEL.flow.drc``
   * - negative setup or hold slack
     - ``STAGE_timing.rpt`` of the last stage reached, worst over its corners
     - ``LEVEL.flow.setup``, ``LEVEL.flow.hold``

The keys carry no colon, so the sign-off command takes them as the project's own rows, as it
refused ``raja_das:flow:slack`` and ``cor:flow_slack`` and took ``pkr.flow.setup``. A row's
reason begins with its figure, which the gate takes as the worst it lets pass: a stage name, a
count of violations or a slack in ps. A figure worse than the row's fails, and so does a row
under which nothing fails, which must then be removed. Until a level first routes, its
``stage`` row says how far it goes.

The check and supply reports come from ``report_stage_checks``, which the stages do not call
yet. We wrote them into copies of ``build/cor`` and ``build/pkr`` from a session that only read
the databases. COR then passed the gate (setup +12.7 ps, hold +10.3 ps, no violation), and PKR
passed with its setup slack of -55.7 ps at the slow corner, which ``pkr.flow.setup`` lists down
to -60 ps. On the folders themselves the gate fails on the missing reports alone, and on the top
also because the top's flow has not yet been run from make.

Bad inputs
^^^^^^^^^^

Each case is a copy of those COR reports, logs and final DEF with one file changed.

.. list-table::
   :header-rows: 1

   * - Changed
     - Result
   * - 8_final timing with slow setup at -12.3 ps
     - FAIL setup slack -12.3 ps at 8_final, slow corner, and signoff/pending lists no row for it
   * - one short in 7_eco's DRC report
     - FAIL 1 router violations, and signoff/pending lists no row for it
   * - 8_final check_setup report of a session without two output delays
     - FAIL unconstrained endpoints at 8_final ... out_end out_valid
   * - 6_route checks with VDD failed and three wiring faults
     - FAIL supply VDD at 6_route, and FAIL 3 wiring faults (opens) at 6_route
   * - a "port 'no_such_port' not found" warning in the 3_place log
     - FAIL constraint matches nothing
   * - 6_route timing report removed
     - FAIL missing report
   * - 7_eco and 8_final databases removed, 7_eco log ending in the ECO's error with 7
       violations
     - FAIL the flow stops after 6_route, short of 8_final, and FAIL 7 router violations; with
       rows for both, PASS
   * - bank 1 moved onto bank 0, bank 7 PLACED and moved past the east edge
     - FAIL overlap of banks 0 and 1, bank 7 not FIXED and not inside the die
   * - the wires of net ``_000002_`` removed from 8_final.def
     - FAIL 1 nets have no wires in 8_final.def
   * - a pending row of -50 ps for PKR's setup
     - FAIL setup slack -55.7 ps ... worse than the -50 ps listed
   * - rows for COR's setup, which is met, a DRC row without a figure, and an unknown item
     - FAIL on each of the three rows

Runs from a fresh clone
-----------------------

We ran ``.ci/run`` twice as CI does: a fresh clone of main, a read-only copy of the project's
shared folder beside it, CI=true, HOME unset to a missing folder, no standard input and a bare
environment (PATH, FLOW_HOME, PDK, PDK_ROOT and PYTHON_EXE).

.. list-table::
   :header-rows: 1

   * - Commit
     - Result
     - Time
     - What failed
   * - d9bb06c
     - 19 passed, 8 failed, exit 1
     - about 12 minutes
     - PKR's flow stopped at scan stitching (its flow settings were not yet committed), and
       every step after it, with the top's flow, which needs PKR's views
   * - e0b9304
     - 26 passed, 1 failed, exit 1
     - about 20 minutes
     - the top's gate: its supply check (no terminal) and its global route (run 048)
   * - af524eb
     - 27 passed, 0 failed, exit 0
     - 19 minutes (14:44 to 15:03 UTC)
     - nothing; the top's flow reached 7_eco at -6.0 ps, listed in the pending file
   * - 8618449
     - 27 passed, 0 failed, exit 0
     - 15 minutes (18:38 to 18:53 UTC)
     - nothing; a fresh clone with an empty build folder and ``HOME`` unset, beside a
       sign-off run of the top
   * - 8189ee1
     - 27 passed, 0 failed, exit 0
     - 14 minutes (20:19 to 20:34 UTC)
     - nothing; a fresh clone after the top's sign-off records, the pending rows and the
       strap drop
   * - dcaee57
     - 37 passed, 1 failed, exit 1
     - 30 minutes (23:22 to 23:52 UTC)
     - rev B's top stopped at global route, its M5 straps 1.62 um off rev A's in the channels
       (gate-raja_das_b); mended in cc3e561
   * - c7f3c22
     - 38 passed, 0 failed, exit 0
     - 70 minutes (00:45 to 01:55 UTC)
     - nothing; the first run with rev B's levels, a fresh clone beside the two clean
       sign-off runs of both steppings, which loaded the machine past its 15 cores
   * - 09214b0
     - 38 passed, 0 failed, exit 0
     - 23 minutes (02:59 to 03:22 UTC)
     - nothing; a fresh clone with an empty build folder and ``HOME`` unset, on an idle machine,
       with the ECO's port register balance and both steppings' flows
   * - ca844be
     - 38 passed, 0 failed, exit 0
     - 27 minutes (05:33 to 06:00 UTC)
     - nothing; a fresh clone beside the release's sign-off run, with
       the shared straps and the rail-end pair
   * - 8fef92a
     - 38 passed, 0 failed, exit 0
     - 25 minutes (08:33 to 08:58 UTC)
     - nothing; a fresh clone on an idle machine, with the design and configuration files of
       release 1.0 (aab26d9)
   * - 3a17904
     - 38 passed, 0 failed, exit 0
     - 38 minutes (14:46 to 15:24 UTC, 26 December)
     - nothing; a fresh clone of release 1.1 beside its sign-off run and two other engineers'
       runs, at a load of 15 to 20. The top's mutant step took 730 s with the six further
       bench runs (284 s before, on an idle machine)
   * - ae3af9a
     - 39 passed, 0 failed, exit 0
     - 32 minutes (17:18 to 17:50 UTC)
     - nothing; a fresh clone with the ID stepping ECO and its check step, beside the last ten
       minutes of the release 1.1 run. The top's mutant step took 731 s on six jobs with the
       machine otherwise idle, and the RTL lane set the time. The mutant steps then got ten
       jobs (f9dbb84)
   * - f9dbb84
     - 39 passed, 0 failed, exit 0
     - 25 minutes (17:51 to 18:17 UTC)
     - nothing; a fresh clone on an idle machine, with the mutant steps on ten jobs. The top's
       mutant step took 545 s, COR's 271 s and PKR's 199 s
   * - 5e2acde
     - 39 passed, 0 failed, exit 0
     - 25 minutes (18:52 to 19:17 UTC)
     - nothing; a fresh clone of release 1.2's commit beside the first 25 minutes of its
       sign-off run (load up to 21). The top's mutant step took 523 s, COR's 290 s and PKR's
       212 s
   * - db26e96
     - 39 passed, 0 failed, exit 0
     - 23 minutes (21:43 to 22:06 UTC)
     - nothing; a fresh clone on an idle machine, whose views steps now also run the view
       corner check (3 of 3 pass)
   * - c2fa4a2
     - 39 passed, 0 failed, exit 0
     - 23 minutes (22:07 to 22:31 UTC)
     - nothing; a fresh clone on an idle machine, with the view corner probe target and the
       documents of release 1.2
   * - 06d2a22
     - 39 passed, 0 failed, exit 0
     - 23 minutes (22:33 to 22:56 UTC)
     - nothing; a fresh clone on an idle machine, with the ECO's gate picture
   * - c7c1d36 (release 2.0)
     - 39 passed, 0 failed, exit 0
     - 29 minutes (03:16 to 03:45 UTC, 27 December)
     - nothing; a fresh clone of the release commit, run beside the first half hour of the release
       sign-off run, with the gated macro clocks
   * - 7a1e04f (release 2.1)
     - 40 passed, 0 failed, exit 0
     - 35 minutes (16:21 to 16:57 UTC, 27 December)
     - nothing; a fresh clone of the release commit on a new machine, with an empty HOME, run
       beside the first 35 minutes of the release sign-off run (``make -j2``); the new step
       ``unit-benches`` runs the five unit benches
   * - b65ba51
     - 40 passed, 0 failed, exit 0
     - 25 minutes (19:08 to 19:34 UTC, 27 December)
     - nothing; a fresh clone with an empty HOME on an idle machine, with the unit bench's CRC-step
       case and the Makefile's ordering of the power windows and macro clock checks

The whole run takes 15 to 26 minutes on an idle machine, inside the aim of 30, with the mutant
checks the longest steps (about 4 to 10 minutes a level). Beside a sign-off run it took 29 to 35
minutes. Rev B's two flows start after rev A's,
since they take rev A's scan chains. The 70 minutes above were measured beside two whole
sign-off runs.

Not run here
------------

- ``equiv`` ran on PKR's 8_final alone. COR's folder had no synthesis stages at the time, which
  the job needs.
- The CI runs above were made on the developers' machine, where the tools and packages were
  already installed; ``.ci/run`` installs its Debian and Python packages itself, but a new
  machine without the four tools fails at their check, as it should.
