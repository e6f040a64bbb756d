Clock gating: runs g1 to g3
===========================

The clock gating of release 1.2 clocks 4,890 of the chip's registers through 164 ``clock_gate``
wrappers (commit 0ce79a8, document *Kingfisher-PPX specification*, section *Clock gating*). Every
gated module is proved sequentially equivalent to its release 1.1 RTL with the gates taken as
enables (``make equiv``, 8 of 8 proved in 56 s). Two development runs took the gated design through
the flow: g1 on the first gated RTL and flow (commits 0ce79a8 and c19df24), stopped in the ECO, and g2
on the RTL without the hold multiplexers (603751a), the register hold margin taken from g1 (fc822a8)
and the channel clock trees (76e4e35).

Run g1
------

Placement put 54.28% of the free core area under cells, over the specification's 53% +- 1 that
``make check-floorplan`` holds (release 1.1: 53.64%). The 164 gate cells add 5,058 um2, and the
enable multiplexers of the gated registers stayed, since every always_ff body was kept as in release
1.1. The tree builder built a branch under each gate (``CTS-0010 Clock net ... has 36 sinks``), and
the tree stage's repair at the full hold margin of 0.2 ns added 5,778 hold buffers (release 1.1:
4,147).

Once routed, setup at slow read -1.385 ns, from bank 0's arbiter to its address capture. The
capture clock's path (fanout, load in pF, slew, delay, time in ns, from the path report)::

     2    0.42    0.08    0.13    8.91 ^ clkbuf_4_9_0_core_clk_core_regs/X (sg13g2_buf_16)
     2    0.07    0.07    0.52    9.43 ^ clkbuf_5_18_0_core_clk_core_regs/X (sg13g2_buf_16)
     7    0.47    0.08    0.13    9.69 ^ clkbuf_7_73__f_core_clk_core_regs/X (sg13g2_buf_16)
     8    0.04    0.07    0.64   10.33 ^ clkbuf_leaf_638_core_clk_core_regs/X (sg13g2_buf_16)

The capture clock arrived 3.19 ns after the edge against 2.68 ns at the launching register, and the
data path carried three hold delay cells (1.35, 1.65 and 0.64 ns).

The tree builder splits the core's sinks in y as well as in x, and seven of its nets joined channels
of the macro column on either side of a macro (none in release 1.1). The macros block Metal1 to
Metal4 and the macro grid takes Metal5 over them, so the router took these nets round the column:
their registers came out up to 0.9 ns after the others at slow, the tree stage's hold repair had put
delay cells ahead of them, and those cells broke setup once the clock was routed. The ECO could not
remove that, and the run was stopped in its hold session.

Hold residue
------------

``make hold-slacks`` wrote the hold slack of every endpoint under 1 ns at the tree stage
(4_cts.odb, placement parasitics) and on the routed layout before the ECO (5_3_fillcell.odb,
extracted as the sign-off extracts), and ``scripts/hold_residue.py`` compared the endpoints that the
tree stage left under 0.3 ns::

   corner class    endpoints missing   median      p90      p99      max worst routed
   fast   register      8992       0   -0.001    0.009    0.038    0.103        0.170
   fast   macro          122       9   -0.284   -0.211    0.036    0.038        0.236

A register endpoint lost 0.038 ns or less in 99 of 100 cases and 0.103 ns at most. The ECO repairs
hold to 0.05 ns at the sign-off's parasitics, so the register margin at the tree stage is that 0.05
ns and the 99th percentile of the loss, 0.09 ns (flow/config.mk, HOLD_SLACK_MARGIN). The macro inputs,
BIST pins included, keep 0.2 ns as a hold uncertainty on the SRAM clock pins (HOLD_MACRO_MARGIN). The
macro endpoints gained hold from the tree stage to the routed layout in this run, so P4's loss at the
macro inputs was not seen here, and their margin was not lowered.

Fixes for g2
------------

