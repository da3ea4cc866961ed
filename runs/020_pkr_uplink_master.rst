PKR: the uplink master on its own clock branch
==============================================

Run 006 hung PKR's uplink output registers on an early branch from the clock pin, and the paths
from ``upl_tready`` and from the balanced tree into them missed by 4 to 55 ps. We moved the uplink
master into a module of its own, ``pkr_uplink_master``, whose registers all hang on that branch,
and gave the output buffer a registered view of the handshake.

Design
------

The output buffer (``pkr_uplink_buffer``, eight entries on the balanced tree) hands a word to the
master whenever it holds one and fewer than three words are handed over and not yet seen
accepted. It learns of an accepted beat one cycle late, from the master's ``accepted`` register,
so its count runs one word ahead of the master's for a cycle after each beat. The master holds
three words (the output register and two skid entries), which covers that cycle at one beat a
cycle.

.. list-table::
   :header-rows: 1

   * - Registers on the early branch
     - Bits
     - Next value depends on ``upl_tready``
   * - ``upl_tdata``, ``upl_tlast``, ``upl_tvalid``
     - 130
     - yes (hold or take the next word)
   * - skid entries ``g_skid[0..1].stored``
     - 258
     - no (each pushed word is written at the write position)
   * - ``skid_write``, ``skid_read``, ``skid_count``
     - 4
     - yes
   * - ``accepted``, ``last_accepted``
     - 2
     - yes

The output registers must see ``upl_tready`` in the cycle it is sampled. A master whose outputs
follow only a registered ``upl_tready`` sends a beat again when the slave keeps ``upl_tready``
high, or changes it while the slave stalls, so the register stage sits between the handshake and
the buffer side instead. No balanced register and no clock gate enable reads ``upl_tready`` any
more. ``release_valid`` now follows ``last_accepted`` and comes two cycles after the CRC beat is
accepted instead of one. The 16 row slots keep the uplink busy across that cycle.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Formal check of buffer and master (5-bit words carrying their write number, any
       ``upl_tready``, writes within the credits): every accepted beat is the next one written,
       an offered beat stays until taken, no empty cycle while a word waits, release one cycle
       after the last beat
     - proved by k-induction (depth 6) and by PDR
   * - The same check on six broken copies (no hand-over limit, one skid entry, accepted flag
       ignored, ``upl_tready`` ignored, a stalled beat dropped, skid entries read out of order)
     - all six fail within 24 cycles
   * - Unit bench, 2 to 40 rows, ``upl_tready`` high 10% to 100% of cycles, seeds 1 to 8
     - 55 of 56 pass, one ends at the bench's own time limit (6 rows at 10%), as the old RTL does
   * - Beats per cycle against the old RTL, 20 rows at 50, 80 and 100% ready, two seeds
     - the same cycle counts
   * - Full testbench, twelve runs
     - all pass
   * - RTL assertions on a copy without the hand-over limit
     - ``skid_room`` fires in the testbench's ``uplink_stall`` run, and the unit bench reports
       wrong beats (its four-cycle reset leaves the checks unarmed)
   * - Four-state reset check, RTL and synthesized netlist
     - pass
   * - Lint at L = 3, all warnings on
     - only the package's unused parameters, as before

Synthesis and layout to the tree
--------------------------------

Both rows ran the same flow scripts (port buffers, eight scan chains), the old RTL with run 006's
branch over the port registers. Timing is the flow's own with estimated wires and the flow SDC's
port budgets.

.. list-table::
   :header-rows: 1

   * - RTL
     - Cells / registers
     - Placed SS WNS / TNS (ps)
     - Tree SS WNS / TNS (ps)
     - Tree SS / FF hold (ps)
     - Tree FF WNS (ps)
     - Early branch
   * - old
     - 22,140 / 7,208
     - -30.3 / -38
     - -97.6 / -260
     - +23.2 / +9.9
     - +49.5
     - 130 registers, 1 gate
   * - new
     - 22,385 / 7,343
     - -30.6 / -144
     - -79.7 / -9,210
     - +23.1 / +8.3
     - +63.5
     - 394 registers, 2 gates

At placement, with ideal clocks, the new layout holds +4.3 ps at SS and -6.7 ps (-204 ps total)
at FF on the row banks' inputs, which the tree stage repairs. The worst paths at placement run
from the write queues' counts to the bank arbiter (-30.6 ps) and to a queue's tag register in the
old RTL (-30.3 ps), away from the uplink. The die stays 143.208 x 117.720 um
(60.2% at the start), so the top's floorplan holds. After the tree every miss starts at
``upl_tready``::

   old  upl_tready -> u_uplink.u_upl_gate.u_icg/ENA                     -97.61
   new  upl_tready -> u_uplink.u_buffer.u_master.skid_count[0]/D        -79.70
   new  upl_tready -> u_uplink.u_buffer.u_master.upl_tdata[110]/D       -71.97

The flow SDC counts ``upl_tready`` from the mean clock arrival (about 259 ps at SS with the late
derate) plus 425 ps, and the master is clocked at 90 to 103 ps, so the port leaves about 70 ps to
the logic behind it. A single register would fit. Hold or take across 130 registers needs a select
tree (in one report the input buffer, a buffer, the hold select, two tree stages and an AO22 take
154 ps), and so misses however it is written. The same budget holds the uplink outputs from the
mean arrival, which adds about five hold buffers to every ``upl_tdata`` bit.

With the ports timed against PKR's clock pin, as the plan's table under *Raja-DAS plan*, Partition
ports, gives them (``upl_tready`` at most 250 ps after the pin edge, looser than the table's
10 ps, and outputs valid 188 ps after it), a trial of the tree stage on the same placement met every ``upl_tready`` path (+75.6 ps at
worst) and put 351 fewer hold buffers into the block. The outputs then reached their pins 216 to
219 ps after the pin edge, 31 ps over the 188 ps that the table allows. That trial ended at
-31.0 ps (TNS -2,746 ps) with hold at +22.0 / +1.2 ps, and its worst register paths (CRC state,
-26.7 ps) were left to later stages.

What was not run
----------------

- No equivalence check of the new netlist.
- The formal check and its broken copies are scratch files outside the repository.
- The trial with pin budgets changed the SDC of that run only. The committed constraints are
  unchanged.
