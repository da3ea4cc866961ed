Raja-DAS verification
=====================

Every result of the testbench is compared with the reference model, which we
wrote from *Raja-DAS plan* and *Raja-DAS ports and registers* before the RTL
and which shares no code with the RTL or the benches. The model turns a case
(register transfers, link beats and strobes) into the uplink beats and
register values the chip must give. The testbench drives the case into the
top level and compares every uplink beat and every register read. Port
benches drive COR and PKR alone where the top cannot reach their ports, and
our own checks cover what a simulation of the RTL does not see. Two protocol
models check the ordering and reset rules, and sign-off's coverage and mutant
checks measure the benches.


Reference model and cases
-------------------------

The model works on samples, not cycles. Where cycle timing decides an
outcome, such as a dropped strobe or a timeout closure, the case states it
and the model checks that the traffic agrees. The outputs do not depend on
``L``, which appears only in the ID register, so one set of cases serves
L = 1, 2 and 3. Fourteen cases are generated from the model and never edited
by hand.

The model tests compare the CRC with zlib's, cover the arithmetic corners,
the window at COR boundaries and outer edges, the ingress rules (padding,
resynchronisation, closures, including one while the last CRC beat is due)
and the error flags of rows r-1 to r+1, and check that every committed case
matches the generator. All 53 pass in about 27 s.

The model frames a link's packets by ``tlast`` alone, as *Raja-DAS ports and
registers* (Link ingress) does. A packet starts with the beat after a
``tlast`` beat, the first beat after a core reset, or the first beat after a
closure that ended a packet the link was taking. A beat whose header changed
without ``tlast`` ends the packet it arrived in, and is itself no first beat,
so it and the beats after it are discarded up to the next ``tlast``. The
model once started a packet with that beat. The two rules differ only when a
missing ``tlast`` on row 31, layer 1 runs into the next reading's row 0,
layer 0 packet. By the specification, and in the RTL, the link then loses
that packet and is closed by the timeout in the next reading. ``deadlink``
now holds this case on link 6. The three model tests of the rule fail on
the model's earlier framing and pass on the present one.

The ``tlast`` beat that ends a packet of one or more data beats is its CRC
beat, and the model does not check its header. The first beat of a packet,
a lone ``tlast`` beat included, is checked for pass and tag. A model test
with a full, a short and a long packet whose CRC beat has its header cleared
expects one error each for the short and the long packet and none for the
full one. It fails on the model's earlier rule, which compared the header of
every beat and counted one error and a padded reading. Of the cases only
``crcheader`` has CRC beats with another header.


Testbench
---------

The testbench holds the top level with our macro models and runs once for
each run name. In every run it:

- compares every uplink beat, ``upl_tlast`` included, with the case, and
  fails on a beat the case does not expect,
- checks that an offered uplink beat stays unchanged until ``upl_tready``
  takes it,
- checks that ``lnkN_tready`` and ``upl_tvalid`` are 0 during a core reset
  and ``cfg_ack`` is 0 during a cfg reset, from the edges given in *Raja-DAS
  ports and registers* (Resets), and that no control output is unknown after
  a reset,
- checks the register handshake (``cfg_ack`` rises only with ``cfg_req`` and
  falls only after ``cfg_req`` has fallen, every transfer is acknowledged
  within 4,000 ``cfg_clk`` cycles, and during a core reset ``cfg_ack`` rises
  only early enough to finish an access performed before it),
- runs the case's register transfers before and after the traffic and
  compares every read,
- stops on a watchdog when nothing moves.

The RTL's own assertions stay on in every run. Among them are the check in
each PKR write queue that a cycle's pushes never exceed its room
(``queue_room``) and the checks of PKR's uplink skid entries.