- Where a gate opens only when its registers load, the body takes the load value in every open
  cycle (the path records, the sequencer's slot buffers, the TSI shadow slots). Synthesis of the
  modules alone gave 7,085 um2 less per interpreter, 3,703 per sequencer and 469 in the map, and the
  proof still holds. Placement of g2 put 52.89% of the free area under cells.
- Each channel of the macro column gets a tree of its own, under a buffer at the channel's nearer
  end (flow/cts.tcl). The tree builder's nets then cross no macro: a count of clock loads that lie
  above or below a macro from their driver, within its width, gave 7 with the stock tree, 7 with
  -obstruction_aware, 7 with buffers every 100 um, 34 with -obstruction_aware and a cluster diameter
  of 60 um, and 0 with the channel trees.

Run g2
------

Run g2 took the RTL of 603751a with the flow of b354a0d (the ECO's fix below came in during the run)
from synthesis to the GDS, at eight threads (the ECO at six). Placement: 52.89% of the free area. The
figures below are the flow's own (flow/report_timing.tcl on the tree stage's database with placement
parasitics and on the ECO's result with the sign-off's extraction), beside release 1.1's clean run.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1, tree stage
     - g2, tree stage
     - release 1.1, end
     - g2, end
   * - core_clk setup at slow (ns)
     - +0.033
     - +0.303
     - +0.224
     - -0.256 (4 endpoints)
   * - core_clk hold at fast (ns)
     - +0.196
     - +0.090
     - +0.049 (sign-off)
     - +0.055 (ECO, func)
   * - hold buffers
     - 4,147
     - 1,030
     - 4,548
     - 1,619
   * - registers on the core tree, mean arrival at slow, west / column / east (ns)
     - 3.165 / 3.193 / 3.173
     - 3.096 / 3.595 / 3.133
     - 2.547 / 2.557 / 2.542
     - 2.492 / 2.852 / 2.470
   * - skew, 1st to 99th percentile at slow, west / column / east (ns)
     - 0.081 / 0.273 / 0.078
     - 0.648 / 0.855 / 0.432
     - 0.054 / 0.110 / 0.072
     - 0.516 / 0.763 / 0.248
   * - gate clock pin to its registers at slow, fast (ns, mean)
     - no gates
     - 0.597, 0.238
     - no gates
     - 0.587, 0.230
   * - macro clock advance at slow, fast (ns)
     - 0.989, 0.423
     - 0.967, 0.419
     - 0.707, 0.252
     - 0.455, 0.098

The channel trees hang one level below the gates that the tree builder balances them with, so their
registers come out about 0.37 ns after the rest at slow once routed, and the skew in each region
counts the gated branches against the free ones. The four setup misses that the ECO left are all in
the host registers' read select, from access_address[0] to read_select[2], [3], [7] and [8] (worst
-0.256 ns on the ECO's extraction). Both ends of the worst hang on channel 0's tree (launch 2.67 ns,
capture 2.71 ns at slow), so the skew is not the cause: the data path takes 6.26 ns, with
u_host_regs/_4853_ (nand2_1) into 186 fF at 1.35 ns and fanout33639 (buf_2) into 337 fF at 0.77 ns,
which the ECO's functional repair, working at global-route estimates, did not resize. The register margin of 0.09 ns left 1,030 hold buffers at the tree
stage, a quarter of release 1.1's. The ECO's shift session added 41 hold buffers and its hold session
19.

The ECO's hold session first stopped on RSZ-3006: repair_design could not put a buffer ahead of
scan_in_delay_6_0, a dont_touch delay cell at the head of scan chain 6, on e_in_data_core[2], whose
fanout counted ten with eight antenna diodes from the router. The nets into the delay chains'
dont_touch cells are now kept from repair_design (flow/eco.tcl), and the ECO was resumed at its hold
session on the same input.

Sign-off of g2
--------------

``signoff run signoff/kingfisher.toml -j 8 -D variant=g2 --out build/signoff-g2``, from 10:08::

   FAIL  slack        55 of 57 items passed, 384 s
         fail setup/func/slow_1p08V_125C: -0.25557 ns (at least 0), u_core/u_host/u_host_regs/access_address[0]$_DFFE_PN0P_/Q
         to u_core/u_host/u_host_regs/read_select[2]$_DFFE_PN0P_/D; 4 of 19144 endpoints miss, by 0.8325 ns in all
         fail setup/mbist/slow_1p08V_125C: (the same four endpoints)
   FAIL  rebuilt      4 of 7 items passed (the three timing models are release 1.1's)
   PASS  electrical   28 of 28    PASS  clocks   33 of 33    PASS  power   7 of 7
   PASS  corners, parasitics, grid, constrained, sdc, exceptions, crossings, structure, equiv, antenna,
         placement, size, design, lock, bench, coverage

From the sign-off's timing tables (timing/MODE/CORNER/sta.tsv): hold +0.079 ns at fast in func and
mbist, +0.054 ns in shift; the clock gating check at the gates' GATE pins +0.317 ns of setup at slow
(host registers' u_store_gate, from access_address[0]) and +0.329 ns of hold at fast, in func and
mbist alike. The sign-off's power/instances.tsv sums to 118.44 mW, of which the pad cells draw 43.97
mW, so the core draws 74.46 mW at the workload (release 1.1 by sign-off: 171.09, 43.96 and 127.13 mW).

The project's own checks on g2's final database: ``make check-floorplan`` with --final reports 60.63%
(1,219,796 um2 in 73,595 cells); ``make check-scan`` passes, chains of 1,121 to 1,125 flip-flops, 10
lockups, every gate's SCE on scan_en (164 of 164); ``make scan-shift`` flushes all eight chains;
``make reset-xcheck`` passes on the RTL; ``make power-bist`` gives 80.08 mW in the core at the workload
and 99.74 mW in the BIST run, with static drops of 1.450% on VDD and 1.008% on VSS.

``make macro-pins`` on g2 (the sign-off's timing tables; runs/macro-pins-g2.txt) gives every timed
SRAM pin group +0.677 ns of setup or more (port B data out at slow) and +0.165 ns of hold or more (port A
data in at fast), in func and mbist at every corner, with no pin reached by an exception (release 1.1:
+1.037 and +0.052 ns). The macro inputs kept their full margin at the tree stage (P4).

The stricter antenna deck of the record *Probes: the ECO's timing graph, and antennas at the macro
inputs* on g2's 6_final.gds (18 minutes at four threads) marks no gate in banks 0, 1 and 3, and seven
gate pairs elsewhere: six behind bank 4's pin edge (cumulative Metal1 to Metal3 ratios 202.5, 207.4,
208.0, 217.3, 228.6 and 243.9, no diode counted) and one in a standard cell at (435, 2050) um at 200.8,
against 200. The diodes stand 44 um from the pins, below the macro halo, and the deck does not count
them for these gates.

Later checks of the same run passed: lvs 25 of 25, macros 11 of 11, routing 4 of 4, ir 2 of 2, rtl 6
of 6, gatesim 22 of 22 (the gated netlists in every bench run) and mutants 2 of 2. The DRC and the
levels, goals, faults and record checks were still running at 11:23, 75 minutes into the run, when
the run was stopped, so the run has no verdict. The DRC alone,
``signoff run signoff/kingfisher.toml --only drc -j 8 -D variant=g2 --out build/so-g2-drc``, passed
on g2's GDS (815 markers where a bond pad meets its I/O cell, inside the kit's black boxes, not
counted).

Run g3: the setup misses of g2
------------------------------

The four read-select endpoints read +0.790 ns (read_select[2]) on the extraction that the ECO's
functional session started from, and -0.256 ns on the one after its routing. That session's input
had 478 signal nets without wires, the nets that the shift and hold sessions had changed and left for
it to route; the extraction gave them their pins' load only. Two of them lay on the worst path:
net33638, the 1,100 um wide fanout net of fanout33639 (337 fF once routed), and its driver's input
net. The functional session repairs at global-route estimates, which read the whole path +0.130 ns
after its three resizes, and then routes every net again.

A last ECO session (ECO_MODE=setup, ``make eco``; flow/eco.tcl) now reads the routed database's own
extraction and

- sizes up the cells of each path under ECO_FINAL_GUARD = 0.1 ns at slow with the setup guard, which
  keeps each change only if the endpoint gains 5 ps and hold through the changed cell stays at 0.15
  ns or above;
- repeats the hold session's slew and load repair at its margins (repair_design at 20%, and a buf_8
  at the driver of each pin within ECO_DRIVE_MARGIN = 15% of its load limit);
- puts a buf_8 at the driver of each macro input within 15% of the macro's own slew limit, diode and
  all, since repair_design's slew margin does not reach those pins;
- and routes the whole design again from the guides, which change only for the nets that it touched.

Three tries on g2's routed database, in variant g3:

- Clearing only the changed nets' wires (13 nets) did not keep the rest: the router read all 732,569
  guides, routed every net again, and stopped on DRT-1231 at bank 0's B_DIN[0], a pin that it had not
  touched. Every wire is now cleared, as in the functional session.
- With the guard alone, the session resized five cells (u_host_regs/_4853_ nand2_1 to nand2_2,
  place27343 buf_1 to buf_8, place25879 buf_4 to buf_8, _4731_ nor3_1 to nor3_2 and fanout33640
  buf_1 to buf_8) and ended at setup +0.359 ns and hold +0.054 ns at the sign-off's parasitics. The
  sign-off's electrical check then failed on bank 5's A_MEN at 0.6027 ns against the macro's 0.5952:
  a nor2b_1 into 22 fF, at 0.566 ns before the session's routing. repair_design -slew_margin 20 on the
  same extraction, tried alone, left it at 0.566 ns.
- The third try adds the macro-input buffers (bank 5 A_MEN and bank 1 B_BIST_MEN, the two inputs
  within 15% of 0.5952 ns) and the load repair (five more buffers).

The timing models in handoff/ are written from the final database. Between g2's database and the
first g3 try, the three Liberty models differed by more than the 1% that the sign-off's rebuilt
check allows in 25 to 29 entries (the rst_n and spi_cs_n constraints, eg_clk's clock to output; for
example rst_n's rise constraint at slow, -0.737 against -0.701 ns), so the models are taken from the
run whose routing is final, and the clean run must repeat that routing.

The third try ended at setup +0.233 ns at slow and hold +0.059 ns at fast on the flow's extraction
(``eco setup after`` in its log). On its GDS and final database,
``signoff run signoff/kingfisher.toml --only slack,electrical,clocks,rebuilt,lock -j 8 -D variant=g3
--out build/so-g3`` passed all five: slack 57 of 57 (setup +0.233 ns, hold +0.053 ns), electrical 28
of 28, clocks 33 of 33, rebuilt 7 of 7 with the models that ``make handoff-tables handoff-views`` wrote
from it (committed in handoff/), and lock. The other checks were not run on g3; the clean run of the
release candidate runs them all. Picture: runs/route-g3.png.

The stricter antenna deck (as for g2, 18 minutes at four threads) on g3's 6_final.gds marks the same
seven gate pairs as on g2: six behind bank 4's pin edge at cumulative Metal1 to Metal3 ratios of
202.5, 207.2, 208.3, 217.1, 228.6 and 243.9, and the standard-cell pair at (435, 2050) um at 200.8,
against 200. Two of them, at (1288, 1814) and (1315, 1810) um, stand above the 220 that the kit's own
deck leaves to judgement; both lie inside bank 4's macro about 50 um above its pin edge, nearest to
B_ADDR[4], B_ADDR[5] and B_BIST_ADDR[5], and to A_ADDR[2], A_BIST_ADDR[2] and A_BIST_ADDR[3]. Banks
0, 1 and 3 stay clean. The kit's deck and the sign-off's antenna check
pass g2 (g3's sign-off antenna check was not run).

Clean run of the release candidate
----------------------------------

Commit e9904e1 (g3's flow, its models in handoff/, tb/pending empty) was cloned afresh, and
``SIGNOFF_RECORD=1 make signoff`` started in the clone at 14:59 on an idle machine. Its databases from
synthesis through the ECO's functional session (5_5_eco.odb) equal g2's byte for byte. Its setup
session ended at setup +0.233 ns, hold +0.059 ns on the flow's extraction, as g3's did, and its routed
database (5_route.odb) equals g3's. Its hand-off tables, LEF and three
models equal the committed ones byte for byte. Its sign-off step started at about 18:26; by 19:04, 23
checks had passed and none had failed (lock, rebuilt, design, size, structure, antenna, equiv, bench,
placement, crossings, grid, coverage, parasitics, electrical, slack, corners, constrained, clocks, sdc,
exceptions, lvs, routing, power). Its power/instances.tsv sums to 118.45 mW, 43.97 mW of it in the pad
cells, so 74.47 mW in the core. DRC, gatesim, mutants, macros, ir, rtl, goals and record had not
reported when this record was last written, and neither the own checks nor the release run had
started.

That sign-off step was stopped at 19:05, when the working session ended. At 19:26 the steps of
scripts/signoff.sh after its build loop were started again on the same build: by 19:30 lock, rebuilt,
design, size, structure, placement, crossings, equiv, bench and antenna had passed again. The machine
was then shut down, and the clone with its build was lost, so this run has no verdict.

Second clean run: commit bb0a849
--------------------------------

Commit bb0a849 adds to e9904e1 the instance power grouping (``make power-groups``, with its pytest
case), run by ``make signoff`` as an own check after the BIST power check, and documents only; its
RTL, constraints, flow scripts and hand-off views are those of e9904e1. A clean clone of it started
``SIGNOFF_RECORD=1 make signoff`` at 20:01 on an idle machine (eight threads, the ECO's sessions at
six). A CI dry run of the same commit started 30 s later, held to six other cores. The release run
starts on the same build as soon as the sign-off step ends with SIGNOFF PASS, beside the own checks.

That run gave SIGNOFF PASS, all own checks passed and the release run on its build gave SIGNOFF PASS:
its figures are in the record *Release 1.2*.
