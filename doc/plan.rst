Raja-DAS plan
=============

Raja-DAS is the detector data concentrator of the CT gantry acquisition chip.
It takes the readings of eight detector modules over eight 48-bit links,
corrects every sample for offset, gain, bad pixels, crosstalk and linearity,
and sends the corrected rows as packets on one 128-bit uplink. We build it in
ASAP7 at 1.41 GHz as a top level with five hardened partitions, four copies of
the correction block COR and one packer PKR. A second stepping, rev B, gives a
west strip of the outline to the gantry's timing block and keeps the RTL and
the synthesized netlists.

This plan is the specification of the design. What is seen at the ports and
registers (packet formats, ingress rules, register map, reset behaviour and
the outcome where requests meet) is specified in *Raja-DAS ports and
registers*. The requirements are in *Partition hand-off: Raja-DAS*.

.. list-table:: Levels
   :header-rows: 1

   * - Level
     - Instances
     - Cells (first estimate)
     - Cells (first synthesis, L = 3)
     - Macros
   * - ``cor``
     - ``u_cor0`` to ``u_cor3``
     - 55,000 each at L = 2
     - 43,853 each
     - 8 ``fakeram_256x128``, 2 ``fakeregfile_128x64``
   * - ``pkr``
     - ``u_pkr``
     - 18,000
     - 22,303
     - 8 ``fakeram_256x64``
   * - ``raja_das``
     - top
     - 30,000 of its own
     - 26,952 of its own
     - 4 ``cor``, 1 ``pkr``

Rev B has the configurations ``pkr_b`` and ``raja_das_b`` and reuses the one
``cor`` layout. The modes are ``func`` and ``shift``.

The sizing parameter ``L`` is the number of samples a COR takes per cycle. It
is one package parameter (``raja_pkg``), legal at 1, 2 and 3, and everything
else derives from it. The planned value was 2, to be replaced after the first
synthesis by the value whose COR cell count comes nearest 55,000. COR gave
20,006 logic cells at L = 1, 31,499 at L = 2 and 43,853 at L = 3 (*COR sizing
at L = 1, 2 and 3*), so we set L = 3. A pass then takes 44 slots, and at the
links' full rate the uplink, not the sequencer, sets the pace of a reading
(Throughput). Cell counts of the first synthesis are those of *First
synthesis at L = 3*. Figures marked as estimates rest on first cell-count
estimates or on the macros' typical-only timing, and are replaced once
synthesis and layout give real ones.


Data flow
---------

Geometry
~~~~~~~~

Each of the eight modules has 32 rows and 64 columns in two layers. Module
``m`` arrives on link ``m`` and covers chip columns ``64m`` to ``64m+63`` of
the 512 chip columns. COR ``k`` owns chip columns ``128k`` to ``128k+127``,
fed by link ``2k`` (half 0, COR-local columns 0 to 63) and link ``2k+1``
(half 1, columns 64 to 127).

A reading starts with a strobe, which carries the angle stamp. Each module
then sends one packet per pass. A pass is one row of one layer, and the passes
come in the order (row 0, layer 0), (row 0, layer 1), (row 1, layer 0) and so
on up to (row 31, layer 1), 64 per reading.

Units
~~~~~

- **Ingress** (top, one per link) takes the link into a four-beat input
  buffer at the port, frames each packet by ``tlast``, checks its header,
  length and CRC-32, and writes the samples into an eight-beat FIFO. It
  reports the final status of each pass (CRC checked, or padding decided)
  to the sequencer.
- **Sequencer** (top) opens readings from the strobe queue and admits slots to
  all four CORs at once. It adds two flush passes at the end of each reading,
  runs the silent-link timer, and sends PKR one status record per row.
- **COR** looks up calibration, applies offset and gain, buffers two rows of
  each layer, forms the 3 x 3 window with the neighbours' edge columns, and
  computes interpolation, crosstalk and linearity. It sends 16-bit samples
  with their columns to PKR.
- **Edge exchange** (top) carries each COR's corrected column 0 and column 127
  to its neighbours through two registers.
- **PKR** assembles the samples into 64-bit words in eight row banks, and
  emits each row as an uplink packet with a header and a CRC-32.
- **Register port** (top) takes the 4-phase requests of the ``cfg_clk``
  domain, crosses them into the core domain and serves the calibration
  entries and the control and status registers.

Slots
~~~~~

The sequencer walks each pass in slots, one slot per admitted cycle. Slot
``s`` of a pass belongs to half ``s mod 2`` and covers module-local columns
``iL`` to ``iL+L-1`` with ``i = s div 2``. Lanes past column 63 are invalid.
Even slots therefore take links 0, 2, 4 and 6 and odd slots links 1, 3, 5 and
7, so every link is drained at its own pace and the CRC beat fits into the
cycles its half is idle.

.. list-table:: Slots per pass
   :header-rows: 1

   * -
     - L = 1
     - L = 2
     - L = 3
   * - Slots per pass (``2*ceil(64/L)``)
     - 128
     - 64
     - 44
   * - Valid lanes in the last slot of a half
     - 1
     - 2
     - 1 (column 63)
   * - Link beats taken per slot of its half
     - 1/2
     - 1
     - 3/2
   * - Calibration words read per slot
     - 1
     - 1
     - 1 or 2

A slot is admitted only when every link FIFO of its half holds the slot's
samples (or the link's samples are padding) and the packer's row slot for the
row being windowed is free. A pass (r+1, l) windows row r of layer l, so the
first two passes of a reading window nothing and need no row slot. After the
last pass the sequencer admits two flush passes, layer 0 then layer 1, which
carry no samples and window row 31 of each layer. Flush slots need no link
data, only a free row slot. Admission goes to all four CORs in the same cycle
through four register stages (see Sequencer), so the CORs run in lockstep.
Below the admit nothing stalls. Every slot carries a valid bit and bubbles
pass through.

Throughput
~~~~~~~~~~

A reading takes 64 passes of input plus two flush passes. With links that
offer a beat every cycle, the sequencer limits the input to one slot a cycle.
At the modules' own pace of one beat every two cycles (33 beats per 66
cycles) the links limit it. The uplink needs 66 beats per row, and the 16 row
slots of PKR absorb the difference while it lasts.

.. list-table:: Cycles per reading (input passes only)
   :header-rows: 1

   * -
     - L = 1
     - L = 2
     - L = 3
   * - Links at one beat a cycle
     - 8,192
     - 4,096
     - 4,224 (uplink bound)
   * - Links at one beat per two cycles
     - 8,192
     - 4,224
     - 4,224
   * - Time at 1.41 GHz
     - 5.8 us
     - 2.9 to 3.0 us
     - 3.0 us

Readings back to back at one beat per two cycles take about 4,300 cycles each
at L = 3, because the links stall during the flush passes of the reading
before.

At L = 3, the value we use, the sequencer could take a reading in 2,816
cycles (64 passes of 44 slots), but rows then leave PKR slower than they are
made and admission waits for the uplink. The uplink's 64 rows of 66 beats,
4,224 cycles, therefore set the pace of a reading when the links run at their
full rate. At 20,000 readings a second there are 70,500 cycles per reading,
so every value of L keeps up with the gantry. The bench's workload run
measures the span from the first to the last link beat accepted in a reading
against a target of 4,230 cycles at L = 2 and 3 (8,460 at L = 1).


Pipelines
---------

Cycle counts below are planned stage counts at SS. Where the RTL has not yet
fixed a stage count, the rule and the budget are given instead. Nothing
outside a unit depends on its latency except where stated.

Ingress
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - Buffer
     - ``tdata`` and ``tlast`` of each accepted beat held in a four-beat
       input buffer next to the pins
   * - Check
     - beat count, header compare with the expected pass and tag, CRC-32
       update (the data term is reduced in the cycle before it meets the
       state, so the feedback path holds about five XOR levels)
   * - Write
     - samples and their pad flags into the FIFO, eight beats deep

``tready`` comes from a register and depends only on the buffer's write and
read indices, four to six gate levels. The register is set when the buffer,
with the beat accepted in the cycle and without a beat the framer takes in
it, will hold at most three beats. ``tready`` therefore falls in the cycle
after the buffer fills, and a beat accepted in the cycle before it falls
still has a place. Because ``tready`` ignores the framer's take of the same
cycle, four entries are needed to keep a link that offers a beat every cycle
at full rate. The first RTL derived ``tready`` from the framer's state
through about 450 ps of logic (see Clock tree).

The buffer may take beats while no reading is open. The framer moves a beat
on only once the link collects that beat's reading, which is the open
reading or the one queued to open next, and a data beat only when the FIFO
has room. Beats left of a reading that the link abandoned are dropped at
once. After the 32nd data beat of a packet the framer takes beats until
``tlast`` whatever the FIFO holds, because neither the CRC beat nor the
discarded beats of a long packet need FIFO space. A pass's final status
therefore never waits for the uplink.

Sequencer
~~~~~~~~~

The sequencer stands in the control region (CTL) west of COR 0, with the
register port and the header tracker (*Top placement: control region and
stations*). The first placement of the top missed by up to 550 ps on the
wires from the sequencer to the far ingress units, so every signal between
the sequencer and an ingress unit passes two registers, a relay per link
half way along its path and the unit's input register. The unit's events
come back through its own output register and two more, placed at a third
and two thirds of the way. Compared with the first RTL, a slot reaches the
COR inputs two cycles later, and closures and event reports one cycle
later.

.. list-table:: Registers between the sequencer, the links and the CORs
   :header-rows: 1

   * - Path
     - Registers after the sequencer's own
     - Cycles
   * - Admitted slot to the ``in_*`` ports of every COR
     - three pipeline stages and the COR input register
     - 4
   * - Admitted slot to an ingress unit, and its samples to the COR input
       register
     - one per link, the unit's input register, the unit's lane register
     - samples meet the slot in the COR input register
   * - Open and queued readings, closures, to an ingress unit
     - one per link, the unit's input register
     - 2
   * - FIFO pushes, final status, errors, closures taken and the owed last
       CRC beat, from an ingress unit
     - the unit's output register and two more
     - 3 from the unit's decision

The sequencer keeps a credit count per link of the samples it has been told
about and those it has admitted, so the latency of the FIFO reports costs no
throughput as long as the FIFO covers the round trip. From an admit to the
first admit that can use a beat written into the entry it freed takes eight
cycles (four until the freed entry takes a beat, three for the report and one
for the credit). In eight cycles the slots of one half take the samples of at
most four slots, six beats at L = 3, so the eight-beat FIFO covers the round
trip at every L. Its state is:

- the open reading (tag, reading number, angle stamp) and a queue of two
  strobes with their angles,
- the pass and slot counters and the flush passes,
- the occupancy of the 16 packer row slots, set at the first slot of the pass
  that windows the row and cleared by ``release_valid`` from PKR,
- the silent-link timer and the links it has closed in the open reading,
- the links that owe the CRC beat of the reading's last pass (row 31,
  layer 1),
- the final status of every link for the passes not yet released, from which
  it sends one ``hdr_*`` record per row to PKR in row order, as soon as all
  eight links have reported rows r and r+1 of that layer (row 31 only
  itself).

**Silent-link timer.** The timer runs in the two cases of *Raja-DAS ports and
registers* (Silent-link timeout). The first is a slot that waits for link
samples while its packer row slot is free. The second covers the flush
passes, in which no slot waits for a link, while a link that is not yet closed
owes the CRC beat of row 31, layer 1. Flush slots admitted in the second case
do not restart the timer. The last slot of the second flush pass waits until
no link owes that beat, so every link has the final status of all 64 passes
when the reading ends, and a closure always names the reading the link
collects.

