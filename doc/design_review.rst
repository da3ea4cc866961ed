Design review
=============

The plan was reviewed before design work from the requirements and the plan
alone, by working concrete cases through it. A second review added six cases
(S1 to S6). Further faults were found while writing the specification (N1 to
N11), and later in the RTL, the bench, the layout and our own checks, the
protocol models among them (R1 to R9).
Each row gives the failing case, the fix now in *Raja-DAS plan* or
*Raja-DAS ports and registers* (or in the RTL), and the test or run that is
to show it fixed. Bench runs are named by their run name, model tests are in
``tests/test_model.py`` and flow runs are recorded in ``runs/``. When the
rows up to N11 were written none of these tests or runs had been run, so
every row is open until its test or run passes. Rows N1 to N11 change the
plan, and they get the same review as the plan did.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 20

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - DR1
     - The column walk drained one link at a time at a beat a cycle, while a
       module sends a beat every two cycles. With 8-beat FIFOs a reading took
       6,160 cycles (4.4 us) against about 4,250 at the links' pace
     - blocking
     - each COR takes its two links in alternate slots, each walked west to
       east, and windows the first column of each half last. The FIFOs only
       cover the admission round trip
     - ``workload`` (reading cycles), ``slowlinks``
   * - DR2
     - Link 3 sends 19 data beats and ``tlast``. Without a rule every later
       pass of that link is 13 beats off and lockstep is lost
     - serious
     - framing by ``tlast``, short packets padded with bad zeros, beats past
       32 discarded, rows r-1 to r+1 flagged and the error counted
     - ``badpackets``
   * - DR3
     - Link 5 stops after packet 40 and admission waits forever. A core reset
       at pass 40 makes packets 40 to 63 count as rows 0 to 11 of the next
       reading
     - serious
     - row and layer in every beat, resynchronisation at row 0, layer 0
       after a reset or a lost frame, the silent-link timeout, two strobes
       queued and a third dropped and counted
     - ``deadlink``, ``core_reset``, ``strobes``
   * - DR4
     - The shift constraints held ``scan_en`` at 1 in the flow, so no gated
       register was timed in ``shift`` and hold misses would first show at
       sign-off at FF
     - serious
     - the flow times with ``scan_en`` free, and only the sign-off
       constraints of ``shift`` hold it at 1. The ECO and final stages
       report hold in ``shift`` at SS and FF, and the top repairs a miss
       there in its ECO
     - the stages' shift hold reports (``7_eco_shift_hold.rpt``,
       ``8_final_shift_hold.rpt``), sign-off in ``shift``, flat timing
   * - DR5
     - One reduction per stage allowed six full-adder levels. Sixteen rows
       give 6 x 83 ps plus overhead, 678 of 709 ps before any wire, and would
       push SLVT past 35%
     - serious
     - radix-4 Booth, at most four 3:2 levels or one carry-propagate adder
       per stage, the extra flops in the COR estimate, SLVT under 25% per
       level
     - placed timing at SS, SLVT share check
   * - DR6
     - The 2.0% and 1.0% split left a partition's M6 between the top's M7
       crossings in neither analysis. Over the calibration row 100 um
       segments drop 2.6% on top of both budgets
     - serious
     - M7 straps at most 30 um apart over partitions, each partition's IR
       run fed only at the crossings
     - COR and PKR IR runs with those sources (*COR: supply feed at the
       M7 crossings and the first whole sign-off*, *PKR: supply fed at the
       top's strap crossings*), top IR run, the target check's IR split
   * - DR7
     - COR synthesizes to 75,000 cells at L = 2, the sizing rule picks L = 1
       and a reading takes 8,192 cycles (5.8 us)
     - serious
     - the rule stands, because the requirements set it. Counts come from
       the flow's own synthesis settings, and the throughput is restated for
       the chosen L
     - first-synthesis counts at each L
   * - DR8
     - Pixel (0, 0) and its three neighbours are bad, and interpolation
       divides by zero. Bad neighbours also entered crosstalk raw
     - minor
     - with no good neighbour the centre passes and is counted. A missing or
       bad neighbour takes the interpolated centre in crosstalk
     - ``badpixels``, model tests
   * - DR9
     - PKR at 95 x 140 um was 62.7%, COR 2 ended 12 um past the notch line
       in rev B, and the north-west block was checked against 0.96W
     - minor
     - derivation redone, COR 2 may cross the notch line because the notch
       starts above the south band, the north-west block fits 0.61W
     - floorplan derivation in the plan, floorplan check on both steppings
   * - DR10
     - Cycles per reading at 20,000 readings a second were given as 70,900
     - minor
     - 1.41 GHz / 20,000 = 70,500
     - none needed
   * - S1
     - The uplink stalls during reading A, B and C are queued and D is
       dropped. The modules still send D, and E takes D's samples under E's
       number and angle, one reading off for good
     - serious
     - a strobe count modulo 4 in link bits 47:46, advanced on every strobe,
       0 after a core reset. Packets with another tag are discarded
     - ``strobes``, ``uplink_stall``, model tests
   * - S2
     - Modules 2 and 5 lose power in one reading. The timeout ran only while
       a single link was awaited, so the reading never closed
     - blocking
     - the timer runs whenever a reading is open, the packer has room and
       one or more links hold up admission, and closes every such link
     - ``deadlink`` (two silent links)
   * - S3
     - Module 3 pauses 200 cycles before the CRC beat of a corrupt row 8,
       layer 0. Row 7 leaves first with its flag clear, and row 31 can miss
       its own error
     - serious
     - a row leaves only after all eight links gave the final status of rows
       r and r+1 of its layer (row 31 only itself)
     - ``latecrc``
   * - S4
     - Uplink outputs must be valid 438 ps after the ``clk`` port edge and
       ``tready`` 408 ps. A balanced tree from a west pin reaches them only
       after about 490 um of trunk and a partition tree
     - serious
     - the budgets count from the mean arrival, and port registers are
       balanced to it. The early branches first planned for the output
       registers are not used, because registers far ahead of the mean fail
       sign-off's port skew and turn the minimum delays into hold padding
     - sign-off clocks check (port skew) and slack at the partitions and the
       top
   * - S5
     - M7 straps every 30 um repeat with the COR step of 240 um in rev A and
       235 um in rev B, so COR 3 sees a 27.5 um end segment fed from one
       side, over three times the drop of the signed-off case
     - serious
     - straps placed at the same offsets from every COR instance's origin in
       both steppings, and COR's IR run fed at exactly those offsets
     - COR IR run, top IR runs of both steppings
   * - S6
     - ``cfg_rst_n`` falls just before a ``cfg_clk`` edge during a
       calibration write. The request register still captures 1 while some
       address bits are reset, and the core writes a wrong word
     - serious
     - both assertion and release pass the domain's two-flop synchronizer,
       and the minimum lengths include that delay
     - ``cfg_reset``, ``both_resets`` (a reset in each cycle of a transfer),
       sign-off clock-domain check
   * - N1
     - At L = 2 link 7 delivers the end of pass (row 6, layer 0) 20 cycles
       late. With a lag of six cycles the window of columns 63 and 0 of row 5
       is formed before the west COR's column 127 of row 6 exists. At L = 1
       any bubble does the same to an east neighbour
     - serious
     - the lag is counted in slots. Window slot s is formed when input slot
       s+6 leaves offset and gain, and the window drains after the second
       flush pass
     - ``slowlinks`` with irregular gaps, compared with the model
   * - N2
     - Strobe B is queued during A. Link 0 finishes A while link 5 is three
       passes behind, and link 0's next packet, row 0 of B, fails the tag
       check against A and is discarded, so link 0 is padded for all of B
     - serious
     - a link that has the final status of every pass of the open reading
       takes no beat until the next reading opens
     - ``strobes``, ``workload``
   * - N3
     - A calibration write waits behind a fill and ``cfg_rst_n`` pulses for
       four cycles. The front end then takes a read of ID, and the engine,
       finishing the old write later, acknowledges while the read's request
       is high. The read returns without being performed
     - serious
     - the engine drops a waiting access when its request falls and
       acknowledges only while it sees the request. An access already sent
       to a COR completes
     - ``cfg_reset`` (a reset while a write waits for a fill)
   * - N4
     - The link and strobe inputs have a minimum input delay of 0 ps.
       Captured on the balanced tree (about 250 ps at FF) they need about
       250 ps of hold delay on each of 433 bits, thousands of buffers in a
       20 um strip
     - serious
     - the input budgets count from the mean arrival (S4), so a capture
       register's hold requirement follows its offset from the mean and the
       derate on the latency, not the latency itself. Before the port
       registers were balanced, the first global route of the top still put
       about 5,000 hold buffers on the link inputs
     - top timing run, hold at FF
   * - N5
     - From the north-west control region, admission travels about 700 um to
       COR 3's far input pins and to link 7's FIFO. Two register stages give
       hops of about 350 um, over the 300 um a cycle allows
     - serious
     - the sequencer stays in the control region beside the strobe pins.
       Every signal to and from an ingress unit passes two registers each
       way, placed along its path, and a slot reaches the CORs through three
       stages and the COR input register
     - top placement timing run (+24.8 ps at SS, ideal clocks)
   * - N6
     - VDD and VSS straps each every 30 um but offset by 15 um leave one
       rail's end segments over a 222 um COR 21 um long and fed from one
       side, 21\ :sup:`2`/2 = 220 against 30\ :sup:`2`/8 = 113 between
       straps
     - serious
     - offsets symmetric about the middle of each COR, so that a mirrored
       COR (MY) sees them too, with VDD's outer straps within half a pitch of
       each edge. VSS's outer straps lie 23.4 um inside, and COR's IR run
       fed at the crossings judges them
     - COR IR run with sources at the strap offsets (VSS 1.45%, VDD 0.81%),
       top IR run
   * - N7
     - At the 0.16 um\ :sup:`2` per cell used for COR, PKR at 99 x 140 um
       holds 8,498 um\ :sup:`2` at 61.3%, over its 60%
     - minor
     - PKR drawn from its synthesized netlist at 143.208 x 117.72 um, 60.2%
       at the start. Rev B at 66% is not drawn yet
     - floorplan check on both steppings
   * - N8
     - Software clears RUN to load calibration while the gantry strobes three
       times. The modules advance their count by three, a chip that counts
       only accepted and dropped strobes does not, and every later packet is
       discarded for its tag
     - serious
     - the strobe count advances on every strobe pulse, whatever RUN is
     - ``strobes`` (strobes with RUN at 0)
   * - N9
     - Link 4 stops after the last data beat of row 31, layer 1 and no
       further strobe comes. No slot waits for admission, so the timer never
       runs and rows 30 and 31 of layer 1 never leave
     - serious
     - the timer also runs in the flush passes while a link owes the CRC
       beat of row 31, layer 1, and the last flush slot waits until no link
       owes it, so a reading ends only when every link's last status is in
       and a closure always names the reading the link collects. Such a
       closure errors that pass alone (rows 30 and 31 of layer 1 flagged),
       counts once in LINK_TIMEOUTS and not in LINK_ERRORS, and ends the
       packet, so that the module's next packet can start the next reading.
       Before the fix the next reading's timer closed the link under that
       reading's number, which the link, still in the last one, ignored
     - ``deadlink`` (link 3 leaves out the CRC beat of row 31, layer 1 in the
       first of three readings), link ingress protocol model
       (``link_ingress_fault1`` deadlocks without the rule)
   * - N10
     - Software lowers TIMEOUT from 4,096 to 100 while the saturating timer
       is at 2,000. An equality compare never fires, and the waiting links
       are never closed
     - minor
     - a link closes when the timer is at or above TIMEOUT
     - ``deadlink`` (TIMEOUT written during a wait)
   * - N11
     - A core reset alone sets the strobe count to 0 while the modules'
       counts stand at 2. Every packet is discarded for its tag and every
       reading times out on all links
     - serious
     - no fix in the chip, which cannot see the modules' counts. The
       interface requires the system reset that drives ``rst_n`` to reset
       them too
     - ``core_reset`` (bench modules reset their counts with ``rst_n``)
   * - R1
     - A module sends the first beats of a reading's row 0, layer 0 packet
       just before the sequencer has seen the reading's strobe. The ingress
       took them from the port, matched them to no reading and dropped them,
       so every link missed the packet's start, was padded and timed out,
       and every row header carried all eight error flags
     - serious
     - the ingress keeps a beat in its input buffer (now four beats) until
       the beat's reading is open or queued, and drops at once only what is
       left of a reading the link abandoned
     - every case run of the bench
   * - R2
     - At L = 3 a queue of four entries per COR writing one word a cycle
       overflows after 33 cycles under the uplink pattern
       ``000110111110001111101111100000100``. The plan had expected at most
       three words in a queue
     - serious
     - eight entries per COR queue and two writes a cycle, one to an even and
       one to an odd bank
     - exhaustive enumeration of the queues at L = 3, ``queue_room``
       assertion of the packer in every bench run
   * - R3
     - Both resets fall together at power-up and end at their old minimum
       lengths (32 ``clk`` cycles and 3 ``cfg_clk`` periods for ``rst_n``).
       The register engine leaves reset while the front end, reset only at
       the 5th ``cfg_clk`` edge, still drives an unknown request, and an
       unknown access reaches every COR
     - serious
     - ``rst_n`` held for at least 64 ``clk`` cycles and 6 ``cfg_clk``
       periods, so the front end's request is 0 before the core leaves
       reset. ``cfg_ack`` is 0 from the 5th ``cfg_clk`` edge of a cfg reset
     - four-state reset check on the chip netlist (both resets at minimum
       length), ``both_resets``
   * - R4
     - A part-select written at a variable position becomes a shift with a
       negative base once the RTL is read into a netlist, and the cycle
       simulator reads that base wrongly. In the mutant runs calibration
       entries 1 to 3 and some packer bank selects read back zero
     - serious
     - every such write is a compare per position, with constant part
       selects
     - mutant runs of sign-off, the pass with no mutant on
   * - R5
     - Link 0's module is silent for reading 0 while the uplink holds it
       open. Strobes 1 and 2 are queued, 3 and 4 dropped, and link 0, still
       waiting for a row 0 packet with tag 0, takes the first packet of
       strobe 4 into reading 0. A module four strobes behind does the same
       with its late packets after the timeout has closed its links
     - serious
     - no change in the chip. The interface states a system limit, under
       which no strobe may be issued while a module still owes a packet of
       the fourth strobe before it. The timing block and the modules
       guarantee it
     - link ingress protocol model, run with the limit. Bench runs
       ``tagwrap`` and ``tagbehind`` send both cases against the chip's
       outcome beyond the limit
   * - R6
     - With the ``tready`` registers on an early branch (S4 as first fixed),
       ``tready`` took the framer's state through about 450 ps of logic from
       balanced registers, and those paths missed by up to 216 ps
     - serious
     - a four-beat input buffer, with ``tready`` registered from its
       indices alone, four to six gate levels
     - top clock tree run, the twelve bench runs
   * - R7
     - One reset branch of the control region reached every pipeline valid
       bit on the die in one cycle, with hops of several hundred um
     - serious
     - every relay stage carries its own reset register, fed from the one
       before it and starting at a branch at its source. Each COR's outgoing
       pipelines have a branch of their own, and every valid bit is cleared
       by the 10th ``clk`` edge after ``rst_n`` falls
     - top placement timing run, the twelve bench runs, four-state reset
       check (to be repeated on the new netlist)
   * - R8
     - ``upl_tready`` drove a clock gate's enable and the hold-or-take select
       of 130 uplink registers. With those registers on PKR's early branch
       the paths missed by 55 to 98 ps
     - serious
     - an uplink master module whose output registers, two skid entries and
       accepted flags are the only registers ``upl_tready`` reaches. The
       eight-word buffer learns of accepted beats a cycle late, and
       ``release_valid`` follows two cycles after the CRC beat is accepted.
       The master sits on the balanced tree (S4)
     - formal check of buffer and master, the twelve bench runs, PKR's
       sign-off timing (+38.0 ps on ``upl_tready`` at SS)
   * - R9
     - COR's IR run, fed only at the top's M7 crossings, gave 3.05% VSS drop
       at the west line buffer, against 2.0%
     - serious
     - COR's M6 straps widened to 0.544 um and the line buffers given M5
       straps every 1.8 um (VSS 1.45%, VDD 0.81%)
     - COR sign-off

Cases worked that held: the pin counts against the edges (281 west pins on
344 um, 409 south pins on 677 um and 131 uplink pins on 94 um of the notch
edge, as placed),
calibration banks read per slot at every L (at most two), line-buffer
capacity at every L, PKR's row store (16 slots of 128 words fill the 2,048
words) and its bank map for two reads and four new writes a cycle, the
derated calibration read (about 490 of 688 ps), the edge exchange of COR 0
and COR 1 in four cycles with two registers, the minimum reset lengths
against the synchronizers and the tree for each reset alone (both together
failed, see R3), the uplink backlog of 2 cycles per row at L = 2 against 16
row slots, and the rev B fit of both bands with 10 um channels.

