Top detailed route, ECO and final
=================================

We took the top of runs 045 and 046 (the netlist of run 041, COR's views of
12:43 and PKR's of 12:11) through detailed routing on M2 to M7, the ECO
stage and the final stage. Overflow was two tracks over the cuts, not zero,
so this went ahead of the rule that we set for it.

Uplink pins at the notch
------------------------

The first route ended with 1,033 markers, after eight rounds in which the
count no longer fell, all of them at x = 465 um on the uplink's pins. The
router found 131 of them between ports or fixed metal and the notch, which
it counts as an obstruction (the first at ``upl_tdata[0]``), and no wire
mends them. Metal reached past the die's edge in 254 places, which it
counts as violations too.

The pin placer takes the notch's edge for no die boundary, so each uplink
pin stood half beyond it and between M4 tracks. With the pins moved wholly
inside, 262 markers stayed (end-of-line spacing and shorts to the notch,
which the router takes for an obstruction). The pins now lie on M4 tracks
and end three tracks (0.144 um) inside the edge, and the route closed
with no violation and no wiring fault. The router's lines of both routes
are in its log excerpts in tools/ (section *Top detailed route, ECO and
final*).

Timing
------

.. list-table:: Flow constraints, SS setup and FF hold are the binding ones
   :header-rows: 1

   * - Stage
     - SS setup (ps)
     - FF setup (ps)
     - SS hold (ps)
     - FF hold (ps)
   * - global route, hook repairs after the pads (uplink pins on the edge)
     - -39.1
     - +166.5
     - +23.4
     - +5.9
   * - ECO of that run
     - +9.6
     - +170.2
     - +12.7
     - +8.1
   * - global route, hook without repair (final run)
     - -165.1
     - +154.2
     - -88.7
     - -104.4
   * - detailed route
     - -100.4
     - +169.0
     - -42.5
     - -35.4
   * - ECO
     - -7.5
     - +177.2
     - -42.5
     - -35.4

In the final run the hook's pads went unrepaired until the ECO, which
mends setup with few cells and could not pad hold to its margin (its hold
repair gave up after 92 buffers). The run before it, with the repair in the
hook, met timing after its ECO, but the repair there left a region 3 sites
short once the pins had moved, and we had no time to find which one.

Final stage
-----------

``8_final.def`` and ``final.def`` were written, with fill placed and
checked clean. The GDS was not: the stage streams only the kit's cells and
leaves the fakeram cells empty, and it has no layouts for ``cor`` and
``pkr``. The GDS writer stopped with an error that names both cells.
So ``final.gds``, ``final.v`` and the SPEF files of the top are missing.
The final stage needs the partitions' GDS (``build/cor/final.gds`` and
``build/pkr/final.gds``) among its cells.

Sign-off
--------

``signoff run signoff/raja_das.toml --early build/raja_das/placed.def`` on
this run's placement gave ``SIGNOFF PARTIAL`` with lock, placement,
exceptions, constrained and sdc passing. ``--only slack,clocks,electrical``
on ``final.def`` fails::

   FAIL  electrical   12 of 13 items passed
         fail port_buffers: 18 ports meet logic with no buffer or pad between: cfg_wdata[11], cfg_wdata[14], ...
   FAIL  slack        29 of 36 items passed
         fail setup/func/SS: -0.025154 ns, g_packer_pipe[1].u_pipe.stage_data[1][74]$_DFF_P_/QN to u_pkr/cor1_row[0]; 7 of 18190 endpoints miss
         fail hold/func/SS: -0.045656 ns, g_link[2].u_ingress.held_beat[0][46]$_DFF_P_/QN to g_link[2].u_ingress.entries[3][38]$_DFF_P_/SI; 27 of 18269 endpoints miss
         fail hold/func/FF: -0.037354 ns, same path; 174 of 18269 endpoints miss

The clocks check passes, 16 of 16 items, so sign-off finds the registers on
port paths within its limit of the mean at every corner, and the clock
slew within 60 ps. The check holds the top's own registers only, not the
partitions' insertion against them (COR3 and PKR late, run 046).

What was not run: the detailed route with zero overflow, the GDS, a final
with hold met, and any of this on the new top netlist of 13:04 (reset
registers beside each valid bit, tready on the link's input buffer). A first
run of that netlist through the same flow, without regions for its new reset
registers, reached the ECO (``build/raja_das/runs/y``): 6 tracks over the
cuts, a clean detailed route, and after the ECO -38.7 ps of setup at SS
(TNS -5,016 ps), +161.7 ps at FF, and hold met at +16.7 ps (SS) and +5.0 ps
(FF). Its final stage and sign-off were not run.

The top's own wires after the final stage of this run, with the partitions as outlines, are in
``doc/images/top_routing.png``: the buses run along the ingress strip and the middle channel,
and the uplink leaves PKR at the notch's west edge.