The 24-bit compare with TIMEOUT is split over two cycles. Four 6-bit groups
are compared into registers, and the next cycle merges them. The merge judges
the timer and TIMEOUT of the cycle before, and a restart in that cycle vetoes
it, as a registered compare of the whole word would. Closures therefore keep
their cycle, and a lowered TIMEOUT still fires.

COR
~~~

**Input side.** A slot enters the COR input register in cycle 0. A lane's
COR-local column is ``c = 64*half + in_col + lane``, its pixel index
``p = (layer*32 + row)*128 + c`` and its calibration word ``w = p >> 2``. The
bank ``w mod 8`` is then ``c[4:2]`` and the bank address ``w >> 3`` is
``{layer, row, half, c[5]}``, so every lane's address comes from the input
register with no adder beyond the lane offset. Lanes span one word at
L = 1 and 2 and at most two words at L = 3, so a slot reads at most two of
the eight banks.

.. list-table:: Offset and gain, every L
   :header-rows: 1

   * - Cycle
     - Stage
     - Work
     - Adder depth
   * - 0
     - in
     - input register, bank enables and addresses
     -
   * - 1
     - cal
     - SRAM read, 8:1 bank and 4:1 entry select per lane, register
     -
   * - 2
     - og1
     - ``d = s - offset``, Booth digits of the gain
     - one CPA
   * - 3
     - og2
     - eight partial products and the rounding row, four 3:2 levels
     - 4
   * - 4
     - og3
     - CPA, shift, saturation, ``{bad, y}`` registered (R_y)
     - one CPA

The select lines of cycle 1 are decoded from the input register in cycle 0
and registered, so only the data path of the read is critical. The corrected
samples of COR-local columns 0 and 127 leave R_y for the edge registers.

**Window order.** The window of a pass walks the columns of each half in
order but takes the half's first column last, because the column west of it
in row r+1 is the neighbour's (or the other half's) last column and exists
only at the end of the pass. Window slot ``i`` of a half covers module-local
columns ``iL+1`` to ``iL+L``, where column 64 stands for column 0 and later
lanes are invalid. At L = 2 the final pairs are COR-local columns 63 and 0, and 127
and 64. At L = 1 and L = 3 the last window slot of each half holds column 0 (64)
alone.

**Window lag.** Window slots are counted in pass order from the start of a
reading, flush passes included. Window slot ``s`` is formed in the cycle in
which input slot ``s+6`` of the same reading is registered in R_y. After the
last slot of the second flush pass the window advances by one slot in each of
the next six cycles, which drains it before the next reading's slot 6 can
arrive. The lag is counted in slots, not cycles, because a bubble in the
admission must not let the window run ahead of its inputs. The rule covers
three needs:

- the east neighbours in row r+1 come from input slot ``s+2`` at L = 2 and 3
  and from ``s+4`` at L = 1,
- column 0 of half 0 needs the west COR's column 127 of row r+1, which leaves
  R_y with the last input slot of the pass and is in this COR's ``nbr_w``
  register four cycles later (see Edge exchange), while slot ``s+6`` arrives
  at least five cycles after that slot,
- a seven-slot queue of row r+1 samples between R_y and the window holds
  everything the window and the line-buffer writes need.

With input slots back to back the window runs exactly six cycles behind R_y.
The two passes of row 0 go through the window like the others, for their
line-buffer writes, and produce no output.

**Line buffers.** The two ``fakeregfile_128x64`` buffers hold rows r-1 and r
of both layers. Buffer 0 holds even rows and buffer 1 odd rows, so rows r-1
and r are always in different buffers and row r+1 replaces row r-1 at the
same address. Each window slot reads one word from each buffer and, in the
same cycle, writes the row r+1 samples of that word into the buffer that
holds row r-1. The read returns the old word, so row r-1 is read before it is
overwritten. The address is ``{layer, half, word}``, and a word holds the
columns of one input slot (two slots at L = 1, written with the mask).

.. list-table:: Line-buffer words
   :header-rows: 1

   * -
     - L = 1
     - L = 2
     - L = 3
   * - Samples per word (21 bits each)
     - 2
     - 2
     - 3
   * - Words per layer and half
     - 32
     - 32
     - 22
   * - Words used per buffer
     - 128
     - 128
     - 88

Window slot ``i`` of a half needs columns ``iL`` to ``iL+L+1`` of all three
rows. It reads the word that holds column ``iL+L+1`` and keeps the columns
west of it from its earlier reads of that half. The last window slot of a
half has no word ahead of it, and reads instead the first word of the same
half for the next pass of that half, writing that pass's row r+1 samples
there. The half's first column (0 or 64) of rows r-1, r and r+1 is copied
into a register per half at that read and at the arrival of input slot 0 or
1, and stays there for the whole pass. The last window slot of half 0 takes
column 0 and, as the east neighbour of column 63, column 64 from these
registers. The last window slot of half 1 takes column 64 from them and
column 63 from half 0's last read.

**Edge samples.** Each COR keeps the west and east neighbours' edge samples
of rows r-1, r and r+1 of each layer (six 21-bit values a side). They are
stored by layer, because the east neighbour's sample of the next pass (the
other layer) arrives before the last window slot of the current pass has
used the current one. ``outer_w`` and ``outer_e`` mark COR 0's west and
COR 3's east side, where neighbours are missing.

**Correction stages.** Cycle numbers count from the cycle in which the window
slot is formed (w0). The stage split follows the multiplier rule of the
timing budget (at most four 3:2 levels, or one carry-propagate adder, per
stage). The RTL may place the registers differently where the rule still
holds.

.. list-table:: Window to output, every L
   :header-rows: 1

   * - Cycle
     - Stage
     - Work
   * - w0
     - read
     - line-buffer read, one word per buffer
   * - w1
     - lb
     - line-buffer output register
   * - w2
     - win
     - 3 x 3 window per lane, present and good masks
   * - w3
     - i1
     - count n of present good neighbours, 3:2 trees of their sum, of the
       three crosstalk groups and of the effective centre coefficient
   * - w4
     - i2
     - carry-propagate adds of those sums
   * - w5
     - i3
     - ``sum * R[n]`` (eight Booth rows, since R[n] < 2^15 for n >= 3, and a
       shifted sum for n = 1 and 2), group products ``k1*G1 + k2*G2 + k3*G3``
       reduced to six rows
   * - w6
     - i4
     - v rounded and saturated, group products reduced to two rows
   * - w7
     - x1
     - ``K * v`` (ten Booth rows) with the two group rows, to three rows
   * - w8
     - x2
     - three rows to two
   * - w9
     - x3
     - CPA, rounding, saturation to x
   * - w10
     - l1
     - ``x*x`` and ``a1*x + (a0 << 18)`` reduced to three rows each
   * - w11
     - l2
     - both to two rows
   * - w12
     - l3
     - CPA of the square, q
   * - w13
     - l4
     - ``a2*q`` with the two ``a1*x`` rows, to three rows
   * - w14
     - l5
     - three rows to two
   * - w15
     - l6
     - CPA, rounding, saturation to z
   * - w16
     - out
     - output register to PKR (``out_*``)

For crosstalk the missing or bad neighbours of each group take v, so the
kernel is computed as ``k1*G1 + k2*G2 + k3*G3 + K*v``, where ``G`` is the sum
of the present good neighbours of a group and
``K = k0 + m1*k1 + m2*k2 + m3*k3`` counts the substituted ones (``m1`` and
``m2`` up to 2, ``m3`` up to 4). This is exactly the sum of the arithmetic
below, and the three group products do not wait for v.

At back-to-back input a sample leaves the COR about 28 cycles after it
entered (5 to R_y, 6 of lag, 17 from w0). The bench and PKR rely on the order
of the outputs, never on this count.

Edge exchange
~~~~~~~~~~~~~

An edge sample leaves R_y in cycle t, is in the COR's ``edge_*`` output
register in t+1, passes two top registers and is in the neighbour's
``nbr_*`` input register at t+4. The window needs it at t+5. COR 0 is
placed mirrored (MY), so its column 127 edge faces the control region, and
the path to COR 1 runs west and down the west channel to COR 1's west edge,
about 220 um. COR 1 and COR 2, and COR 2 and COR 3, face each other across a
9.864 um channel. Every pair takes two top registers, as planned when the
path from COR 0 was expected to be about 500 um, so that every COR sees the
same edge latency.

PKR
~~~

PKR receives ``L`` samples per COR per cycle with their COR-local columns.
Per COR and half it assembles 4-sample words in a register, and holds the
half's first word until its column 0 (64) arrives with the last window slot.
Complete words go into a write queue of eight entries per COR, which takes
up to two words a cycle, because at L = 2 the held first word completes in
the same cycle as the last word of the half.

Each queue offers its two oldest words to the bank arbiter every cycle, and
can write both in one cycle if they go to banks of different parity, so each
queue feeds at most one even and one odd bank a cycle. The arbiter grants in
this order:

- the uplink's read of a bank pair wins over every write to those banks,
- a bank wanted by two queues goes to the queue holding more words, and a
  tie to the lower COR,
- a queue's second word is written only beside its first, into a bank of
  the other parity that no read and no granted first word takes.

The bank map and the depth needed are under Memories. A row is ready when
each COR's queue has written the last word of the row, which follows the
COR's ``out_end``. PKR emits rows in order, and emits row r of a layer once
the row is ready and its status record (``hdr_*``) has arrived. The header
beat is formed from the record, the 64 data beats are read two words a cycle
(one SRAM cycle and an output register), and the CRC-32 of header and data
follows with ``tlast``. The CRC's data term is reduced one stage ahead of the
state, so the 128-bit feedback path holds the 32-term state reduction and one
XOR. PKR sends ``release_valid`` with the row slot ``{row[2:0], layer}`` two
cycles after the row's CRC beat is accepted on the uplink, so the sequencer
frees a slot only once nothing of the row is left in PKR. The 16 row slots
keep the uplink busy across the extra cycle.

The status records are kept in row order. The reading number, angle and tag
are the same for the 64 rows of a reading, so PKR keeps them once per
reading, taken from the row 0, layer 0 record, for up to four readings. The
top sends that record first in every reading. Each row record adds only its
row, layer and link error flags.

The uplink master at PKR's east edge is a module of its own. It holds the
output registers, two skid entries and the accepted flags, and these are
the only registers that ``upl_tready`` reaches. An eight-word output buffer
feeds the master and learns of an accepted beat one cycle late, from the
master's ``accepted`` register, so it hands over a word only while fewer
than three are handed over and not yet seen accepted. The second skid entry
covers that cycle, so the uplink still takes a beat every cycle (*PKR: the
uplink master on its own clock branch*). The master's registers sit on
PKR's balanced tree with the rest of the block, not on an early branch (see
Clock tree and *PKR: the uplink master back on the balanced tree*).

Register port
~~~~~~~~~~~~~

The front end in the ``cfg_clk`` domain registers ``cfg_req``. When it sees a
request and the core side is idle, it copies address, write enable and data
into holding registers and raises ``xfer_req``. The register engine in the
core domain sees it through a two-flop synchronizer, samples the holding
registers, raises ``core_active``, performs the access and raises
``core_ack``. The front end sees the acknowledge through its own
synchronizer, drops ``xfer_req`` and raises ``cfg_ack`` (with ``cfg_rdata``
for a read). It drops ``cfg_ack`` once ``cfg_req`` has fallen. The engine
drops ``core_ack`` and ``core_active`` once it sees ``xfer_req`` low. The
reset behaviour rests on three rules:

- the engine completes every access it has taken, including one that waits
  behind a calibration fill and one already sent to a COR, so a calibration
  read-modify-write is never cut in half,
- after ``core_ack`` the engine waits for ``xfer_req`` to fall before it
  takes another request,
- the front end raises ``xfer_req`` only while it sees both ``core_ack`` and
  ``core_active`` low, each through a synchronizer of its own, so after its
  own reset it waits until the engine has finished an access it took
  before.

