Raja-DAS ports and registers
============================

Raja-DAS takes one packet per pass from each of eight module links, starts a
reading on each accepted strobe, and sends every corrected detector row as one
packet on the uplink. A register port in its own clock domain loads the
calibration and the coefficients and reads the counters. This document gives
what a testbench sees at these ports, and the outcome wherever requests can
meet on one address or resource. The design behind it is in *Raja-DAS plan*.

Geometry and numbering follow the plan (Data flow). Module ``m`` is on link
``m`` and covers chip columns ``64m`` to ``64m+63``. A pass is one row of one
layer, and a reading has 64 passes in the order (row 0, layer 0), (row 0,
layer 1), (row 1, layer 0) and so on up to (row 31, layer 1).


Top ports
---------

Every input is driven by ``BUFx4_ASAP7_75t_L`` and every output loads 5 fF.
Budgets are in mode ``func`` and count from the mean arrival of the clock at
the chip's registers of that clock, as sign-off's limits do, so the clock's
latency inside the chip takes nothing from them. Every register on a port
path must lie within 5% of the period of that mean (*Raja-DAS plan*, Clocks,
resets and modes). The minimum input delay is 0 ps. In ``shift`` every input
and output has 45% of the 10 ns period. Every output leaves straight from a
register.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Clock
     - Edge
     - Budget
   * - ``clk``
     - 1
     - in
     -
     - south, between links 3 and 4
     - 0.709 ns period
   * - ``rst_n``
     - 1
     - in
     - asynchronous
     - west
     - see Resets
   * - ``cfg_clk``
     - 1
     - in
     -
     - west
     - 10 ns period
   * - ``cfg_rst_n``
     - 1
     - in
     - asynchronous
     - west
     - see Resets
   * - ``lnkN_tdata`` (N = 0 to 7)
     - 48
     - in
     - ``clk``
     - south, link order west to east
     - 280 ps input delay
   * - ``lnkN_tvalid``, ``lnkN_tlast``
     - 1 each
     - in
     - ``clk``
     - south
     - 280 ps input delay
   * - ``lnkN_tready``
     - 1
     - out
     - ``clk``
     - south
     - 280 ps output delay
   * - ``upl_tdata``
     - 128
     - out
     - ``clk``
     - notch west edge
     - 250 ps output delay
   * - ``upl_tvalid``, ``upl_tlast``
     - 1 each
     - out
     - ``clk``
     - notch west edge
     - 250 ps output delay
   * - ``upl_tready``
     - 1
     - in
     - ``clk``
     - notch west edge
     - 250 ps input delay
   * - ``rdg_strobe``
     - 1
     - in
     - ``clk``
     - west
     - 355 ps input delay
   * - ``rdg_angle``
     - 24
     - in
     - ``clk``
     - west
     - 355 ps input delay
   * - ``cfg_req``, ``cfg_we``
     - 1 each
     - in
     - ``cfg_clk``
     - west
     - 4.5 ns input delay
   * - ``cfg_addr``
     - 16
     - in
     - ``cfg_clk``
     - west
     - 4.5 ns input delay
   * - ``cfg_wdata``
     - 32
     - in
     - ``cfg_clk``
     - west
     - 4.5 ns input delay
   * - ``cfg_ack``
     - 1
     - out
     - ``cfg_clk``
     - west
     - 4.5 ns output delay
   * - ``cfg_rdata``
     - 32
     - out
     - ``cfg_clk``
     - west
     - 4.5 ns output delay
   * - ``scan_en``, ``scan_mode``
     - 1 each
     - in
     - ``shift``
     - west
     - 45% of the period
   * - ``scan_in``
     - 84
     - in
     - ``shift``
     - west
     - 45% of the period
   * - ``scan_out``
     - 84
     - out
     - ``shift``
     - west
     - 45% of the period

``scan_en`` and ``scan_mode`` are 0 in functional operation. ``scan_out`` is 0
in the RTL, because the chains are stitched after placement.


Link packets
------------

Each link is an AXI4-Stream of 48-bit beats. A module sends one packet per
pass, 32 data beats and then one CRC beat with ``tlast``.