Macro clock gating
------------------

The gates that release 2.0 puts in front of every macro clock changed the
plan, so the plan of that change was reviewed in the same way, from the
requirements, that plan and the design of release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 20

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - DR11
     - An idle bar set as a share of the workload figure can't be met.
       Sign-off adds each macro's configured power (2.5, 1.5 and 1.0 mW)
       whatever its activity, and at the top each partition's own run. COR's
       68.8 mW of macro power was 45.5 mW of clock pins, 22.0 mW configured
       and 1.3 mW of leakage, so COR can't idle below 23.3 mW
     - serious
     - the idle bar holds each level's macro activity power (macro power less
       the configured share and the macros' leakage) to 0.5 mW. The
       configured share is shown apart, and the top's idle run gives each
       partition its own idle figure
     - idle-window power run at every level, with the breakdown
       (``make power-windows``, *Power windows on release 1.2's layouts*,
       *Release 2.0 sign-off run*)
   * - DR12
     - A gate in front of one macro clock pin drives a net with one sink,
       which the tree builder leaves alone, so an x1 gate drives the 25 fF pin
       by itself: about 330 ps of slew and 170 ps of delay at SS, against the
       60 ps slew limit and COR's +2.9 ps of setup
     - serious
     - the flow sizes each macro gate for its pin before the tree
       (``ICGx8DC_ASAP7_75t_L``), the tree builder counts its delay into the
       branch, and each macro clock pin's slew and arrival are held at every
       corner
     - slew and insertion delay at every macro clock pin at SS, TT and FF,
       before and after (``make macro-clocks``, *Macro clock pins of release
       1.2*, *Macro clocks of release 2.0's layouts*); sign-off's slack,
       clocks and electrical checks
   * - DR13
     - A clean release run fails its record check, since the record holds
       release 1.2's power and the new figures fall by far more than 2%
       (``cor,power_mw,79.579`` against about 37 mW)
     - serious
     - the record is taken again on the settled layouts (``--record``) and
       committed before the clean release run
     - the release run's record check (*Release 2.0 sign-off run*)
   * - DR14
     - The workload run is mostly register traffic (295 transfers, about
       24 us, before three readings of about 9 us), so its power over the
       whole run is neither a reading's power nor its energy, and an average
       at 20,000 readings/s built on it understates a reading
     - serious
     - a reading's energy comes from a power window over one reading
     - reading-window power run at every level (``make power-windows``,
       *Power windows on release 1.2's layouts*, *Release 2.0 sign-off run*)
   * - DR15
     - Separate gates on a line buffer's read and write clocks break its
       read of the old word. Every write also reads that address, and a
       write clock that leads by tens of picoseconds makes the read return
       the word just written, which no zero-delay run can show
     - serious
     - one gate per line buffer, on the read enable that every write
       implies, drives both clocks, and the flow keeps both pins on one net
       from one driver
     - rclk-to-wclk skew of every line buffer at every corner
       (``make macro-clocks``, *Macro clock pins of release 1.2*, *Macro
       clocks of release 2.0's layouts*)

Cases worked that held: each gate's enable is the registered enable that its
macro samples on the same edge, and the macros' views and our models keep
output and contents with the enable low, so function and cycle counts stay;
the enables reset synchronously; the gates are open in shift, where the macro
enables are scan flops, so every macro is written with scan data and
calibration must be loaded again after a scan test; the gate enables have a
whole cycle; with every macro clock pin stopped the workload floors are
34.1 mW for COR and 18.7 mW for PKR, which puts the targets in reach; the
locked COR unit bench writes through the calibration bank's inner ``u_ram``,
whose name stays.