The front end drops ``xfer_req`` in the same cycle it raises ``cfg_ack``, so
a request that was acknowledged is never seen again by the engine, even if
the core is reset in between.

Calibration accesses and the COR registers go over the ``reg_*`` bus of the
COR. The engine holds ``reg_valid`` and the request until ``reg_done``, which
is a pulse of one cycle, and the COR takes no new request until it has seen
``reg_valid`` low. Any number of pipeline registers can therefore sit on the
bus, and the top has one each way to COR 0 and COR 1 and two each way to
COR 2 and COR 3. The engine issues the next COR access only once every
``reg_done`` of the last one has arrived. A calibration write is a
read-modify-write in the COR, done in cycles in which the datapath does not
read that bank. The datapath reads one bank in at most eight consecutive
cycles at L = 1 and four at L = 2 and 3, so the access finishes within about
twenty cycles in the COR even during a reading, and the bus adds two or four.


Memories and word formats
-------------------------

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Count
     - Word
     - Placement of data
     - Access
   * - Calibration
     - ``fakeram_256x128``
     - 8 per COR
     - four entries, pixel ``q = p mod 4`` in bits ``32q+31:32q``, entry
       ``{bad, gain[14:0], offset[15:0]}``
     - word ``w = p >> 2``, bank ``w mod 8``, address ``w >> 3``
     - datapath read of at most two banks a cycle, register read and
       read-modify-write in free cycles, fill
   * - Line buffer
     - ``fakeregfile_128x64``
     - 2 per COR
     - two or three samples ``{bad, y[19:0]}``, lane j in bits
       ``21j+20:21j``, bits above unused
     - buffer ``row mod 2``, address ``{layer, half, word}``
     - one read and one write a cycle, old data on a read of the word
       written
   * - Row store
     - ``fakeram_256x64``
     - 8 in PKR
     - four samples z, column ``4m+i`` in bits ``16i+15:16i``
     - bank ``(m[2:0] + 2*m[6:5]) mod 8``, address
       ``{row[2:0], layer, m[6:3]}``
     - two reads (one bank pair) and up to two writes per COR queue a cycle,
       all to different banks

Word ``m`` of a row holds chip columns ``4m`` to ``4m+3``, so ``m[6:5]`` is
the COR and ``m[4]`` the half. The 16 row slots of 128 words fill the 2,048
words of the row store exactly. The map is one-to-one because, for a given
``m[6:3]``, the bank gives back ``m[2:0]``.

**Write queue depth.** The four CORs run in lockstep, so the words they
complete in one cycle have the same ``m[4:0]``. Their banks ``m[2:0] + 2k``
are then four different banks of one parity. The uplink reads words ``2j`` and
``2j+1`` in the same cycle, which is one bank pair, one bank of each parity.
The new words of a cycle therefore meet a read at most once in all. At L = 3 a
COR completes at most one word per window slot, 32 words in the 44 slots of a
pass, because three columns complete at most one word and the last slot of a
half holds only the column that completes the held first word.

The first plan gave each COR a queue of four entries writing one word a
cycle, and expected no queue to hold more than three words. That does not
hold at L = 3.

We checked the depth with a breadth-first search over the states of the four
queues and the bank arbiter at L = 3 (``make queue-depth``, see *Reference
model*, Write queue depth model). The search starts from reset and lets every
cycle form a window slot or leave a gap, and issue the uplink's next token or
not, for each of the 175 sets of COR-to-PKR delays that differ by at most three
cycles. No queue then holds more than 5 of its 8 entries, counting the words
held and the cycle's pushes as ``queue_room`` does, and at the top's delays
(COR 0 a cycle ahead) no more than 3. With four entries a queue overflows in 47
of the 175 delay sets (``--depth 4``). With one write a cycle it overflows four
entries in the 26th cycle after reset at the top's delays, with the uplink
pattern ``00111111011111011111011110``, and eight entries in every delay set
(``--writes 1``). With eight entries and two writes a cycle (one even and one
odd bank) no pattern overflows a queue, and these are the sizes we use. In the
search, delays four cycles apart fill all 8 entries (``--spread 4``), and
delays of 0, 4, 8 and 12 cycles overflow a queue in cycle 47
(``make queue-depth-fault``).

The top's registers between the CORs and PKR need not be the same for every
COR. COR 0's ``out_*`` pins face PKR's ``cor0_*`` pins across a 3.288 um
channel and have none, and COR 1 to COR 3 have one each, so COR 0's words
reach PKR a cycle ahead (*COR-to-PKR pipeline from the placed distances*).
The queue argument above assumes that the four streams reach PKR with fixed
delays that differ by at most three cycles, and the skews of 0 and 1 cycle
are within it. This is a requirement on the top, which must keep it for any
change of these registers.

The RTL asserts in every queue that a cycle's pushes never exceed its room
(``queue_room``), and every bench run checks that assertion.

Every macro sits behind a wrapper in ``rtl/common``. Our own simulation
models register the read data on the clock edge and return the old word on a
read of the word being written. The macros' Liberty views are typical only,
so paths through them carry a 10% derate and every figure that rests on them
is an estimate.


Arithmetic
----------

The model and the RTL compute the following bit for bit. ``>>>`` is an
arithmetic shift and ``sat(e, a, b)`` clamps e to the range a to b.

#. **Offset and gain.** With the 20-bit unsigned sample ``s``, the 16-bit
   unsigned offset and the 15-bit unsigned gain (value gain/2^14):
   ``d = s - offset`` (21 bits signed), ``prod = d * gain`` (36 bits
   signed), ``y = sat((prod + 2^13) >>> 14, 0, 2^20-1)``. ``bad`` is the calibration bad
   flag or the ingress pad flag. The corrected sample is ``{bad, y}``.
#. **Window.** The window of row r, column c takes rows r-1 and r+1 and
   columns c-1 and c+1 across the whole chip. A neighbour is missing outside
   rows 0 to 31 or chip columns 0 to 511.
#. **Interpolation.** If the centre is good, ``v = y``. If it is bad, ``n``
   counts the present good neighbours among the eight and ``sum`` adds their
   y (23 bits). For ``n > 0``,
   ``v = sat((sum * R[n] + 2^15) >> 16, 0, 2^20-1)`` with
   ``R[n] = floor((2^17 + n) / (2n))``, the rounded value of 2^16/n
   (65536, 32768, 21845, 16384, 13107, 10923, 9362, 8192 for n = 1 to 8).
   Only n = 6 can exceed the range (six samples at full scale give
   1,048,607). For ``n = 0``, ``v = y`` and the COR's NOGOOD counter counts
   the sample.
#. **Crosstalk.** Every missing or bad neighbour takes v, and every other
   neighbour its own y (not its interpolated value). With the signed 16-bit
   coefficients ``k0`` to ``k3`` (value k/2^14),
   ``acc = k0*v + k1*(W + E) + k2*(N + S) + k3*(NW + NE + SW + SE)`` (40 bits
   signed) and ``x = sat((acc + 2^13) >>> 14, 0, 2^20-1)``.
#. **Linearity.** With the module's signed 16-bit coefficients ``a0``,
   ``a1``, ``a2``: ``q = (x*x + 2^19) >> 20`` (20 bits unsigned),
   ``acc = (a0 << 18) + a1*x + a2*q`` (38 bits signed) and
   ``z = sat((acc + 2^17) >>> 18, 0, 65535)``. The output sample is z.
#. **Reset values.** ``k0 = 16384`` and ``k1 = k2 = k3 = 0``, ``a0 = 0``,
   ``a1 = 16384`` and ``a2 = 0``, so after reset ``z = floor((x + 8) / 16)``.

The module of a sample is the link it came in on, so half 0 of a COR uses
coefficient set A (even link) and half 1 set B.


Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - ``func``
     - ``shift``
     - Logic
   * - core
     - ``clk``
     - 0.709 ns (1.41 GHz)
     - 10 ns
     - everything but the register port front end
   * - config
     - ``cfg_clk``
     - 10 ns, asynchronous to ``clk``
     - 10 ns
     - register port front end, one scan chain

Setup uncertainty is 21 ps and hold uncertainty 8 ps in both modes. In
``shift`` both ``scan_en`` and ``scan_mode`` are 1 in the sign-off
constraints. The flow's own timing leaves ``scan_en`` free, because a clock
gate whose test enable is held at 1 passes no edge in the timer and the flow
must still repair shift hold. The two clocks stay asynchronous in ``shift``,
and their chains are separate.

Clock tree
~~~~~~~~~~

``clk`` enters on the south edge between the pins of links 3 and 4, and
the whole tree is balanced (*Top clock tree*):

- The five partition clock pins leave the clock net before the tree is
  built. Each gets a branch of its own from a root beside the clock pin,
  along the ingress strip and up the channel west of each south COR, or up
  over COR 2 on M7 to the middle channel under the pins of COR 0 and PKR.
  The branches keep to M6 and M7, with a repeater about every 90 um.
- Buffers ahead of each partition pin delay it until the partition's
  registers (pin latency plus the latest insertion delay of its slow view)
  see the edge with the top's own registers. The top's tree is built to the
  latest of them, about 510 ps at SS on estimated wires.
- After the global route the balance is struck again on the routed wires,
  at the partition pins and at the groups of port registers, with pads under
  early groups and the gate or leaf of late ones moved up the tree.
- The link regions are closed in by the core's edge, their neighbours and
  the COR input regions, so a leaf that clocks one of them can stand in the
  2 um gap beside it, up to 70 um from its far registers. Each leaf whose
  registers see more than the 60 ps clock slew limit at SS takes a larger
  buffer in the ECO stage (BUFx12f, BUFx16f or BUFx24).

**Port budgets and clock latency (second review, case 4).** The port budgets
of *Raja-DAS ports and registers* count from the mean clock arrival at the
registers of the port's clock, which is the convention of the sign-off
limits. Clock latency therefore consumes none of them. An output register
at the mean arrival has the period less the uncertainty and the output
delay for its clock-to-output, port buffer and wire (438 ps for the uplink,
408 ps for ``tready``), and an input register has the period less the input
delay. In return every register on a port path must sit within 5% of the
period of the mean arrival at every corner, 35.45 ps at 709 ps, which is
sign-off's limit for ASAP7. We balance the port registers to the mean with
the rest of the tree. The partitions are timed the same way, so the top
register and the partition register on either side of a partition port both
sit at the mean arrival.

The early branches that the first plan proposed for the link port registers
and for PKR's uplink registers are not used. A register 250 ps ahead of the
mean breaks the rule above, its minimum delays of 0 from the mean turn into
hold padding (up to eight hold buffers on each uplink output in a trial),
and the time comes off the paths into it. ``tready``'s register took the
framer's state through about 450 ps of logic, which an early branch could
not hold. PKR's uplink master on its early branch missed its ``upl_tready``
paths by up to 56 ps and failed sign-off's port skew with 136 of 507
registers, 136 ps from the mean (*PKR: routed to the final layout*).

``cfg_clk`` enters on the west edge and drives a small tree in the control
region.

**Macro clock pins.** Every macro clock pin (``clk`` of each calibration and
row bank, ``rclk`` and ``wclk`` of each line buffer) must have a slew of at
most 60 ps at every corner. This is the specification's clock slew limit,
which sign-off holds at the registers' clock pins at TT. A line buffer
returns the old word on a read of the address being written only while its
two clocks rise together, and its view has no arc between them, so the bound
on their skew comes from the tree. The two pins lie 0.144 um apart on the
buffer's edge, so on one net they differ by a small fraction of a
picosecond. We allow 5 ps, under the 8 ps hold uncertainty, which is the
smallest margin the specification keeps between two ends of one clock
edge. The ``wclk`` arrival of every line buffer
must lie within 5 ps of its ``rclk`` arrival, late and early, on both edges.

