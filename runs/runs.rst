====
Runs
====

Every run is on the full RTL at the slow corner (1.08 V, 125 C) with the func constraints, scan
flops in place and 5% derates. Placement timing uses ideal clocks and parasitics estimated from
placement, so it is the trial figure that the floorplan and the RTL are judged by. Routed timing
uses propagated clocks and parasitics extracted by OpenROAD from the routed database, which is the
flow's figure and not sign-off. Hold, global-route overflow and DRC are not run before the clock
tree and routing exist. Cell area excludes filler cells.

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 10 10 14 8 8 12

   * - run
     - commit
     - stage reached
     - core_clk WNS (ns)
     - core_clk TNS (ns)
     - worst hold (ns)
     - overflow
     - DRC
     - cell area (um2)
   * - place-flat
     - before 281ae06
     - detailed placement
     - -1.645
     - -395.4
     - not run
     - not run
     - not run
     - 1,068,901
   * - place-hier
     - before 281ae06
     - detailed placement
     - -0.492
     - -4.554
     - not run
     - not run
     - not run
     - 1,121,789
   * - base (COUNTER_WIDTH 16)
     - 281ae06
     - detailed placement
     - +0.009
     - 0
     - not run
     - not run
     - not run
     - 1,116,995
   * - cw12 (COUNTER_WIDTH 12)
     - 3ee48ed
     - detailed placement
     - -0.295
     - -2.304
     - not run
     - not run
     - not run
     - 1,062,954
   * - rt1
     - 3ee48ed with the first clock hooks
     - detailed routing
     - -0.312
     - not recorded
     - -0.108 (fast)
     - 0
     - 0
     - 1,172,349
   * - rt2
     - rt1 with egress delay chains and repair margins
     - detailed routing, stopped in antenna repair
     - not reached
     - not reached
     - not reached
     - 0
     - 0
     - not recorded
   * - rt3
     - the commit that adds the clock and route hooks
     - detailed routing with antenna repair
     - -0.068
     - -0.068
     - -0.047 (fast), -0.006 (slow)
     - 0
     - 0
     - 1,185,444
   * - s1
     - 271e970
     - GDS, sign-off run
     - -0.235
     - -2.057
     - +0.005 (fast)
     - 0
     - router 0, deck 7 (density)
     - 1,249,942
   * - s1e
     - ECO of ca8eadf on s1's routed database
     - detailed routing again
     - -0.214
     - not recorded
     - +0.062 (fast)
     - 0
     - router 0
     - not recorded
   * - base
     - 7c92822, make signoff
     - GDS, sign-off run
     - -0.119
     - -0.800
     - +0.046 (fast)
     - 0
     - router 0, deck 0 counted
     - 1,252,228

   * - s2
     - 9d6a6be
     - routing, then three ECO versions
     - -0.031 (routed); -0.041 after the fourth ECO
     - -0.050 (routed)
     - -0.036 (fast, routed); +0.053 after the fourth ECO
     - 0
     - router 0
     - not recorded
   * - record-5cbf6e8
     - 5cbf6e8, make signoff
     - GDS, the earlier sign-off run of record
     - -0.134 (sign-off)
     - -1.144 (sign-off)
     - +0.051 (sign-off, shift at fast)
     - 0
     - router 0 before the ECO; sign-off 19,202 markers after it
     - 1,265,121
   * - s3
     - ECO experiment on s2's routed database
     - ECO with 40% margins, setup margin 0.15 ns, full global and detailed route
     - -0.461 (sign-off)
     - not recorded
     - -0.105 (sign-off, fast, 15 endpoints)
     - 0
     - router 0
     - not recorded
   * - x1
     - ECO experiment on s2's routed database
     - ECO routing only the changed nets; stopped in detailed routing (DRT-1010)
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - not recorded
   * - s4
     - ECO experiment on s2's routed database
     - ECO with 40% margins, congestion allowed; stopped in detailed routing (DRT-0352)
     - +0.052 (global-route estimates)
     - not recorded
     - not reached
     - GRT-0115
     - not reached
     - not recorded
   * - s5
     - 40% margins from global route on, s2's clock tree
     - GDS, partial sign-off
     - -0.093 (sign-off)
     - not recorded
     - -0.009 (sign-off, fast)
     - 0
     - router 0
     - not recorded
   * - record
     - 1ce06c5, make signoff
     - GDS, sign-off run of record
     - -0.041 (sign-off)
     - -0.041 (sign-off)
     - +0.049 (sign-off, shift at fast)
     - 0
     - router 0, deck 0 counted
     - 1,265,127
   * - release-1.0
     - dae6fa3 (first release attempt), make signoff, then signoff run --release
     - GDS, sign-off, release run (SIGNOFF FAIL: slack, electrical)
     - -0.041 (sign-off)
     - -0.041 (sign-off)
     - +0.049 (sign-off, shift at fast)
     - 0
     - router 0, deck 0 counted
     - 1,265,127
   * - x2e
     - 85d4be0's ECO on s2's routed database
     - GDS, partial sign-off
     - +0.055 (sign-off)
     - 0
     - +0.052 (sign-off, shift at fast)
     - 0
     - router 0
     - not recorded
   * - x3
     - b45bd70's ECO on s2's routed database
     - GDS, partial sign-off
     - +0.054 (sign-off)
     - 0
     - +0.058 (sign-off, func at fast)
     - 0
     - router 0
     - not recorded
   * - x4
     - 5675461's ECO, margin 5 (one design-wide load figure), on s2's routed database
     - GDS, partial sign-off
     - -0.090 (sign-off)
     - not recorded
     - +0.060 (flow)
     - 0
     - router 0
     - not recorded
   * - x5
     - 7262945's ECO (margin 15, each pin against its own limit) on s2's routed database
     - GDS, partial sign-off
     - +0.023 (sign-off)
     - 0
     - +0.048 (sign-off, shift at fast)
     - 0
     - router 0
     - not recorded
   * - clean 7262945
     - 7262945, clean clone, make signoff
     - GDS, full sign-off (SIGNOFF FAIL on clock-pin slew)
     - +0.023 (sign-off)
     - 0
     - +0.048 (sign-off, shift at fast)
     - 0
     - router 0, deck pass
     - 1,265,813
   * - x7
     - x5 with the egress delay cells, on s2's routed database
     - GDS, partial sign-off
     - +0.014 (sign-off)
     - 0
     - +0.040 (sign-off, shift at fast)
     - 0
     - router 0
     - not recorded
   * - x8
     - e6223f8's ECO (clock-pin buffer, egress cells), make eco on s2's routed database
     - GDS, partial sign-off
     - -0.038 (sign-off)
     - -0.038 (flow)
     - +0.053 (flow, func at fast)
     - 0
     - router 0
     - not recorded
   * - x9
     - x8 with sizing on the extraction in the hold session (not kept)
     - GDS, partial sign-off
     - -0.088 (sign-off)
     - -0.088 (flow)
     - +0.055 (flow, func at fast)
     - 0
     - router 0
     - not recorded
   * - x10
     - fe2ef7c's ECO (setup guard 0.25 ns), make eco on s2's routed database
     - stopped in the ECO's functional session
     - +0.223 (flow, after the hold session)
     - 0 (flow, after the hold session)
     - +0.052 (flow, func at fast, after the hold session)
     - not run
     - not run
     - not recorded
   * - x11
     - 19bfd30's ECO (setup guard 0.5 ns), make eco on s2's routed database
     - GDS, partial sign-off (9 of 9 passed)
     - +0.033 (sign-off)
     - 0
     - +0.039 (sign-off, func at fast)
     - 0
     - router 0
     - not recorded
   * - clean 19bfd30
     - 19bfd30, clean clone, make signoff
     - GDS, full sign-off (SIGNOFF FAIL on 4 SRAM input slews)
     - +0.029 (sign-off)
     - 0
     - +0.046 (sign-off, shift at fast)
     - 0
     - router 0, deck pass
     - 1,266,486
   * - x12
     - the macro-input driver buffers on the clean run of 19bfd30's routed database
     - GDS, partial sign-off (5 of 5 passed)
     - +0.042 (sign-off)
     - 0
     - +0.052 (sign-off, shift at fast)
     - not run
     - not run
     - not recorded
   * - record 8b44aaa
     - 8b44aaa (design of 2aab8eb), clean clone, make signoff; release run after it
     - GDS, full sign-off (SIGNOFF PASS, 30 passed)
     - +0.175 (sign-off)
     - 0
     - +0.038 (sign-off, func and mbist at fast)
     - 0
     - router 0, deck pass
     - 1,266,489
   * - r12
     - 84acc68 (rebuilt timing graph at the clock tree), in the working tree
     - GDS, sign-off (SIGNOFF FAIL: electrical, 1 pin; rebuilt not yet committed)
     - +0.125 (sign-off)
     - 0
     - +0.044 (sign-off, func and mbist at fast)
     - 0
     - router 0, deck 0
     - 1,265,909
   * - r13
     - 129f52a (ECO buffers on macro-driven nets), from r12's ECO shift session
     - GDS, sign-off of parasitics, corners, slack, electrical and clocks only (all passed)
     - +0.224 (sign-off)
     - 0
     - +0.049 (sign-off, shift at fast)
     - 0
     - not run
     - not measured
   * - clean 08b25e1
     - 08b25e1, clean clone, make signoff (first attempt at release 1.1)
     - GDS equal to r13's; sign-off stopped after the rebuilt check failed (2 models, arc order)
     - not reached
     - not reached
     - not reached
     - 0
     - not reached
     - 1,265,954 (its final database equals release 1.1's)
   * - release 1.1
     - 5aedbc3, clean clone, make signoff; release run after it (release commit e880681)
     - GDS, full sign-off (SIGNOFF PASS, 30 passed)
     - +0.224 (sign-off)
     - 0
     - +0.049 (sign-off, shift at fast)
     - 0
     - router 0, deck 0
     - 1,265,954
   * - g1
     - 0ce79a8 RTL, c19df24 flow
     - global route, detailed route; stopped in the ECO's hold session
     - -1.385 (routed, before the ECO)
     - -5.911
     - +0.170 (registers, routed, before the ECO, fast)
     - 0
     - router 0
     - 1,092,046 placed (54.28%, over 53 +- 1)
   * - g2
     - 603751a RTL, flow up to b354a0d
     - GDS, sign-off (slack and rebuilt failed)
     - -0.256 (sign-off)
     - -0.833
     - +0.054 (sign-off, shift at fast)
     - 0
     - router 0
     - 1,064,095 placed (52.89%); 1,219,796 at the end
   * - g3
     - fdc723f and later (ECO setup session), from g2's functional ECO session
     - GDS, sign-off of slack, electrical, clocks, rebuilt and lock only (all passed)
     - +0.233 (sign-off)
     - 0
     - +0.053 (sign-off)
     - 0
     - router 0
     - not measured
   * - clean bb0a849 (release 1.2)
     - bb0a849 (RTL 603751a)
     - GDS, full sign-off (SIGNOFF PASS, 30 checks), own checks (12 of 12), release run (SIGNOFF PASS, 31)
     - +0.233 (sign-off)
     - 0
     - +0.053 (sign-off, shift at fast)
     - 0
     - router 0; DRC 0 (863 rules)
     - 1,064,095 placed (52.89%); 1,220,434 at the end
   * - m1 (pointer mends)
     - 65b6a14 (RTL f9854f6, mends of release 1.2's RTL) to the ECO's functional session; its setup
       session at 241f125
     - GDS, sign-off of 1335d92 (SIGNOFF_BUILT=1): SIGNOFF FAIL (electrical), 29 checks passed
     - +0.261 (sign-off)
     - 0
     - +0.047 (shift at fast); +0.054 func and mbist at fast (sign-off)
     - 0
     - router 0; DRC 0
     - 1,082,847 placed (53.82%); 1,240,244 at the end
   * - m2 (egress fetch deferral)
     - 9fb148c to the route stage, 09fd3be from the ECO on
     - GDS, sign-off of 8cff629 (SIGNOFF_BUILT=1, SIGNOFF_RECORD=1): SIGNOFF PASS, 30 checks
     - +0.166 (sign-off)
     - 0
     - +0.059 (func, mbist and shift at fast, sign-off)
     - 0
     - router 0; DRC 0 (863 rules)
     - 1,084,697 placed (53.91%); 1,245,794 at the end

Routed figures of s2 and the run of record are the flow's extraction at the sign-off's parasitics,
which agreed with the sign-off's to the picosecond on run base (runs/correlation-base.txt); those of
s1, s1e and base are the flow's own extraction at the end of routing, not sign-off;
the sign-off figures of base are in the README and signoff/pending.

The placement runs are described in the record *First placement of the full chip*, and the routed
runs in *First clock tree and routing*, *First sign-off run on a routed chip* and *Sign-off of
the clean build*; s2 and the run of record in *Timing at the sign-off's parasitics* and *Sign-off run
of record at 5cbf6e8*; s3, x1, s4, s5 and x2 to x12 in *ECO attempts on the routed database of run s2*; the run of
record at 1ce06c5 in *Sign-off run of record at 1ce06c5*; the first release attempt (dae6fa3) in *Release 1.0*; the clean run of 7262945 in *Clean sign-off run of 7262945*; the clean run of 19bfd30 in *Clean sign-off run of 19bfd30*; the run of record at 8b44aaa and release 1.0 in
*Sign-off run of record at 8b44aaa, and release 1.0*; r11 to r13 in *Layout runs r11 to r13*; the two clean runs of release 1.1 in *Release 1.1*; g1 to g3 in *Clock gating: runs g1 to g3*; the clean run of release 1.2 in *Release 1.2*; the enable
mutant probe in *Probe: mutants of the clock gate enables*; m1 in *Pointer processing mends: run m1*;
m2 in *Broadcast recentre and egress capacity: run m2*.

RTL freeze
==========

The RTL was frozen at commit a29ca5e for releases 1.0 and 1.1. The freeze is reopened for one job
only, with power as its reason: the clock gating of release 1.2 (commits 0ce79a8 and 603751a), proved
sequentially equivalent to the RTL of release 1.1 by ``make equiv``. Release 1.2 was signed off at
commit 2f9b8d1, and the RTL is frozen again at commit 603751a, the RTL of release 1.2. Other RTL changes need a reason from a report, a review finding or a
failing test. After release 1.2 the freeze was reopened for the four pointer-processing mends (record
*Pointer processing mends: run m1*) and the egress fetch deferral (commit 9fb148c, record *Broadcast
recentre and egress capacity: run m2*), each with a failing test. The outline comes from 53% utilization of the area left by the
macro column, its halos and the keep-out, with the cell area of the first synthesis of the full RTL
(flow/floorplan.tcl).

.. list-table::
   :header-rows: 1

   * - outline
     - side (um)
     - area (mm2)
   * - core
     - 1,711.2
     - 2.930
   * - die, set by the pad ring
     - 2,580
     - 6.656

Run base placed 53.54% of that area and ended at 62.24% after the clock tree and repairs.