.. list-table:: Link beat
   :header-rows: 1

   * - Bits
     - Data beat ``j`` (0 to 31)
     - CRC beat
   * - 19:0
     - sample of module column ``2j`` (20 bits unsigned)
     - CRC-32, bits 19:0
   * - 39:20
     - sample of module column ``2j+1``
     - bits 31:20 CRC-32 bits 31:20, bits 39:32 zero (ignored)
   * - 44:40
     - row
     - row
   * - 45
     - layer
     - layer
   * - 47:46
     - reading tag
     - reading tag

The CRC-32 is the one of IEEE 802.3 (reflected polynomial ``0xEDB88320``,
initial value ``0xFFFFFFFF``, final XOR ``0xFFFFFFFF``, as zlib's ``crc32``).
It covers the 32 data beats, each taken as its bits 47:0 in six bytes, least
significant byte first, 192 bytes in all, so the headers are protected too.
The CRC beat's own header bits are not checked.

Example: the packet of row 5, layer 1, tag 2 whose sample of every column
``c`` is ``c`` has data beat 0 ``0xA50000100000``, data beat 31
``0xA50003F0003E`` and CRC ``0x3706CA82``.


Readings and the strobe
-----------------------

``rdg_strobe`` is a one-cycle pulse with ``rdg_angle`` valid in the same
cycle.

- A 2-bit strobe count S advances on every strobe pulse, whether the strobe
  is accepted, dropped or ignored. A core reset sets S to 0, so the first
  strobe after a core reset carries tag 0. A reading's tag is S at its
  strobe.
- A strobe while CTRL.RUN is 0 advances S and nothing else. It is not
  queued and not counted as a drop.
- While RUN is 1 a strobe is queued with its angle if fewer than two strobes
  are queued in its cycle. Otherwise it is dropped and STROBE_DROPS counts
  it. A reading that closes in the same cycle makes room for it.
- When no reading is open, the sequencer opens the oldest queued one. A
  reading is open from that cycle until the cycle in which the last slot of
  its second flush pass is admitted. That slot waits until no link owes the
  CRC beat of the reading's last pass (see Silent-link timeout). The next
  reading opens one cycle later at the earliest.
- The reading number is the count of readings opened since the core reset,
  starting at 0, 16 bits wrapping.
- RUN gates only new strobes. Clearing it lets the open reading and the
  queued ones run to the end.

The modules tag each packet with their own count of strobe pulses modulo 4.
That count must be 0 when the chip's core reset ends and must count every
pulse on ``rdg_strobe``, which holds when the system reset that drives
``rst_n`` also resets the modules' counts. Otherwise every packet is
discarded for its tag.

The tag tells readings apart only within four strobes. No strobe may be
issued while any module still owes a packet of the fourth strobe before it,
every pulse on ``rdg_strobe`` counting. The timing block and the modules
must guarantee this, and the chip does not check it. At the limit, with the
strobe just after a module's last packet of the fourth strobe before it, the
chip still gives every packet to the reading it was sent for, or discards it
as a packet of a dropped strobe.

Beyond the limit a link matches packets to readings by the tag modulo 4 and
the pass alone (see Link ingress):

- A link that still collects the reading of strobe n takes the packets of
  strobe n+4 as that reading's own. This happens when its module sent
  nothing for reading n and the reading stayed open while strobes n+1 to
  n+4 came, queued or dropped.
- A link that collects the reading of strobe n+4 takes late packets of
  strobe n as that reading's own, once it has padded the readings it was
  closed in before. This happens when a module falls four strobes behind.

Such packets are checked as any others, so in pass order they count no
error and set no flag. The reading they fill carries their samples in that
module's columns under its own header, and the reading they were sent for
gets none of them.


Link ingress
------------

Each link collects the packets of one reading at a time, one per pass in pass
order. A link starts collecting a reading once it has finished the previous
one and the reading is open or queued as the next to open. It has finished a
reading when it has the final status of all 64 passes. The expected packet is
the next pass of the reading it collects, with that reading's tag.

**Flow control.** Each link has a four-beat input buffer at the port.
``lnkN_tready`` is 0 during a core reset (see Resets). Otherwise it is 1 in a
cycle unless the buffer held four beats at the end of the cycle before,
counting a beat accepted in that cycle but not a beat the ingress moved on in
it. It therefore falls in the cycle after the buffer fills, and rises in the
second cycle after the ingress moves a beat on from a full buffer. The buffer
takes beats whether or not a reading is open. The ingress moves a beat on from
the buffer only once the link collects the beat's reading, and a data beat
only when the link's eight-beat sample FIFO has room. From the 33rd beat of a
packet until its ``tlast`` beats move on whatever the FIFO holds. Beats left
of a reading that the link abandoned (after an order or tag error, a missing
``tlast`` or a timeout) are dropped from the buffer once the link has padded
the rest of that reading. Until then they wait in the buffer, and
``lnkN_tready`` can stay 0 for up to a reading's remaining slots. Beats left
of an earlier abandoned reading are discarded for their tag.

A link that collects no reading therefore takes at most four beats, which
wait in its buffer while ``lnkN_tready`` stays 0. They are checked once the
link starts on the next reading, and the beats of a dropped strobe are then
discarded for their tag with no count.

**Checks.** The following cases are exhaustive. "Padded" samples are zero and
flagged bad, and the sequencer does not wait for them.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
     - LINK_ERRORS
   * - Packet as expected, CRC matches
     - samples taken
     -
   * - CRC mismatch
     - samples taken (they can be windowed before the CRC beat arrives), pass
       errored
     - +1
   * - ``tlast`` on beat ``k+1`` after ``k < 32`` data beats (short packet)
     - ``k`` data beats taken, the rest of the pass padded, the ``tlast``
       beat taken as the CRC beat, pass errored, next packet expected
       normally
     - +1
   * - More than 32 data beats, all with the first beat's header, before
       ``tlast`` (long packet)
     - beats 33 onward discarded up to ``tlast``, the ``tlast`` beat checked
       as the CRC beat of the first 32, pass errored
     - +1
   * - A beat after the first and before the ``tlast`` beat, at any
       position, whose row, layer or tag differs from the packet's first
       beat (missing ``tlast``)
     - beats so far kept, the rest of this pass and of every later pass of
       the reading padded and errored, link waits for the next reading
     - +1
   * - First beat of a packet not the expected pass or tag (order or tag
       error), after one or more of the link's passes of this reading were
       taken
     - packet discarded, this pass and every later pass of the reading
       padded and errored, link waits for the next reading
     - +1
   * - First beat not the row 0, layer 0 packet with the tag of the reading
       collected, while the link has taken no pass of that reading yet
     - beats discarded until the first beat of that packet, which is a beat
       that follows a ``tlast`` beat, the first beat after a core reset, or
       the first beat after a closure that ended a packet of this link. No
       pass is padded, so the link holds up admission and the timeout
       applies
     - none

A packet counts at most one error. Errors count only once the reading has
started on the link, so beats discarded while a link waits for a reading's
row 0, layer 0 packet count nothing. The same rules cover the first reading
after a core reset, where the stale beats of the interrupted reading are
discarded.

**Final status.** A pass's final status is known when its CRC beat has been
checked, or when padding is decided for its remainder (missing ``tlast``,
order or tag error, timeout). A pass is errored when its CRC fails, any of its
samples is padded, or its link is closed by the timeout before its CRC beat.
Errored passes set the link's flags in the row headers (see Uplink row
packets).


