============================
Mutant draws of seeds 1 to 3
============================

The sign-off's mutant check draws 30 mutants over all modules and 20 more in control logic, and
passes at 26 of 30 and 14 of 20 caught. The draw without a seed, which CI runs, caught 29 of 30. The
same bench was run against the draws of seeds 1, 2 and 3, which left far more survivors. The bench
was strengthened against each survivor from the specification and the interface document, with the
RTL and the draws unchanged, and all four draws were run again.

Each draw was run as ``signoff run signoff/kingfisher.toml --only mutants [--seed N] -j 4 --out
build/mutA-...``, before the change in build/mutA-ci, build/mutA-s1, build/mutA-s2 and build/mutA-s3,
after it in build/mutA-ci2, build/mutA-s1b, build/mutA-s2b and build/mutA-s3b. A hung run counts as
caught.

Results
=======

.. list-table::
   :header-rows: 1

   * - draw
     - all, before
     - control, before
     - all, after
     - control, after
   * - CI (no seed)
     - 29 of 30
     - 20 of 20
     - 29 of 30
     - 20 of 20
   * - seed 1
     - 18 of 30
     - 13 of 20
     - 25 of 30
     - 15 of 20
   * - seed 2
     - 21 of 30
     - 17 of 20
     - 25 of 30
     - 18 of 20
   * - seed 3
     - 23 of 30
     - 11 of 20
     - 28 of 30
     - 16 of 20

Seeds 1 and 2 stay one mutant short of the bar over all modules. Seed 3 and the CI draw meet both
bars. From build/mutA-s1b::

   FAIL  mutants      1 of 2 items passed, 880 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

From build/mutA-s2b::

   FAIL  mutants      1 of 2 items passed, 773 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)

New and strengthened runs
=========================

The bench has two new runs, groups and testmode, and checks added to six others.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - run
     - what it now observes
   * - groups (new)
     - CONCAT 0xFF with the four west groups on lane 0 and the four east groups on lane 1, the member
       entries set to other paths and ignored. Then path AIS on all 24 paths: AIS_STATUS and
       AIS_LATCH 0xFFFFFF, a W1C of every other bit leaving 0xAAAAAA while AIS lasts, irq_n through
       the AIS mask of path 13. Then each lane on the four paths of one bank (lane 0 on bank 1, lane 1
       on bank 5, then swapped), so that every slot changes from one valid source to another and
       must send NDF; MAP_COMMIT reads 3 in the frame of the commit and 0 after the next frame start;
       two increments on every path four frames apart, counted; no LOS, egress restart or store event
   * - testmode
     - test_mode high, scan_en low, line clocks stopped: a write frame to FILL_THRESHOLD shifted in on
       core_clk with spi_cs_n high, rst_n released 1 ns before a rising edge and MOSI changing a
       quarter period after each rising edge. After test_mode falls the register holds the value,
       and EVENT_LATCH shows no LOS from the time in test mode
   * - spi
     - spi_sclk at 9.3 MHz; LOP_LATCH 0 after reset and after a W1C while every path stays in LOP;
       writes to FILL_THRESHOLD's address with one of bits 6 to 15 set are ignored; a 192-clock read
       frame with a second read command after bit 128 keeps MISO low after bit 64; the four masks
       hold distinct values through writes and reads of the others; traffic without groups, the
       first NDF of a third of the paths with one flag bit inverted, all 120 counters; a 380 ns pause
       of both line clocks (about 55 core cycles) raises no LOS and no LOP
   * - resets
     - every mask set before rst_n; after rst_n all 24 MAP entries, the four masks, MAP_COMMIT, both
       alarm latches, AIS_STATUS and the pins irq_n, bist_done and bist_fail at their reset values,
       irq_n high 1 ns after rst_n falls, and no LOS in EVENT_LATCH after each rst_n with the lines
       running
   * - bist, bist_fault
     - every BIST run within the specification's 3,000 core cycles, six runs in a row in bist_fault;
       the last failed result cleared by rst_n alone, bist_done and bist_fail low 1 ns after rst_n
       falls
   * - los
     - four more frames with fill_high at 100, so that every deciding slot, west sources included,
       has a generated decrement, and the decrement counters of all of them
   * - all runs
     - irq_n, bist_done and bist_fail change only on a rising edge of core_clk