.. list-table:: Testbench runs
   :header-rows: 1

   * - Run
     - Case
     - Traffic and what it checks
   * - ``workload``
     - ``workload``
     - three back-to-back readings with links offering a beat every cycle,
       256 calibration writes over a fill and varied crosstalk and linearity
       coefficients. The span of a reading's link beats is judged against
       4,230 cycles (8,460 at L = 1)
   * - ``slowlinks``
     - ``slowlinks``
     - links at a beat every second cycle and crosstalk coefficients of both
       signs. The span is judged against 4,254 cycles (8,460 at L = 1)
   * - ``badpackets``
     - ``badpackets``
     - short, long and corrupt packets, a corrupt CRC beat, a skipped pass, a
       missing ``tlast`` and a wrong tag, each flagging rows r-1 to r+1 and
       counting once, and a first packet of one beat, with the uplink
       stalled in 25% of cycles. Link 0 sends
       the first reading with a gap before every beat and the second 250
       cycles after it, and the second strobe waits for link 0's first beat
       of it. The other links finish the first reading and offer the second
       one's beats during its flush passes, while the second is neither open
       nor queued. They must wait, and the uplink is the same as without the
       gaps
   * - ``deadlink``
     - ``deadlink``
     - TIMEOUT 100. In the first reading link 5 stops after pass 39 and
       link 3 leaves out the CRC beat of row 31, layer 1, which flags rows 30
       and 31 of layer 1 only. Link 6 loses the ``tlast`` of row 31, layer 1
       and runs into the second reading, whose row 0, layer 0 packet it must
       discard. Link 1 is closed inside a stray part of a packet while it
       waits for the first reading, and must discard the second reading's
       first packet as that packet's remainder. Link 5 is silent in the
       second reading and every link in the third. Fourteen closures, one
       error, and flags wherever the padding reaches
   * - ``strobes``
     - ``strobes``
     - two strobes queued, a third dropped and counted, the dropped strobe's
       packets discarded for their tag, and a fourth reading with tag 0
       again. Every CRC beat is corrupt, which carries each link's error
       counter into its upper byte
   * - ``badpixels``
     - ``badpixels``
     - bad clusters, corners with no good neighbour, bad pixels across COR
       and module boundaries and centres with 8 down to 1 good neighbours.
       NOGOOD is read twice and cleared. The uplink is stalled in 25% of
       cycles
   * - ``latecrc``
     - ``latecrc``
     - CRC beats held back 200 cycles after corrupt rows 8 (layer 0) and 31
       (layer 1), so the row headers must wait for them, and samples placed
       at the rounding steps of the linearity square and of the output
   * - ``regs``
     - ``regs``
     - every register written and read back, unmapped and read-only words,
       calibration entries in all four CORs and one word rewritten entry by
       entry, an entry written while a fill runs, and one reading in which
       every link is silent until TIMEOUT's reset value closes it
   * - ``uplink_stall``
     - ``workload``
     - ``upl_tready`` held low until no link beat has been taken for 200
       cycles. No uplink beat may be taken meanwhile, and the readings then
       complete
   * - ``core_reset``
     - ``workload``
     - a core reset at a random point of reading 0. Reset values and ID are
       read in the first ``cfg_clk`` cycle after it, the setup runs again
       with the calibration kept, reading 0 completes and READINGS is 1. A
       read raised during a 300 ns core reset is answered only after it
   * - ``cfg_reset``
     - ``workload``
     - a cfg reset at every core cycle of a TIMEOUT write, during traffic. A
       write cut off reads back its old or new value, an acknowledged write
       its new one, and the core registers and the readings are undisturbed
   * - ``both_resets``
     - ``workload``
     - both resets at their minimum lengths from the simulator's random
       start, a core reset at every core cycle of an XT_K1 write, then both
       resets in reading 0 up to 15 ns apart, under uplink stalls, STATUS
       polling and reads and same-value rewrites of calibration entries,
       which must wait for banks the datapath reads. Reading 0 then
       completes again

The twelve runs pass on the RTL of commit 292d52d with the present cases,
at L = 3 from the package and at L = 1 and 2 from copies of the package
with ``L`` changed, each with the cases generated for its ``L``. They take
about 30 s together at L = 3 in Verilator. At L = 1 a link that abandons a
reading drops the rest of its beats only once it has padded that reading,
which can end after the last uplink beat, so the check that every link beat
was taken now waits until no link has taken a beat for 300 cycles. The
calibration reads that ``both_resets`` makes during reading 0 (five with
seed 6) were seen to fail on an expected value with one bit inverted.
Sign-off's own check of the bench (``signoff run signoff/raja_das.toml
--only design,bench``) passes the twelve on the present work tree, with
4,225 cycles for a reading's link beats in ``workload`` and 4,223 in
``slowlinks``.

Sign-off's bench check takes at most twelve runs, all of them from the
design's own list, so further runs of the same testbench stand in the
sign-off configurations of the top (seven) and of COR (the first six) as a
further bench. A thirteenth run in the design's list fails sign-off's design
check. Coverage
and mutants count them, but the bench check and a release do not.

