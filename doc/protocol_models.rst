Protocol models
===============

Two Murphi models check the ordering and reset rules of Raja-DAS at the
smallest size at which requests collide. ``register_port`` covers the
4-phase crossing of the register port between ``cfg_clk`` and ``clk``, and
``link_ingress`` covers link framing, resynchronisation, padding, the strobe
queue, the silent-link timeout and the release of row headers. Both follow
*Raja-DAS ports and registers* and *Raja-DAS plan*, not the RTL. A message
that a state does not expect fails the run.

We run them outside CI with ``make model`` (rumur, C compiled with
``-O2 -mcx16``, 8 threads). ``make model-faults`` builds each model again
with one rule broken on purpose and passes only when every such run reports
an error. A run that fails stops at the first error, so its state count
depends on the threads' timing. The make fragment is ``model/murphi.mk``.


Register port
-------------

Each clock domain steps as a whole, so every flop of a domain takes its new
value from the values before the edge. The two domains interleave freely,
with at least two ``clk`` edges between two ``cfg_clk`` edges. Every crossing
signal (``req_x``, ``ack_x``, and the core reset seen in ``cfg_clk``) passes
two flops of the receiving domain, which gives a delay of one to two edges
after the change. The model holds:

- a requester at the pins that raises ``cfg_req`` with a read or write of
  one calibration entry, of CTRL (cleared by a core reset) or of CAL_FILL,
  with data 0 or 1, drops it after ``cfg_ack`` and waits for ``cfg_ack`` to
  fall,
- the front end (idle, request sent, acknowledged) with its core-reset view,
  which withdraws a request that has no acknowledge when it sees the core in
  reset,
- the engine with the four rules of *Raja-DAS plan* (Pipelines, Register
  port). A calibration access waits while a fill runs and then takes any
  number of ``clk`` edges in the COR, as a read-modify-write that waits for
  a free bank does,
- a core reset and a cfg reset that can assert at any step, alone or
  together, and release only after their minimum lengths (*Raja-DAS plan*,
  Clocks, resets and modes, Resets), counted in edges of each clock.

The checks are these:

- An acknowledged transfer was performed, exactly once unless a core reset
  fell inside it. A read returns the value the register held when it was
  performed, and a write returns 0.
- A transfer abandoned by a cfg reset is performed at most once, and never
  after a later transfer has been performed.
- ``cfg_ack`` is never high while the requester has no request (the stale
  acknowledge of the design review's N3) and is 0 from the third
  ``cfg_clk`` edge of a cfg reset. The engine performs nothing while it is
  in reset, which the model holds by construction.
- From every reachable state, a state with both resets ended, no request
  and the whole port idle can be reached (rumur ``liveness``). A ghost flag
  that stops further resets lets the path leave them out.

.. list-table:: Register port runs
   :header-rows: 1

   * - Run
     - States
     - Time (8 threads)
     - Result
   * - ``register_port``
     - 1,066,512
     - 56 to 64 s, most of it the liveness pass
     - no error
   * - ``register_port_fault1``, front end takes a request while it still
       sees ``ack_x`` high
     - 13,000 to 114,000
     - under 1 s
     - acknowledge with no access behind it
   * - ``register_port_fault2``, engine keeps a waiting access and
       acknowledges it after ``req_x`` fell
     - 410,000 to 650,000
     - 1 to 2 s
     - access performed that no requester waits for
   * - engine takes a request right after its own reset (FAULT 3, not in
       ``make model-faults``)
     - 1,066,512
     - 69 s
     - no error, see below

Findings
~~~~~~~~

- The protocol of the specification passes every check at the stated
  minimum reset lengths, both resets alone and together.
- The minimum lengths are necessary, not only sufficient. With a core reset
  released before the front end has seen it, a pending request waits for
  ever, as *Raja-DAS plan* (Resets) predicts. With a cfg reset released
  before the fall of ``ack_x`` has passed both flops of its synchronizer, the
  front end checks only the synchronizer output, takes the next request and
  acknowledges it with the old ``ack_x``. The four ``cfg_clk`` cycles cover
  this, so the minimum of ``cfg_rst_n`` must not be shortened.
- The engine's fourth rule (take no request after its own reset until
  ``req_x`` was seen low) is never needed at the minimum lengths, because
  ``req_x`` of an acknowledged transfer falls at most two ``cfg_clk`` edges
  after ``ack_x`` rose, well inside the three cycles of the core reset. We
  keep it, since it costs one flop and covers a core reset shorter than
  specified.
- The engine's first rule is what keeps a request that waits behind a fill
  from being acknowledged for a later request (FAULT 2, the N3 case).

Decisions
~~~~~~~~~