Silent-link timeout
-------------------

A 24-bit timer runs in every cycle in which one of these holds:

- a reading is open, the next slot waits for the samples of one or more links
  (not padding), and the packer row slot that the slot needs is free,
- the reading is in its flush passes, so every slot of its 64 passes has been
  admitted, and one or more links that the timer has not closed owe the CRC
  beat of their row 31, layer 1 packet (they have taken its 32 data beats).
  The packer row slot plays no part in this case.

It holds its value in other cycles. It restarts at 0 whenever a slot is
admitted, except a flush slot admitted while the second case holds, and
whenever it closes links. If the timer is at or above TIMEOUT in a cycle in
which it does not restart, the next cycle in which one of the cases holds
closes every link that the case waits for. A TIMEOUT of 0 therefore closes a
link in the second cycle it is waited for at the latest. The closure reaches
each link three cycles later, and until then the link takes beats as usual.

A link is closed for the rest of the reading it collects. Its remaining
samples of that reading are padded, each remaining pass (including one that
lacks only its CRC beat) is errored, and LINK_TIMEOUTS of that link counts
once. A closure counts no error in LINK_ERRORS. A closure ends the packet the
link was taking, so its next beat counts as the first beat of a packet (see
Link ingress). The link then collects the next reading, if one is open or
queued, with a full TIMEOUT before it can be closed again. Packets of the
closed reading that arrive later are discarded for their tag. A closure that
reaches a link after it has given the final status of its last pass of that
reading is ignored, counts nothing and flags nothing. One that reaches it
while it pads the rest of a pass after a short packet closes it as above,
so the error of that packet and the closure count once each.

