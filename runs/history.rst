===================
Releases and status
===================

This page keeps what the README once held about past runs and releases. Releases are named by their
commit. Each run's own record in runs/ gives its figures and reports.

Since release 1.2
=================

The RTL was reopened for four faults of pointer processing, mended in commits f7f01b9, 25fdbe0 and
f9854f6 (record *Pointer processing mends: run m1*): the interpreter's counts restart on a change of
state except the NDF count, too-soon adjustment patterns count as new pointers, the store writer
holds O to the active pointer at position 0, and a recentre whose J1 byte predates the realign sends
path AIS for a frame first. The egress capacity was measured for the first time and falls short of
the bound (0.79 against 0.99, listed in signoff/pending). A read queue that met it was taken out
again for its area (3df2d1a, reverted in 65b6a14). Run m1 lays out 65b6a14. Its ECO's setup
session took six attempts and three flow mends: hold repair on that session's extraction (03b68ad),
buffers at the small cells that drive long wires on the paths under its guard, with 5_route.sdc left
as the route stage wrote it (83af7d8, 241f125), and buf_8 cells for the buffers that its
repair_design adds (311086e). The build at 241f125 met setup and hold at sign-off but failed its
electrical check on three of those buffers. At 311086e the setup session ended with setup +0.338 ns
and hold +0.048 ns (the flow's figures), and the sign-off's electrical check alone still failed on one
pin, a buf_1 whose net the ECO's drive buffers had skipped for its antenna diode. Run m1 was not
signed off.

A lane whose slots all carry one path then showed its egress FIFO running empty at the rated clocks
when those slots recentred together. The sequencer now lets a fetch that meets a busy bank in TOH
columns 0 and 1 wait for the slot's next visit (9fb148c), and the ECO's drive buffers take nets with
antenna diodes (00cfcf9). The capacity run was rebuilt to measure from reset and across recentres,
and the listed figure fell from 0.79 to 0.68 (record *Broadcast recentre and egress capacity: run
m2*). Run m2 lays out 9fb148c with the flow of 09fd3be. Its sign-off at 8cff629 gave SIGNOFF PASS
with 30 checks, and its twelve own checks passed.

The figure of 0.68 had been taken at one placement of the capacity run's events. With the events
placed from seeds, one path on every slot runs a lane's FIFO empty at 0.66 and above, and the listed
figure is 0.65; ``make egress-capacity`` runs it at six placements (record *Egress capacity at every
phase*). The RTL did not change.

Release 1.2
===========

Release 1.2 is commit 2f9b8d1 (record *Release 1.2*). It adds only the run of record's runs/signoff.csv
to bb0a849, so its tree equals the clean clone's working tree on which the release run was made.

Its changes against release 1.1: 164 clock gates over 4,890 registers of the RTL, each enable the OR
of every load condition of its group, proved sequentially equivalent to release 1.1's RTL by ``make
equiv``; hold multiplexers removed where a gate opens only when its registers load; each gate placed at
the centre of its registers; a clock tree of its own for each channel of the macro column; the hold
margin by class (0.2 ns at the macro inputs and BIST pins, 0.09 ns between registers, from run g1's
residue); 276 antenna diodes at the macro address and enable inputs; a last ECO session on the routed
extraction; and the goal core_power_mw at most 90 mW. The RTL freeze was reopened for this job, with
power as the reason, and is closed again at release 1.2's RTL (commit 603751a).

A first clean run of the candidate e9904e1 repeated g2's and g3's databases and had passed 23
sign-off checks when its machine was shut down, with its build (record *Clock gating: runs g1 to
g3*). The clean run of bb0a849 (e9904e1 with the power grouping as an own check) gave SIGNOFF PASS with
30 checks passed, all 12 own checks passed, and the release run on its build gave SIGNOFF PASS with 31.

.. list-table::
   :header-rows: 1

   * - figure, by sign-off unless named
     - release 1.2 (clean run of bb0a849)
     - release 1.1 (clean run of 5aedbc3)
   * - core power at the workload (goal at most 90 mW)
     - 74.47 mW
     - 127.13 mW
   * - total; pads
     - 118.45 mW; 43.97 mW
     - 171.09 mW; 43.96 mW
   * - clock network; sequential; combinational; macro (``make power-groups``)
     - 35.54; 24.85; 7.58; 6.50 mW
     - 62.74; 50.34; 7.55; 6.50 mW
   * - setup, func and mbist, slow
     - +0.233 ns
     - +0.224 ns
   * - hold, every mode and corner
     - +0.053 ns (shift, fast); func and mbist +0.084 ns
     - +0.049 ns (shift, fast); func and mbist +0.052 ns
   * - worst clock pin at typical
     - 106.9 ps
     - 105.7 ps
   * - IR drop
     - 0.782% VDD, 0.587% VSS
     - 1.179% VDD, 0.923% VSS
   * - BIST run's core power and IR drop (``make power-bist``)
     - 99.76 mW; 1.450% VDD, 1.008% VSS
     - 154.5 mW; 1.958% VDD, 1.625% VSS
   * - egress against the forwarded clock
     - +0.894 ns setup (slow), +0.166 ns hold (fast)
     - +0.767 ns setup (slow), +0.150 ns hold (fast)
   * - macro clock advance
     - 0.469 ns slow, 0.106 ns fast
     - 0.707 ns slow, 0.252 ns fast
   * - hold buffers, tree stage and end
     - 1,030 and 1,619
     - 4,147 and 4,548
   * - cell area; utilization placed and at the end
     - 1,220,430 um2; 52.89%, 60.66%
     - 1,265,950 um2; 53.64%, 62.92%

Release 1.1
===========

Release 1.1 is commit e880681 (record *Release 1.1*). It adds only the run of record's
runs/signoff.csv to 5aedbc3, so its tree equals the clean clone's working tree on which the release run
was made.

Its changes against release 1.0: the abstract LEF and the Liberty models at three corners with their
check (``make check-views``); the tree builder's clone renamed, so that every SPEF reads back clean; a
clock tree stage that repeats under load; ECO driver buffers on nets that a macro drives; each model
pin's arcs in a fixed order; and the bench's groups and testmode runs. The clock tree and ECO changes
move the layout, so its figures differ from 1.0's, and the run was made with SIGNOFF_RECORD=1.

The first attempt, commit 08b25e1, reproduced run r13's layout byte for byte and then failed the
rebuilt check on the order of rst_n's arcs in two models. The second attempt, commit 5aedbc3, gave
SIGNOFF PASS with 30 checks passed, all 11 own checks passed, and the release run on its build gave
SIGNOFF PASS.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (clean run of 5aedbc3)
     - release 1.0 (clean run of 8b44aaa)
   * - setup, func and mbist, slow
     - +0.224 ns
     - +0.175 ns
   * - hold, every mode and corner
     - +0.049 ns (shift, fast); func and mbist +0.052 ns
     - +0.038 ns (func and mbist, fast); shift +0.049 ns
   * - worst clock pin at typical
     - 105.7 ps
     - 113.45 ps
   * - power, IR drop
     - 171.09 mW; 1.179% VDD, 0.923% VSS
     - 171.1 mW; 1.178% VDD, 0.922% VSS
   * - egress against the forwarded clock
     - +0.767 ns setup (slow), +0.150 ns hold (fast)
     - +0.419 ns setup (slow), +0.150 ns hold (fast)
   * - macro clock advance
     - 0.707 ns slow, 0.252 ns fast
     - 0.565 ns slow, 0.200 ns fast

Release 1.0
===========

Release 1.0 is commit 70e0149 (record *Sign-off run of record at 8b44aaa, and release 1.0*). Its
design and flow files are those of 8b44aaa, and it adds only the run of record's runs/signoff.csv, so
its tree equals the clean clone's working tree on which the release run was made.

On that clone, ``SIGNOFF_RECORD=1 make signoff`` ran uninterrupted from 07:54 with signoff/pending
empty. Its sign-off ended SIGNOFF PASS with 30 checks passed at 11:09 (not applicable: frozen, levels,
faults, record), and the 10 own checks that followed passed. The release run on the same build,
``signoff run signoff/kingfisher.toml --release -j 6 --out build/signoff-release``, ran from 11:09 to
11:53 and ended SIGNOFF PASS with 31 checks passed, the record check included (19 of 19 figures against
runs/signoff.csv). Its DRC ran the kit's deck without the extra rules (591 rules and density, 0
counted). The sign-off step before it ran them as well (863 rules and density, 0 violations).

