Clean sign-off of rev A
=======================

Commit 5d259c8, cloned into an empty folder, went through ``make -k signoff-rev-a
SIGNOFF_FLAGS=--record`` without ``-j`` from 00:19 to 01:42 UTC (83 minutes), beside the clean
run of rev B. Every level was synthesized, laid out to GDS and views, and signed off, and the
checks that span levels ran after them::

   SIGNOFF PASS cor: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pkr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL raja_das (not signed off): 27 passed; failed: clocks; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
   TARGETS PASS raja_das: 18 of 18 rows without a miss
   reset check: 9 passed, 0 failed
   FLAT TIMING PASS
   PASS pin access: every pin reached with no violation

The six hand-off constraint checks passed, the strap drop read 0.706% on both rails, and flat
timing gave +9.6 ps of setup at SS and +7.9 ps of hold at FF. The top failed one check::

   FAIL  clocks       15 of 16 items passed, 795 s
         fail port_skew/func/SS/clk: 0.036985 ns (at most 0.03545), g_link[4].u_ingress.g_held[3].stored_beat[18]$_DFF_P_/CLK at 0.4662, mean 0.4292; 26 of 1641 port registers over

The registers behind four of link 4's held-beat clock gates and two other groups saw the clock
up to 37 ps after the port registers' mean. The balance at global route had seen them early
and given each group a pad of its own. On extracted wires those pads came out late, by 24 to
37 ps, and the balance on extracted wires in the ECO looked at the partitions' pins alone.

Fix (commit 1d07e2d): the ECO's first balance round now also takes the pad off a port register
group more than 24 ps late of the port registers' mean on extracted wires, and pads a group
more than 24 ps early. It changed nine groups::

   port group port_clock_pad_7_net +35.1 ps off the port mean 456.8 ps, pad port_clock_pad_7 of 35.9 ps taken off
   port registers 1641 in 118 groups, mean 456.8 ps, 9 groups changed

We first moved the late groups' clock gates up the tree instead, as the balance at global
route does, and that overshot: sign-off's clocks check then failed at 38.1 ps early
(``g_link[4].u_ingress.g_held[0]``), so the pads came off instead. On the fixed layout
``--only clocks,slack`` passed, 16 of 16 and 36 of 36.

Commit 1d07e2d then went through the same call from 01:43 to 02:58 UTC (75 minutes)::

   SIGNOFF PASS cor: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   TARGETS PASS cor: 7 of 7 rows without a miss
   SIGNOFF PASS pkr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   TARGETS PASS pkr: 7 of 7 rows without a miss
   SIGNOFF OPEN raja_das (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
   STRAP DROP PASS
   TARGETS PASS raja_das: 18 of 18 rows without a miss
   reset check: 9 passed, 0 failed
   FLAT TIMING PASS
   PASS pin access: every pin reached with no violation
   exit 0

.. list-table::
   :header-rows: 1

   * - Figure
     - COR
     - PKR
     - Top
   * - Verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF OPEN (ir, 'tool:' row)
   * - Setup slack at SS
     - +2.9 ps
     - +27.5 ps
     - +11.5 ps
   * - Hold slack, worst corner
     - +9.9 ps
     - +10.5 ps
     - +2.8 ps
   * - Port register skew at SS (limit 35.45 ps)
     - 17.6 ps
     - 18.5 ps
     - 17.6 ps (36.985 ps in the first run)
   * - IR drop
     - 0.75% (VSS)
     - 1.02% (VSS)
     - strap drop 0.71%; the check's node 2.97% (tool fault)
   * - Flat timing, setup at SS and hold at FF
     -
     -
     - +8.7 ps and +7.9 ps
   * - DRC (the deck's windows)
     - 0
     - 0
     - 0 on 519 of 2,592 windows

Not run: DRC of the windows that the deck does not draw (``--seed`` draws others), and the hand-off
constraints at the typical and fast corners.