.. list-table:: Further runs
   :header-rows: 1

   * - Run
     - Case
     - Traffic and what it checks
   * - ``longrun``
     - ``longrun``
     - 17 readings from one reading of link traffic played once a reading,
       so that the header's reading number reaches 16. Reading 0 is compared
       beat by beat and the others by header and CRC beat
   * - ``tagwrap``
     - ``tagwrap``
     - strobe E issued while module 5 still owes every packet of strobe A,
       four strobes before it. Link 5 fills reading A with E's packets, with
       no error and no flag, D and E are dropped and counted, and the uplink
       is stalled in 25% of cycles
   * - ``tagbehind``
     - ``tagbehind``
     - module 5 four strobes behind. Link 5 is closed in readings A, B and C,
       and its late packets of A fill reading E
   * - ``padclose``
     - ``padclose``
     - a closure that reaches link 2 while it pads a short packet. One error
       and one closure are counted, the rest of the reading is padded and the
       link's next packet is discarded
   * - ``calfill``
     - ``calfill``
     - a fill during the first of two readings, with crosstalk off and no bad
       pixel. Every sample of the first reading must equal its value with the
       old entry or with the fill value, and the second reading must use the
       fill value throughout. Entries and CAL_FILL are read back
   * - ``skew``
     - ``workload``
     - the three readings with a start offset of 0 to 600 cycles on each link
       and gaps of 1 to 3 cycles before a quarter of its beats, links 1 and 6
       held for 100 cycles inside each reading's last pass, and the uplink
       stalled in 30% of cycles
   * - ``badpackets`` with ``+case=crcheader``
     - ``crcheader``
     - full packets with a good CRC whose CRC beat carries another header,
       taken with no error and no flag, and a short, a long and a one-beat
       packet ended by a ``tlast`` beat of another header, each erroring its
       own pass alone. The uplink is stalled in 25% of cycles

The six pass on the present RTL at L = 3 in sign-off's coverage and mutant
runs. At L = 1 and 2 we ran them in Verilator outside sign-off, from copies
of the RTL with ``L`` changed and the cases generated for each ``L``. Those
copies also displayed every closure and error in the link ingress, which is
how we placed the closure of ``padclose`` (*Testbench cases*). Together the
six take about 15 s at L = 3, where the bench check gives the twelve 29 s.
In the first pass of the top's mutant run, on a busy machine, they took
23 s and the twelve 56 s. ``longrun`` alone takes 6 s.

Each run was seen to fail once on a copy of its case with one expected value
changed:

- ``longrun`` with reading 16's header number written as 0, the value that
  the survivor top 96 gives,
- ``tagwrap`` with one sample of module 5's columns in reading A changed,
- ``tagbehind`` with link 5's flag set in reading E's first header, as a
  chip that discarded the late packets would give,
- ``padclose`` expecting no error on link 2, as a closure before the
  ``tlast`` beat would give. Gaps outside the window fail it too,
- ``calfill`` with one sample changed in both outcomes, and again with the
  CRC beat of a row of the second reading changed,
- ``skew`` with one bit of a ``workload`` uplink beat changed.

``crcheader`` (seed 12) passes on the present RTL in the simulator (about
2 s) and in Verilator, where we ran it as a thirteenth run of sign-off's
bench check alongside the twelve, all passing. On release 2.0's link
ingress it fails with 1,822 of 4,224 uplink beats mismatched and one
error counted on each of links 1, 2 and 7. It has not yet been through the
coverage, mutant or netlist runs.


Partition port benches
----------------------

The top's bench reads ``reg_rdata`` only with ``reg_done``, never sees a
partition's outputs during its reset, and cannot change the delays from the
CORs to PKR. Two benches therefore drive the partitions alone. Sign-off
counts them for coverage and mutants of their partition, but not at a
release.

The top admits each slot to all four CORs in the same cycle, and each COR's
outputs reach PKR through a fixed number of top registers, so no traffic at
the chip's ports moves one COR's outputs against another's. The ``skew`` run
varies what the ports do reach, which is where admission stalls and for how
long, and when PKR's uplink reads meet the CORs' writes. Over the three
readings of ``workload`` with seed 7 it gives each link a start offset of 0
to 600 cycles (213 to 561 in the run) and gaps of 1 to 3 cycles before a
quarter of its beats, holds links 1 and 6 for 100 cycles inside each
reading's last pass, and stalls the uplink in 30% of cycles.

.. list-table::
   :header-rows: 1

   * - Bench
     - Runs
     - What it drives and checks
   * - ``cor_port_tb``
     - seed 1 with neighbours on both sides, seed 2 with both outer ties set
     - slots of whole readings with random bubbles, neighbour edge samples
       through two registers as the top has them, and register accesses
       whose ``reg_valid`` falls a few cycles after ``reg_done``, as through
       the top's registers. Every output is compared in window order with
       the bench's own arithmetic, and every edge sample with its pass. It
       checks the coefficients' reset values, unmapped words, a fill and
       single entries, NOGOOD read twice and cleared, and core resets at
       eight offsets after a pass and in a busy pass, after which the
       coefficients are reset and the calibration is kept. No valid output
       may appear during reset and no ``reg_done`` without a request
   * - ``pkr_port_tb``
     - seed 1 on ``workload`` with COR delays of 2, 1, 1 and 2 cycles, seed 2
       on ``badpackets`` with delays of 0, 3, 6 and 9, the uplink stalled in
       20% of cycles and 5% bubbles, and seed 3 on ``latecrc`` with delays of
       3, 0, 3 and 0, the uplink held from reset until every row slot has been
       busy for 200 cycles and then stalled in 10% of cycles, and 5% bubbles
     - the model's rows replayed as COR streams in window order with a fixed
       delay per COR and junk in invalid lanes, and the row records at random
       times after a row's first window slot. Every uplink beat is compared,
       a release must come exactly two cycles after its row's CRC beat is
       taken and name that row's slot, an offered beat must stay until
       taken, and every row slot must be free at the end