The last slot of a reading's second flush pass is not admitted while a link
owes the CRC beat of row 31, layer 1, so a reading ends only once every link
has given the final status of all 64 passes. A link closed while it owes only
that beat keeps its samples of the pass, and its flag is set in rows 30 and
31 of layer 1 only.

TIMEOUT must exceed the modules' delay from the strobe to their first beat.


Uplink row packets
------------------

The uplink is an AXI4-Stream of 128-bit beats, one packet per row and layer,
66 beats: a header beat, 64 data beats and a CRC beat with ``upl_tlast``.
Beats of a packet may be separated by idle cycles. Rows leave in the order
(row 0, layer 0), (row 0, layer 1), (row 1, layer 0) and so on up to (row 31,
layer 1), the same in every reading.

.. list-table:: Header beat
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - reading number
   * - 39:16
     - angle stamp of the reading's strobe
   * - 44:40
     - row
   * - 45
     - layer
   * - 47:46
     - reading tag
   * - 55:48
     - link error flags, bit m for link m
   * - 111:56
     - zero
   * - 127:112
     - ``0xDA5A``

Data beat ``j`` (0 to 63) holds the 16-bit output samples of chip columns
``8j`` to ``8j+7``, column ``8j+i`` in bits ``16i+15:16i``. The CRC beat
holds in bits 31:0 the CRC-32 (same algorithm as the links) of the header and
the 64 data beats, each taken as 16 bytes least significant byte first, 1,040
bytes in all. Its other bits are zero.

Link m's flag is set in the header of row r, layer l when link m has an
errored pass in row r-1, r or r+1 (those within 0 to 31) of layer l of that
reading. This includes every pass padded after a timeout and a pass whose
link was closed while its CRC beat was due.

A row packet leaves only after all eight links have given the final status of
rows r and r+1 of its layer (row 31 only itself) and all four CORs have
written the row. The header therefore never leaves before a late CRC beat
that must be flagged in it.

Example: the header of reading 0, angle ``0x123456``, row 3, layer 1, tag 2,
with the flag of link 4 set, is ``0xDA5A0000_00000000_0010A312_34560000``.
With 64 zero data beats the CRC is ``0x1FFD0D1B``.

READINGS counts the readings whose input has ended, that is whose last flush
slot has been admitted. The reading's last rows may still be on their way to
the uplink when it changes, so software that waits for a reading's packets
watches the uplink, not this counter.


Register port
-------------

The port is a 4-phase handshake in the ``cfg_clk`` domain, sampled on rising
edges.

#. The requester raises ``cfg_req`` with ``cfg_we``, ``cfg_addr`` and
   ``cfg_wdata``, and holds all four stable until ``cfg_ack`` rises.
#. The block performs the access and raises ``cfg_ack``. For a read,
   ``cfg_rdata`` holds the data while ``cfg_ack`` is high. For a write it is
   0.
#. The requester drops ``cfg_req``.
#. The block drops ``cfg_ack``. The next request may be raised in any cycle
   after that.

Addresses are word addresses. With both domains out of reset and the port
idle, an access to a top register raises ``cfg_ack`` on the fifth or sixth
``cfg_clk`` edge, counting the edge that first samples ``cfg_req`` high. A
calibration access takes up to twenty core cycles more, and an access that
must wait for a calibration fill waits as long as the fill lasts (see
CAL_FILL). ``cfg_ack`` falls on the second ``cfg_clk`` edge after ``cfg_req``
falls. Unmapped addresses read 0, and writes to them or to read-only registers
are acknowledged and ignored. Bits above a register's width read 0 and are
ignored on a write. Counters saturate at ``0xFFFF``.