- A level in the ``cfg_clk`` domain lasts at least one ``cfg_clk`` cycle, so
  the engine sees every level of ``req_x``. The reverse does not hold, and
  a short ``ack_x`` pulse cut by a core reset can be missed.
- An access already sent to a COR ends within the four ``cfg_clk`` cycles of
  a cfg reset (about 20 ``clk`` cycles against 56). The model releases a
  cfg reset only then. If a COR access could take longer, the engine would
  acknowledge the next request with the old access.
- The holding registers are sampled as one word, since their maximum delay
  constraint of one ``clk`` period keeps them stable at the engine (*Raja-DAS
  plan*, Clock-domain crossing). A torn sample is left to the crossing
  check.
- One calibration word, one register cleared by a core reset, CAL_FILL, two
  data values and three transfer numbers are enough for every collision
  the specification lists. STATUS, counters and the other registers take
  the path of CTRL and are left out.


Link ingress
------------

The model has two modules on two links (link 0 feeds the even slots, link 1
the odd slots), two rows of one layer, two data beats per packet, a link
FIFO of two entries and tags modulo 4. A pass has four slots, and each flush
pass has one slot that needs only its packer row slot. The packer has one
row slot per row and layer, set at the first slot of the pass that windows
the row, and emits rows in order once the release rule of *Raja-DAS ports
and registers* (Uplink row packets) holds.

Modules send the packets of every strobe in pass order, also those of a
dropped strobe. Within the run's fault budget, a packet can be short
(``tlast`` after one data beat), long (one extra data beat), lack its
``tlast``, be skipped (order error), or the module can go silent for one
reading or for good. Once in a run, outside the fault budget, the ``tlast``
beat of a packet with data beats can carry the header of the module's next
packet. That is no fault, since the header of a CRC beat is not checked
(*Raja-DAS ports and registers*, Link packets). A ghost field carries the strobe number of every beat
and FIFO entry. The strobe queue holds two strobes besides the open reading
and drops a third. The timeout may expire in any cycle in which its timer
runs (*Raja-DAS ports and registers*, Silent-link timeout), which covers
every TIMEOUT value and module delay, but never for a link whose port holds
a beat it would take.

The checks are these:

- Every admitted slot takes an entry of the open reading, of the slot's pass
  and of the slot's column pair, as a sample or as padding. Since the entry
  carries the strobe number of its packet, this also shows that a dropped
  strobe shifts no later reading and that passes arrive in order.
- No pass of a reading becomes final after a row header that covers it
  (rows r-1, r and r+1 of its layer) has left.
- A link leaves a reading on a failed check (an order or tag error, or a
  missing ``tlast``) only in a run with a module fault or a timeout
  closure.
- The run ends with every strobe handled, no reading open and every row
  emitted. Every rule other than the final one advances a bounded count, so
  the state graph has no cycle apart from that state, and rumur's check for a
  state without a successor finds every deadlock and livelock.

.. list-table:: Link ingress runs
   :header-rows: 1

   * - Run
     - Strobes, module faults
     - States
     - Time (8 threads)
     - Result
   * - ``link_ingress``
     - 4 (one dropped at most), 1
     - 93,548,523
     - 186 s
     - no error
   * - ``link_ingress_two`` (two silent links)
     - 3, 2
     - 116,933,114
     - 232 s
     - no error
   * - ``link_ingress_fault1``, no timeout while a link owes only the CRC
       beat of its last pass
     - 4, 1
     - 39,201,636
     - 72 s
     - deadlock
   * - ``link_ingress_fault2``, packer emits a row without the final status
       of the next row
     - 4, 1
     - 203,139
     - under 1 s
     - row released before the final status of a pass it covers
   * - ``link_ingress_fault3``, the header of a CRC beat checked like a data
       beat's
     - 4, 1
     - 8,645
     - under 1 s
     - a reading is left on a check only after a module fault or a closure

Findings
~~~~~~~~

- A reading tag tells readings apart only within four strobes. With the
  strobe count free to run, the model admitted samples of strobe 4 into
  reading 0 in two ways. In the first, link 0's module was silent for
  reading 0, strobes 1 to 4 arrived while reading 0 was open (1 and 2
  queued, 3 and 4 dropped), and link 0, still waiting for a row 0 packet
  with tag 0, took the first packet of strobe 4. In the second, a module
  fell four strobes behind, the links of readings 0 to 2 were closed by the
  timeout, and the late packet of strobe 0 filled reading 4. The
  specification then stated neither limit. Readings stay open that long
  only when the uplink is held not ready, and modules fall that far behind
  only when they are slower than TIMEOUT allows. The specification had to either
  forbid a strobe while a packet of the strobe four before it is still due,
  or close every link that has taken nothing of the open reading when the
  strobe count comes round to its tag. *Raja-DAS ports and registers*
  (Readings and the strobe) now states the first rule as a system limit, and
  we ran the model with it (constant ``WRAP`` false).