Unit benches
------------

The RTL's authors keep a short bench of their own for each unit they wrote, run with the
simulator and outside sign-off (``tb/unit/``). ``cor_tb`` drives two CORs side by side and
compares 2 x 16,384 samples with the arithmetic; ``pkr_tb`` writes rows from four fake CORs
and checks the uplink beats and CRC; ``top_ingress_tb`` covers the ingress framing, CRC,
padding and resynchronisation over 4,160 samples; ``top_register_tb`` covers the register
crossing. ``ingress_crc_header_tb`` drives one link ingress with full, short and long packets
whose ``tlast`` beat carries another header. It then sends a data beat with another header as
the 13th beat of a packet and, in the next reading, as the 34th beat after a 33rd beat with the
packet's own header. It checks every status, error and sample over the two readings (8,192
samples, four errors). ``make unit-benches`` runs all five at seed 1, in about two seconds, and
CI runs it as a step. All five pass at L = 3 on the present RTL. ``ingress_crc_header_tb`` fails
on release 2.0's link ingress, at the status of the full packet. It also fails on a link ingress
whose CRC step takes the 34th beat into a long packet, because that ingress then waits for a
``tlast`` beat and the bench stops at its time limit with the reading's later statuses missing.
``cor_tb`` preloads the calibration banks by hierarchical reference, which is why it stays out
of sign-off.

Own checks
----------

Each check was seen to fail on a broken input before we relied on it. The
records named give the runs in full.

