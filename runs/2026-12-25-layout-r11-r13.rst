======================
Layout runs r11 to r13
======================

These runs took three changes of the layout scripts through the flow: the tree builder's driver clones
renamed (flow/cts_repair.tcl, run r11), the timing graph rebuilt before the macro clock branch is
measured (flow/cts_repair.tcl, run r12, record *Clock tree stage repeats*), and driver buffers on nets
that an SRAM macro drives over its load limit (flow/eco.tcl, run r13). They ran in the working tree as
flow variants of their own, at eight threads with the ECO's sessions at six, while bench and mutant
runs loaded the machine. None of them is a clean run of a commit.

Run r11
=======

Run r11 ran the whole flow from synthesis with the clone rename alone. Its placement equals the run of
record's byte for byte, and the clock tree stage tapped the macro branch as before (0.268 ns). The
clone is now clone_1_u_core.u_eg_clk_mux.u_cell, and the flow's SPEF files read back with no STA-1648
or STA-1650 warning. The hand-off views' check passed on its database and its sign-off's timing.

Its GDS was not usable. The run's KLayout technology file had been copied from another build folder
and named a tech LEF that did not exist there, so the merge read the DEF without its via definitions
(587,883 "Invalid via name" warnings) and the sign-off's LVS found 77,606 opens. This came from the way
the variant was set up, not from the flow, and the later runs let the flow write the file again. The
sign-off of r11 was stopped during DRC.

Run r12
=======

Run r12 ran from r11's placement with the graph rebuilt at the clock tree. The stage tapped the macro
branch from clknet_0_core_clk_core_regs at a branch delay of 0.461 ns, and its 4_1_cts.odb equals the
six repeats of the record *Clock tree stage repeats* byte for byte.

.. list-table::
   :header-rows: 1

   * - stage
     - start
   * - clock tree
     - 18:55
   * - global and detailed route
     - 18:59
   * - ECO, six sessions and the full reroute
     - 19:43
   * - final database, GDS with seal ring and fill
     - 20:43
   * - sign-off (``signoff run ... -D variant=r12 --out build/so-r12``)
     - 20:53 to 22:04

The sign-off ended SIGNOFF FAIL with 29 checks passed. Electrical failed on one pin, and rebuilt could
not run because the committed views did not yet exist when it started. ``signoff run --only rebuilt``
after they were committed passed 7 of 7.

.. code-block:: text

   FAIL  electrical   22 of 28 items passed, 229 s
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst
           u_core/g_bank[4].u_bank/u_sram/u_macro/B_DOUT[8] 74.6 fF (at most 64)

The net is a 2-pin net from the macro's output to one register. It read 76.1 fF on the ECO hold
session's extraction, 65.0 fF on the functional session's and 74.6 fF after the final reroute. The ECO
left it because its driver buffers skipped nets that a macro drives, and because the macro's bus pin was
not found by its escaped name. Both are answered in flow/eco.tcl, which run r13 tests.

.. list-table::
   :header-rows: 1

   * - figure
     - run of record at 8b44aaa
     - run r12
   * - macro branch tap, branch delay at the clock tree
     - clknet_1_1_0, 0.268 ns (read without four bank buffers)
     - clknet_0, 0.461 ns
   * - macro clock advance after the ECO, slow and fast (flow)
     - 0.565 ns, 0.200 ns
     - 0.698 ns, 0.247 ns
   * - hold buffers at the clock tree
     - 4,135
     - 4,147
   * - setup, func and mbist, slow
     - +0.175 ns
     - +0.125 ns (egress 0 slot_select[4] to pointer[52])
   * - hold, func and mbist, fast
     - +0.038 ns
     - +0.044 ns
   * - hold, shift, fast
     - +0.049 ns
     - +0.049 ns
   * - electrical
     - no pin over
     - 1 pin over (B_DOUT[8], 74.6 fF against 64)
   * - worst clock pin slew, typical
     - 113.45 ps
     - 106.03 ps
   * - DRC, LVS
     - 0, 25 of 25
     - 0, 25 of 25
   * - power, IR drop
     - 171.1 mW, 1.178%
     - 171.09 mW, 1.179%
   * - gate simulation of the eleven bench runs
     - 18 of 18 (nine runs)
     - 22 of 22

The own checks that need no sign-off output passed on r12: floorplan (53.64% placed), routed layers,
scan chains, scan shift, the RAM-sequential test (1,770 of 2,568 detected, 798 redundant, none
missed), four-state reset and BIST power. ``make check-views`` passed on r12's views against its
sign-off (largest arc difference 0.01 ps, 175 sign-off slacks reproduced at each corner).

Run r13
=======

Run r13 ran r12's layout again from the ECO's hold session (its shift session and its input are r12's)
with the new driver buffers. The hold session put eco_drive_12 at bank 4's B_DOUT[8]:

.. code-block:: text

   eco hold: buffer eco_drive_12 after u_core/g_bank\[4\].u_bank/u_sram/u_macro on u_core/g_bank\[4\].u_bank/b_dout\[8\]

Its sign-off was run on the timing and electrical checks only
(``--only parasitics,corners,slack,electrical,clocks,rebuilt``, build/so-r13, 22:43 to 22:47). DRC,
LVS, power, IR, the bench and gate simulation, and the own checks were not run on r13.

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 139 s
   PASS  electrical   28 of 28 items passed, 140 s
   PASS  corners      15 of 15 items passed, 141 s
   PASS  slack        57 of 57 items passed, 141 s
   PASS  clocks       33 of 33 items passed, 222 s
   figures: period_ns=7.143 setup_slack_ns=0.22362 hold_slack_ns=0.049377

Setup is +0.224 ns at slow (egress 0 slot_select[4] to pointer[51]), hold +0.052 ns in func and
+0.052 ns in mbist at fast, and +0.049 ns in shift at fast. The worst clock pin slew is 105.70 ps. The
flow reads a macro clock advance of 0.707 ns at slow and 0.252 ns at fast.

Rebuilt failed in that run on the three Liberty models, which were then r12's: 16 to 18 entries per
corner differed by more than 1% (rst_n's recovery arc 0.72845 against 0.70898 ns at slow, for
example). The LEF and the three tables were equal. With r13's models committed, ``signoff run --only
rebuilt`` passed 7 of 7, and ``make check-views`` passed on r13's views against build/so-r13 (largest
arc difference 0.01 ps, 175 sign-off slacks reproduced at each corner).

.. image:: route-r13.png

Not done
========

No clean run of these scripts has been made, and r13 has not had the whole sign-off. The committed
LEF and Liberty models come from r13, so a clean run must give r13's layout for the rebuilt check to
pass. The clock tree stage now repeats under load (record *Clock tree stage repeats*), the placement
repeated byte for byte from synthesis in r11, and routing and the ECO have repeated at fixed thread
counts in earlier clean runs, but the whole flow has not yet been shown to give r13's database.
