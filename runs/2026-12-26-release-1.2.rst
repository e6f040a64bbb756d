===========
Release 1.2
===========

Release 1.2 gates the clocks of idle register groups (164 gates, 4,886 registers behind them on the
final layout) and recovers the hold buffers of a fixed margin, with the core power at the workload, by
sign-off, bounded at 90 mW (the goal ``core_power_mw`` of signoff/kingfisher.toml). The development
runs g1 to g3 are in the record *Clock gating: runs g1 to g3*, which also holds the first clean run of
the candidate, lost with its machine during the sign-off step.

Clean run: commit bb0a849
=========================

Commit bb0a849 is e9904e1 (g3's flow, its views in handoff/, tb/pending empty) with the instance power
grouping as an own check of ``make signoff`` and documents. A clean clone of it, with the kit and the
lock beside it and an empty HOME, ran ``SIGNOFF_RECORD=1 make signoff`` (variant base, eight threads;
the ECO's sessions at six) from 20:01 on an idle machine. Other work on the machine: a CI dry run of
the same commit from 20:01 to 20:14 held to six other cores (10 of 10 passed), and the enable mutant
probe from 20:14 to 21:31 at four single-thread jobs (record *Probe: mutants of the clock gate
enables*).

.. list-table::
   :header-rows: 1

   * - stage
     - end
     - result
   * - synthesis, floorplan, placement
     - 20:05
     - 52.89% of the free core area placed
   * - clock tree and its repair
     - 20:07
     - 164 gates on the core register tree, 1,030 hold buffers
   * - global and detailed route, fill cells
     - 20:45
     -
   * - ECO: shift, hold, functional and setup sessions
     - 22:19
     - ``eco setup after: setup slow 0.233 ns (0 endpoints), hold fast 0.059 ns``, as in g3;
       5_route.odb equal byte for byte to g3's and to the first clean run's (MD5 b27b4840...)
   * - final database, GDS, hand-off tables and views
     - 22:26
     - LEF, the three models and the tables equal to the committed ones byte for byte
   * - signoff run (DRC 53 minutes of it)
     - 23:20
     - SIGNOFF PASS
   * - own checks and hand-off
     - 23:38
     - 12 of 12 passed; ``make signoff`` exited 0

runs/correlation-1.2.txt and runs/macro-pins-1.2.txt are unedited copies of this run's outputs of
``make correlate`` and ``make macro-pins``, and runs/route-1.2.png is the flow's picture of the routed
chip, reduced to 480 pixels.

Sign-off
--------

Verdict: **SIGNOFF PASS**, 30 checks passed; not applicable: frozen, levels, faults and record (the
run wrote runs/signoff.csv). tb/pending held no item.

.. list-table::
   :header-rows: 1

   * - check
     - figure
   * - goals
     - core_power_mw 74.475 (at most 90); the bench, die and core goals as in release 1.1
   * - slack, setup func and mbist, slow
     - +0.23263 ns: host registers access_address[0] to read_select[21]
   * - slack, hold
     - shift fast +0.053435 ns (host read_data[23] to the SPI slave's shift[24]); func and mbist fast
       +0.083924 ns (host access_write to an event counter's scan input)
   * - egress outputs
     - output setup +0.894 ns at slow (w_out_data[1]), output hold +0.166 ns at fast (w_out_frame)
   * - shift
     - setup +16.60 ns, output setup +15.41 ns, at slow
   * - clock gating check (the gate cells' GATE pins in the sign-off's timing tables)
     - 164 gates in each mode and corner; setup +0.500 ns at slow (host registers' u_store_gate),
       hold +0.302 ns at fast (the BIST controller's gate), in func and mbist alike
   * - electrical
     - no pin over in any mode at any corner (28 of 28)
   * - clocks
     - worst register clock pin 106.9 ps at typical (limit 150), port skews within limits
   * - routing, antenna
     - 0 opens, 0 shorts, 0 rule violations in 72,644 signal nets; 0 nets over an antenna rule
   * - DRC, LVS
     - 863 KLayout rules and density, 0 violations; LVS 25 of 25 (301,074 instances, 73,405 nets)
   * - IR, power
     - VDD 0.782%, VSS 0.587% (limit 3%); 118.4 mW at the workload
   * - size
     - 55,126 cells (buffers and ties aside); cell area 1,220,430 um2; wire length 5,378,720 um
   * - bench, coverage, mutants
     - 18 of 18; lines 100%, branches 99.237%; 30 of 30 and 20 of 20 caught
   * - everything else (lock, rebuilt, design, structure, placement, crossings, equiv, grid,
       parasitics, corners, constrained, sdc, exceptions, macros, gatesim, rtl)
     - pass

Power by group, from the sign-off's power/instances.tsv summed by ``make power-groups`` (the clock
network traced from the final netlist's clock pins), against release 1.1's run of record:

.. list-table::
   :header-rows: 1

   * - mW at the workload, typical corner
     - release 1.1 (e880681)
     - release 1.2 (this run)
   * - total
     - 171.09
     - 118.45
   * - pads
     - 43.96
     - 43.97
   * - core (total less pads)
     - 127.13
     - 74.47
   * - clock network
     - 62.74
     - 35.54
   * - sequential
     - 50.34
     - 24.85
   * - combinational
     - 7.55
     - 7.58
   * - macro
     - 6.50
     - 6.50

Own checks
----------

All 12 of the project's own checks passed ("signoff: 13 passed, 0 failed", the sign-off step
included), and the hand-off was built:

- floorplan: 52.89% of the area left by the macros, halos and keep-out placed (target 53 +- 1),
  keep-out clear; routed layers: signal shapes on Metal2 to Metal5 only, 60.66% at the end (73,673
  cells, 1,220,434 um2; not judged);
- scan chains: 8,984 flip-flops in 8 chains of 1,121 to 1,125 (0.36% apart), 10 lockup latches,
  every one of the 164 clock gates enabled by scan_en; scan shift: every chain flushed on the final
  netlist;
- correlation: the 20 worst setup endpoints equal to the picosecond (runs/correlation-1.2.txt);
- macro pins: 2,568 functional pin checks, none reached by an exception; worst setup +0.691 ns (port B
  data out, slow), worst hold +0.169 ns (port A data in, fast) (runs/macro-pins-1.2.txt);
- RAM-sequential test: 12,303 of 12,303 expected bits, 1,770 of 2,568 stuck-at faults detected, 798
  redundant behind tie-offs, 0 others;
- four-state reset: 0 of 10 outputs unknown;
- BIST power: 99.76 mW against the workload's 80.10 mW (core, typical corner, ``make power-bist``); IR
  drop at the BIST run's 104.0 mW on the grid 1.450% VDD and 1.008% VSS (limit 3%);
- power groups: the table above;
- hand-off views: LEF against the 69 pads, each model's pins and 120 arcs against an own session
  (largest difference 0.01 ps), 175 sign-off slacks reproduced at each corner: "views: PASS, 0
  failures".

Clock tree against release 1.1
------------------------------

From flow/report_timing.tcl on this run's databases (4_report_timing.log after the tree stage,
5_report_timing.log on the routed database):

.. list-table::
   :header-rows: 1

   * - figure, routed
     - release 1.1
     - release 1.2
   * - register tree mean arrival at slow, west, macro column, east
     - 2.547, 2.557, 2.542 ns
     - 2.492, 2.860, 2.473 ns
   * - skew inside each region at slow, 1st to 99th percentile
     - 0.054, 0.110, 0.072 ns
     - 0.517, 0.762, 0.250 ns
   * - same at fast
     -
     - 0.245, 0.306, 0.118 ns
   * - gate clock pin to its registers, mean
     - no gates
     - 0.587 ns slow, 0.230 ns fast
   * - macro clock advance
     - 0.707 ns slow, 0.252 ns fast
     - 0.469 ns slow, 0.106 ns fast
   * - hold buffers, tree stage and end
     - 4,147 and 4,548
     - 1,030 and 1,619

Release run
-----------

``signoff run signoff/kingfisher.toml --release -j 6 --out build/signoff-release`` ran on the same
build from 23:20 to 23:51, started when the sign-off step had ended, beside the own checks. The
working tree was that of commit 2f9b8d1 (bb0a849 with this run's runs/signoff.csv).

Verdict: **SIGNOFF PASS**, 31 checks passed, the record check included (20 of 20 items against
runs/signoff.csv); not applicable: frozen, levels and faults. Its figures equal the run's own: setup
+0.23263 ns, hold +0.053435 ns, 118.45 mW, core_power_mw 74.475. Its DRC ran 591 rules of the kit's
deck and density, without the extra rules, which it leaves out for a release of over 10,000 cells: 0
counted, and 815 markers inside black boxes, where a bond pad meets its I/O cell, not counted. The
sign-off step had run 863 rules with the extra ones and density: 0 violations.

After the release run, a CI dry run of main at f199425 (this record's first version) passed 10 of 10
in 15 minutes, and a clean clone of release 1.1 (e880681) ran ``make synth place cts route`` without
error from 23:56 to 00:41; its later stages were not run again.

Release 1.2 is therefore commit 2f9b8d1. Its hand-off views are those of ``make handoff`` on this
build; the committed LEF and models equal them.

.. image:: route-1.2.png
   :alt: routed chip, release 1.2
