===========
Release 1.1
===========

Release 1.1 carries the hand-off LEF and Liberty models with their check, the clock tree stage that
repeats under load, the ECO's driver buffers on macro-driven nets and the bench's new runs. Each
attempt is a clean clone of the candidate commit with the kit and the lock beside it, on an otherwise
idle machine, running ``SIGNOFF_RECORD=1 make signoff`` (variant base, eight threads; the ECO's
sessions at six).

First attempt: commit 08b25e1
=============================

Started at 23:24 and stopped by hand at 01:27, during the sign-off step, after the rebuilt check had
failed.

.. list-table::
   :header-rows: 1

   * - stage
     - end
     - result
   * - synthesis, floorplan, placement
     - 23:33
     - 3_place.odb equal byte for byte to r12's and r13's
   * - clock tree and its repair
     - 23:37
     - 4_1_cts.odb equal to r12's (MD5 4ef411f6b6f7cd79de7c1fe9cea10137)
   * - global and detailed route, fill cells
     - 00:13
     - 5_2_route.odb and 5_3_fillcell.odb equal to r12's
   * - ECO
     - 01:07
     - shift session's database equal to r12's, hold session's and the final 5_route.odb equal to
       r13's
   * - final database, GDS, hand-off tables and views
     - 01:24
     - 6_final.odb equal to r13's

So the whole flow, from the RTL to the final database, reproduced r13, whose views were committed.
The sign-off then failed its rebuilt check on two of seven files::

   FAIL  rebuilt      5 of 7 items passed, 0 s
     fail handoff/kingfisher_slow_1p08V_125C.lib: 10 entries differ from
       build/handoff/kingfisher_slow_1p08V_125C.lib: kingfisher/rst_n/timing/related_pin (eg_clk
       against core_clk), kingfisher/rst_n/timing/rise_constraint/values (-0.38804 against -1.46490), ...
     fail handoff/kingfisher_fast_1p32V_m40C.lib: 10 entries differ ...

The two files hold the same lines. Only the order of rst_n's four recovery arcs (against eg_clk,
core_clk, w_in_clk and e_in_clk) differs: write_timing_model gave them in another order than in r13,
from the same database and parasitics. The typical model and the LEF were equal. The checks that had
run by then (lock, design, size, structure, antenna, placement) passed.

Answer: flow/handoff_liberty.tcl puts each pin's arcs in one order, by related pin, timing type and
then text, and fails if anything but blank lines stands between a pin's arcs. Built twice from this
run's final database and SPEF at four threads, in two sessions side by side, each model came out equal
to the other build byte for byte, and held the same lines as the committed model that r13 gave, in
another order on six pins (handoff_liberty: "arcs put in order on 6 pins" in each of the six
sessions). Those models replace the committed ones. A second attempt follows on the candidate with
this change.

Second attempt: commit 5aedbc3
==============================

``SIGNOFF_RECORD=1 make signoff`` in a clean clone of 5aedbc3 started at 01:32 on an idle machine.
Other work on the machine began only after the clock tree stage: a CI dry run of the same commit
from 01:45 to 01:59, which passed 9 of 9, and two KLayout antenna runs from 02:01 to 02:22 (record
*Probes: the ECO's timing graph, and antennas at the macro inputs*).

.. list-table::
   :header-rows: 1

   * - stage
     - end
     - result
   * - synthesis, floorplan, placement
     - 01:39
     - 3_place.odb equal to r13's
   * - clock tree and its repair
     - 01:44
     - 4_1_cts.odb equal to r13's; macro branch tapped from clknet_0_core_clk_core_regs at a branch
       delay of 0.461 ns
   * - global and detailed route, fill cells
     - 02:18
     - 5_2_route.odb and 5_3_fillcell.odb equal to r13's (5_1_grt.odb differs from run to run, while
       every later database is equal)
   * - ECO
     - 03:05
     - each session's database and 5_route.odb equal to r13's; the flow read +0.224 ns setup at slow
       and +0.052 ns hold at fast
   * - final database, GDS, hand-off tables and views
     - 03:21
     - 6_final.odb equal to r13's; LEF and the three models equal to the committed ones
   * - signoff run (DRC 68 minutes of it)
     - 04:29
     - SIGNOFF PASS

runs/correlation-1.1.txt and runs/macro-pins-1.1.txt are unedited copies of this run's outputs of
``make correlate`` and ``make macro-pins``, and runs/route-1.1.png is the flow's picture of the routed
chip, reduced to 480 pixels.

Sign-off
--------

Verdict: **SIGNOFF PASS**, 30 checks passed; not applicable: frozen (the configuration freezes
nothing), levels (no hardened block), faults (no fault listed) and record (the run wrote
runs/signoff.csv). signoff/pending was empty. The rebuilt check passed 7 of 7.

