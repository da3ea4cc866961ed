PKR: sign-off fed at the top's strap crossings
==============================================

PKR was laid out again with its M6 straps run out to the die edges (run 024),
on the same netlist, and the whole sign-off command ran on it with the supply
fed only at the top's M7 crossings (``make signoff-pkr``, work tree of commit
bba752a with report-only changes to the ECO and final stages).

The first whole run passed every check but ``record``::

   FAIL  record       15 of 16 items passed, 0 s
         fail wire_length_um: 2.7871e+05, recorded as 2.8545e+05 (within 5.71e+03)

The new straps at the die's edges changed the routing near them, and the
signal wire is 2.4% shorter than the figure recorded in run 023. We ran the
whole command again with ``--record``, which renewed ``runs/signoff.csv``::

   SIGNOFF PASS pkr: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 023 (fed over every pin)
     - This run (fed at the crossings)
   * - Setup slack (SS, func)
     - +29.9 ps
     - +27.5 ps
   * - Hold slack (FF)
     - +10.4 ps
     - +10.5 ps
   * - Static drop, worst rail
     - 0.90%
     - 1.22% (VSS), 0.84% (VDD)
   * - Power (workload)
     - 49.2 mW
     - 49.0 mW
   * - Signal wire
     - 285,450 um
     - 278,715 um
   * - Lines and branches covered
     - 100%, 100%
     - 100%, 100%
   * - Mutants caught (all, control)
     - 26 of 30, 18 of 20
     - 26 of 30, 18 of 20

The target check (``make targets-pkr``, run after the first whole run) passed
its seven rows: utilization 60.2% at the start and 67.7% final, 8.9% SLVT
cells, every pin in its group, the banks' orientations, port registers 169 to
192 ps behind the clock pin at SS, and the IR share.