.. list-table:: Register map
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents and side effects
   * - ``0x0000`` to ``0x7FFF``
     - CAL
     - RW
     - not reset (kept over every reset, not over a scan shift)
     - calibration entry, ``addr[14:13]`` = COR, ``addr[12:0]`` = COR-local
       pixel ``p = (layer*32 + row)*128 + col``. Bit 31 bad, bits 30:16 gain
       (value gain/2^14), bits 15:0 offset. COR ``k``'s local column ``col``
       is chip column ``128k + col``
   * - ``0x8000``
     - ID
     - RO
     - ``0x5244SSLL``
     - ``SS`` = stepping (``0x00`` rev A, ``0x01`` rev B), ``LL`` = L
       (``0x52440003`` on rev A and ``0x52440103`` on rev B at L = 3)
   * - ``0x8001``
     - CTRL
     - RW
     - 0
     - bit 0 RUN, strobes accepted while 1
   * - ``0x8002``
     - TIMEOUT
     - RW
     - 4096
     - bits 23:0, silent-link timeout in ``clk`` cycles
   * - ``0x8003``
     - STATUS
     - RO
     - 0
     - bit 0 reading open, bits 2:1 strobes queued, bit 3 calibration fill
       busy
   * - ``0x8004``
     - CAL_FILL
     - RW
     - 0
     - a write starts a fill in which every calibration entry of every COR
       takes the written value. The write is acknowledged when the fill has
       started. A read returns the last value written
   * - ``0x8005``
     - READINGS
     - RO
     - 0
     - bits 15:0, readings completed
   * - ``0x8006``
     - STROBE_DROPS
     - RO, write clears
     - 0
     - bits 15:0, strobes dropped
   * - ``0x8007``
     - NOGOOD
     - RO, write clears
     - 0
     - bits 15:0, samples with a bad centre and no good neighbour, the sum of
       the four CORs' counts saturated at ``0xFFFF``. A write clears all four
   * - ``0x8010`` + m
     - LINK_ERRORS m
     - RO, write clears
     - 0
     - bits 15:0, link m errors (see Link ingress)
   * - ``0x8018`` + m
     - LINK_TIMEOUTS m
     - RO, write clears
     - 0
     - bits 15:0, closures of link m by the timeout that the link took (see
       Silent-link timeout)
   * - ``0x8020`` to ``0x8023``
     - XT_K0 to XT_K3
     - RW
     - 16384, 0, 0, 0
     - bits 15:0, crosstalk coefficients (signed, value k/2^14), written to
       all four CORs and read from COR 0
   * - ``0x8030`` + 4m + i
     - LIN m a\ :sub:`i` (i = 0 to 2)
     - RW
     - a0 = 0, a1 = 16384, a2 = 0
     - bits 15:0, linearity coefficients of module m (signed), held in COR
       ``m >> 1``. Address ``0x8030 + 4m + 3`` is unmapped

A fill takes about 300 core cycles when no reading is open (256 writes per
bank and the pipeline). During a reading it writes one address of all eight
banks at a time, each bank in a cycle in which the datapath does not read it,
so a fill takes up to about 2,100 core cycles at L = 1 and 1,050 at L = 2
and 3. STATUS bit 3 is 1 from the fill's acknowledge until every COR has
finished.


Partition ports
---------------

All partition ports are in the ``clk`` domain. Widths follow from ``L`` in
``raja_pkg``. Data ports have a top register on the other side, and each
interface has the budget that the plan gives it (Partition ports), counted
from the partition's mean clock arrival. COR 0's ``out_*`` meet PKR's ``cor0_*`` with no top
register between them, and PKR's uplink ports take 295 ps outside. Lane
``j`` of a multi-lane port sits in the ``j``-th field from bit 0.

