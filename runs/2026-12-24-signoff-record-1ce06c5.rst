=====================================
Sign-off run of record at 1ce06c5
=====================================

``SIGNOFF_RECORD=1 make signoff`` ran once, uninterrupted, in a clean clone of commit 1ce06c5 with the
kit and the lock beside it (variant base, eight threads), from 08:06 to 11:44 (3 h 38 min). It built
the chip from synthesis through the ECO of 9fbb237 to the sealed and filled GDS, ran ``signoff run
--record`` and then the project's eleven own checks. runs/signoff.csv, runs/correlation-record.txt,
runs/macro-pins-record.txt, runs/tree-record.txt, route-record.png and congestion-record.png come from
this run. Its layout up to routing equals run s2's: the same wire length and via count before the ECO.

Build
=====

.. list-table::
   :header-rows: 1

   * - stage
     - time (min)
     - result
   * - synthesis, floorplan, placement
     - 7
     - 57,808 logic cells
   * - clock tree and its repair
     - 5
     - 4,135 hold buffers at a margin of 0.2 ns
   * - global route
     - 7
     - no overflow
   * - detailed route
     - 29
     - no violation
   * - ECO (shift hold, functional hold, functional repair, full reroute)
     - 41
     - 4,583 hold buffers in all; flow setup -0.041 ns on 1 endpoint
   * - final database, GDS with seal ring and fill
     - 18
     -
   * - signoff run
     - 83
     - SIGNOFF OPEN
   * - own checks and hand-off views
     - 27
     - 11 of 11 passed

Sign-off
========

Verdict: SIGNOFF OPEN, 28 checks passed; open, on the pending list: slack and electrical; not
applicable: frozen, levels, faults, record.

.. list-table::
   :header-rows: 1

   * - check
     - figure
   * - slack, setup func and mbist, slow
     - -0.041 ns, 1 of 18,936 endpoints: bank 3 u_arbiter/pending_write[0] to b_addr_q[3]; the flop
       (sdfrbpq_1) drives 216 fF, and a 1.1 ns hold delay cell sits on the D input
   * - slack, hold, every mode and corner
     - met; worst +0.049 ns (shift, fast), func fast +0.053 ns
   * - egress outputs
     - setup +0.502 ns at slow (w_out_data[0]), hold +0.064 ns at fast (e_out_data[5])
   * - electrical
     - slew: 3 pins at slow, worst 2.677 ns against 2.507 on u_core/_23_/A (net u_core/_02_, a nand3_1
       over 405 um to the write-valid logic of banks 4 and 5); load: 5 pins at slow, worst 351 fF
       against 300 on place28685/X (wr_word[15]), bank 4 rsp_data[6] 330 fF; 1 pin at typ (315 fF)
   * - routing, antenna, DRC, LVS
     - 0 violations, 0 nets over, 0 DRC markers counted (863 rules and density), LVS 25 of 25
   * - grid, IR
     - pass; 1.177% on VDD, 0.922% on VSS (limit 3%)
   * - power
     - 171.1 mW
   * - bench, coverage, mutants
     - pass; 100% lines, 99.24% branches; 29 of 30 mutants, 20 of 20 in control logic

Own checks
==========

Floorplan, routed layers, scan chains, scan shift, correlation (0 ps on the 20 worst endpoints), macro
pins (every group met; 2,568 functional pin checks equal with and without exceptions), RAM-sequential
test (1,770 of 2,568 detected, 798 redundant, 0 missed), four-state reset, BIST power (154.6 mW
against the workload's 134.0 mW; 2.217% VDD, 1.867% VSS at the BIST figure) and the hand-off views:
11 of 11 passed.

Clock tree (flow, at the sign-off's parasitics, slow): arrival spread of the core register tree, 1st to
99th percentile, 0.061 ns west, 0.111 ns in the macro column, 0.077 ns east; macro clock advance 0.582 ns
slow and 0.208 ns fast (runs/tree-record.txt).
