=====================================
Sign-off run of record at 5cbf6e8
=====================================

``SIGNOFF_RECORD=1 make signoff`` ran once, uninterrupted, in a clean clone of commit 5cbf6e8 with the
kit and the lock beside it (variant base, eight threads). It built the chip from synthesis through
the ECO to the sealed and filled GDS, ran ``signoff run --record`` and then the project's own checks.
runs/signoff.csv comes from this run. The flow up to routing is the one of run s2 (record *Timing at
the sign-off's parasitics*), and the ECO is its first version, which repaired on the extracted
parasitics and read the database back after the last extraction. The layout is in route-record.png and the global-route congestion in congestion-record.png.

Build
=====

.. list-table::
   :header-rows: 1

   * - stage
     - time (min)
     - result
   * - global placement
     - 6.7
     - 53.64% of the area left by the macros, halos and keep-out (62.88% at the end)
   * - clock tree and its repair
     - 3.8
     - 4,135 hold buffers at a margin of 0.2 ns
   * - global route
     - 6.8
     - no overflow; Metal2 39.8%, Metal3 34.4%, Metal4 22.8%, Metal5 11.3%; setup -0.187 ns
   * - detailed route
     - 32.8
     - no violation; setup -0.031 ns, hold at fast -0.036 ns (flow, at the sign-off's parasitics)
   * - ECO (shift hold, functional repair, full reroute)
     - 32
     - setup -0.134 ns on 14 endpoints, hold at fast +0.073 ns

Sign-off
========

Verdict: SIGNOFF FAIL, 22 checks passed; failed: grid, routing, antenna, ir, drc, slack and rebuilt;
open: electrical. The checks grid and ir failed only on their pending rows, which the run found stale:
every supply pin is connected now, and the drop is 1.178% on VDD and 0.923% on VSS (limit 3%), fed
over the four pin shapes of each rail on TopMetal2 at the core supply pads. Hold passes in every mode
at every corner, shift included (+0.051 ns at the fast corner), so the shift hold row was stale too.

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - cause
   * - slack, setup func and mbist, slow
     - -0.134 ns, 14 of 18,936 endpoints (ingress 1 writer s2_bank to spe_offset, host concat to the
       egress 0 generator)
     - the ECO split a fanout of 9 under a buf_1 on a net that it saw without parasitics; the same
       path had +0.757 ns before the ECO
   * - electrical
     - 14 slew pins over at slow (worst 2.789 ns against 2.507 on place30880/A), 6 load pins (worst
       446 fF against 300 on the ECO's fanout37584), A_MEN of bank 0 at 0.484 ns against 0.476 at typ
     - the ECO's own buffers on nets without parasitics, and long nets left from routing
   * - routing
     - 15,624 Metal2, 2,822 Metal3 and 751 Metal4 minimum-area markers, 5 Metal2 spacing
     - the ECO wrote its database after extract_parasitics, which drops the router's patches
   * - drc
     - M2.d 71,252, M3.d 12,622, M4.d 3,362 (minimum area), M2.a 2, M2.b 4
     - the same lost patches
   * - antenna
     - 19 nets over the ratio (worst 280.6 against 200)
     - the ECO rerouted the chip without antenna repair
   * - rebuilt
     - handoff/scan_chains.tsv differed in 38 rows
     - the committed table came from the placed database, and its cell column changes with the
       repairs' resizing

Passed: lock, design, size, structure, bench, crossings, equivalence, placement, coverage, parasitics,
corners, constrained, clocks, sdc, exceptions, power (171.1 mW at the typical corner), macros,
gatesim, RTL match, LVS (25 of 25), mutants and goals (die 6,656,400 um2, core 2,930,156 um2).

Own checks
==========

After the sign-off, ``make signoff`` ran the project's own checks, and all nine passed: floorplan
(53.64% placed), routed layers (no signal wire above Metal5), scan chains, scan shift, correlation (the
20 worst setup endpoints of the flow and the sign-off agree to the picosecond, correlation-record.txt),
macro pins (every group met in func and mbist at all three corners, and the 2,568 functional pin
checks are equal with and without the path exceptions, macro-pins-record.txt), four-state reset,
BIST power (154.6 mW against the workload's 134.0 mW, drop 2.217% on VDD and 1.875% on VSS) and the
hand-off views. ``make ram-test``, which that commit did not yet chain, was run on the same final
netlist afterwards: 12,303 of 12,303 expected bits, 1,770 of 2,568 stuck-at faults detected, the
other 798 redundant behind tie-offs.

Fixed after the run
===================

Each cause above has a fix in the flow since the run, none of them yet in a run of record: the ECO
repairs hold on the extraction in sessions of their own and the rest on global-route estimates, repairs
antennas, and writes its database before the last extraction (9fbb237); the chain order leaves out
the cell (e3600ac). On run s2 the revised ECO gave setup -0.041 ns on 1 endpoint, hold +0.053 ns at
the fast corner and no antenna violation in the flow's own check.