.. list-table::
   :header-rows: 1

   * - check
     - figure
   * - slack, setup func and mbist, slow
     - +0.22362 ns: egress 0 u_sequencer/slot_select[4] to u_generator/pointer[51]
   * - slack, hold
     - shift fast +0.049377 ns (SPI request_data[5] to host access_data[5]); func fast +0.052051 ns
       (bank 3 a_addr_q[3] to the macro's A_ADDR[3]); mbist fast +0.052451 ns (bank 5 bist_addr_q[3]
       to A_BIST_ADDR[3])
   * - egress outputs
     - output setup +0.767 ns at slow (w_out_data[0]), output hold +0.150 ns at fast (e_out_data[5])
   * - shift
     - setup +16.93 ns, output setup +15.83 ns (bist_done), at slow
   * - electrical
     - no pin over in any mode at any corner (28 of 28)
   * - clocks
     - worst register clock pin 105.7 ps at typical (limit 150), port skews within limits
   * - routing, antenna
     - 0 opens, 0 shorts, 0 rule violations; 0 nets over an antenna rule
   * - DRC, LVS
     - 863 KLayout rules and density, 0 violations; LVS 25 of 25 (293,928 instances, 78,735 nets)
   * - IR, power
     - VDD 1.1793%, VSS 0.92275% (limit 3%), fed at the core supply pads; 171.09 mW
   * - size, goals
     - 57,808 logic cells; die 6,656,400 um2, core 2,930,156 um2; wire length 5,066,550 um
   * - bench, coverage, mutants
     - 18 of 18, rtl_simulation_s 33.0; lines 100%, branches 99.235%; 29 of 30 and 20 of 20 caught
   * - everything else (lock, rebuilt, design, structure, placement, crossings, equiv, grid,
       parasitics, corners, constrained, sdc, exceptions, macros, gatesim, rtl)
     - pass

The flow's extraction read the 20 worst setup endpoints as the sign-off did, to the picosecond
(runs/correlation-1.1.txt). The macro clock advance after routing is 0.707 ns at slow and 0.252 ns at
fast (flow/report_timing.tcl on 5_route). Release 1.0's figures were setup +0.175 ns and hold
+0.038 ns: the clock tree's fix moved the macro branch's tap from 0.268 to 0.461 ns of branch delay, and
the layout after it.

Own checks
----------

All 11 of the project's own checks that ``make signoff`` runs after the sign-off passed ("signoff: 12
passed, 0 failed", the sign-off step included), the hand-off was built, and ``make signoff`` exited 0
at 04:58:

- floorplan: 53.64% of the area left by the macros, halos and keep-out placed (target 53 +- 1),
  keep-out clear; routed layers: signal shapes on Metal2 to Metal5 only, 62.92% at the end (not
  judged);
- scan chains: 8,962 flip-flops in 8 chains of 1,118 to 1,122, 10 lockup latches, no chain ending on
  a synchronizer's first stage; scan shift: every chain flushed on the final netlist;
- correlation: the 20 worst setup endpoints equal to the picosecond (runs/correlation-1.1.txt);
- macro pins: 2,568 functional pin checks, none reached by an exception; worst setup +1.037 ns (port A
  data out, slow), worst hold +0.052 ns (port A address and the BIST pins, fast)
  (runs/macro-pins-1.1.txt);
- RAM-sequential test: 12,303 of 12,303 expected bits, 1,770 of 2,568 stuck-at faults detected, 798
  redundant behind tie-offs, 0 others;
- four-state reset: 0 of 10 outputs unknown;
- BIST power: 154.5 mW against the workload's 134.0 mW (core, typical corner); IR drop at the BIST
  run's 158.0 mW on the grid 1.958% VDD and 1.625% VSS (limit 3%);
- hand-off views: LEF against the 69 pads, each model's pins and 120 named arcs against an own session
  (largest difference 0.01 ps), 175 sign-off slacks reproduced at each corner, the netlist read with
  each SPEF: "views: PASS, 0 failures".

Release run
-----------

``signoff run signoff/kingfisher.toml --release -j 6 --out build/signoff-release`` ran on the same
build after the sign-off step, from 04:30 to 04:58, while the own checks ran. The working tree was
that of commit e880681 (5aedbc3 with this run's runs/signoff.csv).

Verdict: **SIGNOFF PASS**, 31 checks passed, the record check included (19 of 19 items against
runs/signoff.csv); not applicable: frozen, levels and faults. Its figures equal the run's own: setup
+0.22362 ns, hold +0.049377 ns, 171.09 mW. Its DRC ran 591 rules of the kit's deck and density,
without the extra rules, which it leaves out for a release of over 10,000 cells: 0 counted, and 815
markers inside black boxes, where a bond pad meets its I/O cell, not counted. The sign-off step of
``make signoff`` had run 863 rules with the extra ones and density: 0 violations.

Release 1.1 is therefore commit e880681. Its hand-off views are those of ``make handoff`` on this
build; the committed LEF and models equal them.

![routed chip, release 1.1](route-1.1.png)
