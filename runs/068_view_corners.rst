View corners
============

A partition's timing view written with several corners loaded in one session can take the slow
corner's delays into the fast corner's file, and a fast view with the slow clock-to-output
delays hides hold misses at the top. The flow writes each view in a session of its own corner
(``LAYOUT_CORNERS`` holds that corner alone), from a copy of the functional constraints without
the input driver. This record adds a check that the three views of each partition differ as
their corners do, and tries it on good and bad views.

The check
---------

``scripts/view_corners.py`` (``make view-corners-LEVEL``, in ``make signoff`` for COR and PKR
with rev A and for pkr_b with rev B, and in CI's views steps) reads ``LEVEL_fast.lib``,
``LEVEL_typical.lib`` and ``LEVEL_slow.lib``. For each clock-to-output arc (``rising_edge`` and
``falling_edge``), each clock tree arc (``min_clock_tree_path``, ``max_clock_tree_path``) and
the clock's ``minimum_period``, it takes the smallest value of the rise and of the fall table,
and fails unless fast < typical < slow. The three views must hold the same arcs, every arc needs
both tables, and a missing view or a view without a clock arc fails.

Runs
----

On 26 December, on the views in the developers' build (written by the flow, one corner a
session, from each partition's final database and SPEF)::

   PASS view corners cor: 698 tables of 349 clock arcs, each fastest in the fast view and slowest in the slow one
   PASS view corners pkr: 578 tables of 289 clock arcs, each fastest in the fast view and slowest in the slow one
   PASS view corners pkr_b: 578 tables of 289 clock arcs, each fastest in the fast view and slowest in the slow one

Bad inputs, each in a scratch folder beside copies of COR's slow and typical views:

- COR's slow view copied over its fast view: ``FAIL view corners cor: 698 of 698 tables out of
  order``.
- A fast view written the way the flow must not: ``scripts/view_several_corners.tcl`` loads the
  slow and fast corners in one session, reads each corner's SPEF, and writes the fast corner's
  view from COR's final database (``make view-corners-probe``, which passes only when the check
  fails; run again on release 1.2's build with the same lines). The check fails::

     clk from clk (minimum_period) rise: fast 697.21039, typical 506.63391, slow 697.21039 ps
     clk from clk (minimum_period) fall: fast 697.21039, typical 506.63391, slow 697.21039 ps
     FAIL view corners cor: 2 of 698 tables out of order

  In that file only the minimum period (the slow corner's 697 ps for the fast corner's 438)
  differs from the flow's fast view: its clock-to-output and clock tree arcs were the fast
  corner's. With the router's version on this machine the mix is thus smaller than the slow
  clock-to-output delays that a fast view can take; the flow's one corner a session avoids both.

The check passed on the views of release 1.2's clean build with the same counts (*Release 1.2
sign-off run*, After the release).
