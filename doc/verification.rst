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
L = 1, 2 and 3. Eight cases are generated from the model and never edited by
hand.

The model tests compare the CRC with zlib's, cover the arithmetic corners,
the window at COR boundaries and outer edges, the ingress rules (padding,
resynchronisation, closures, including one while the last CRC beat is due)
and the error flags of rows r-1 to r+1, and check that every committed case
matches the generator. All 42 pass in about 12 s.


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
       counting once, with the uplink stalled in 25% of cycles. Link 0 sends
       the first reading with a gap before every beat and the second strobe
       waits for all of it, so the other links offer the second reading's
       beats while it is neither open nor queued. They must wait, and the
       uplink is the same as without the gaps
   * - ``deadlink``
     - ``deadlink``
     - TIMEOUT 100. In the first reading link 5 stops after pass 39 and
       link 3 leaves out the CRC beat of row 31, layer 1, which flags rows 30
       and 31 of layer 1 only. Link 5 is silent in the second reading and
       every link in the third. Eleven closures, flags wherever the padding
       reaches, and no errors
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
       entry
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
       resets in reading 0 up to 15 ns apart, under uplink stalls and STATUS
       polling. Reading 0 then completes again

The twelve runs pass on the top's RTL of commit 5f4d3a4 and PKR's of
61005c3, with the cases of commit 121fea0, which added the early beats to
``badpackets``. Sign-off's own bench check ran the twelve in COR's sign-off
on the work tree of that time, with the three-reading ``deadlink`` case, and
all passed (Sign-off of COR). Commit 5c554d8 has since changed only the
arming of PKR's uplink checks, and no run is recorded on it.


Partition port benches
----------------------

The top's bench reads ``reg_rdata`` only with ``reg_done``, never sees a
partition's outputs during its reset, and always gives the CORs the same
delays to PKR. Two benches therefore drive the partitions alone. Sign-off
counts them for coverage and mutants of their partition, but not at a
release.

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
       20% of cycles and 5% bubbles
     - the model's rows replayed as COR streams in window order with a fixed
       delay per COR and junk in invalid lanes, and the row records at random
       times after a row's first window slot. Every uplink beat is compared,
       a release must name a busy row slot, an offered beat must stay until
       taken, and every row slot must be free at the end


Unit benches
------------

The RTL's authors keep a short bench of their own for each unit they wrote, run with the
simulator and outside sign-off (``tb/unit/``). ``cor_tb`` drives two CORs side by side and
compares 2 x 16,384 samples with the arithmetic; ``pkr_tb`` writes rows from four fake CORs
and checks the uplink beats and CRC; ``top_ingress_tb`` covers the ingress framing, CRC,
padding and resynchronisation over 4,160 samples; ``top_register_tb`` covers the register
crossing. All four pass at L = 3 with seed 1 (``top_ingress_tb`` also with seeds 2 and 3);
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

The reset check, scan shift and equivalence ran on netlists of the RTL before
commit fbc9d15. The top's RTL changed in fbc9d15, 11b3a96 and 5f4d3a4, and
PKR's in its uplink master (61005c3), so all three are to be repeated on
their new netlists. COR's RTL is unchanged, and its equivalence was proved
again in its sign-off.


Protocol models
---------------

The register port and link ingress models are described in *Protocol models*.
They follow the specification, not the RTL. ``register_port`` holds 1,066,512
states with no error, and ``link_ingress`` 21.9 million with one silent link
and 27.3 million with two, also with no error. Each build with a rule broken
on purpose in ``make model-faults`` reports an error. The ingress model found
the tag wrap (design review R5) and the lost last CRC beat (N9).


Coverage
--------

Sign-off's coverage check on the top counts the lines and branches of the
whole RTL that the twelve runs reach together. It ran on the RTL of commit
11b3a96 with PKR's uplink master as in *PKR: the uplink master on its own
clock branch*, and with the cases as they were before link 3's lost CRC beat
was added to ``deadlink``. It has not run on the top's RTL of commit
5f4d3a4 or with the early beats of ``badpackets``. COR's own coverage is
under Sign-off of COR.

.. list-table::
   :header-rows: 1

   * - Measure
     - Reached
     - Limit
   * - Lines
     - 98.7% (1,750 of 1,773)
     - 90%
   * - Branches
     - 97.9% (619 of 632)
     - 90%

The branches not reached are these:

- in COR's register block, a calibration read, write or fill step that waits
  for the datapath, because no run makes a register access meet a reading's
  read of its bank, and the saturation of NOGOOD,
- in the link ingress, a one-beat packet where a reading's first packet is
  expected, a full FIFO at a reading's first beat, a changed header while a
  CRC beat is due, and a closure while the link pads,