.. list-table::
   :header-rows: 1

   * - Check
     - What it shows
     - Last result
     - Record
   * - Four-state reset check
     - from an all-X start, with both resets at their minimum lengths, no
       control output of the top or of any partition instance is unknown
       for 400 cycles
     - nine runs (RTL and synthesized netlists of COR, PKR and the chip)
       pass at the lengths of *Raja-DAS ports and registers* (Resets). At the
       old lengths the chip netlist failed (design review R3). PKR's new
       uplink master passed on RTL and netlist
     - *Reset from X and scan shift*, *PKR: the uplink master on its own
       clock branch*
   * - Scan shift simulation
     - every chain of a placed netlist traces from ``scan_in`` to
       ``scan_out`` as listed and shifts a pattern through
     - COR's 16 chains and the top's 76 pass. PKR was not placed at the time
     - *Reset from X and scan shift*
   * - Equivalence
     - a netlist is equal to its RTL
     - synthesized COR, PKR and top netlists and COR's placed and clock-tree
       netlists equal to the RTL of commit a8a481f. In COR's sign-off, its
       synthesized netlist equal to the present RTL and its final netlist
       equal to the synthesized one
     - *Equivalence of netlists and RTL*, *COR: supply feed at the M7
       crossings and the first whole sign-off*
   * - Floorplan check
     - utilization, macro keep-outs and orientation, pin edges and order,
       channels, rev B's west strip and chain lengths against the flow's
       targets
     - COR's floorplan and placement and the top's placement pass. PKR and
       rev B had no layout at the time
     - *Floorplan check on good and bad layouts*
   * - SLVT share
     - the share of SLVT cells in a netlist, against our limit of 25%
     - 6.7% in COR, 4.9% in PKR and 4.1% in the top at first synthesis
     - *COR sizing at L = 1, 2 and 3*, *First synthesis at L = 3*
   * - Stepping bench
     - the ``regs`` run reads each stepping's ID from its final netlist:
       ``0x52440003`` on rev A's and ``0x52440103`` on the netlist of rev B's
       ID stepping ECO, with the bench patch of ``eco/`` for rev B
     - both pass. The bench of rev B fails on rev A's netlist, as it must
     - *Rev B ID stepping ECO*
   * - Write queue depth model
     - no PKR write queue exceeds its eight entries for any COR delays within
       three cycles of each other, any admission gaps and any uplink pattern
     - at most 5 of 8 in all 175 delay sets. Delays of 0, 4, 8 and 12 cycles
       overflow a queue in cycle 47 (the fault run), and four entries
       overflow in 47 sets
     - ``make queue-depth`` and ``make queue-depth-fault``
   * - View corners
     - each partition's three timing views hold every clock-to-output arc,
       clock tree arc and minimum period in the order fast, typical, slow,
       so that no fast view carries the slow corner's delays
     - COR (349 arcs), PKR and pkr_b (289 each) pass on the developers'
       views. A fast view written with the slow and fast corners loaded in
       one session fails on its minimum period (697 ps, the slow corner's,
       for 438); a slow view copied over the fast one fails on all 698
       tables
     - *View corners*
   * - Netlist runs
     - the six further top-bench runs (``longrun``, ``tagwrap``,
       ``tagbehind``, ``padclose``, ``calfill``, ``skew``) pass on the final
       netlists of each stepping's top, CORs and PKR, rev B's ECO with the
       patched bench
     - 6 of 6 on rev A and 6 of 6 on the ECO, on release 1.2's layouts. With
       one XOR of the top's netlist swapped for an XNOR, all six fail (704
       to 2,810 mismatched beats)
     - *Release 1.2 sign-off run*
   * - Macro clocks
     - every macro clock pin of a partition has a net, arrivals and a slew
       of at most 60 ps at SS, TT and FF, its net is annotated, and each line
       buffer's ``wclk`` arrives within 5 ps of its ``rclk``; every macro has
       a worst setup and hold slack for the paths it launches and captures
     - COR, PKR and pkr_b pass on release 1.2's layouts (slew at most
       37.2 ps, skew at most 0.33 ps) and on release 2.0's (43.1 ps,
       0.65 ps). COR's layout with a ``wclk`` moved onto the clock root fails
       on that buffer's skew at every corner, and a report with a slack
       figure missing fails
     - *Macro clock pins of release 1.2*, *Macro clocks of release 2.0's
       layouts*
   * - Power window bench
     - one reading of the ``workload`` case from power-up, its 4,224 uplink
       beats compared, then 7,000 idle cycles without a link beat, strobe,
       register request or uplink beat, with both windows printed for
       sign-off's power check
     - the window run passes on the RTL in both simulators and on every
       level's final netlist. The run with a STATUS read inside the idle
       window fails in both simulators
     - *Power windows on release 1.2's layouts*
   * - Power windows
     - sign-off's power check in both windows at every level, each top with
       its partitions' same-window figures, each level's macro activity power
       at most 0.5 mW between readings
     - on release 1.2's layouts 12 of 12 power checks pass and the bar is
       missed at every level (45.5 mW in COR). On release 2.0's, 12 of 12
       pass and every level is at 0.00 mW. The script fails on a missing
       report and on an unparsed line of an instance table
     - *Power windows on release 1.2's layouts*, *Release 2.0 sign-off run*

The first runs of the reset check, scan shift and equivalence read netlists
of the RTL before commit fbc9d15. Since then ``make signoff`` runs all three
on the present netlists at every release: the reset check with rev A, the
scan shift before each level's sign-off, and equivalence within sign-off
(records *Release 1.0 sign-off run* and *Release 1.1 sign-off run*).


Protocol models
---------------

The register port and link ingress models are described in *Protocol models*.
They follow the specification, not the RTL. ``register_port`` holds 1,066,512
states with no error, and ``link_ingress`` 93.5 million with one silent link
and 116.9 million with two, also with no error, with a CRC beat of another
header allowed once a run. Each build with a rule broken
on purpose in ``make model-faults`` reports an error. The ingress model found
the tag wrap (design review R5) and the lost last CRC beat (N9), and shows
that a late CRC beat after a closure, carrying the next reading's first
header, costs the link that reading.


Coverage
--------

Sign-off's coverage check counts the lines and branches of a level's RTL
that its benches reach together, a module's instances counting once. We ran
it on each level (``signoff run signoff/LEVEL.toml --only coverage``). The
rows of the top and of COR come from their runs on the RTL of release 1.0
with the present cases and testbench. The top counts the whole RTL, and COR
its own, over the twelve runs and the six further runs, and COR also over
its port bench. The PKR row comes from its run on the RTL of commit 292d52d,
in which PKR counted its own RTL over the twelve runs and its port bench.

.. list-table::
   :header-rows: 1

   * - Level
     - Lines
     - Branches
     - Own bench alone
   * - COR
     - 100% (644 of 644)
     - 99.5% (209 of 210)
     - lines 99.7%, branches 99.0%
   * - PKR
     - 100% (395 of 395)
     - 100% (141 of 141)
     - lines 99.5%, branches 99.3%
   * - top
     - 99.9% (1,822 of 1,824)
     - 99.7% (654 of 656)
     - lines 99.7%, branches 99.2%

