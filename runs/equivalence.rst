Equivalence of netlists and RTL
===============================

We proved the synthesized netlist of every level equal to its RTL, and COR's layout netlists
after placement and after the clock tree, with scan flops swapped in and 16 chains stitched, equal
to the same RTL. The RTL was that of
commit a8a481f, with L = 3 and eight PKR chains. ``make equiv-LEVEL`` checks
``build/LEVEL/synth.v`` and ``make equiv-layout-LEVEL`` checks a netlist written from the DEF of
the last layout stage of that level. Work folders are under ``build/equiv``.

Settings
--------

- The reference is the RTL of the level, elaborated flat. At the top, COR and PKR are black boxes,
  and the netlist's four COR instances and PKR instance are compared at their pins. The SRAM
  macros are compared at their pins as well.
- Registers are matched by behaviour, not by name, and the RTL may power up in any state. The
  RTL has X from an index out of range (COR, top) and from X constants (every level), and the
  netlist has to agree whatever value each X takes.
- ``clk`` is listed as the clock of every level, and ``cfg_clk`` as a second one at the top. With
  two clocks the check for glitches on clocks and resets is off, so the top run says nothing
  about pulses or clock crossings.
- For a layout netlist, ``scan_en`` and ``scan_mode`` are held at 0, and ``scan_out`` is taken off
  the reference and off a copy of the netlist, because the RTL ties it low while the chains drive
  it. Tap, filler and decap cells are left out of the written netlist.
- The SS Liberty of all three thresholds is read, since layout uses RVT and SLVT scan flops and
  buffers. Synthesis stages guide the search.
- Every run uses 4 threads and a wall budget of 600 s. Only exit 0 is a pass, so a run that ends
  without an answer fails too.

Results
-------

Passing runs take well under a minute. Times are those of the checker. Writing the reference
takes under a second, and writing the layout netlist 2 s.

.. list-table::
   :header-rows: 1

   * - Level
     - Netlist
     - Registers
     - Result
     - Time (s)
     - Memory (GB)
   * - cor
     - synthesized from a8a481f
     - 10,282
     - equal
     - 14 to 15
     - 1.3
   * - pkr
     - synthesized from a8a481f
     - 7,208
     - equal
     - 8 to 10
     - 0.8
   * - raja_das
     - synthesized from a8a481f
     - 6,868
     - equal
     - 6 to 7
     - 0.9
   * - cor
     - placed (stage 3), scan stitched
     - 10,282
     - equal
     - 10 to 14
     - 1.3
   * - cor
     - after the clock tree (stage 4)
     - 10,282
     - equal
     - 12 to 13
     - 1.3

The synthesized netlists were written into ``build/equiv/synth`` with the team's synthesis
command, because the RTL changed during the runs and the flow's layouts read the netlists in
``build``. The netlists in ``build`` gave the following:

- ``build/cor/synth.v`` is equal to the RTL (11 s), and so are COR's layouts, which were made
  from it.
- ``build/pkr/synth.v`` and ``build/raja_das/synth.v`` were refused, since they have four PKR
  chains where the RTL has eight. Before that change, the top netlist was found unequal at
  ``lnk3_tready``, because it predates the change to the link ingress that holds beats until
  their reading opens. Both need a new synthesis (``make synth-pkr synth-raja_das``).
- The top's placement was made from that older netlist and is refused for the same reason.

Failing inputs
--------------

Each kind of netlist was seen to fail once on a copy with one fault.

.. list-table::
   :header-rows: 1

   * - Netlist copy
     - Fault
     - Result
     - Time (s)
   * - COR synthesized
     - pins A2 and B of one AO21 (``_051339_``) swapped
     - unequal at ``reg_rdata[14]``, the gate named as the suspect
     - 45 to 66
   * - COR placed
     - D and SI of the scan flop ``correction_lane[0].u_correction.result[0]`` swapped
     - unequal at ``out_data[0]``
     - 113 to 126

The second case shows that holding ``scan_en`` low does not hide a flop that takes its chain
neighbour as data. A failing run takes longer than a pass, because the checker confirms the
difference, but stays well inside the budget.

What was not run
----------------

- No routed netlist exists yet. ``make equiv-layout-LEVEL`` takes the DEF of the highest
  numbered stage, so a routed one is picked up without change, and ``EQUIV_DEF`` or
  ``EQUIV_LAYOUT_NETLIST`` name another DEF or a netlist that the flow wrote.
- PKR has a floorplan only, so its layout path was not run, and the top's layout path was run only
  on the outdated placement above.
- The checks ran at L = 3 alone.
