=============================
Clean sign-off run of 19bfd30
=============================

``SIGNOFF_RECORD=1 make signoff`` ran once, uninterrupted, in a clean clone of commit 19bfd30, with the
kit and the lock beside it (variant base, eight threads; the ECO's sessions at six). It started at
03:04, the sign-off ended at 07:06, and the project's own checks followed. The build went from
synthesis through the ECO of 19bfd30 (setup guard at 0.5 ns, clock-pin buffer, egress delay cells,
driver buffers) to the sealed and filled GDS. Other runs shared the machine while it ran.

This run is not the run of record: its verdict is SIGNOFF FAIL, on a check that was not on the
pending list (the list was empty). runs/signoff.csv stays that of the run of record (1ce06c5), and
this run's own copy was not committed. The release run was not started: the run's script starts it
only after SIGNOFF PASS.

![routed chip, clean run of 19bfd30](route-clean-19bfd30.png)

Build
=====

.. list-table::
   :header-rows: 1

   * - stage
     - end
   * - synthesis, floorplan, placement
     - 03:13
   * - clock tree and its repair
     - 03:18
   * - global route
     - 03:27
   * - detailed route
     - 04:20
   * - ECO (egress reports, six sessions, full reroute)
     - 05:22
   * - final database, GDS with seal ring and fill, hand-off tables
     - 05:38
   * - signoff run (DRC 78 minutes of it)
     - 07:06

Its layout is not run s2's
==========================

The clock tree stage of this run differs from run s2's and from the clean run of 7262945. Both of
those ran from the same placement database, byte for byte: this run's 3_place.odb equals s2's. The
tree builder's log is the same, but flow/cts_repair.tcl tapped the macro clock branch with a branch
delay of 0.293 ns, against 0.268 ns, so 4_cts.odb and everything after it differ.

The clock tree stage was then repeated from s2's placement database, at eight threads each time:

- in the working tree, twice: 0.268 ns and s2's 4_1_cts.odb byte for byte, once while the machine was
  loaded;
- in another clone: first 0.305 ns (tapped from another net, clknet_1_0_0; it ran beside a second
  clock tree run and an ECO), then 0.268 ns and s2's database.

So the stage is not deterministic at a fixed thread count. Of the six runs from that placement, two
(both on a loaded machine) tapped differently. A variant run from another run's layout therefore does
not always predict a clean run: this one started its ECO from another routed layout than run x11's.
The tap is chosen from the register tree's arrival times at placement estimates, between the tree
builder and the repair. The cause was found later: the timing graph's incremental update after the
branch's cells were made through odb left some bank buffers without a delay, depending on thread
scheduling (record *Clock tree stage repeats*).

ECO
===

The ECO's hold session began at -0.365 ns setup (13 endpoints) and -0.049 ns hold at fast on this
layout, against x11's -0.165 ns and -0.106 ns. It added 26 driver buffers, and the setup guard
changed 43 cells. After the full reroute the flow read +0.029 ns setup at slow and +0.049 ns hold at
fast.

Sign-off
========

Verdict: SIGNOFF FAIL. 29 checks passed; failed: electrical; not applicable: frozen, levels, faults,
and record (the run wrote runs/signoff.csv).

.. list-table::
   :header-rows: 1

   * - check
     - figure
   * - electrical
     - **failed**: slew at the slow corner in every mode on 4 SRAM input pins of bank 1. A_BIST_EN and
       B_BIST_EN are at 1.132 ns against the macro's 1.0. A_BIST_ADDR[1] and B_BIST_ADDR[1] are at
       0.629 ns against 0.595. These pins were over already on the ECO's input (1.127 and 0.611 ns on
       its extraction), and the ECO's repair_design left them there. The ECO's own driver buffers
       skipped nets with a macro on them.
   * - slack, setup func and mbist, slow
     - +0.0292 ns
   * - slack, hold, every mode and corner
     - met; worst +0.0460 ns (shift, fast), func fast +0.0493 ns, mbist fast +0.0735 ns
   * - egress outputs (flow/report_egress.tcl, one corner at a time)
     - setup +0.808 ns at slow (w_out_data[0]), hold +0.154 ns at fast (e_out_data[5])
   * - clocks
     - pass; worst register clock pin 114.5 ps at typical
   * - routing, antenna, DRC, LVS
     - 0 router violations, 0 antenna nets, DRC pass (kit deck with density), LVS 25 of 25
   * - IR, power
     - 1.178% (limit 3%); 171.1 mW
   * - everything else (lock, rebuilt, design, size, structure, bench, crossings, equiv, coverage,
       placement, parasitics, corners, constrained, sdc, exceptions, grid, macros, gatesim, rtl, mutants,
       goals)
     - pass

Own checks
==========

All 10 of the project's own checks that ``make signoff`` runs after the sign-off passed on this build:

- floorplan and routed layers;
- scan chains and scan shift;
- correlation and macro pins;
- the RAM-sequential test: 1,770 of 2,568 stuck-at faults detected, 798 redundant, 0 others;
- four-state reset;
- BIST power, with the IR drop at the BIST run's 158.0 mW: 1.967% VDD and 1.617% VSS, limit 3%;
- the hand-off views.

``make signoff`` exited 2, since the sign-off failed.

The electrical miss is answered in the next commit. The ECO's driver buffers now also go on nets whose
loads include an SRAM input pin, where the driver is a standard cell. That change was tried on this
run's own layout as run x12; see *ECO attempts on the routed database of run s2*.