Every level is above the limit of 90% for both. "Own bench alone" is what
binds at a release, where the further runs and the port benches do not
count. Before the six further runs the top reached 1,818 lines and 651
branches, and COR 642 lines and 208 branches. ``calfill`` adds COR's fill
step that waits for the datapath, ``padclose`` the closure that reaches a
link while it pads after an error, and ``skew`` a full sample FIFO at a
reading's first beat. The branches not reached at the top are now these:

- in COR's register block, the saturation of a COR's NOGOOD count, which
  needs more than 65,535 events in one COR (also COR's one miss),
- in PKR, one arm of a write queue's select of its oldest words, which the
  PKR port bench reaches.

The register accesses that meet the datapath's reads of their bank come
from ``both_resets``, which reads calibration entries and rewrites them
with their own values during reading 0, and from the fill of ``calfill``.
*Raja-DAS ports and registers* (Where requests meet) makes a fill during a
reading order free word by word, so ``calfill`` checks what it defines. With
crosstalk off and no bad pixel every output sample rests on its own entry,
so each sample of the filled reading must take its value with the old entry
or with the fill value, and every pass of the next reading must use the fill
value. In our run 22,924 of the samples whose two values differ took the
fill value and 9,639 the old one. Which of the two a sample takes is free,
so the check does not judge it.


Mutants
-------

Sign-off draws 30 mutants over a level's RTL and 20 more in its control
logic and counts those that make a run fail or hang. The bars are 85% and
70%, that is 26 of 30 and 14 of 20. Mutants that the prover shows equal to
the RTL are left out of the count. Sign-off's rule set three of PKR's
control mutants aside without proof and drew others in their place, because
each changes only a RAM's idle pins, unused reads or the order of words. A
port bench counts here but not at a release.

We ran the draws of the top and of COR on the RTL of release 1.0 twice,
first with the twelve runs and the port bench and then with the six further
runs as well (``signoff run signoff/LEVEL.toml --only mutants -j 4``). The
draw is the same in both, since the RTL did not change. PKR's draw on the
same RTL, with its configuration as it stands, gave the figures of its
earlier runs on PKR's RTL of 61005c3 and the same survivors.

.. list-table::
   :header-rows: 1

   * - Level
     - All logic
     - Control logic
     - Benches
     - Result
   * - COR, before
     - 30 of 30 (2 more proved equal)
     - 16 of 20, 15 without the port bench (1 more proved equal)
     - top and ``cor_port_tb``
     - pass
   * - COR, after
     - 30 of 30 (2 more proved equal)
     - 16 of 20, 15 by the twelve runs alone (1 more proved equal)
     - top with the further runs, and ``cor_port_tb``
     - pass
   * - PKR
     - 26 of 30 (25 without the port bench), the same with the port bench's
       third run
     - 18 of 20 (3 set aside and redrawn)
     - top and ``pkr_port_tb``
     - pass
   * - top, before
     - 30 of 30 (1 more proved equal)
     - 16 of 20 (2 more proved equal)
     - top
     - pass
   * - top, after
     - 30 of 30 (1 more proved equal)
     - 17 of 20, 16 by the twelve runs alone (2 more proved equal)
     - top with the further runs
     - pass

The runs took 875 s before and 920 s after for the top, and 402 s and
403 s for COR, on a machine that other jobs kept busy, so they are longer
than in CI. Each caught mutant stops at its first failing run, and the
shortest runs go first, so the six further runs cost most on the survivors.

At a release PKR stands at 25 of 30, under the bar, because its one extra
catch (PKR 3) comes from the port bench alone. PKR's configuration does not
list the six further runs. We ran PKR's draw once more from a copy of the
project whose PKR configuration had them in place of the port bench, to see
whether the top's bench now reaches PKR 3. It caught 25 of 30 and 18 of 20,
the same as the twelve runs alone, with PKR 0, 1, 3, 12 and 29 and control
mutants 92 and 107 surviving. The runs took 302 s for PKR's draw and 348 s
for the copy.

``longrun`` now catches top 96 (bit 4 of the header tracker's reading
number stuck at 0). Reading 16's header carries 0 in place of 16 and the
run fails on that beat. The further runs catch no other mutant that the
twelve left, and none of COR's. At a release, where the further runs do not
count, the top stays at 16 of 20.

Earlier draws, on older RTL, had other numbers. There the Booth digit term of
COR 2's reciprocal (top 6) and the clear of COR 0's fill progress (top 108)
survived. In the present draw both are proved equal to the RTL, as mutants
5 and 108. Two survivors of those draws were caught by better tests:

- top 104 (link 3's copy of the queued reading's valid bit stuck at 1) makes
  link 3 look for the next reading's first packet with a stale tag as soon
  as it has finished its reading. In ``badpackets`` links 1 to 7 finish
  the first reading some 250 cycles before the second strobe, so link 3
  discards the second reading's row 0, layer 0 packet and the run fails.
  The stale tag is the power-up content of the queue's second entry, which
  has no reset and which Verilator starts at 0. The second reading's tag is
  1, so a start at 1 would hide the mutant.
- top 107 (every closure marks link 1's next beat as the first of a packet)
  lets link 1 of ``deadlink`` take the second reading after its closure
  inside a stray packet, where the specification has it discard that
  reading's first packet.

.. list-table:: Survivors
   :header-rows: 1

   * - Level and mutant
     - Change
     - Why no run fails
     - Weakness of the tests
   * - COR 101, 110
     - a valid bit of the linearity pipeline stuck at 1, or one of the
       correction pipeline reset to 1
     - ``out_data`` changes only while ``out_valid`` is 0, where it is
       undefined
     - no
   * - COR 105
     - the read data register of the register block loads every cycle
     - ``reg_rdata`` changes only outside ``reg_done``, where it is
       undefined
     - no
   * - COR 106
     - the reset of the registered ``reg_valid`` lost
     - it needs ``reg_valid`` high in the last cycle of the COR's reset,
       which the top never drives
     - no
   * - PKR 0, 12, 92
     - a stored tag bit, a bit of the run of words and a half select in a
       write queue
     - no effect at L = 3, where each row pushes exactly 32 words in a fixed
       order
     - no at L = 3. No mutant run was made at L = 1 or 2
   * - PKR 1, 29
     - the read reservation ignores the token kind, or one bank always
       looks taken
     - they only delay a write, and no traffic within the admission rule
       fills a queue far enough to lose a word. The write queue depth model
       (*Raja-DAS plan*, Memories and word formats), with every set of COR
       delays within three cycles, any admission gaps and any uplink
       pattern, finds at most five words in a queue, five with PKR 1 and six
       with PKR 29. In the three port-bench runs the uplink beats and
       releases came in the same cycles with either mutant
     - no. The specification leaves PKR's latency free
   * - PKR 107
     - the reset of the header record's valid bit lost
     - it needs a header record in PKR's last reset cycle, which the top
       never sends
     - no
   * - PKR 3
     - COR 0's first-word request inverted where the bank arbiter lets the
       other write queues yield to it
     - it needs COR delays that the top never produces. The top's registers
       between the CORs and PKR fix each COR's delay, so no traffic at the
       chip's ports can change them. ``skew`` varies the admission and the
       uplink stalls but not the delays, and does not catch it
     - no test at the chip's ports can catch it. The PKR port bench, which
       varies the delays, catches it, and counts in PKR's own sign-off
   * - top 90
     - link 0 takes the reading after its own as open whenever the
       sequencer's reading number is one ahead of its own, even with no
       reading open
     - the term needs the sequencer to have ended the reading the link
       still collects. The sequencer admits a reading's last flush slot only
       when no link owes its last CRC beat, and a link that has not finished
       the reading either still owes samples of one of its 64 passes, which
       holds the sequencer before the flush passes, or owes that beat.
       The link moves on in the cycle it takes or loses that beat, three
       register stages before the sequencer can act on it, and sees the new
       open reading two stages after the sequencer. A probe we bound into every
       link's ingress for one simulation of all twelve runs found the link
       one reading behind the open one in no cycle after reset. The mutant
       is equal to the RTL in every state the chip can reach
     - no
   * - top 106
     - the reset of stage 11 of COR 1's twelve-stage lane control lost
     - a core reset keeps the control that stage 11 held, and COR 1 sends
       it to PKR two cycles after the reset. A stray sample without
       the end of a row is overwritten by the next reading's write of the
       same row before PKR sends it. Only a stray end of a row would show,
       and stage 11 holds one for one cycle in each row, about one cycle in
       66. Our two core resets in traffic fall elsewhere, and a reset at each
       of 66 offsets, each followed by a whole reading, would take about
       20 s
     - no, at the chip's ports. The COR port bench resets COR at eight
       offsets and watches ``out_valid`` after each reset, but counts only in
       COR's own sign-off
   * - top 109
     - COR 2's west edge valid inverted in every cycle
     - COR 1 stores its east neighbour's sample under the tag of its own
       pass, not by arrival. With the valid inverted the relay takes COR 2's
       held sample in every cycle but the one in which a new sample first
       appears, so COR 1 rewrites the entry of the current pass with the same
       sample and gets the new one a cycle later than usual, well before its column 127 is windowed at the end of the
       pass
     - no, at the chip's ports. The COR port bench checks every edge valid
       against its pass, but counts only in COR's own sign-off

No survivor is left for want of a test at the ports. PKR 3 needs COR delays
that the top's registers fix, and the PKR port bench catches it. PKR 1 and 29
only delay writes, which traffic within the admission rule cannot turn into
a lost word. The other survivors change nothing that the specification defines, nothing at
L = 3, nothing the chip can reach (top 90), or only partition outputs around
a reset or a timing with slack to spare (top 106 and 109). The design was not
changed for any of them.


Sign-off of COR
---------------

The whole sign-off run of COR (``signoff run signoff/cor.toml --record``)
ended in SIGNOFF PASS, with 27 checks passed and seven with nothing to judge
(frozen, antenna, rebuilt, levels, goals, faults, record). It read the work
tree of that time, in which PKR's uplink master was not yet committed, and
judged COR through the top's bench (*COR: supply feed at the M7 crossings
and the first whole sign-off*).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Bench
     - the twelve runs pass, with COR as ``u_cor0`` to ``u_cor3``
   * - Gate-level simulation
     - the twelve runs pass on the synthesized and on the final netlist,
       each from three random starts and one with every register at 1
   * - Coverage
     - lines 99.7% (642 of 644), branches 97.1% (204 of 210)
   * - Mutants
     - 30 of 30 and 16 of 20 (see Mutants)
   * - Equivalence
     - synthesized netlist equal to the RTL, final netlist equal to the
       synthesized one, 157 outputs and 10,282 registers
   * - Slack
     - setup +8.6 ps at SS, hold +9.9 ps at FF
   * - Clocks
     - skew 40 ps, latency 214 ps, slew 38.9 ps at TT. Port registers at
       most 17.6 ps from the mean arrival (limit 35.45 ps)
   * - IR drop
     - VSS 1.45%, VDD 0.81% (limit 2.0%), fed at the top's M7 crossings
   * - Power
     - 79.6 mW on the ``workload`` run at TT, 68.8 mW of it in the macros
   * - Routing and DRC
     - no router violation. The deck ran on 66 of the die's 330 windows with
       no violation in the rules it judges (34,704 markers in 12 rules that
       stock blocks break too)
   * - LVS
     - metal and vias traced to the cells' pins only, since the kit has no
       LVS deck. The banks and line buffers are black boxes with their LEF
       pins
   * - Area
     - 8,674 um\ :sup:`2` of cells, 67.5% of the core

Paths through the macros rest on their typical-only views, and power and IR
drop on the macros' Liberty and configured power, so those figures are
estimates. ``--record`` wrote COR's figures to ``runs/signoff.csv``, against
which later runs are compared.


Not run
-------

- The coverage and mutant runs were made at L = 3 only. At L = 1 and 2 the
  twelve runs and the six further runs were made in Verilator outside
  sign-off.
- The six further runs count for coverage and mutants in the sign-off
  configurations of the top and of COR. The bench check and a release do not
  count them, and PKR's configuration does not list them, so PKR's own
  coverage and mutant runs do not include them.
- ``longrun`` compares readings 1 to 16 by header and CRC beat, and
  ``calfill`` does not judge which of its two values a sample of the filled
  reading takes.
- The closure of ``padclose`` lands in the padding only within a window of
  seven cycles of one gap. A change to the timing of the link ingress or the
  sequencer can move the window, and the gap is then swept again.
- No run fills a PKR write queue, because traffic within the admission rule
  cannot (see Survivors). A probe bound into a scratch copy read at most five
  of eight words in the port bench and three in the top's bench, with any
  uplink stall from 10% to 97%. In the depth model, delays four cycles apart
  fill a queue's eight words, and delays of 0, 4, 8 and 12 overflow it. The
  specification sets no outcome outside the rule.
- The port bench's seed 2 run uses delays of 0, 3, 6 and 9, beyond the rule's
  three cycles, so its pass rests on the RTL, not on the specification.
- The depth model runs at L = 3 only against the RTL, which exists only at
  that L.
- The testbench checks that every link beat is taken in the end, not the
  cycle in which ``lnkN_tready`` lets it in. The beats of an abandoned
  reading leave the buffer only once the link has padded that reading
  (*Raja-DAS ports and registers*, Link ingress). An earlier text had them
  dropped at once, which the RTL never did, and the text was brought to the
  RTL at freeze. No run checks the cycle in which they leave.
- Gate-level runs of the bench come from sign-off's gatesim check, which
  runs the design's twelve runs on the synthesized and final netlists of
  every level, and from our netlist runs (``make netlist-runs``), which run
  the six further top-bench runs on the final netlists of the top, the
  CORs and PKR of each stepping. Both passed on release 1.2's layouts. No
  bench run was made with the routed delays.
- The top's rtl check rests 201 of its 29,667 compare points (the ingress
  units' CRC and terminal-count registers) on random cycles rather than a
  proof (*Top: rtl check on registers of their own*). The equivalence run
  proves them.