Each new check was seen to fail on at least one mutant of these draws, for example the pin timing
check on seed 1's inverted core_clk pad, the testmode run on seed 3's east line clock multiplexer
held in operation, and the groups run on seed 3's lane 1 that requested a word for every byte. The
checks were run on each draw's mutated netlist with a copy of the bench before the draws were run
again.

Bench time and coverage
=======================

``signoff run signoff/kingfisher.toml --only bench -j 4 --out build/mutA-bench``: 18 of 18 items
passed, rtl_simulation_s 26.941 for all eleven runs one after another (21.355 s for the nine runs
before, build/mutA-bench0). The largest are pointer 6.1 s, groups 3.9 s and sysfp 3.8 s; testmode
takes 0.04 s. ``--only design,bench,coverage`` (build/mutA-cov) passed with lines 100% (1,315 of
1,315) and branches 99.235% (519 of 523), as before.

Second round on seeds 1 and 2
=============================

The ten survivors over all modules of seeds 1 and 2 were simulated again on their draws' mutated
netlists, with a copy of the bench that adds a checksum of every output pin (egress data and frame,
spi_miso, irq_n, bist_done and bist_fail) over each 500 cycles of eg_clk. Each run was made with and
without the mutant and compared window by window. Where no window differs, no check in that run can
catch the mutant, whatever it asserts. The copy was not committed.

Besides the eleven bench runs, the copy has one exploratory run. It brings up the standard map and
leaves the egress unchecked. Then it makes six east soft resets, 47 ns apart across the pointer
row, with an increment pending on every east path, and reads their counters. It sets and clears
CONCAT bit 7 six times in traffic at different phases, which forms and dissolves the group of east
STS-3 3 at lane 1 slot 3. It moves sys_fp six times, by -46 to +139 cycles, and runs the BIST in
traffic, reading STORE_LATCH after each step.

.. list-table::
   :header-rows: 1
   :widths: 9 25 33 33

   * - draw
     - survivor
     - tried
     - result
   * - s1 15
     - lane 1 egress FIFO write pointer bit 0
     - all runs and the exploratory run, and in the bench a check that every first byte after sys_fp
       leaves the same number L of cycles after it, as the Kingfisher-PPX interface (Alignment to
       sys_fp) requires
     - the pins differ only before the first sys_fp after rst_n or a soft reset, where lane 1 starts
       its free-running frames one eg_clk cycle later, and in test mode. L was 10 after every sys_fp,
       the six moved ones included, with the mutant as without it. The check passed all 18 bench
       items without a mutant (/var/cache/kingfisher/exp/mutA2/out-bench1) and all eleven runs with
       the mutant, and it was not kept
   * - s1 22
     - east force_lop left out of the commit
     - the six east soft resets across the pointer row
     - at three of the six phases the mutant counts the increment of one more east path (14, 17 and
       21) than the design does. Which H2 is decided before the reset is set by the pipeline, and no
       document fixes it at the pins, so no expected count follows. Not kept
   * - s1 2
     - east regroup[3] left out of path_valid
     - CONCAT bit 7 set and cleared six times in traffic
     - pins identical
   * - s1 29
     - lane 1 master_running stuck at 1
     - the group at lane 1 slot 3 formed and dissolved six times, six moved pulses, the BIST in
       traffic
     - pins identical
   * - s1 11
     - bank 3 turn after a lane 1 read
     - all runs and the exploratory run
     - pins identical
   * - s2 22
     - lane 1 step_missing left out of the store cause
     - the BIST in traffic and six moved pulses, STORE_LATCH read after each
     - pins identical
   * - s2 0
     - east invalid count without rst_n
     - six east soft resets and the reacquisition after each
     - pins identical
   * - s2 1
     - member offset not taken from the master
     - six east groups formed and dissolved in traffic
     - pins identical
   * - s2 16
     - east ingress FIFO read pointer bit 0
     - capacity run with both line clocks at the core clock's period, testmode run, exploratory run
     - pins identical
   * - s2 20
     - d1_offset never reset
     - all runs and the exploratory run
     - pins identical