.. list-table:: COR (``cor``, instances ``u_cor0`` to ``u_cor3``)
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Edge
     - Meaning
   * - ``clk``
     - 1
     - in
     - west
     -
   * - ``rst_n``
     - 1
     - in
     - south
     - synchronous reset from the top's tree, active low
   * - ``scan_en``, ``scan_mode``
     - 1 each
     - in
     - south
     -
   * - ``scan_in``, ``scan_out``
     - ``SCAN_COR_CHAINS`` (16) each
     - in, out
     - south
     - ``scan_out`` tied low in the RTL
   * - ``outer_w``, ``outer_e``
     - 1 each
     - in
     - south
     - static ties, this COR has no west (COR 0) or east (COR 3) neighbour
   * - ``in_valid``
     - 1
     - in
     - south
     - an admitted slot
   * - ``in_half``
     - 1
     - in
     - south
     - half of the slot (0 even link, 1 odd link)
   * - ``in_col``
     - 6
     - in
     - south
     - module column of lane 0
   * - ``in_lanes``
     - L
     - in
     - south
     - lane valid
   * - ``in_sample``
     - 20L
     - in
     - south
     - samples
   * - ``in_bad``
     - L
     - in
     - south
     - pad flags
   * - ``in_row``, ``in_layer``
     - 5, 1
     - in
     - south
     - pass of the slot
   * - ``in_flush``
     - 1
     - in
     - south
     - slot of a flush pass, no samples
   * - ``edge_w_valid``, ``edge_w_data``
     - 1, 21
     - out
     - west
     - own column 0 as ``{bad, y}``, once per pass with samples
   * - ``edge_e_valid``, ``edge_e_data``
     - 1, 21
     - out
     - east
     - own column 127, once per pass with samples
   * - ``nbr_w_valid``, ``nbr_w_data``
     - 1, 21
     - in
     - west
     - west COR's column 127
   * - ``nbr_e_valid``, ``nbr_e_data``
     - 1, 21
     - in
     - east
     - east COR's column 0
   * - ``reg_valid``, ``reg_we``
     - 1 each
     - in
     - south
     - register request
   * - ``reg_addr``
     - 14
     - in
     - south
     - COR-local address
   * - ``reg_wdata``
     - 32
     - in
     - south
     - write data
   * - ``reg_done``
     - 1
     - out
     - south
     - access performed, a pulse of one cycle
   * - ``reg_rdata``
     - 32
     - out
     - south
     - read data, valid only in the cycle ``reg_done`` is 1 after a read
   * - ``out_valid``
     - 1
     - out
     - west
     - output slot
   * - ``out_row``, ``out_layer``
     - 5, 1
     - out
     - west
     - row of the output
   * - ``out_lanes``
     - L
     - out
     - west
     - lane valid
   * - ``out_col``
     - 7L
     - out
     - west
     - COR-local column of each lane
   * - ``out_data``
     - 16L
     - out
     - west
     - output samples z
   * - ``out_end``
     - 1
     - out
     - west
     - last output of the row

Edges are those of the COR's own outline. COR 0 is placed mirrored about the
y axis, so there the west edge faces PKR and the east edge the control
region.

Edge samples come one per pass with samples, in pass order, so the n-th
``nbr_*_valid`` of a reading belongs to its n-th pass.

On the ``reg_*`` bus the requester raises ``reg_valid`` with ``reg_we``,
``reg_addr`` and ``reg_wdata`` and holds all four stable until ``reg_done``.
The COR performs the access and gives ``reg_done`` for exactly one cycle,
with ``reg_rdata`` in that cycle for a read. ``reg_rdata`` is undefined in
every other cycle. The requester then drops ``reg_valid``, and the COR takes
no new request until it has seen ``reg_valid`` low for a cycle.
A request still in the top's registers when a reset falls can hold
``reg_valid`` at 1 for up to three cycles after the COR's ``rst_n`` falls,
and the COR drops it. From then until ``rst_n`` rises ``reg_valid`` is 0.
The top may put any fixed number of registers on the bus in either
direction.

Outputs come in window order, which is the order of the plan (COR, Window
order). ``out_end`` is 1 only together with ``out_valid``. ``out_row``,
``out_layer``, ``out_lanes``, ``out_col`` and ``out_data`` are defined only
while ``out_valid`` is 1, and a lane's ``out_col`` and ``out_data`` only while
its bit of ``out_lanes`` is 1.

.. list-table:: COR register map
   :header-rows: 1

   * - Address
     - Contents
   * - ``0x0000`` to ``0x1FFF``
     - calibration entry of pixel ``p``
   * - ``0x2000`` to ``0x2003``
     - ``k0`` to ``k3``
   * - ``0x2004`` to ``0x2006``
     - module A (even link) ``a0`` to ``a2``
   * - ``0x2008`` to ``0x200A``
     - module B (odd link) ``a0`` to ``a2``
   * - ``0x2010``
     - NOGOOD count of this COR, a write clears
   * - ``0x2020``
     - CAL_FILL, a write fills every entry of this COR. ``reg_done`` is given
       when the fill has finished

Other COR addresses read 0 and ignore writes.

