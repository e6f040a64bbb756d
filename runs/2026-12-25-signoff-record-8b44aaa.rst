====================================================
Sign-off run of record at 8b44aaa, and release 1.0
====================================================

``SIGNOFF_RECORD=1 make signoff`` ran once, uninterrupted, in a clean clone of commit 8b44aaa with the
kit and the lock beside it (variant base, eight threads; the ECO's sessions at six). The machine ran
nothing else until the clock tree stage had ended. It started at 07:54, the sign-off ended SIGNOFF
PASS at 11:09, and the project's own checks followed. The design and flow files of 8b44aaa are those
of 2aab8eb (the commits between them change only runs/ and the README).

runs/signoff.csv, runs/correlation-record.txt, runs/macro-pins-record.txt, runs/tree-record.txt,
route-record.png and congestion-record.png come from this run. Commit 70e0149 adds only this run's
runs/signoff.csv to 8b44aaa, so its tree equals the clone's working tree after the run.

![routed chip, run of record](route-record.png)

Build
=====

.. list-table::
   :header-rows: 1

   * - stage
     - end
     - result
   * - synthesis, floorplan, placement
     - 08:01
     - 57,808 logic cells; 3_place.odb equal byte for byte to run s2's
   * - clock tree and its repair
     - 08:04
     - macro branch tapped from clknet_1_1_0 at a branch delay of 0.268 ns; 4_1_cts.odb equal to
       run s2's; 4,135 hold buffers at a margin of 0.2 ns
   * - global route
     - 08:11
     - no overflow
   * - detailed route
     - 08:37
     - no violation; 5_2_route.odb and 5_3_fillcell.odb equal byte for byte to run s2's
   * - ECO (egress reports, six sessions, full reroute)
     - 09:34
     - see below
   * - final database, GDS with seal ring and fill, hand-off tables
     - 09:48
     -
   * - signoff run (DRC 81 minutes of it)
     - 11:09
     - SIGNOFF PASS

So the ECO of 2aab8eb started from run s2's routed layout, the one that runs x1 to x11 started from.

ECO
===

On s2's layout the ECO behaved as in run x11, with the macro-input buffers of 2aab8eb added:

- shift session: one clock buffer ahead of bank 3 bist_addr_q[2], hold buffers for the shift
  constraints; after it, shift hold at fast +0.050 ns;
- hold session: it began at -0.165 ns setup (3 endpoints) and -0.106 ns hold at fast (19 endpoints).
  It added 29 driver buffers, among them those on bank 0 and bank 1 a_men and on SRAM input nets,
  the setup guard changed 40 cells (bank 4 b_addr_q[4] from -0.165 to +0.805 ns, egress 0
  running[5] from +0.087 to +0.600 ns), and 9 egress pads got a delay cell;
- functional session: 615 nets changed, every wire cleared and the chip routed again. The flow then
  read +0.175 ns setup at slow and +0.038 ns hold at fast.

Sign-off
========

Verdict: **SIGNOFF PASS**, 30 checks passed; not applicable: frozen (the configuration freezes
nothing), levels (no hardened block), faults (no fault listed) and record (the run wrote
runs/signoff.csv). signoff/pending was empty.

.. list-table::
   :header-rows: 1

   * - check
     - figure
   * - slack, setup func and mbist, slow
     - +0.17498 ns: egress 0 u_sequencer/slot_select[8] to u_generator/pointer[51]
   * - slack, hold
     - func and mbist fast +0.03813 ns (bank 4 bist_addr_q[2] to the macro's B_BIST_ADDR[2]); shift
       fast +0.0493 ns; func slow +0.179 ns
   * - egress outputs, by sign-off
     - output setup +0.419 ns at slow (w_out_data[0]), output hold +0.150 ns at fast (e_out_frame)
   * - egress outputs, flow/report_egress.tcl (one corner at a time)
     - setup +0.419 ns at slow (w_out_data[0]), hold +0.150 ns at fast (e_out_data[5], e_out_frame)
   * - electrical
     - no pin over in any mode at any corner
   * - clocks
     - worst register clock pin 113.45 ps at typical (limit 150), port skews within limits
   * - routing, antenna
     - 0 opens, 0 shorts, 0 rule violations; 0 nets over an antenna rule
   * - DRC, LVS
     - 863 KLayout rules and density, 0 violations; LVS 25 of 25 (293,809 instances, 78,770 nets)
   * - IR, power
     - VDD 1.178%, VSS 0.922% (limit 3%), fed at the core supply pads; 171.1 mW
   * - size, goals
     - 57,808 logic cells; die 6,656,400 um2, core 2,930,156 um2
   * - everything else (lock, rebuilt, design, structure, placement, bench, crossings, equiv, grid,
       parasitics, corners, coverage, constrained, sdc, exceptions, macros, gatesim, rtl, mutants)
     - pass

The flow's extraction read the 20 worst setup endpoints as the sign-off did, to the picosecond
(runs/correlation-record.txt). The thinnest margin is now func hold at the fast corner on the BIST
address pins of bank 4's macro (+0.038 ns); setup's worst paths are the ten pointer[50..59] endpoints
of egress 0, at +0.175 to +0.192 ns.

Own checks
==========

All 10 of the project's own checks that ``make signoff`` runs after the sign-off passed, and ``make
signoff`` exited 0 at 11:53:

- floorplan: 53.64% of the area left by the macros, halos and keep-out placed (target 53 +- 1), keep-out
  clear; routed layers: signal shapes on Metal1 to Metal5 only, 62.95% at the end (not judged);
- scan chains: 8,962 flip-flops in 8 chains of 1,118 to 1,122, 10 lockup latches, no chain ending on
  a synchronizer's first stage; scan shift: every chain flushed on the final netlist;
- correlation: the 20 worst setup endpoints equal to the picosecond (runs/correlation-record.txt);
- macro pins: 2,568 functional pin checks, none reached by an exception; worst setup +0.877 ns (port A
  data out, slow), worst hold +0.038 ns (port B BIST pins, fast) (runs/macro-pins-record.txt);
- RAM-sequential test: 12,303 of 12,303 expected bits, 1,770 of 2,568 stuck-at faults detected, 798
  redundant behind tie-offs, 0 others;
- four-state reset: 0 of 10 outputs unknown;
- BIST power: 154.6 mW against the workload's 134.0 mW (core, typical corner); IR drop at the BIST
  run's 158.0 mW on the grid 1.967% VDD and 1.617% VSS (limit 3%);
- hand-off views built.

Clock tree stage, repeated
==========================

Six more runs of the clock tree stage alone were made from run s2's placement database while this
run routed and repaired: three at six threads and three at eight, each with a probe that wrote the
tree as the tree builder left it and the arrival times that the tap choice reads. All six gave the
same tree, the same arrivals, the tap at 0.268 ns and s2's 4_1_cts.odb byte for byte.
Of the thirteen runs of this stage from that placement so far (this run's included), two differed
(0.293 and 0.305 ns), both on a machine that other runs loaded during the stage. The cause remains
unknown, so the rule stands: a clean run starts on an otherwise idle machine.

Release run
===========

``signoff run signoff/kingfisher.toml --release -j 6 --out build/signoff-release`` ran on the same
build after the sign-off step, from 11:09 to 11:53, while the own checks ran. The working tree was
that of commit 70e0149 (8b44aaa with this run's runs/signoff.csv).

Verdict: **SIGNOFF PASS**, 31 checks passed, the record check included (19 of 19 items against
runs/signoff.csv); not applicable: frozen, levels and faults. Its figures equal the run's own: setup
+0.17498 ns, hold +0.03813 ns, 171.1 mW, wire length 5,068,733 um. Its DRC ran 591 rules of the kit's
deck and density, without the extra rules, which it leaves out for a release of over 10,000 cells:
0 counted, and 815 markers inside black boxes, where a bond pad meets its I/O cell, not counted. The
sign-off step of ``make signoff`` had run 863 rules with the extra ones and density: 0 violations.

Release 1.0 is therefore commit 70e0149. Its hand-off views are those of ``make
handoff`` on this build.
