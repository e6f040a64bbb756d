============
Release 1.0
============

This record is of the first attempt at release 1.0, commit dae6fa3, which failed. Release 1.0 passed
later at commit 70e0149 (record *Sign-off run of record at 8b44aaa, and release 1.0*).

The attempt was commit dae6fa3. Its flow is that of 1ce06c5, the run of record at the time: the
commits between them change only signoff/pending and the README.

Build
=====

``make signoff`` ran once, uninterrupted, in a clean clone of dae6fa3 with the kit and the lock beside
it (variant base, eight threads), from 14:41 to 18:41; other runs shared the machine, which made it
22 minutes slower than the run of record. Stages: synthesis and placement to 14:49, clock tree to 14:54,
global route to 15:03, detailed route to 15:37, ECO to 16:24, final database 16:30, GDS 16:39, then the
sign-off and the eleven own checks.

Its sign-off ended SIGNOFF OPEN with 29 checks passed (the record check included, against
runs/signoff.csv); open: slack and electrical, on the pending list; not applicable: frozen, levels,
faults. Every figure in its report equals the run of record's but the bench's run time. All 11 own
checks passed with the run of record's figures (scan chains 1,118 to 1,122 flops, RAM test 1,770 of
2,568 detected and 798 redundant, BIST IR drop 2.217% VDD and 1.867% VSS). The netlist and DEF of its
hand-off views are byte for byte those of the run of record.

Release run
===========

``signoff run signoff/kingfisher.toml --release -j 6 --out build/signoff-release`` ran on the same
build after the sign-off step, from 18:11 to 18:52, while the own checks of ``make signoff`` ran.

Verdict: **SIGNOFF FAIL**, 29 checks passed; failed: slack and electrical, which the release bars do
not allow open; not applicable: frozen (the configuration freezes nothing), levels (no hardened
block) and faults (no fault is listed). The record check passed all 19 items against
runs/signoff.csv, and DRC (0 counted), LVS (25 of 25), routing, antenna, grid and IR passed.

.. list-table::
   :header-rows: 1

   * - miss
     - figure in the release run
     - attempts, and what limits it
   * - setup, func and mbist, slow
     - -0.041475 ns, 1 of 18,936 endpoints: bank 3 u_arbiter/pending_write[0] to b_addr_q[3]
     - ECO variants 5cbf6e8 (-0.134 ns), 1ce06c5 (-0.041), s3 (-0.461), s5 (-0.093): each full reroute
       of the ECO moves the paths near the limit by 0.04 to 0.46 ns. Met since, on run s2's layout,
       by the ECO of 85d4be0 (x2e, +0.055 ns) and b45bd70 (x3, +0.054 ns), neither yet in a clean run
   * - slew, every mode, slow
     - 3 pins, worst 2.677 ns against 2.507 (u_core/_23_/A, net u_core/_02_ over 405 um)
     - 40% margins at global-route estimates (s3, s5) cleared them and lost setup; repair on the
       extraction (x2e) left this net; a buffer at its driver (x3) cleared every slew pin
   * - load, every mode, slow and typ
     - 5 pins at slow (worst place28685/X 351.4 fF against 300), 1 at typ (315.2 fF)
     - cleared by the 40% margins of s3 and s5, which lost setup; x3 leaves 1 pin at slow (319.9 fF),
       an 800 um net that the ECO's full reroute lengthened

So release 1.0 is not signed off. Its hand-off views are those of ``make handoff`` on this build.