.. list-table:: PKR (``pkr``, instance ``u_pkr``)
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Edge
     - Meaning
   * - ``clk``
     - 1
     - in
     - south, near the south-east corner
     - a branch of the top's balanced tree
   * - ``rst_n``, ``scan_en``, ``scan_mode``
     - 1 each
     - in
     - south
     -
   * - ``scan_in``, ``scan_out``
     - ``SCAN_PKR_CHAINS`` (8) each
     - in, out
     - south
     - ``scan_out`` tied low in the RTL
   * - ``corK_valid``, ``corK_row``, ``corK_layer``, ``corK_lanes``,
       ``corK_col``, ``corK_data``, ``corK_end`` (K = 0 to 3)
     - as COR ``out_*``
     - in
     - west (K = 0), south (K = 1 to 3)
     - COR K's outputs through the top's registers
   * - ``hdr_valid``
     - 1
     - in
     - south
     - status record of one row, once per row in row order
   * - ``hdr_row``, ``hdr_layer``
     - 5, 1
     - in
     - south
     - row of the record
   * - ``hdr_reading``, ``hdr_angle``, ``hdr_tag``
     - 16, 24, 2
     - in
     - south
     - header fields of the row's reading
   * - ``hdr_errors``
     - 8
     - in
     - south
     - link error flags of the row
   * - ``release_valid``, ``release_slot``
     - 1, 4
     - out
     - south
     - a row slot ``{row[2:0], layer}`` was emptied, two cycles after the
       row's CRC beat was accepted on the uplink
   * - ``upl_tdata``, ``upl_tvalid``, ``upl_tlast``
     - 128, 1, 1
     - out
     - east
     - uplink, straight to the top ports, 295 ps output delay from PKR's
       mean clock arrival
   * - ``upl_tready``
     - 1
     - in
     - east
     - uplink ready, straight from the top port, 295 ps input delay from
       PKR's mean clock arrival

The top sends a row's record only when all eight links have given the final
status of rows r and r+1 of its layer (row 31 only itself). The record of
row 0, layer 0 comes first in every reading, and PKR takes the reading
number, angle and tag of all 64 rows of the reading from it.

PKR reads the ``corK_*`` payload only while ``corK_valid`` is 1. The top
delays the outputs of each COR to PKR by a fixed number of cycles, and the
delays of any two CORs must differ by at most three, because PKR's queue depth
rests on it (*Raja-DAS plan*, Memories and word formats).


Resets
------

``rst_n`` and ``cfg_rst_n`` may be asserted and released at any time, in any
order, asynchronously to both clocks. ``rst_n`` must be held low for at least
64 ``clk`` cycles and at least 6 ``cfg_clk`` periods, whichever is longer, and
``cfg_rst_n`` for at least 4 ``cfg_clk`` periods. At power-up both are
asserted together. The plan derives these lengths (Clocks, resets and modes,
Resets). Edge counts below are of the clock named, and until the edge given
an output can be unknown after power-up.

.. list-table:: Port behaviour
   :header-rows: 1

   * - Port
     - Core reset (``rst_n`` low)
     - Config reset (``cfg_rst_n`` low)
   * - ``lnkN_tready``
     - 0 from the 6th ``clk`` edge after ``rst_n`` falls until the 6th after
       it rises, where it becomes 1 with the input buffer empty. Beats taken
       between the fall and the 6th edge are discarded
     - unaffected
   * - ``upl_tvalid``
     - 0 from the 7th ``clk`` edge after ``rst_n`` falls. Until then the
       uplink runs as without the reset. A packet in progress is cut
       without ``upl_tlast`` and never finished. The next packet after the
       reset starts with a header beat
     - unaffected
   * - ``cfg_ack``
     - can still rise up to the 3rd ``cfg_clk`` edge after ``rst_n`` falls,
       for an access the core performed before its reset. Otherwise it rises
       only for an access the core performs after it has left reset
     - 0 from the 5th ``cfg_clk`` edge after ``cfg_rst_n`` falls, until a new
       request after the reset is acknowledged
   * - ``cfg_rdata``
     - keeps its last value. It is valid only while ``cfg_ack`` is 1
     - keeps its last value, except that an access the core completes as
       the reset takes effect can load its data (0 for a write) at the 5th
       ``cfg_clk`` edge after ``cfg_rst_n`` falls. It is valid only while
       ``cfg_ack`` is 1
   * - Registers and counters
     - reset values (Register map). Calibration entries are kept
     - unchanged
   * - Strobe count S, queue and open reading
     - cleared, strobes ignored during the reset
     - unchanged