``make macro-clocks-LEVEL`` measures both on a partition's final layout at
SS, TT and FF, with each pin's arrival, the gate that drives it and the mean
arrival at the registers. For every macro it also gives the worst setup and
hold slack of the paths that launch at its read data outputs and of those it
captures, which sign-off judges. The calibration read launches at the bank's
pin, so a change of the tree in front of the macros is judged by each pin's
shift at SS and FF against release 1.2 (*Macro clock pins of release 1.2*).

In release 1.2 every macro clock pin was the only load of a leaf buffer. In
release 2.0 each calibration and row bank is driven straight from its gate
(``ICGx8DC`` or ``ICGx6p67DC``), and each line buffer's ``rclk`` and
``wclk`` share one ``BUFx16f`` net behind an ``ICGx2`` or ``ICGx3`` gate.
The pins moved by -0.6 to +18.7 ps at SS in COR, +1.6 to +11.4 ps in rev
B's PKR and +26.8 to +55.2 ps in PKR, where the whole tree got later and the
registers moved with the banks. The paths at the macros kept at least
+92.7 ps of setup and hold slack at SS and +14.9 ps of hold at FF (*Macro
clocks of release 2.0's layouts*).

.. list-table:: Macro clock pins, release 1.2 / release 2.0: late arrival of the rising edge and worst slew (ps), from *Macro clock pins of release 1.2* and *Macro clocks of release 2.0's layouts*
   :header-rows: 1

   * - Level and pins
     - Arrival, SS
     - Arrival, FF
     - Register mean, SS / FF
     - Slew, SS
     - Slew, FF
   * - ``cor``, 8 calibration banks
     - 224.4 to 239.9 / 230.5 to 244.0
     - 139.0 to 156.4 / 149.9 to 155.8
     - 221.9 / 236.7, 136.0 / 149.7
     - 36.1 / 33.0
     - 18.9 / 17.1
   * - ``cor``, 2 line buffers
     - 224.2 to 236.8 / 242.3 to 243.8
     - 137.2 to 140.7 / 151.3 to 155.9
     - as above
     - 36.9 / 43.1
     - 19.8 / 27.6
   * - ``pkr``, 8 row banks
     - 176.9 to 198.3 / 212.9 to 232.4
     - 112.6 to 128.1 / 130.2 to 144.9
     - 189.9 / 221.5, 117.2 / 135.8
     - 37.2 / 31.3
     - 19.8 / 17.6
   * - ``pkr_b``, 8 row banks
     - 188.6 to 200.7 / 197.4 to 206.6
     - 115.9 to 126.4 / 123.1 to 128.9
     - 189.4 / 194.8, 117.3 / 120.8
     - 36.8 / 34.7
     - 19.5 / 18.5

Both clock pins of each line buffer stay on one net, and ``wclk`` arrives
within 0.65 ps of ``rclk`` at every corner, against the 5 ps allowed:

.. list-table:: Line buffers of ``cor``: ``wclk`` less ``rclk``, worst of either edge, late or early (ps), release 1.2 / release 2.0
   :header-rows: 1

   * - Line buffer
     - SS
     - TT
     - FF
   * - ``u_window.buffer[0]``
     - -0.33 / -0.60
     - -0.31 / -0.56
     - -0.27 / -0.57
   * - ``u_window.buffer[1]``
     - -0.03 / +0.65
     - -0.03 / +0.62
     - -0.02 / +0.58

Resets
~~~~~~

``rst_n`` and ``cfg_rst_n`` are asynchronous at the pins. Each passes a
two-flop synchronizer in its own domain for both assertion and release
(``reset_sync``), so no register ever sees the pin itself. ASAP7's scan flops
have no asynchronous reset, and the registers take the synchronized reset as
data. From the synchronizer the core reset runs through a registered tree,
a trunk register and then two registers on each of 18 branches: the four
CORs, PKR, each of the eight ingress units, the control logic (register
engine, sequencer and header tracker), and one for each COR's outgoing
pipelines (edge samples, register answers and outputs to PKR). COR and PKR
register it once more at their port.

Every relay stage of the top carries a reset register of its own, fed from
the one before it along the path and starting at the branch at the path's
source, so no reset wire is longer than the data hop beside it. A stage
``s`` registers down its path enters and leaves reset ``s`` cycles after its
branch. The registers at a branch, the ingress units and their ``tready``
among them, are reset from the 6th ``clk`` edge after ``rst_n`` falls, those
of COR and PKR from the 7th, and every valid bit of the top by the 10th. The
last is the COR input register, four stages behind the control branch. All
leave reset with the same offsets. A valid bit launched after its source has
left reset travels behind that release and is never cleared on the way. A
slot or request still in the top's registers when the reset falls drains
into a partition that is entering reset and is dropped there.

The cfg reset runs through a trunk and one branch register and reaches the
front end at the 5th ``cfg_clk`` edge after ``cfg_rst_n`` falls. Only control
registers are reset, and every valid bit of every pipeline is reset
directly. Wide data registers, the FIFO storage and the macros are not.
The calibration contents survive every reset.

**A core reset alone** clears the ingress, sequencer, CORs, PKR and the
register engine, and sets every register of the map to its reset value. The
front end keeps its state. A request whose acknowledge it has not seen keeps
``xfer_req`` high, and the engine performs it once the core has left reset.
If the engine had performed it just before the reset, it is performed twice,
which changes nothing because every access repeats to the same result (a
write stores the same value, a clearing write clears again, a fill refills).
An acknowledge that the engine raised just before the reset may still reach
the front end, which then finishes that transfer normally. A request already
acknowledged has dropped ``xfer_req`` and is not performed again.

**A cfg reset alone** clears the front end only. ``xfer_req`` falls, and the
engine completes the access it has taken, even one that waits behind a fill,
then returns to idle. Core state, counters, coefficients and calibration are
untouched. After the reset the front end takes a request only once it sees
``core_ack`` and ``core_active`` low.

**Minimum lengths.**

- ``rst_n`` must stay low for at least 64 ``clk`` cycles and at least 6
  ``cfg_clk`` periods, whichever is longer. The core needs 2 cycles for the
  synchronizer, 3 for the tree, 1 for the partition register or up to 4 for
  the top's relay stages, and one edge with every register in reset, 10 in
  all, and 64 leaves ample room. The ``cfg_clk`` term comes from power-up,
  where both resets are asserted together. The front end's registers,
  ``xfer_req`` among them, are unknown until its reset reaches them at the 5th
  ``cfg_clk`` edge after ``cfg_rst_n`` falls. The engine must not leave reset
  while its request synchronizer can still pass that unknown value on, because
  it would start an access of unknown address and kind in every COR. With
  ``rst_n`` low for 6 ``cfg_clk`` periods, ``xfer_req`` is 0 at least one
  ``cfg_clk`` period before ``rst_n`` rises, and the engine leaves reset five
  ``clk`` edges later still.
- ``cfg_rst_n`` must stay low for at least 4 ``cfg_clk`` periods, so that
  the synchronizer samples it low cleanly on at least three edges whatever
  its phase, and the front end is held in reset from the 5th edge after the
  fall. Since the front end waits for the engine to be idle after its reset,
  the length does not depend on the core.

At 1.41 GHz the 6 ``cfg_clk`` periods (60 ns) are the longer term of
``rst_n``, against 45 ns for 64 cycles. In ``shift`` (10 ns ``clk``) the 64
cycles are. The port behaviour during and after each reset is given in
*Raja-DAS ports and registers* (Resets).

Clock-domain crossing
~~~~~~~~~~~~~~~~~~~~~

Only the register port crosses between the domains. ``xfer_req`` passes a
``sync_bit`` synchronizer into the core, and ``core_ack`` and ``core_active``
pass two back. The holding registers (address, write enable, write data)
change only while ``xfer_req`` is low and the front end sees the engine idle,
and the engine samples them at least two ``clk`` edges after ``xfer_req``
rose. The engine's read-data register is stable from before ``core_ack``
rises until the engine takes its next request. Paths between the clocks are
constrained with a maximum delay of one ``clk`` period in each direction,
well inside the time the held values stay stable. These are the only timing
exceptions of the crossing, and each carries its reason in the SDC.


Scan and clock gating
---------------------

Every level has its scan ports in the RTL, with outputs tied low. Chains are
stitched by location after the first global placement, per level and per
clock domain, at most 1,000 flops each, and no chain ends on the first stage
of a synchronizer. The package sets the chain counts.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Flops they allow
   * - ``cor``
     - 16 (``SCAN_COR_CHAINS``)
     - 16,000
   * - ``pkr``
     - 8 (``SCAN_PKR_CHAINS``)
     - 8,000
   * - ``raja_das`` own
     - 12 (11 in ``clk``, 1 in ``cfg_clk``)
     - 12,000

PKR has 7,208 flops at its first synthesis, more than four chains allow, so
it has eight. The top's ``scan_in`` and ``scan_out`` are 84 bits wide, the
partitions' chains included (4 x 16 for COR, 8 for PKR and the top's own 12,
of which the last, bit 83, is the ``cfg_clk`` chain). ``scan_en`` is
buffered as a tree at every level. Every clock gate, the macros' gates
included, is open while ``scan_en`` is 1, so in shift every macro is clocked
in every cycle. The macro enables are scan flops, so in shift every macro is
written with scan data, and calibration must be loaded again after a scan
test.

Clock gates are ``ICGx1_ASAP7_75t_R`` cells behind ``clock_gate``, with the
test enable on ``scan_en``. We use them on wide register groups that have an
enable: pipeline data registers behind a valid bit, FIFO entries, the PKR
assembly and queue entries, the edge-sample registers and the coefficient
registers. The shift simulation flushes every chain.

Each macro has a gate of its own inside its wrapper, enabled by the
registered enable that the macro samples on the same edge:

.. list-table::
   :header-rows: 1

   * - Wrapper
     - Macro
     - Gate enable
     - Pins clocked
   * - ``cal_ram``
     - ``fakeram_256x128``, 8 per COR
     - ``ram_enable`` of its bank
     - ``clk``
   * - ``line_ram``
     - ``fakeregfile_128x64``, 2 per COR
     - ``line_read``
     - ``rclk`` and ``wclk``
   * - ``row_ram``
     - ``fakeram_256x64``, 8 in PKR
     - ``ram_enable`` of its bank
     - ``clk``

A macro whose enable is low on an edge keeps its output and its contents,
in the kit's views and in our models, so the gates change no function and
no cycle count. A line buffer returns the old word on a read of the word
being written only while its read and write clocks rise together. Every
write comes with a read (``line_write`` is set only with ``line_read``), so
one gate on the read enable drives both pins, and the flow keeps both on one
net from one driver. Two gates would let the write clock lead by tens of
picoseconds, which no zero-delay simulation shows.

The gate's enable is the macro's own registered enable, so it has the whole
cycle less the gate's early clock. The RTL instantiates the same cell as
every other gate. The flow sizes each macro gate to
``ICGx8DC_ASAP7_75t_L`` before the tree is built, because the tree builder
leaves a net with one sink alone and an x1 gate would drive the 25 fF pin
by itself (about 330 ps of slew and 170 ps of delay at SS). The tree builder
then counts the gate's delay into the branch and connects its clock pin
about 30 ps ahead of the registers, so the macro pin arrives with them.


Power
-----

Power is sign-off's figure on the bench's workload run, at TT and at the
709 ps period, over the whole run (43.8 us, about 24 us of register traffic
and then three readings back to back). Each macro adds its configured power
(2.5 mW per ``fakeram_256x128``, 1.5 mW per ``fakeram_256x64`` and 1.0 mW per
``fakeregfile_128x64``, the IR assumption of the specification) whatever its
activity, and at the top each partition adds the power of its own run.