- The timer's second condition (a link owes only the CRC beat of the last
  pass after every slot was admitted) is needed. Without it a module that
  stops after its last data beat leaves the last row header waiting for
  ever (``link_ingress_fault1``). The RTL did not have it when the models
  were written. It now runs the timer in the flush passes while a link owes
  that beat and holds the last flush slot until no link owes it, which
  *Raja-DAS ports and registers* (Silent-link timeout) describes.
- With that rule and the release rule as specified, no check failed in
  either configuration, with one or two silent links.
- A CRC beat that arrives after the timeout closed its link is the first
  beat of a packet, so its header is checked then. When it carries the
  header of the next reading's first packet, the link takes it as that
  packet with no data beats, errors the pass, and then loses the rest of
  the reading to an order error on the real packet. A module that leaves
  the CRC beat's header zero causes this whenever the next reading's tag is
  0. The specification gives this outcome and the RTL follows it, so the
  ingress check allows a lost reading after a closure. No bench run holds
  this case yet.

Decisions
~~~~~~~~~

- Framing, padding and resynchronisation follow *Raja-DAS ports and
  registers* (Link ingress). A finished link takes no beat until the next
  reading opens, and a padded link none while it writes its padding, so
  that beats of the next reading wait at the port. In the chip they wait in
  the link's four-beat input buffer, which the model leaves out.
- A CRC mismatch changes only the error flag of its pass, so the model
  leaves it out. Error flags and counters are not modelled.
- The CRC beat with another header is limited to one a run to keep the runs
  under five minutes. It raised the state counts about fourfold.
- The sequencer opens a queued reading before the next strobe arrives, and
  RUN is always 1.
- Left out to stay under five minutes: two layers (more than 74 million
  states after five minutes with three strobes), more than one flush slot
  per flush pass, the tag coming round to a reading still in use (see the
  first finding), a core reset during link traffic, and the CORs and the
  uplink behind the packer's row slots.


Counterexamples and bench runs
------------------------------

Every counterexample should become a testbench run. The cases named here
that do not exist yet are proposals for the case generator.

.. list-table::
   :header-rows: 1

   * - Counterexample
     - Bench run that should reproduce it
   * - cfg reset released before the fall of ``ack_x`` has passed its
       synchronizer, stale acknowledge of the next request
     - ``regs`` with ``cfg_rst_n`` low for exactly 4 ``cfg_clk`` cycles from
       the cycle ``cfg_ack`` of an ID read rises, and a read of TIMEOUT
       raised in the first cycle after the reset. It must return TIMEOUT
   * - core reset shorter than the front end can see, request waits for ever
     - ``regs`` with ``rst_n`` low for exactly 3 ``cfg_clk`` cycles while a
       calibration write waits behind a fill. The write must be acknowledged
       after the reset and read back
   * - FAULT 1 of the register port, acknowledge with no access behind it
     - ``regs`` with a top register read and the next request raised in the
       first ``cfg_clk`` cycle after ``cfg_ack`` falls, repeated with both
       resets in each cycle of the transfer
   * - FAULT 2 of the register port (the design review's N3)
     - ``cfg_reset``, a cfg reset while a calibration write waits for a fill,
       then a read of ID
   * - tag wrap, samples of strobe 4 taken into reading 0
     - ``tagwrap`` takes strobe 4's packets into reading 0 on a link whose
       module sent nothing for it, and ``tagbehind`` takes a late module's
       packets of strobe 0 into the reading of strobe 4. Such traffic breaks
       the system limit, and *Raja-DAS ports and registers* (Readings and the
       strobe) gives the chip's outcome beyond it
   * - FAULT 1 of the link model, last CRC beat never arrives
     - ``deadlink``: in the first of three readings link 3 sends the 32 data
       beats of row 31, layer 1 and then nothing for that reading. Link 3 is
       closed after TIMEOUT, its flag is set in rows 30 and 31 of layer 1
       only, and it takes part in the next reading
   * - FAULT 2 of the link model, row released before a late CRC beat
     - ``latecrc``
   * - FAULT 3 of the link model, a full packet whose CRC beat carries
       another header taken as a missing ``tlast``
     - ``crcheader``, and the unit bench ``ingress_crc_header_tb``
   * - late CRC beat after a closure, carrying the header of the next
       reading's first packet
     - proposal: ``deadlink`` with TIMEOUT 100, a link whose last CRC beat
       comes after its closure with the header of row 0, layer 0 and the
       next reading's tag. The next reading is then padded and flagged on
       that link with two errors