- in the sequencer, the timer's carry into its upper twelve bits, because no
  run waits 4,096 cycles,
- in the register file, a COR access that waits for the previous one's
  ``reg_done``,
- in PKR, one arm of a write queue's select of its oldest words.

The first of these is a gap in the tests. *Raja-DAS ports and registers*
(Where requests meet) gives the outcome of a register access on a bank the
datapath reads, and no run produces it.


Mutants
-------

Sign-off draws 30 mutants over a level's RTL and 20 more in its control
logic and counts those that make a run fail or hang. The bars are 85% and
70%, that is 26 of 30 and 14 of 20. Mutants that the prover shows equal to
the RTL are left out of the count. Sign-off's rule set three of PKR's
control mutants aside without proof and drew others in their place, because
each changes only a RAM's idle pins, unused reads or the order of words. A
port bench counts here but not at a release.

The last runs used the top's RTL of commit 5f4d3a4, with the early beats of
``badpackets``, and PKR's of 61005c3.

.. list-table::
   :header-rows: 1

   * - Level
     - All logic
     - Control logic
     - Benches
     - Result
   * - COR
     - 30 of 30 (2 more proved equal)
     - 16 of 20, 15 without the port bench (1 more proved equal)
     - top and ``cor_port_tb``
     - pass
   * - PKR
     - 26 of 30 (25 without the port bench)
     - 18 of 20 (3 set aside and redrawn)
     - top and ``pkr_port_tb``
     - pass
   * - top
     - 29 of 30
     - 13 of 20
     - top
     - fail in control logic, listed as pending

At a release PKR stands at 25 of 30, under the bar, because its one extra
catch (PKR 3) comes from the port bench alone. The top's control logic is
one mutant under its bar.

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
     - they only delay writes, and no queue held more than 6 of its 8
       entries
     - yes. No run fills a queue
   * - PKR 107
     - the reset of the header record's valid bit lost
     - it needs a header record in PKR's last reset cycle, which the top
       never sends
     - no
   * - PKR 3
     - a change that only the port bench catches
     - it needs COR delays that the top never produces
     - yes, of the top's bench, which always gives the same delays
   * - top 6
     - a Booth digit term of COR 2's reciprocal stuck at 0
     - no reciprocal R[n] contains that digit
     - no
   * - top 108
     - the clear of COR 0's fill progress at the start of a fill lost
     - the progress is 0 whenever a fill starts
     - no
   * - top 96
     - bit 4 of the header tracker's reading number stuck at 0
     - it needs 17 readings, and no case has more than four
     - yes, a long counter
   * - top 90, 104
     - link 0's view of the reading after its own taken as open whenever it
       trails the open one (90), and link 3's copy of the queued reading's
       valid bit stuck at 1 (104)
     - they change a link's view of whether the reading after its own is
       open or queued, and no run has made that view decide a beat. The
       early beats added to ``badpackets`` did not reach them
     - not settled. No legal traffic that reaches them has been found
   * - top 107
     - every closure marks link 1's next beat as the first of a packet, not
       only one in a packet being taken
     - from the RTL, it differs only when a closure meets the link in the
       middle of a packet while it resynchronises or pads, and no run
       closes a link then
     - yes
   * - top 106, 109
     - the reset of COR 1's lane control inverted, or COR 2's west edge
       valid reset to 1
     - a stray COR 1 output after reset, which PKR overwrites before the
       row leaves, or a stray edge sample around COR 2's reset, which
       changes no uplink beat in any run
     - no, at the chip's ports. The top's bench does not watch partition
       ports, and the COR port bench, which does, is not counted at the top

Seven survivors show weaknesses of the tests, or may. No run fills a PKR
write queue (PKR 1 and 29), the top's bench never varies the COR delays
(PKR 3), no run counts past four readings (top 96), no run closes a link in
the middle of a packet while it resynchronises or pads (top 107), and no
traffic found so far reaches the ingress's tracking of the next reading
(top 90 and 104). The other survivors change nothing that the specification
defines, nothing at L = 3, or only partition outputs around a reset.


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

- The coverage and mutant runs were made at L = 3 only.
- No bench run sends traffic against the tag-wrap limit, since its outcome
  is not specified.
- No run makes a register access meet a datapath read of its calibration
  bank, fills a PKR write queue, counts past four readings, closes a link in
  the middle of a packet while it resynchronises or pads, or reaches the
  ingress's tracking of the next reading.
- PKR's sign-off ran its timing items only (slack, clocks, electrical), on
  the layout of *PKR: the uplink master back on the balanced tree*. The top
  has had only the early check, coverage and mutants, and has not been
  timed on routed wires.
- The reset check, scan shift and equivalence have not been repeated on the
  top's and PKR's present netlists, nor coverage on the top's present RTL.
