First synthesis at L = 3
========================

With L set to 3, we synthesized every level with the flow's own settings (``make synth-cor``,
``synth-pkr``, ``synth-raja_das``) and ran the early sign-off check on each netlist
(``signoff run signoff/LEVEL.toml --early build/LEVEL/synth.v``). COR and the top come from
commit 14c1a86 and PKR from commit bb386a0. At the top, ``cor`` and ``pkr`` are black boxes.

.. list-table::
   :header-rows: 1

   * - Level
     - Logic cells
     - Registers
     - Cell area (um2)
     - SLVT share
     - Estimated slack (ps)
     - Planned cells
   * - cor
     - 43,853
     - 10,282
     - 18,677
     - 6.7%
     - -20 (register to port), +3 inside
     - 55,000
   * - pkr
     - 22,303
     - 7,208
     - 9,325
     - 4.9%
     - -14 (register to port)
     - 18,000
   * - raja_das
     - 26,952 (all cells)
     - 6,844
     - 4,206
     - 4.1%
     - +2
     - 30,000

Logic cells are sign-off's count, buffers and ties aside. The top's own count is the whole
netlist, since sign-off's size check needs the partitions' Liberty views before it can run
there. The register-to-port misses are synthesis timing a port budget after its estimated
clock tree, which sign-off does not do (it counts from the mean arrival).

Early check
-----------

The first early run on COR failed in ``sdc``::

    fail input_delay/func: in_bad[0], in_bad[1], in_col[0] and 151 more: no [[timing.port]]
         gives input_ns (the SDC has [0, 0.4254] ns as written at SS)
    fail driver/func: clk, in_bad[0], in_bad[1] and 152 more: driven by BUFx4_ASAP7_75t_L,
         and no [[timing.port]] gives its driver

A partition's port budgets are the project's own, and only the top's stand in the locked
limits. We entered the 40% and 60% split of the period, the shift budget of 45%, the driver
and the load as ``[[timing.port]]`` entries in ``signoff/cor.toml`` and ``signoff/pkr.toml``.
The top failed likewise on its scan pins in functional mode, which now keep the shift budget
of their own clock. After that all three levels gave SIGNOFF PARTIAL, with lock, sdc,
constrained and exceptions passing.

Not judged yet: paths into and out of the partitions at the top (no Liberty views), taps
(no placement), and every check that needs a layout.