No bench change was kept, so tb/ and design.json are as in the first round. All four draws were
run again with that bench, each as ``signoff run signoff/kingfisher.toml --only mutants [--seed N]
-j 4``. ``--only design,bench,coverage`` passed on the same bench
(/var/cache/kingfisher/exp/mutA2/out-cov), with rtl_simulation_s 28.497 for the eleven runs while a
mutant draw ran beside it, lines 100% and branches 99.235%.

.. list-table::
   :header-rows: 1

   * - draw
     - all, before
     - all, after
     - control, before
     - control, after
     - output after
   * - CI (no seed)
     - 29 of 30
     - 29 of 30
     - 20 of 20
     - 20 of 20
     - /var/cache/kingfisher/exp/mutA2/out-ci
   * - seed 1
     - 25 of 30
     - 25 of 30
     - 15 of 20
     - 15 of 20
     - /var/cache/kingfisher/exp/mutA2/out-s1
   * - seed 2
     - 25 of 30
     - 25 of 30
     - 18 of 20
     - 18 of 20
     - /var/cache/kingfisher/exp/mutA2/out-s2
   * - seed 3
     - 28 of 30
     - 28 of 30
     - 16 of 20
     - 16 of 20
     - /var/cache/kingfisher/exp/mutA2/out-s3

"Before" is the first round's result (build/mutA-ci2, build/mutA-s1b, build/mutA-s2b and
build/mutA-s3b), and the survivors are the same mutants. The CI draw and seed 3 meet
both bars, seeds 1 and 2 the control bar only. From out-s1 and out-s2::

   FAIL  mutants      1 of 2 items passed, 700 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

   FAIL  mutants      1 of 2 items passed, 596 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)

Survivors that stay
===================

Each of these was read against the RTL, and the ones marked so were also simulated with the mutant.
None of them changes a byte, a pin or a register read that the specification defines, under the
specification's clocks, or the change needs a one-cycle coincidence that the pins do not define.