.. list-table::
   :header-rows: 1

   * - figure
     - run of record at 8b44aaa
   * - setup, func and mbist, slow
     - +0.175 ns (egress 0 slot_select[8] to pointer[51])
   * - hold, every mode and corner
     - +0.038 ns (func and mbist, fast, bank 4 B_BIST_ADDR[2]); shift fast +0.049 ns
   * - electrical
     - no pin over; worst clock pin 113.45 ps at the typical corner
   * - DRC, LVS
     - 0 (863 rules and density); 25 of 25
   * - power, IR drop
     - 171.1 mW; 1.178% VDD, 0.922% VSS
   * - egress against the forwarded clock
     - +0.419 ns setup (slow), +0.150 ns hold (fast)

The release held the RTL frozen at a29ca5e with its bench (100% lines, 99.24% branches, 29 of 30
mutants of the CI draw caught), the three modes' constraints, the flow to a sealed and filled GDS with
eight scan chains, the RAM-sequential macro test, and the hand-off views and notes of ``make handoff``.
It had no abstract LEF and no Liberty model of the chip, and reading its SPEF files gave warnings on
one cloned clock mux.

The first attempt at release 1.0, commit dae6fa3 (record *Release 1.0*), ended SIGNOFF FAIL on setup
(-0.041 ns on one endpoint) and on 3 slew and 5 load pins, which its pending list carried. A git tag
may name either commit; no document relies on tags.

