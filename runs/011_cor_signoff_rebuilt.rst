COR: sign-off on the rebuilt layout
===================================

The build now reruns a stage when the content of its inputs changes, and the
first make after that change rebuilt COR from its synthesis through every
stage and view (``make layout-cor``, 4 threads, work tree of commit bba752a,
whose changes to the ECO and final stages add reports only). Stages 1 to 6
came out as in run 010 (the routed DEF's body is identical), and the ECO and
final stages report the same timing.

``make signoff-cor`` then ran the flow gate, the scan shift simulation, the
whole sign-off command and the target check::

   SIGNOFF PASS cor: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   TARGETS PASS cor: 7 of 7 rows without a miss

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 010
     - This run
   * - Setup slack (SS, func)
     - +8.6 ps
     - +8.6 ps
   * - Hold slack (FF)
     - +9.9 ps
     - +9.9 ps
   * - Static drop, VDD and VSS
     - 0.81%, 1.45%
     - 0.81%, 1.45%
   * - Power (workload)
     - 79.6 mW
     - 79.6 mW
   * - Lines and branches covered
     - 99.7%, 97.1%
     - 99.7%, 99.0%
   * - Control mutants caught
     - 16 of 20
     - 16 of 20

The target check reads 67.0% final utilization, 11.7% SLVT cells, every pin
in its group, the macros' orientations, and port registers 203 to 233 ps
behind the clock pin at SS (mean 219.7 ps), which the top balances against.
The drc check ran its deck on 66 of the die's 330 windows, as it draws them.
