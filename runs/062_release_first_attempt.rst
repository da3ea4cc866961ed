Release sign-off, first attempt
===============================

Commit ca844be was cloned into an empty folder, beside a read-only copy of the limits, and went
through ``make -k signoff`` without ``-j`` from 05:03 UTC. Rev A's half took 76 minutes::

   SIGNOFF PASS cor: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   TARGETS PASS cor: 7 of 7 rows without a miss
   SIGNOFF PASS pkr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   TARGETS PASS pkr: 7 of 7 rows without a miss
   SIGNOFF FAIL raja_das (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults
   TARGETS FAIL raja_das: 15 of 16 rows without a miss
   reset check: 9 passed, 0 failed
   FLAT TIMING PASS
   PASS pin access: every pin reached with no violation

The six hand-off constraint checks passed, and flat timing gave +8.45 ps of setup at SS and
+8.06 ps of hold. The top's 29 other checks passed, DRC, LVS and record among them. Two things
failed.

- The ir check read the figures of the fault that *Top: chip grid contract and IR share*
  describes, on the node at u_cor0's centre::

     fail drop/VDD: 1.5674 % (at most 1), 11 mV at u_cor0 (203.868, 257.257)
     fail drop/VSS: 2.9719 % (at most 1), 20.8 mV at u_cor0 (203.868, 256.617)

  *Top: IR check under sign-off 1.6d* had removed the two 'tool:' rows after ``--only ir``
  passed in the developers' build folder. We ran ``--only ir`` on this clone's build as well,
  and it read 1.5674% and 2.9719% too. The final DEF, the netlist and COR's LEF and GDS of the
  two build folders are the same, byte for byte, and both runs gave u_cor0 its own run's
  79.58 mW. We did not find the input that makes the difference, and the rows are back.
- The target check compares the strap drop's feeds with the sign-off configuration's power
  sources, and found five more VSS feeds than listed: the chip grid's rows cross the shared
  VSS strap at x = 34.64 um five times, and ``power.sources`` had not been written again after
  the strap was added. Rev B's list was unchanged, since its grid had the strap already.

We stopped the run at 06:19 UTC, during rev B's PKR sign-off, whose checks then failed as their
tools were killed. Commit aab26d9 restores both rows and writes rev A's sources again from the
final DEF (554 VDD and 566 VSS points). The strap drop read 0.706% on both rails here.

The difference is now found (*Top: the two ir readings*): the developers' build folder held
partition runs made on an earlier RTL of the top, so its ``--only ir`` runs gave the partitions
no current. Both runs of this clone gave them their own runs' power.