.. list-table::
   :header-rows: 1
   :widths: 9 30 61

   * - draw
     - place
     - why it stays
   * - CI 14
     - tsi_map.sv:53, map_slot never reset
     - after rst_n every slot is disabled and sends path AIS whatever its slot field, and the first
       switch overwrites all 12 fields of the lane
   * - s1 2
     - pointer_interpreter.sv:397, east regroup[3] stuck at 0 for path_valid
     - path_valid is not forced low in the one cycle of a CONCAT change of east STS-3 3; a trial
       phase in the groups run that grouped and dissolved that STS-3 in traffic passed with the
       mutant as without it and was not kept, and six more such changes left every pin as without it
   * - s1 11
     - bank_arbiter.sv:101, turn after a lane 1 read
     - lane 1 wins every tie of bank 3; a lane cannot request one bank in two cycles running, so lane
       0 waits one cycle at most inside the core
   * - s1 15
     - synchronizer.sv:13, lane 1 egress FIFO write pointer bit 0 stuck at 0
     - the read side sees the write pointer one entry early or late, which meets only stale-epoch
       entries at a flush. Simulated, the pins differ only in the free-running frames before the
       first sys_fp after a reset and in test mode, and L stayed 10 after nine moved pulses
   * - s1 22
     - pointer_interpreter.sv:311, east force_lop left out of commit
     - a pointer in flight in the first cycle of a soft reset is counted. Simulated, the mutant
       counts one more east path at three of six reset phases, but which H2 falls before the reset is
       not defined to the cycle at the pins, and LOS cannot meet a pointer in flight
   * - s1 29
     - pointer_generator.sv:207, lane 1 master_running stuck at 1
     - a member copies only a master that decided NDF at the end of row 2, before the member's H1,
       and that decision set it running
   * - s1 95 (control)
     - host_regs.sv:131, new_request inverted for the access capture
     - the holding register is stable for more than two cycles before its request reaches the core
   * - s1 98 (control)
     - egress_sequencer.sv:322, lane 1 hit[5] inverted for valid_next
     - the buffer turns valid outside responses, but the slot's next byte always comes after the
       response to its request
   * - s1 102 (control)
     - pointer_interpreter.sv:347, ~s2_member stuck at 1 in s3_load
     - a member's offset is loaded on its realign, then taken from its master at its next byte, and
       no decision reads it
   * - s1 103 (control)
     - async_fifo.sv:80, west ingress FIFO rd_valid inverted
     - simulated: the FIFO then delivers every byte seven writes late, the same stream about 90 ns later
   * - s1 109 (control)
     - async_fifo.sv:86, east ingress FIFO flushed every cycle
     - the flush moves the read pointer onto the synchronized write pointer, at most one entry ahead
       while the line clock is slower than core_clk
   * - s2 0
     - pointer_interpreter.sv:313, invalid count of an east path never reset
     - a path leaves reset in LOP, where the count has no effect, and every way out of LOP clears it
   * - s2 1
     - store_writer.sv:159, member offset not taken from the master
     - no decision reads a member's offset
   * - s2 16
     - synchronizer.sv:13, east ingress FIFO read pointer bit 0 stuck at 0
     - it moves wr_full by one entry; by the pointer latencies the write side sees about five of
       the eight entries filled, also with the line clock at the core clock's period
   * - s2 20
     - pointer_generator.sv:317, d1_offset never reset
     - the register loads every cycle, from the store writer's reset value while rst_n is low
   * - s2 22
     - pointer_generator.sv:506, lane 1 step_missing left out of the store cause
     - a missing word follows a read error, and the error sets the store cause itself
   * - s2 95 (control)
     - egress_sequencer.sv:309, lane 0 discard[2] stuck at 0 for the buffer load
     - a discarded word is written while the buffer's valid bit stays low
   * - s2 100 (control)
     - host_regs.sv:409, response_stage[2] inverted for read_data
     - read_data reloads every cycle from read_select, which holds the answer
   * - s3 3
     - sram_bank.sv:36, bank 1 bist_addr_q[4] inverted
     - both BIST ports of the macro take the same permuted address, March C- finds a coupling fault
       in either order of the two words, and the run leaves every word at 0
   * - s3 16
     - reset_sync.sv:10, core reset stage[0] stuck at 1
     - the core domain leaves reset one edge of core_clk earlier
   * - s3 95 (control)
     - pointer_generator.sv:478, lane 1 slot 2 copied inverted
     - the branch is taken only for a member slot, which slot 2 never is
   * - s3 102 (control)
     - mbist_controller.sv:182, done in the leave phase's first cycles
     - simulated: bist_done rises 4 cycles early (2,573 against 2,577 core cycles) and every planted
       fault is still reported; only a fault found by the very last read would be lost, and the
       macro model's coupling fault is always found earlier
   * - s3 109 (control)
     - mbist_controller.sv:96, constant of the ENTER item
     - simulated: six runs in a row still took 2,577 cycles each and found their faults; not analysed
       further
   * - s3 110 (control)
     - ingress_port.sv:57, east arrived_frame never reset
     - the register loads every cycle, from the FIFO's reset output while rst_n is low

Still open
==========

Seeds 1 and 2 end at 25 of 30 over all modules, one short of the bar, after the changes above and
a second round against all ten of their survivors. Eight of them changed no pin in any of the
twelve runs. Seed 1's FIFO pointer mutant changes only the free-running frames before sys_fp and
test mode, and its soft reset mutant only the count of a pointer decided in the first cycle of the
reset, and the documents define neither. Their survivors are listed above.

One weakness was read from the RTL and not shown in simulation. In the cycle of a CONCAT change the
design forces path_valid low for the group's master as well, so a master byte at the store writer
in that cycle would not be written, although the master stays valid as a single path when the bit
is cleared. Six clears in traffic showed no pin difference against the regroup mutant.

The CI draw's survivor (map_slot) was answered only by reading. The gate simulation of the eleven
runs passed on the synthesised and final netlists of the layout run r11 (its sign-off's gatesim
check, 22 of 22).