Release 1.2 tied every macro clock to ``clk``. The macros' views charge
1.345 pJ on each edge of a clock pin whatever the enables say, 3.8 mW a pin
at 1.41 GHz, so the clock pins drew most of the power of every level:

.. list-table:: Release 1.2, workload run (sign-off's power check, release 1.2 run)
   :header-rows: 1

   * - Level
     - Total (mW)
     - Clock
     - Macro
     - of which clock pins
     - of which configured
     - Sequential
     - Combinational
     - Leakage
   * - ``cor``
     - 79.6
     - 3.3
     - 68.8
     - 45.5
     - 22.0
     - 5.5
     - 2.0
     - 1.4
   * - ``pkr``
     - 49.0
     - 2.0
     - 43.4
     - 30.3
     - 12.1
     - 2.2
     - 1.4
     - 1.1
   * - ``pkr_b``
     - 49.0
     - 2.0
     - 43.4
     - 30.3
     - 12.1
     - 2.2
     - 1.4
     - 1.1
   * - ``raja_das``
     - 380.0
     - 5.3
     - 367.3
     - partitions
     - partitions
     - 5.5
     - 1.8
     - 0.1
   * - ``raja_das_b``
     - 380.0
     - 5.5
     - 367.3
     - partitions
     - partitions
     - 5.3
     - 1.8
     - 0.1

A macro's leakage (0.13 mW each) is the rest of its macro power, and the
configured column holds the macro power that is neither clock pins nor
leakage (the configured 22.0 and 12.0 mW and the macros' own switching).
At the top the macro column is the four COR runs and the PKR run.

Each macro is clocked only in the cycles in which it samples its
enable high (Scan and clock gating). The enables are registers, so the share
of time an enable is high is the share of edges that the gate passes. In the
workload run each calibration bank's ``ce_in`` is high 2.9% of the time,
each line buffer's ``ren_in`` 14.1% and each row bank's ``ce_in`` 10.0%.
Scaling each macro's clock pin power by its share gives the figure each
level should reach (``scripts/power_budget.py`` on release 1.2's sign-off
runs):

.. list-table:: Expected workload power with gated macro clocks
   :header-rows: 1

   * - Level
     - Release 1.2 (mW)
     - Macro clock pins, gated
     - Expected (mW)
     - Target (mW)
   * - ``cor``
     - 79.6
     - 3.0 of 45.5
     - 37.1
     - 45
   * - ``pkr``, ``pkr_b``
     - 49.0
     - 3.0 of 30.3
     - 21.7
     - 32
   * - ``raja_das``, ``raja_das_b``
     - 380.0
     - 4 x COR and PKR
     - 182.9
     - 230

The expected figures leave out the gates' own power and any change of the
clock tree. The configured share (22.0 mW in COR, 12.0 mW in PKR) stays in
every window, idle included, so an idle target bounds only each level's
macro activity power, which is its macro power less the configured share and
the macros' leakage.

Power windows
~~~~~~~~~~~~~

The workload run holds neither a reading alone nor a stretch between
readings, so power is also taken over two windows of the power window bench
(``tb/power_window_tb.sv``). From power-up the bench runs the ``workload``
case's register setup, gives one strobe and plays one reading with every
link at a beat a cycle, then holds the links, the strobe and the register
port still with ``upl_tready`` high.

.. list-table:: Power windows
   :header-rows: 1

   * - Window
     - Starts at
     - Ends at
     - Length
   * - reading
     - the edge that samples the strobe
     - the edge that takes the reading's last uplink beat
     - 4,411 cycles (3,127.4 ns)
   * - idle
     - 1,000 cycles after that beat
     - 7,000 cycles later
     - 7,000 cycles (4,963.0 ns)

No link beat, strobe, register access or uplink beat may come in the idle
window, and the bench fails in the cycle that one does. Sign-off's power
check runs over each window at every level, at TT and 709 ps, and a top
counts each partition at that partition's figure in the same window
(``make power-windows``).

- The idle bar holds each level's macro activity power in the idle window
  to at most 0.5 mW. At a top it is the sum of its partitions' macro
  activity power, four CORs and one PKR.
- The chip's average at 20,000 readings/s is one reading's energy plus the
  idle power for the rest of the 50 us between strobes, divided by 50 us.

Results
~~~~~~~

The targets are at most 45 mW for COR, 32 mW for each PKR and 230 mW for
each top, on the workload run, and each level's sign-off configuration holds
its own as a goal. Release 2.0 meets all of them. Every level lands within
1.2% of its expected figure, so the gates' own power and the changes of the
tree are small. COR's ten macro gates draw 0.02 mW and PKR's eight 0.04 mW
on the workload run, and the clock column moved by less than 0.2 mW at every
level.

.. list-table:: Workload power, release 1.2 and release 2.0 (sign-off's power check over the whole run; partitions from their sign-off runs and tops from their record runs, *Release 2.0 layouts with gated macro clocks*)
   :header-rows: 1

   * - Level
     - Release 1.2 (mW)
     - Release 2.0 (mW)
     - Against expected
     - Target (mW)
   * - ``cor``
     - 79.6
     - 37.0
     - -0.4%
     - 45
   * - ``pkr``
     - 49.0
     - 21.7
     - 0.0%
     - 32
   * - ``pkr_b``
     - 49.0
     - 22.0
     - +1.2%
     - 32
   * - ``raja_das``
     - 380.0
     - 182.4
     - -0.3%
     - 230
   * - ``raja_das_b``
     - 380.0
     - 182.2
     - -0.4%
     - 230
   * - ``raja_das_b_eco``
     - 380.0
     - 182.2
     - -0.4%
     - 230

Rev B's top and the ECO were recorded on the layout before the last change
of rev B's port pads, which the final layout follows within the record's
bands (*Release 2.0 layouts with gated macro clocks*). The power windows
below were taken on the final layout.

.. list-table:: Release 2.0, workload run, by kind (mW)
   :header-rows: 1

   * - Level
     - Clock
     - Macro
     - of which clock pins
     - of which configured
     - Sequential
     - Combinational
     - Leakage
   * - ``cor``
     - 3.2
     - 26.3
     - 3.0
     - 22.0
     - 5.5
     - 2.0
     - 1.4
   * - ``pkr``
     - 2.0
     - 16.1
     - 3.0
     - 12.1
     - 2.2
     - 1.4
     - 1.1
   * - ``pkr_b``
     - 2.1
     - 16.1
     - 3.0
     - 12.1
     - 2.2
     - 1.5
     - 1.1
   * - ``raja_das``
     - 5.4
     - 169.5
     - partitions
     - partitions
     - 5.5
     - 1.9
     - 0.1
   * - ``raja_das_b``, ``raja_das_b_eco``
     - 5.4
     - 169.8
     - partitions
     - partitions
     - 5.3
     - 1.8
     - 0.1

The macros' clock pins now draw 3.0 mW in each partition against 45.5 mW
(COR) and 30.3 mW (PKR) in release 1.2, which is the share of edges that the
gates pass. Between readings they draw nothing. Every level's idle macro
activity power is 0.00 mW, within the bar, and what a level draws idle is
its configured share, the macros' leakage and its own clock tree and
registers. The top's 138.7 mW between readings holds 100.0 mW of its
partitions' configured share.

.. list-table:: Power windows and the average at 20,000 readings/s, release 1.2 / release 2.0 (sign-off's power check; *Power windows on release 1.2's layouts*, and ``make power-windows`` on release 2.0's layouts, *Release 2.0 sign-off run*)
   :header-rows: 1

   * - Level
     - Reading power (mW)
     - Reading energy (nJ)
     - Idle power (mW)
     - Idle macro activity (mW)
     - Average (mW)
   * - ``cor``
     - 100.07 / 68.00
     - 313.0 / 212.7
     - 73.99 / 28.23
     - 45.53 / 0.00
     - 75.62 / 30.71
   * - ``pkr``
     - 58.79 / 42.64
     - 183.8 / 133.4
     - 46.41 / 16.00
     - 30.35 / 0.00
     - 47.18 / 17.66
   * - ``pkr_b``
     - 58.96 / 43.37
     - 184.4 / 135.6
     - 46.35 / 16.13
     - 30.35 / 0.00
     - 47.14 / 17.83
   * - ``raja_das``
     - 482.13 / 338.21
     - 1,507.8 / 1,057.7
     - 351.97 / 138.68
     - 212.47 / 0.00
     - 360.11 / 151.16
   * - ``raja_das_b``
     - 482.04 / 337.84
     - 1,507.5 / 1,056.5
     - 351.99 / 138.58
     - 212.47 / 0.00
     - 360.12 / 151.05
   * - ``raja_das_b_eco``
     - 482.04 / 337.82
     - 1,507.5 / 1,056.5
     - 351.99 / 138.58
     - 212.47 / 0.00
     - 360.12 / 151.04

All twelve power checks of release 2.0 passed with every pin annotated and
the clock at 709 ps. A reading still enables the macros that it reads and
writes, so COR draws 13.6 mW and PKR 14.4 mW of macro activity power over a
reading. At 20,000 readings/s the chip averages 151.2 mW (rev A) and
151.0 mW (rev B), against 360.1 mW in release 1.2. Every figure rests on the
macros' typical-only views and configured power, so all are estimates.

Power grid and IR drop
----------------------

The static drop limit of 3% per rail is split into 2.0% inside a partition
and 1.0% at the top, because the drops of the levels add.

- Partitions have M1 and M2 rails, M5 and M6 straps, M5 straps over the
  macros' M4 supply pins, and their supply pins on M6 as straps that span the
  partition. COR's M6 straps are 0.544 um wide, twice the core grid's, and
  its line buffers have M5 straps of their own every 1.8 um. Their centres
  lie at y = 2.673 + 5.4k um (VSS) and y = 3.313 + 5.4k um (VDD), k = 0 to
  26, from x = 2.16 to 214.92 um.
- The top adds vertical M7 straps over everything and is fed through them
  from the chip grid. Each rail has one strap every 14.184 um (half the
  28.368 um strap pitch that places the CORs) and the other rail lies half
  way between, so the straps are 7.092 um apart and take about 10% of the M7
  tracks. Over the top's own regions the top has rails and M5 and M6 straps
  of its own up to M7.
- The south CORs stand eight strap pitches apart (226.944 um) and COR 0 two
  pitches east of COR 1, so every COR instance sees the straps at the same
  offsets from its origin: VDD at x = 9.252 + 14.184k um (k = 0 to 14) and
  VSS at x = 2.16 + 14.184k um (k = 0 to 15). A set of offsets ``a + 14.184k``
  is symmetric about the middle of the COR when ``2a + 14.184m`` equals its
  width (217.08 um), which holds for both rails (m = 14 and 15). So COR 0,
  placed mirrored (MY) four M7 pitches east of COR 1, sees the same offsets.
  Rev B moves no partition and keeps the straps' x positions, so the offsets
  hold in both steppings.
- COR's own IR run is fed only at the points where those straps cross its M6
  supply pins, 405 points for VDD and 378 for VSS. The VSS straps at 2.16
  and 214.92 um lie on the ends of COR's M6 pins, which run from x = 2.16 to
  214.92 um, and are not counted, so the run sees less feed than the layout
  has. Its result then covers
  the M6 between crossings for all eight placements (four instances, two
  steppings). PKR is drawn separately in each stepping, and each PKR run is
  fed at that stepping's crossings.
- The top is fed where the chip grid's M8 rows cross its M7 straps (Chip
  grid, below). Sign-off's ir run of the top and our strap drop take their
  sources at exactly those crossings, with each partition's current drawn at its own
  crossings.
- The control region keeps other cells out, so the tree builder would put
  its whole clock tree in the free row under the region. Tree buffers that
  clock only the region's cells join the region instead, at the centre of
  their loads, which spreads their 0.8 mW over its rows.
- The channels between the south CORs hold rows 5.8 um long, and the core
  grid's 5.4 um M5 pitch gives each rail one via stack in such a row. A leaf
  clock buffer at a row's far end reads 1.19% of drop, over the top's 1.0%
  (*Top: chip grid contract and IR share*), so each channel gets an M5 pair
  of its own.
- The rows of the control region end at COR 0's west halo 4.3 um past
  their last M5 strap, an end segment beyond ``s/2`` (below). Three leaf
  clock buffers at those ends read 1.28% on VDD from the top's own cells
  alone, in a run that gave the partitions no current (*Top: the two ir
  readings*), so an M5 pair over the rail ends is added once the cells are
  placed (*Shared straps and rail ends*).
- IR runs use 2.5 mW per ``fakeram_256x128``, 1.5 mW per ``fakeram_256x64``
  and 1.0 mW per ``fakeregfile_128x64``, with the bench's workload activity
  for the logic.

An end segment fed from one side drops as ``l^2/2`` against ``s^2/8`` for a
segment of pitch ``s`` fed from both ends, so an end segment is no worse than
the middle when ``l <= s/2``. VDD's outer straps lie 7.092 um (``s/2``) from
the ends of COR's M6 pins and meet this. VSS's outer counted straps lie
14.184 um from them and do not, and we leave them to COR's IR run, whose
worst VSS drop is not at the ends.

.. list-table:: COR IR run fed at the M7 crossings
   :header-rows: 1

   * - Grid
     - VDD drop
     - VSS drop
     - Worst place
   * - 0.288 um M6 straps, core M5 straps only
     - 1.05%
     - 3.05%
     - west line buffer
   * - 0.544 um M6 straps, M5 every 1.8 um over the line buffers
     - 0.81%
     - 1.45% (10.2 mV)
     - west line buffer
   * - The same, with the top's M7 straps every 14.184 um for each rail
     - 0.71%
     - 0.75% (5.25 mV)
     - west line buffer

The line buffers draw more current than any other instance, and a single M5
pair of the core grid crossed each of them, with the VSS feeds 13 um to
either side (*COR: supply feed at the M7 crossings and the first whole
sign-off*). The second grid is the one built, and it meets the 2.0%. The
third row is the same COR fed at the top's doubled straps (*Top: chip grid
contract and IR share*).

Chip grid
~~~~~~~~~

Between two M8 rows a strap is fed at both ends and carries the current of
the crossings under it. With ``j`` the current per um of strap, ``r`` its
resistance per um and ``P`` the row pitch, the drop midway is
``j r P^2 / 8``. The straps are 0.544 um wide, the widest M7 in the
technology LEF's width table, so ``r`` = 0.737 ohm/um. No wider M7 is
legal, so ``j`` comes down instead: each rail has two straps in every
28.368 um strap pitch, which halves the current per strap.

.. list-table::
   :header-rows: 1

   * - Straps over
     - Current per strap
     - ``j``
     - Drop at 28.8 um
     - Pitch for 1.0%
   * - PKR
     - 70 mA / 10 straps over 108 um
     - 0.065 mA/um
     - 0.71%
     - 34.2 um
   * - COR (VSS)
     - 114 mA / 14 straps over 140 um
     - 0.058 mA/um
     - 0.64%
     - 36.1 um

With one strap per rail in each strap pitch the same figures were 1.5%
(PKR) and 1.4% (COR) at a 30 um pitch, and the chip grid would have needed
21.6 um.

The pitch is 28.8 um, so that six pitches span the straps over COR 3 from
the south edge to the notch edge (2.151 to 178.803 um) with a row on each
end. A 30 um pitch would leave those straps 26 um past their last row. Each
row holds a VDD and a VSS strap, 1.6 um wide and 1.04 um apart, with centre
lines at y = 2.56 + 28.8k um (VDD) and y = 5.2 + 28.8k um (VSS) from the
block's origin, k = 0 to 12. Rows 0 and 6 lie on the south ends and on the
ends at the notch. Row 12 lies 4.8 um (VSS) and 7.4 um (VDD) short of the
north ends, where only the top's own cells load the straps. Our strap drop
then reads 0.71% on both rails, worst on the straps over PKR (*Top: chip
grid contract and IR share*).

A signal wire beside a 1.6 um M8 strap must keep 1.0 um away, so a row takes
a band of 6.28 um, 78 of the 360 M8 tracks in a pitch (22%).


Timing budget
-------------

A ``clk`` cycle leaves 709 - 21 = 688 ps at SS before 5% OCV. At SS one
ASAP7 gate level takes about 20 to 25 ps and a full-adder level about 83 ps,
so a stage holds 14 to 16 gate levels.

.. list-table:: Known risks
   :header-rows: 1

   * - Path
     - Budget (estimate)
     - Rule
   * - Calibration read
     - SRAM 218 ps (240 ps with the 10% derate), select about 160 ps (seven
       levels), wire from the farthest bank about 40 ps, setup 25 ps, OCV
       25 ps, about 490 of 688 ps
     - select lines registered a cycle early. If placed timing misses, the
       read gets a register after a 4:1 bank-group select and addresses leave
       one cycle earlier, which adds a cycle to the COR
   * - Window fan-out and multipliers
     - Booth selection 60 ps, four full-adder levels 332 ps, fan-out wire
       50 ps, clock to output 50 ps, setup 25 ps, OCV 25 ps, about 540 ps
     - radix-4 Booth, at most four 3:2 levels or one carry-propagate adder
       per stage, line-buffer outputs registered before the window. SLVT is
       kept under 25% of cells at every level against the 35% cap
   * - Edge exchange
     - four cycles from R_y to the neighbour's register
     - at most two top registers per path, each hop under 300 um
   * - Top wires
     - about 300 um per cycle with repeaters on M4 to M6
     - every longer path between partitions, ingress, the control region and
       PKR gets a top register. Admission and reset trees are registered
   * - 128-bit CRC-32
     - data term reduced a stage ahead, feedback about six XOR levels
       (150 ps)
     - one cycle per beat
   * - Register crossing
     - one ``clk`` period for the holding registers, one ``cfg_clk`` period
       for the read data
     - maximum-delay constraints with their reasons

Port registers
~~~~~~~~~~~~~~

Every top output leaves straight from a register, and every link, strobe and
``upl_tready`` input goes straight into one. The budgets count from the mean
clock arrival (Clocks, resets and modes, Clock tree), so an output register
has the period less the uncertainty and the output delay for its
clock-to-output, the port buffer and the wire.

.. list-table::
   :header-rows: 1

   * - Outputs
     - Valid after the register's clock edge
   * - ``upl_tdata``, ``upl_tvalid``, ``upl_tlast``
     - 709 - 21 - 250 = 438 ps
   * - ``lnkN_tready``
     - 709 - 21 - 280 = 408 ps
   * - ``cfg_ack``, ``cfg_rdata``
     - 10,000 - 21 - 4,500 = 5,479 ps
   * - ``scan_out`` in ``shift``
     - 55% of 10 ns

Every register on a port path must lie within 35.45 ps of the mean arrival
at every corner. After the first global route of the top, with the balance
struck on estimated wires, the link input registers lay up to 103 ps and the
``tready`` registers up to 35 ps from the mean at SS (*Top clock tree*). The
balance on routed wires is to bring them in, and the top has not yet been
timed after it.

One link input also reaches a clock gate. ``lnkN_tvalid`` enables the gate
of the held-beat register that takes the beat, through two AND gates. The
gate latches its enable at its own clock pin, which stands at the head of the
branch that it gates and so sees the edge early. In rev A's sign-off run
(*Release 1.0 sign-off run*) the gate of link 1's held beat 3 was clocked
at 308 ps and the reference register at 473 ps, so the path at SS has
709 - 21 - 280 - 165 - 76 = 167 ps for the input buffer, its wire and the two
gates (76 ps is the gate's setup time). It takes 163 ps, and this is the
top's worst setup path. We leave it at the link budget because the budget
is the interface's and the path meets it at every corner. The RTL does not
change for it.

.. list-table:: ``lnkN_tvalid`` to a held-beat clock gate, sign-off runs of release 1.0
   :header-rows: 1

   * - Stepping
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - rev A (link 1, held beat 3)
     - +4.6 ps
     - +120.8 ps
     - +180.5 ps
     - +200.5 ps
     - +146.5 ps
     - +111.0 ps
   * - rev B (link 2, held beat 1)
     - +19.2 ps
     - +133.2 ps
     - +186.7 ps
     - +170.5 ps
     - +119.1 ps
     - +87.4 ps

The inputs have a minimum input delay of 0 ps from the mean arrival, so a
capture register's hold requirement grows with its offset from the mean and
with the derate on the latency, not with the latency itself. At the first
global route, before the port registers were balanced, hold repair put about
5,000 buffers on the link inputs (*Top global route*).

Partition ports
~~~~~~~~~~~~~~~

Every partition input goes straight into a register and every partition
output leaves from one. The partition's budgets count from its own mean
clock arrival, and the balance of the partition pins puts the top register
on the other side at the same arrival. A budget is the share of the period
that the top takes outside the partition, for the top register's clock to
output, the wire and repeaters, and setup. The partition keeps the rest.

COR's budgets come from the top's final layout. We timed the top with every
COR instance as its final netlist and parasitics and took, for each pin of
the four instances, the worst path through it (*COR port budgets from the
top's paths*). The top's share runs from the launching register's clock pin
to the first cell inside COR for an input, and from the last cell inside COR
to the capturing register's setup for an output, counted from the
instance's mean clock arrival. The mean over only the registers on a pin's
own paths moves a figure by up to 18 ps, and we take the longer of the two. COR's largest budget is the one at which COR as built still has no
negative slack at SS, from its sign-off at 60% (*COR: sign-off on the
rebuilt layout*).

Each budget covers the top's worst path at SS with a margin of at least 5%
of the period (35 ps), rounded up to a whole percent. The margin holds the
5% derate on the top's share of COR's clock latency (about 230 ps at SS),
which COR's own timing does not see, and room for the top's layout to move.
``nbr_w_*`` is the exception. The top's path from COR 0's east edge into
COR 1 comes within 1% of the period of COR's largest budget, so the budget
sits between the two. In flat timing the path itself keeps ample slack, because
the pin that takes longest outside is not the one that takes longest inside
COR, and the measure counts the wire inside COR from its pin on both sides.

.. list-table:: COR port budgets, ``func`` at SS, in ps and percent of 709 ps
   :header-rows: 1

   * - Interface
     - Ports
     - Top's worst path
     - COR's largest budget
     - ``func`` budget
   * - Link samples in
     - ``in_*``
     - 315.6 (44.5%)
     - 438.4 (61.8%)
     - 50%
   * - Edge samples from the west
     - ``nbr_w_*``
     - 441.2 (62.2%)
     - 446.1 (62.9%)
     - 62.5%
   * - Edge samples from the east
     - ``nbr_e_*``
     - 289.5 (40.8%)
     - 439.5 (62.0%)
     - 46%
   * - Edge samples to the west
     - ``edge_w_*``
     - 298.1 (42.0%)
     - 489.8 (69.1%)
     - 48%
   * - Edge samples to the east
     - ``edge_e_*``
     - 286.8 (40.4%)
     - 516.3 (72.8%)
     - 46%
   * - Samples to PKR
     - ``out_*``
     - 361.6 (51.0%)
     - 512.5 (72.3%)
     - 57%
   * - Register requests
     - ``reg_valid``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - 411.0 (58.0%)
     - 463.9 (65.4%)
     - 63%
   * - Register answers
     - ``reg_done``, ``reg_rdata``
     - 380.0 (53.6%)
     - 496.3 (70.0%)
     - 59%
   * - Reset
     - ``rst_n``
     - 271.7 (38.3%)
     - 493.1 (69.5%)
     - 44%
   * - Scan data
     - ``scan_in``, ``scan_out``
     - none, the top times scan data in ``shift`` only
     - 434.0 (61.2%)
     - 60%
   * - Scan controls and static ties
     - ``scan_en``, ``scan_mode``, ``outer_w``, ``outer_e``
     - none, constant at the top
     - 455.1 (64.2%)
     - 60%

COR 0's ``out_*`` meet PKR's ``cor0_*`` across their channel with no top
register between, so there the top's share is the channel wire and PKR's
input path. It is not the worst of the ``out_*``, which is COR 3's path into
its packer pipe register.

In ``shift`` the scan data run straight between the top's pins and COR. The
top's own 45% of the 10 ns period and its wire take up to 5,418 ps in and
5,530 ps out (54.2% and 55.3%), so ``scan_in`` gets 60% and ``scan_out`` 61%.
Every other port keeps 45%, against at most 441 ps (4.4%) outside. COR as
built needs at most 3% of the shift period at any port.

The hold side counts the same way. Every input has a minimum delay of 0 ps,
and the top's shortest input path is 0.5 ps at FF (``scan_in``, into COR 1).
Two outputs reach top registers that are clocked after COR's mean arrival,
so COR must hold them past the clock edge. The west edge into the relay
beside COR 1 takes -35.9 ps at SS and gets -7% (-50 ps in ``shift``), and
COR 2's samples into its packer pipe take -4.1 ps and get -2% (-20 ps in
``shift``). Every other output keeps 0 ps, against a shortest 23.8 ps.

PKR keeps the budgets planned before the top's layout, except at the uplink.

.. list-table:: PKR port budgets
   :header-rows: 1

   * - Ports
     - ``func`` budget
     - ``shift`` budget
   * - Data ports (``cor*_``, ``hdr_*``, ``release_*``) and ``rst_n``
     - 425 ps (60%) outside, 263 ps inside
     - 45% of the period
   * - ``upl_*`` outputs and ``upl_tready``
     - 295 ps outside, the top's 250 ps and 45 ps for the top's port buffer
       and wire, measured in the top's placement at SS (41 ps in, 44 to
       45 ps out)
     - 45% of the period

PKR's uplink pins lie a few micrometres from the top's, so the uplink takes
the top's budget less only the port buffer and the wire (*PKR: the uplink
master back on the balanced tree*).

.. list-table:: Top pipeline registers as placed
   :header-rows: 1

   * - Path
     - Route
     - Top registers
   * - Sequencer to each ingress unit
     - middle channel, then down over the COR on M7, hops under 380 um
     - 2 (a relay per link half way, the unit's input register)
   * - Ingress unit's events to the sequencer
     - along the strip, up the west channel and along the middle channel
     - 2 after the unit's own output register, at a third and two thirds
       of the way
   * - Admitted slot to COR 0
     - middle channel
     - 4 (three stages and the COR input register)
   * - Admitted slot to COR 1 to COR 3
     - west channel and ingress strip
     - 4 (three stages and the COR input register)
   * - Edge samples COR 0 to and from COR 1
     - west channel, about 220 um
     - 2
   * - Edge samples COR 1 to COR 2, COR 2 to COR 3, both ways
     - across a 9.864 um channel
     - 2 (same latency as COR 0 and COR 1)
   * - ``out_*`` of COR 0 to PKR
     - across a 3.288 um channel
     - none
   * - ``out_*`` of COR 1 to COR 3 to PKR
     - along the strip and up over COR 2 on M7, about 540, 350 and 280 um
     - 1
   * - Register bus to COR 0 and COR 1
     - middle channel (COR 0), west channel and strip (COR 1)
     - 1 each way
   * - Register bus to COR 2 and COR 3
     - middle channel or strip
     - 2 each way
   * - Strobe and angle
     - west pins to the sequencer in the control region
     - none besides the sequencer's input register
   * - Row status records to PKR
     - middle channel
     - none besides the header tracker's output register
   * - Slot release from PKR to the sequencer
     - middle channel
     - 1

Each COR has its own queue in PKR and rows complete on ``out_end``, so PKR
needs no particular latency from a COR. The four delays must only be fixed
and lie within three cycles of each other (Memories and word formats).


Floorplan
---------

Sizes
~~~~~

We sized the partitions from first estimates of the cell counts, at
0.16 um\ :sup:`2` a cell, and from the macro areas, and drew them from the
synthesized netlists at L = 3. The table gives the outlines as built beside
the estimates. PKR's rev B outline is drawn at 66% (see Rev B).

.. list-table::
   :header-rows: 1

   * -
     - First estimate
     - Die as built
     - Cells and macros at the start
     - Utilization, start and final
   * - COR
     - 222 x 150 um at 62%
     - 217.08 x 147.96 um (core 212.76 x 143.64 um)
     - 7,119 and 11,798 um\ :sup:`2`
     - 61.9%, 67.5% at sign-off
   * - PKR rev A
     - 102 x 140 um at 60%
     - 143.208 x 117.72 um (core 138.888 x 113.4 um)
     - 3,862 and 5,618 um\ :sup:`2`
     - 60.2%, 68% at the final stage
   * - PKR rev B
     - 92 x 140 um at 66%
     - 143.208 x 108.0 um (core 138.888 x 103.68 um)
     - as rev A
     - 65.8%, 75% at the final stage
   * - Top own cells
     - 30,000 cells, 4,800 um\ :sup:`2`
     - in the strips, channels and control region
     - 4,206 um\ :sup:`2` at first synthesis
     -

COR's height lets three CORs and their channels fill the south band. Its
bank row (84 um) stands against the north edge with the logic below it, and
its width follows from the starting utilization. The die width is kept
0.216 um off the 0.432 um grid, so that the mirrored COR 0 still has its
south pins on the top's M5 tracks. PKR's width is the slot that the top
leaves between COR 0 and the notch, which its netlist fills to about 60%,
and its height holds two rows of row banks (84 um) with logic below them.

Outlines at RTL freeze
~~~~~~~~~~~~~~~~~~~~~~

The RTL was frozen at commit 292d52d. The floorplan stage derives each
partition's core from its synthesized netlist at that commit, and the
outlines below are the ones it gives. COR's holds for both steppings, since
rev B reuses it unchanged. PKR's rev B outline comes from the same netlist
at 66% (see the table above).

.. list-table::
   :header-rows: 1

   * - Level
     - Die width x height
     - Die area
     - Cells and macros
     - Starting utilization
   * - COR
     - 217.08 x 147.96 um
     - 32,119 um\ :sup:`2`
     - 7,119 and 11,798 um\ :sup:`2` in a 212.76 x 143.64 um core
     - 61.9% (target 62%)
   * - PKR
     - 143.208 x 117.72 um
     - 16,858 um\ :sup:`2`
     - 3,862 and 5,618 um\ :sup:`2` in a 138.888 x 113.4 um core
     - 60.2% (target 60%)
   * - Top, rev A
     - 715.5 x 357.75 um box, notch 250.425 x 178.875 um at the north-east
       corner from (465.075, 178.875)
     - 211,175 um\ :sup:`2`
     - four COR, one PKR and the top's own cells
     -
   * - Top, rev B
     - west edge at x = 28.62 um, otherwise as rev A
     - 200,937 um\ :sup:`2`
     - as rev A
     -

Outline
~~~~~~~

The bounding box is W x H with W = 2H. The north-east corner, 0.35W wide and
0.5H tall, is cut out for the uplink framer, so the die is a polygon of six
corners, which the router and sign-off take as drawn. We derive the outline
from rev B, whose usable width is 0.96W with channels of at most 10 um, and
add nothing for rev A.

- The south band of rev B holds, within 0.96W, a 10 um channel west of
  COR 1 for the edge samples from COR 0, the three CORs with two 10 um
  channels between them, and a 5 um margin. That is
  10 + 3 x 217.08 + 2 x 10 + 5 = 686.2 um, so W >= 714.8 um.
- Under the notch the ingress strip (25.92 um) and a COR (147.96 um) reach
  y = 173.88 um, under the 0.5H.
- The north band of rev B must fit 0.61W (436.5 um). COR 0, the channel to
  PKR, PKR and its gap to the notch take 217.08 + 3.29 + 143.21 + 6.17 um,
  which leaves CTL 66.7 um. By the first estimate the control logic needs
  about 20 um of that width, and the rest takes the register-port and scan
  wiring of the west pins (estimate, rev B is not placed).

We take W = 715.5 um and H = 357.75 um. The notch is 250.425 x 178.875 um
from (465.075, 178.875). The outline is 211,175 um\ :sup:`2` in rev A and
200,937 um\ :sup:`2` in rev B. The CORs stand on a step of eight M7 strap
pitches (226.944 um, see Power grid and IR drop), which leaves 9.864 um
channels between them, 9.972 um west of COR 1 in rev B and 5.94 um east of
COR 3. Every channel between the partitions is at most 10 um.

.. code-block:: text

    y 357.75 +--------+-----------------+-----------+
             |  CTL   |   COR 0 (MY)    |    PKR    |   notch (uplink framer,
             |        |                 |           |   not ours)
      183.74 |--------+-----------------+-----------|
      178.88 |                                      +--------------------------+
      173.88 |-----------------+-----------------+-----------------+           |
             |      COR 1      |      COR 2      |      COR 3      |           |
       25.92 |-----------------+-----------------+-----------------+           |
             | ingress strip, links 0 to 7 west to east, clk between 3 and 4   |
           0 +-----------------------------------------------------------------+
             x 0                                 465.1                     715.5

Placement
~~~~~~~~~

Coordinates are in um from the south-west corner of the rev A bounding box.
Rev B's west edge is at x = 28.62.

.. list-table::
   :header-rows: 1

   * - Block
     - x
     - y
     - Orientation
   * - CTL (control region)
     - 2.16 to 94.33 (rev B from 28.62)
     - 183.744 to 355.59
     -
   * - COR 0
     - 95.328 to 312.408
     - 183.744 to 331.704
     - MY
   * - PKR
     - 315.696 to 458.904
     - 183.744 to 301.464
     - R0
   * - COR 1
     - 38.592 to 255.672
     - 25.92 to 173.88
     - R0
   * - COR 2
     - 265.536 to 482.616
     - 25.92 to 173.88
     - R0
   * - COR 3
     - 492.48 to 709.56
     - 25.92 to 173.88
     - R0
   * - Ingress strip
     - 2.16 to 713.34 (rev B from 28.62)
     - 2.16 to 25.92
     -

- The middle channel between the bands is 9.864 um high. COR 2 ends 17.5 um
  past the notch line (x = 465.075). This is allowed because the notch
  starts at y = 178.875, inside the middle channel and above the south band.
- COR 0 is mirrored about the y axis. Its column 127 edge faces CTL and the
  west channel down to COR 1, its ``out_*`` face PKR's ``cor0_*`` straight
  across a 3.288 um channel, and its ``in_*`` stay on the south edge over
  COR 1.
- PKR stands 4 um inside the core's notch edge, 6.171 um west of the die's.
  The rows between take the uplink's 131 port buffers beside their pins.
  Without them the buffers stood 40 um down the channel between COR 2 and
  COR 3, and the uplink wires ran twice through the gap (*Top global
  route*).
- The samples of links 0 and 1 rise from the ingress strip to COR 0's input
  registers on M7 over COR 1, and the outputs of COR 1 to COR 3 run along
  the strip and rise to PKR's south pins over COR 2. A horizontal top wire
  can only run in a channel or strip, because the partitions own M1 to M6
  and M7 is vertical.
- In rev B CTL narrows from 92.2 to 63.6 um, and PKR is drawn again at its
  place (see Rev B). Every other partition keeps its place, and so does
  every south and notch pin.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Span
   * - South (M5)
     - 8 x 51 link pins in link order west to east, ``clk`` between links 3
       and 4, none in the west 0.04W
     - 409 pins from x = 32.6 to 709.5 um, ``clk`` at 371.1 um
   * - Notch west edge (M4)
     - ``upl_*``, facing PKR's own uplink pins
     - 131 pins from y = 189.7 to 283.7 um
   * - West (M4)
     - from south to north ``scan_in``, ``scan_out``, ``scan_en`` and
       ``scan_mode``, ``rst_n``, ``cfg_clk`` and ``cfg_rst_n``, ``rdg_*``,
       ``cfg_*`` (84 chains each way)
     - 281 pins from y = 6 to 350 um
   * - North, east, notch south edge
     - none
     -

COR's pins serve all four placements. The west edge (M4) has ``edge_w_*``,
``nbr_w_*``, ``clk`` and ``out_*`` from 6 to 58 um, the east edge (M4)
``nbr_e_*`` and ``edge_e_*`` from 6 to 30 um, each facing its match across
the channel, and the south edge (M5), from west to east, ``scan_in``,
``reg_*``, ``rst_n`` with the scan controls and the outer ties, ``in_*``
and ``scan_out``. The north edge has none. PKR has ``cor0_*`` on its west
edge (M4, 36 to 58 um, level with COR 0's ``out_*``), and on its south edge
(M5), from west to east, ``scan_in``, ``hdr_*`` and ``release_*``,
``cor1_*`` to ``cor3_*``, ``rst_n`` with the scan controls, ``scan_out`` and
``clk`` near the south-east corner. ``upl_*`` are on its east edge (M4, 6 to
100 um). At L = 2 COR has 322 pins and PKR 437, at L = 3 368 and 533.

Inside the partitions
~~~~~~~~~~~~~~~~~~~~~

The macros' pins are on their west edge (M4). In COR the eight calibration
banks form a row 185.6 um wide against the north edge, four mirrored pairs
whose pin edges face a 12.96 um channel of bank select logic and hold
buffers, the pairs back to back. The two line buffers stand centred under
the row with their pins facing each other across about 21.6 um of window
logic. They stand 32 rows (8.64 um) below the row, which leaves the read
crossbar a lane of M2 and M4 over them, and each is stepped out by whole
sites until its pins lie between two M5 tracks (*COR: a lane for the read
crossbar and line buffers off the M5 tracks*).

In PKR the eight row banks form two rows against the north edge, each of two
mirrored pairs with 12.96 um channels. The pairs of a row stand 14.04 um
apart, so that the crossbar from the write queues to every bank has room
between the pin channels (*PKR: a gap between the bank pairs*). The uplink
logic sits along the east edge. Macros are placed by query in the floorplan
scripts.


Rev B
-----

The timing block takes a full-height west strip of 0.04W (28.62 um). The
west pins move with the edge in the same order, and every other pin keeps
its position and layer. Every partition keeps its place, so COR keeps its
GDS. PKR is drawn again at 66%, and the top is placed again from the frozen
netlist with the same clock pin and strap offsets over every COR. Both
steppings must pass sign-off at every level, the COR GDS must be the same
file in both, and a pin comparison must show that only west pins moved.

We draw rev B in rev A's frame, so that only the west edge and its pins
move. The die runs from x = 28.62 to 715.5 um, and CTL, the rows and the
ingress strip start at x = 30.78 um. The strip is a whole number of sites
and of the M1 to M4 pitches, but not of the M5 to M9 pitches, so the
floorplan lays the tracks again in step with x = 0, where the partitions'
pins meet them. Every rev B track is then a rev A track. The abstract
writer gives such a die the size of its far corner (715.5 um), so the rev B
abstract is written with ``ORIGIN -28.62 0`` and ``SIZE 686.88 BY 357.75``,
in the coordinates that its GDS has.

- PKR keeps its width, its place and every pin, none of which is on its
  north edge. Its core takes the whole number of row pairs nearest 66%,
  384 rows (103.68 um), for 65.8% at the start.
- The top's grid counts every stripe offset from x = 0 of the frame, since
  pdngen counts it from the core's west edge and the strip is no whole
  number of M5 pitches. Every M5, M6 and M7 strap of rev B is then one of
  rev A's, and every COR sees the M7 straps at the same offsets. The first
  M7 strap is the VDD strap at x = 33.66 um. The grid generator adds a
  strap of a rail to a channel that none of the rail's own straps crosses.
  It adds a VSS strap at x = 34.64 um to rev B's west channel, whose rev A
  feed at x = 26.568 um lies in the strip, and it ends the VSS strap east
  of PKR with PKR's shorter outline. Both steppings therefore draw the two
  straps at the same places, x = 34.64 um from y = 24.129 to 175.617 um and
  x = 462.288 um from y = 180.729 to 305.217 um, and the supply pins east
  of the strip agree.
- The west channel is 9.972 um wide from the die edge. In rev A it carried
  the pipelines from CTL to the south band, and in rev B these asked 1,022
  tracks of its 956 at global route. The wide ones (slots and register
  buses) therefore drop to the strip over the west end of COR 1 on M7, and
  their stations stand at the ends of that leg. The link events and reset
  branches keep the channel.
- The netlists are frozen, so rev B stitches its scan chains in the order
  that rev A's layout wrote, and its repairs size, buffer and clone cells
  but rebuild no logic. PKR's frozen check then starts from rev A's final
  layout. Rev A's own repair rebuilt some of the top's logic after scan
  insertion, so the top's starts from rev A's layout after scan insertion.

.. list-table:: Rev B as signed off at release 1.0 (*Release 1.0 sign-off run*)
   :header-rows: 1

   * - Level
     - Die
     - Utilization, start and final
     - Setup SS
     - Hold, worst corner
     - Router violations
   * - ``pkr_b``
     - 143.208 x 108.0 um
     - 65.8%, 74.0%
     - +24.7 ps
     - +6.5 ps
     - 0
   * - ``raja_das_b``
     - 686.88 x 357.75 um box from x = 28.62 um
     -
     - +15.0 ps
     - +1.9 ps
     - 0

.. figure:: images/raja_das_b_layout.png
   :width: 640

   Rev B's routed top from the release 1.0 sign-off run (``make pictures``): the same COR
   places as rev A, the shorter PKR, and the west edge at x = 28.62 um.

ID stepping ECO
~~~~~~~~~~~~~~~

Both steppings read ``0x52440003`` from ID, so software could not tell them
apart. The register map now gives ID as ``0x5244SSLL``, with ``SS`` the
stepping (``0x00`` for rev A, ``0x01`` for rev B) and ``LL`` = L. Rev A's
value is unchanged, so rev A keeps its RTL and layout. Rev B's RTL and
netlists are frozen, so its ID changes by an ECO on its final layout. The
ECO level ``raja_das_b_eco`` has a build folder, a script
(``flow/raja_das_b_eco/eco.tcl``) and a sign-off of its own, and the RTL and
bench changes are patches in ``eco/`` that ``make`` applies to a copy of the
sources in that folder. Rev B's own layout is still built and signed off as
before, and the ECO starts from its final database.

Only bit 8 of the ID word changes. In rev B's final netlist the bit is held
by ``u_register_file.local_value[8]``. In the decode cycle its OAI22 gate
passes the inverse of an AND5 gate, and in every other cycle the register's
own value. The AND5 gate takes the select terms of the words that have bit 8
(TIMEOUT, FILL, READINGS, STROBE_DROPS and the 16 link counters) from six
OA332 gates and one OA22 gate, through an AND3 gate for three of them. Each
term is low where its word is selected and its bit is set. The ID word's
decode already exists: the upper half of ID (``0x5244``) is set only by ID
and FILL, and bits 18, 22, 25, 28 and 30 read one OR2 output that is low for
the ID word alone. Four nets are read within three gates by every set bit
of the upper half and by no clear bit: the decode, its two halves (the
compares of address bits 15 to 7 and 6 to 0) and the FILL word's decode,
which also reads every address bit. The ECO script evaluates each of them
from the address register with the cells' Liberty functions, and takes the
net that is low at 0x8000 and high at each address one bit away.

We looked for a metal-only change first and found none:

- The netlist holds no spare gates. The top's only tie cells drive
  ``u_cor0``'s ``nbr_w_valid`` and ``outer_w`` pins, and a constant cannot
  give a value that depends on the address.
- The only free inputs in bit 8's tree are the repeated inputs of the OA332
  groups (A3 and B3 repeat A2 and B2). Wiring a net to one of them ORs it
  into a term, which can only raise the term and clear the bit, never set
  it.
- Every input of the AND5, AND3, OA22 and OAI22 gates is in use, so the ID
  decode can't join the AND without a gate.

The ECO therefore adds one ``AND2x2_ASAP7_75t_L`` gate, ``eco_id_stepping``,
between the OA22 gate and input E of the AND5 gate, with the ID decode as
its second input. The OA22 branch is the shortest in the tree, so the added
delay falls on the path with the most slack. The gate takes the place of the
fill cell nearest the AND5 gate that is wide enough, a ``DECAPx10`` 0.81 um
from it (one row down), and joins the placement region of its load. Every
other cell is locked while the placer legalizes it, and the fill closes the
rest of the gap with a ``DECAPx6`` and a ``FILLER``. Three nets lose their wires and are
routed again: the OA22 output, the ID decode and the new gate's output.
Every other wire stays.

.. list-table:: ECO figures, derived here and bound by the ECO's sign-off goals
   :header-rows: 1

   * - Figure
     - Bound
     - Reason
   * - ``cells_added``
     - 1
     - the AND2 gate; the fill cell is not counted
   * - ``cells_moved``
     - 0
     - every cell but the new one is locked
   * - ``nets_rerouted``
     - 3
     - the gate's two inputs and its output

.. list-table:: Rev B before and after the ECO (*Rev B ID stepping ECO* run; rev B's figures from the release 1.0 sign-off run)
   :header-rows: 1

   * - Figure
     - Rev B
     - ECO
   * - Setup, SS / FF
     - +19.1 / +181.2 ps
     - +19.1 / +181.2 ps
   * - Hold, SS / FF
     - +13.6 / +7.9 ps
     - +13.6 / +7.9 ps
   * - Setup at ``local_value[8]``, worst path, SS
     - +97.5 ps
     - +97.5 ps
   * - Setup at ``local_value[8]`` through the OA22 branch, SS
     - +153.3 ps
     - +131.1 ps (from ``address[6]``)
   * - Hold at ``local_value[8]``, worst corner
     - +39.9 ps
     - +39.9 ps
   * - Sign-off slack: setup SS, hold FF (func)
     - +15.0 / +1.9 ps
     - +15.0 / +1.9 ps
   * - Router violations after the route and after fill
     - 0
     - 0
   * - Flat timing, func, SS setup / FF hold
     - +11.84 / +7.93 ps
     - +11.84 / +7.93 ps

Release 1.2's clean run gave the same sign-off slack at SS and FF in both
modes; its record (*Release 1.2 sign-off run*) has the table at every mode
and corner, with the 1.8 ps that TT moved through sign-off's choice of port
reference register.

The ECO level's sign-off configuration, ``signoff/raja_das_b_eco.toml``,
includes the same locked limits as rev B's and holds the ECO's layout to rev
B's final layout for ports, pin shapes, pin order, outline, placement and
clock tree. The new gate and the fill are no change to any of these, so
nothing is excepted. Its design is the patched copy of the RTL, and its
synthesized netlist is that copy's own synthesis, to which the ECO's netlist
is proved equal. Rev B's hand-off set, with the constraints of every mode
measured and checked at every corner, the flat timing, the pin comparison
with rev A and the COR identity check are all taken from the ECO's layout,
which is the one that ships.