Whole-chip runs before the run of record
========================================

None of these passed. Each has its record in runs/.

.. list-table::
   :header-rows: 1

   * - run
     - verdict
     - cause
     - answered by
   * - run of record at 1ce06c5
     - SIGNOFF OPEN
     - setup -0.041 ns on bank 3 pending_write[0] to b_addr_q[3] (a 1.07 ns hold delay cell on its D
       input), 3 slew and 5 load pins at slow
     - the ECO's setup guard (+0.417 ns at 8b44aaa) and driver buffers
   * - dae6fa3, first release attempt
     - SIGNOFF FAIL
     - the same two classes
     - as above
   * - clean run of 7262945
     - SIGNOFF FAIL
     - one register clock pin's slew, 163.84 ps against 150
     - a clock buffer of its own for each register clock pin over 0.15 ns at slow
   * - clean run of 19bfd30
     - SIGNOFF FAIL
     - the slew of 4 SRAM input pins of bank 1, 1.132 ns against 1.0
     - driver buffers on nets into the macros' input pins

The egress hold margin was +0.064 ns at 1ce06c5. Delay cells ahead of the pads brought it to
+0.150 ns.

The timing ECO
==============

The ECO (flow/eco.tcl) works on the routed and filled database at the sign-off's parasitics. It gives
a register clock pin over 0.15 ns at slow a clock buffer of its own, puts a delay cell ahead of each
egress pad short of hold, and repairs hold on the extraction in the shift and then the functional
constraints. Its setup guard takes each endpoint under 0.5 ns at slow, swaps hold delay cells for
smaller ones where hold allows, and then gives the longest stages a stronger drive. Driver buffers go
on nets that repair_design leaves over their limits, nets into the macros' input pins included. It
then routes the whole chip again (record *ECO attempts on the routed database of run s2*).

Open items in detail
====================

The ECO is not incremental. It clears every wire and routes the chip again, and its functional session
took 36 minutes at six threads in the run of record. Three ways of keeping the other nets' wires
failed. Guides cleared on them stopped the router on non-orthogonal wires (run x1, DRT-1010, with the
wires reordered by an extraction in the same session). An incremental global route with congestion
allowed stopped it on congested guides (run s4, DRT-0352). With neither (run x2), its first pass
routed every net again (20,702 violations against 22,500 for a full route) and stopped on pins left
without access points (DRT-1231). With those nets' wires removed and the router run again, its first
pass ended at 41,403 violations and stopped on another such pin (run x2d). The detailed router does
not keep the routes of kept wires, which limits this.

The macro clock advance reaches 0.565 ns at slow and 0.200 ns at fast of the planned 1.0 ns. The branch
is tapped at the placement estimate's depth, where the advance reads 0.823 ns at slow. After routing
and extraction the registers' mean clock arrival comes 0.574 ns earlier and the macro pins' only
0.316 ns earlier (runs/tree-record.txt). No tree for each region was built. Macro input hold is met at
every corner.

Margins are thin in two places. Hold at the fast corner on bank 4's B_BIST_ADDR[2] is +0.038 ns. Setup
on egress 0 slot_select[8] to pointer[50..59] is +0.175 to +0.192 ns, and its two slowest stages (a
nand3_1 and a nand4_1 on long nets) have no larger size to take. The ECO's setup guard only resizes,
and a buffer there would help.

The clock tree stage read the macro branch's delay without four to six of the bank buffers, depending
on thread scheduling, until the timing graph was rebuilt before the reading (record *Clock tree stage
repeats*). Every layout up to release 1.0 was built that way. The ECO also edits the netlist through
odb: its shift session's register clock buffers come before a hold repair. flow/probe_eco_graph.tcl
found every new buffer with its delay there, and the 800 worst hold slacks within 0.6 ps of a rebuilt
graph's (record *Probes: the ECO's timing graph, and antennas at the macro inputs*).

A stricter copy of the kit's antenna deck, which credits no diffusion that only a higher metal joins,
marks six gate pairs inside the SRAM macros of banks 0, 1 and 3, 33 to 54 um from their address and
enable pins, at cumulative Metal1 to Metal3 ratios of 204 to 275 against 200 (four in bank 1 above
220). The kit's deck, the router's check and the sign-off's antenna count pass them. An antenna
diode beside each macro input before global routing would answer them; it moves the layout and is
not in release 1.1 (same record).