**Core reset alone.** The register port's front end keeps its state. A
transfer whose acknowledge the front end has not received keeps its request to
the core raised, and the core performs it after it leaves reset. If the core
had performed it just before the reset, it is performed twice, which is
harmless because every access repeats to the same result. A transfer whose
``cfg_ack`` had risen is not performed again, so a write to a register that
the reset clears is lost, and the register reads its reset value. A fill cut
by the reset leaves each calibration word with either its old or its new
value, and STATUS bit 3 reads 0 after the reset, unless the fill's write had
not been acknowledged and so runs again. After the reset RUN is 0, and each
link discards beats until the row 0, layer 0 packet of the first reading
opened after the reset (see Link ingress).

**Config reset alone.** Core state, counters, coefficients, calibration and
readings in progress are untouched. A transfer in progress is abandoned. An
access the core has already taken is completed, so the transfer is performed
once or not at all, never in part, to another address or with other data, and
the requester must send it again. ``cfg_req`` may stay high through the reset,
and a request that is high when the reset ends is a new request. After the
reset the front end passes on no request until the core has finished such an
access. A request raised in the first ``cfg_clk`` cycle after the reset ends
is therefore served, at the latest, once that access is done.

**Both resets.** Both sets of outcomes apply. A request raised after
``cfg_rst_n`` rises and before the core has left reset is performed and
acknowledged after the core leaves reset. The front end's request to the core
is unknown at power-up until its own reset takes effect, five ``cfg_clk``
edges after ``cfg_rst_n`` falls, and the minimum length of ``rst_n`` keeps
the core in reset until then.


Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Datapath read and a register access on one calibration bank
     - the datapath wins, and the register read or read-modify-write uses
       cycles in which the bank is not read. The access finishes within about
       20 core cycles
   * - Datapath read of a calibration word during a write to one of its
       entries
     - the pass reads the old or the new entry (order free). Every pass
       admitted after ``cfg_ack`` rises uses the new entry. The other three
       entries of the word are never changed
   * - Two register accesses to one word, including two entries of one
       calibration word
     - the port carries one access at a time, so they take effect in the
       order of the requests. A read returns the last value written, and two
       entry writes to one calibration word both land
   * - A register access during a fill
     - ID, CTRL, TIMEOUT, STATUS, READINGS, STROBE_DROPS, LINK_ERRORS,
       LINK_TIMEOUTS and a read of CAL_FILL are served at once. Calibration
       entries, XT_K, LIN, NOGOOD and a write of CAL_FILL wait until the fill
       has finished (STATUS bit 3 falls) and are then performed, so an entry
       written during a fill ends with the written value and a second fill
       follows the first
   * - A fill during a reading
     - passes read old or new entries, word by word (order free). Every pass
       admitted after STATUS bit 3 falls uses the fill value
   * - A coefficient write (XT_K, LIN) during a reading
     - all CORs concerned hold the new value before ``cfg_ack`` rises.
       Samples windowed within a few cycles of the write may combine old and
       new coefficients (order free). Every row whose passes are admitted
       after ``cfg_ack`` rises uses the new values
   * - A clearing write and an event of the same counter in one cycle
     - the counter reads 0 or 1 afterwards (order free). Later events count
       normally
   * - A read of a counter or of STATUS while it changes
     - the old or the new value (order free)
   * - A strobe during an open reading
     - queued with its angle if fewer than two are queued, otherwise dropped
       and counted in STROBE_DROPS. S advances in both cases
   * - A strobe while RUN is 0
     - S advances. The strobe is not queued and not counted
   * - A TIMEOUT write while the timer runs
     - the new value is compared from the cycle after the write. If the
       timer is already at or above it, the waiting links close one cycle
       later
   * - Beats of a dropped strobe's reading, or late packets of a reading that
       a timeout closed
     - a dropped strobe's beats wait in the link's input buffer (four at most)
       until the link starts on its next reading, and are then discarded for
       their tag. Late beats of a reading the link abandoned are discarded
       once the link has padded that reading. Neither counts in LINK_ERRORS
   * - The uplink held not ready
     - PKR's 16 row slots fill, admission stops, the timer holds (unless a
       link owes its last CRC beat in the flush passes), the link FIFOs and
       input buffers fill and ``lnkN_tready`` falls. No sample is lost, and
       strobes are queued or dropped as usual
   * - A reset during a register, link or uplink transfer
     - see Resets, for each reset alone and both together
