=========================
Clock tree stage repeats
=========================

The clock tree stage of Kingfisher-PPX (the flow's cts.tcl, with flow/cts.tcl before the tree builder
and flow/cts_repair.tcl after it) was repeated from one placement database, run s2's 3_place.odb, to
find why it did not always build the same macro clock branch. Each repeat ran the stage alone in a
variant of its own at four threads, two at a time, while other jobs used the machine. The load average
is given at the start and end of each run.

Where the runs first differ
===========================

The first repeats ran the stage up to the tap of the macro clock branch and printed the arrivals that
the tap is chosen from. At the start of flow/cts_repair.tcl each wrote its database, and all 26 of these
were byte for byte the same. The tree builder, the detailed placement and the parasitic estimates before
it therefore gave the same layout every time. The register arrival, the first tap
(clknet_0_core_clk_core) and every candidate's arrival in both passes were the same to the last digit as
well.

The first value that differed was the branch delay, read after the trunk buffer had been placed and
connected. It took four values, 0.268, 0.293, 0.306 and 0.331 ns, and in the second pass the tap follows
it. clknet_1_0_0 and clknet_1_1_0 differ by only 0.7 ps at their drivers (1.8122 and 1.8128 ns), so the
wanted arrival falls on one side or the other of them.

Cause
=====

The branch is built with odb calls: a buffer beside each of the six macros, then the trunk buffer that
drives them. After these edits the timing graph's incremental update left some of the six bank buffers
without a delay. Their output arrival equals their input arrival and their output slew reads zero (run
cdb31, before and after the graph was rebuilt):

.. code-block:: text

   probe: incremental pin sram_clk_buffer_0/X arrival 1.798294 slew 0
   probe: incremental pin sram_clk_buffer_0/A arrival 1.798294 slew 0.152434
   probe: rebuilt pin sram_clk_buffer_0/X arrival 1.965521 slew 0.038389
   probe: incremental branch delay 0.33054041666666656
   probe: rebuilt branch delay 0.46135454166666645

Buffers 0, 2, 3 and 5 had no delay in any of the 14 runs that printed them. Buffers 1 (0.144 ns) and 4
(0.223 ns) had theirs in some runs and not in others, and the four branch delays are the four
combinations of the two. Which way they fell depended on thread scheduling. Invalidating all delays
(sta::delays_invalid) changed nothing, while rebuilding the graph gave all six buffers their delay and a
branch delay of 0.461 ns in each run. The fault is in the tool's incremental graph update after netlist
edits through odb. Every branch delay that the stage has read so far, the run of record's 0.268 ns
included, left out four to six of the bank buffers.

Fix
===

flow/cts_repair.tcl now rebuilds the timing graph, keeping the constraints, and estimates the parasitics
again (sta::network_changed_non_sdc, then estimate_parasitics -placement). It does this after the trunk
buffer is connected, after the clock split buffers and the constraints are loaded again, and after the
egress delay chains, before repair_design. The stage now reads the branch delay as 0.461 ns and taps the
branch from clknet_0_core_clk_core_regs. This is a different tree from the run of record's, which was
tapped from clknet_1_1_0_core_clk_core_regs, so its 4_1_cts.odb differs from run s2's. The stage's own
report after the fix:

.. code-block:: text

   cts: macro clock branch tapped from clknet_0_core_clk_core_regs, branch delay 0.461 ns
   cts: mean clock arrival (max) of registers 3.121 ns, of macro clock pins 2.132 ns
   [INFO RSZ-0046] Found 4289 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 4147 hold buffers.

The setup repair made the same moves as before (92 cells resized, 58 buffers, 13 pin swaps) and ended at
the same worst slack, +0.263 ns. The hold repair found 4289 endpoints and added 4147 buffers, against
4274 and 4135 in run ct2 before the fix.

Repeats
=======

Before the fix the runs stopped after the tap, so they wrote no 4_1_cts.odb. After it each run was a
whole stage, and its 4_1_cts.odb was compared byte for byte. During the runs after the fix, eight busy
loops were run beside them to add load, besides the other jobs.

.. list-table::
   :header-rows: 1

   * - runs
     - script
     - threads
     - load average
     - tap net
     - branch delay (ns)
     - 4_1_cts.odb
   * - cdb3
     - before
     - 4
     - 14.6 to 15.3
     - clknet_1_1_0_core_clk_core_regs
     - 0.268
     - not written
   * - cdb1, cdb4, cdb28
     - before
     - 4
     - 6.4 to 15.4
     - clknet_1_1_0_core_clk_core_regs
     - 0.293
     - not written
   * - cdb2, cdb21
     - before
     - 4
     - 8.0 to 15.1
     - clknet_1_0_0_core_clk_core_regs
     - 0.306
     - not written
   * - cdb5 to cdb12, cdb22 to cdb27, cdb31 to cdb36
     - before
     - 4
     - 1.9 to 15.4
     - clknet_1_0_0_core_clk_core_regs
     - 0.331
     - not written
   * - cdb41
     - after
     - 4
     - 3.0 to 21.3
     - clknet_0_core_clk_core_regs
     - 0.461
     - reference
   * - cdb42
     - after
     - 4
     - 6.4 to 20.1
     - clknet_0_core_clk_core_regs
     - 0.461
     - equal
   * - cdb43
     - after
     - 4
     - 21.0 to 18.2
     - clknet_0_core_clk_core_regs
     - 0.461
     - equal
   * - cdb44
     - after
     - 4
     - 20.1 to 17.9
     - clknet_0_core_clk_core_regs
     - 0.461
     - equal
   * - cdb45
     - after
     - 4
     - 18.2 to 25.5
     - clknet_0_core_clk_core_regs
     - 0.461
     - equal
   * - cdb46
     - after
     - 4
     - 17.9 to 24.8
     - clknet_0_core_clk_core_regs
     - 0.461
     - equal

All six databases after the fix have the MD5 sum 4ef411f6b6f7cd79de7c1fe9cea10137. Run s2's is
fe5c500e4c68ae0b64d4387ca6750b77. The runs took 5 to 7 minutes each.

The clock tree stage of run r12 (``make cts``, eight threads, beside an ECO at six threads and bench
runs) started from a placement equal byte for byte to s2's and wrote a 4_1_cts.odb with the same MD5
sum, so the result also held at another thread count.

Not checked
===========

No run was made on an idle machine. Run r12 took the tree after the fix through routing, the ECO and
the sign-off (record *Layout runs r11 to r13*). The advance of the macro clock pins in the run of record's layout was
not measured again with a rebuilt graph. The rebuild goes through an internal command of the timing
engine, and other scripts of the flow that edit the netlist through odb and then read timing were not
examined.
