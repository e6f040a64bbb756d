====================================
Pointer processing mends: run m1
====================================

Four faults of the frozen RTL were found in simulation at the chip's pins, and the capacity figure
was found to cover the ingress ports alone. The RTL was reopened for the four mends, which went into
one new layout, run m1. The egress capacity is a listed miss.

The faults and the mends
========================

Equal new pointers across a change to LOP
-----------------------------------------

The interpreter updated equal_count, invalid_count and ais_count without regard to a change of
state, so equal new pointers counted in NORM or AIS before the eighth invalid frame counted toward
the three that leave LOP. Every count but the one of NDF enabled now restarts when the state
changes. The interpreter's unit bench (tb/pointer_interpreter_tb.sv) on the old RTL::

    BENCH FAIL: new pointers counted before LOP, frame 12: word 612c: state NORM, expected LOP
    BENCH FAIL: new pointers counted in AIS before LOP, frame 16: word 61f4: state NORM, expected LOP

Too-soon adjustment patterns
----------------------------

``confirm`` excluded every I or D majority pattern in NORM, whatever the spacing, so three equal new
pointers sent plainly with a majority of inverted bits were never accepted. Only a pattern that is
accepted as an increment or decrement is now kept from being a new pointer. On the old RTL::

    BENCH FAIL: three equal adjustment patterns too soon, frame 8: word 6006: pointer_value 684, expected 6

Reframe with unchanged pointers
-------------------------------

O was loaded only at a realign and otherwise counted payload bytes, so a frame bit that reloaded
the position counter left O wrong for every path until its next pointer change. The store writer
now compares O with the value that the active pointer gives at position 0 of every frame of a
valid path, (784 - P) mod 783 after that position, and sets it with a realign when they differ. The
case bench's reframe run (tb/kingfisher_cases_tb.sv) on the old RTL::

    BENCH FAIL: egress slot 0 sent no NDF within 3 frames of the reframe
    BENCH FAIL: egress slot 0: 9 SPE bytes right and 3123 wrong in the four frames from the third after the cut

On the mended RTL every west slot recentred with NDF, two of them (path pointers 700 and 767) after
one path AIS frame, and no byte was wrong in the four frames checked. In the locked bench's
workload, pointer, groups and sysfp runs the check never fired (a probe copy of the RTL with a
print on it).

Recentre soon after a realign
-----------------------------

A recentre with O in 1 to 128 sends the byte at W - O as J1, and after a realign, an acquisition or
a reset that byte can predate the current alignment. The store writer keeps a flag per path that the
offset-0 byte was written under the current alignment. A recentre that would send an older byte as
J1 sends path AIS in that frame and recentres at the next H1, and a store event that it owed is
raised then. The case bench's recentre run, at decisions 6, 24, 50 and 87 path-0 bytes after the
NDF to 750, on the old RTL::

    BENCH FAIL: egress slot 0: first J1 after its NDF (pointer 89, 0 path AIS frames) is 6b, expected 9f,
    the J1 of SPE 3400 that the ingress NDF started (the bench dates this J1 to SPE 1005)

On the mended RTL each trial sent one path AIS frame and then NDF with pointers 89, 71, 45 and 8,
and each first J1 was the source's. The bench does not judge the bytes ahead of that J1, which
belong to no SPE that a pointer started. An NDF back to 357 (O above 128) recentred at once.

Egress capacity
===============

A probe copy of the locked bench, with line clocks and eg_clk at 0.99 of the core clock's rate and
24 slots mapped to permutations, found the egress FIFO running empty. A lane could ask a bank only
once in three cycles (busy while its request was in rd_valid and in the bank's request register),
and the slots of a lane ask in the same SPE column, so slots that share a bank stall the walk. A
trace of lane 1 showed 9 and 5 stall cycles in two bursts before the FIFO emptied. A four-entry read
queue per lane in each bank (commit 3df2d1a) passed twelve maps at 0.99 and 1.00 in the probe and
both maps of the case bench's capacity run at 0.99 (0.99004 and 0.99005). Its placement, run from a
clean clone at 12:58, placed 72,529 cells in 1,137,195 um2, against 1,083,514 um2 for f7f01b9's
placement, about 56.5% of the free core area against 53 +- 1. The core is fixed by the outline
goal, so the queue was taken out (65b6a14). On this RTL the case bench's capacity run passes at
every load from 0.74 to 0.79 and fails from 0.80 (the crowded map's lanes restart). The figure, 0.79,
stands in signoff/pending, and ``make egress-capacity`` holds it.

Layout runs
===========

.. list-table::
   :header-rows: 1

   * - commit
     - reached
     - finding
   * - f7f01b9
     - placement
     - stopped for the held recentre's store event (25fdbe0)
   * - 25fdbe0
     - clock tree, -0.568 ns at slow
     - the offset check was the worst path (s2_slot through the pointer multiplexer, the
       subtraction and the compare to 120 offset flops); f9854f6 registers its due values a stage
       ahead
   * - f9854f6
     - stopped after 34 minutes, its reports not read
     - stopped for the read queue
   * - 3df2d1a
     - placement, 56.5%
     - the read queue's area, taken out again
   * - 65b6a14 (run m1)
     - see below
     - 53.82% placed, +0.174 ns at slow at the tree stage, +0.201 ns at global route

Run m1
======

A clean clone of 65b6a14 ran the layout stages of ``make signoff`` (variant base, eight threads; the
ECO's sessions at six) from 13:10, beside a CI dry run of c562772 on six other cores (12 of 12
passed) and a functional sign-off of the RTL (lock, design, bench, coverage and mutants, all passed).

.. list-table::
   :header-rows: 1

   * - stage
     - end
     - result
   * - synthesis
     - 13:12
     - 56,715 logic cells, 62,964 with buffers and ties (sign-off's size check on the netlist)
   * - placement
     - 13:20
     - 69,201 cells, 1,082,847 um2, 53.82% of the free core area (check-floorplan passed)
   * - clock tree and its repair
     - 13:26
     - setup +0.174 ns at slow, hold +0.090 ns at fast (estimated parasitics)
   * - global route
     - 13:36
     - ``grt: core_clk setup at slow, worst slack 0.201 ns, floor -0.357 ns``
   * - detailed route, antenna repair, fill
     - 15:02
     - 0 violations; setup -0.788 ns at slow (7 endpoints), hold -0.101 ns at fast (45 endpoints),
       extracted
   * - ECO: shift and hold sessions
     - about 15:25
     - ``eco shift after: setup slow 15.602 ns (0 endpoints), hold fast 0.051 ns (0 endpoints)``;
       ``eco hold after: setup slow -0.170 ns (1 endpoints), hold fast 0.050 ns (0 endpoints)``
   * - ECO: functional session
     - about 16:25
     - ``eco func before: setup slow 0.591 ns (0 endpoints), hold fast -0.115 ns (2 endpoints)``;
       ``eco func after: setup slow -0.436 ns (2 endpoints), hold fast -0.066 ns (2 endpoints)``
   * - ECO: setup session, fifth attempt (241f125)
     - 20:51
     - ``eco setup after: setup slow 0.261 ns (0 endpoints), hold fast 0.054 ns (0 endpoints), hold
       slow 0.219 ns (0 endpoints)``

The route stage took 1 h 36 min against 38 min in release 1.2's clean run. Its router held four
Metal2 markers at its 15th pass, between the root net of the event counters' gated clock
path_clk[17] (which has the tree's non-default spacing) and two signal nets beside its buf_16, two
from its 16th pass to its 18th, and none at its 19th. The gate-level runs of the sign-off's gatesim check passed
on the synthesized netlist (11 of 12 items; the twelfth needs the final database).

The ECO's setup session
-----------------------

The functional session left host read_select[1] at -0.436 ns of setup at slow and two endpoints at
-0.066 ns of hold at fast (the flow's figures on its extraction). The hold endpoints are bank 3's
A_BIST_ADDR[3] and B_BIST_ADDR[3], from bist_addr_q[3] through eco_drive_11, a buf_8 that the hold
session had put on that net after its own hold repair. The setup session had no hold repair. The
session took five attempts:

.. list-table::
   :header-rows: 1

   * - attempt (flow)
     - change
     - result
   * - 1 (03b68ad)
     - the setup session repairs hold on its extraction before its setup guard
     - 1 hold buffer; the router held four Metal2 markers (two spacing, two short) from its 12th
       pass to its 19th at 2 to 6 minutes a pass, and the session was stopped there
   * - 2 (03b68ad, run again)
     - none
     - the router cleared the markers at its 19th pass (0 markers); ``eco setup after: setup slow
       -0.149 ns (1 endpoints), hold fast 0.049 ns (0 endpoints)``; the endpoint is read_select[1]
   * - 3 (5b7e2d4, beside 2)
     - the router stops at 14 passes, and a repair session routes only the markers' nets again with
       every other wire kept
     - the repair session's router stood at 1,361 to 1,363 markers on Metal1 to Metal4 over three
       passes, so it was stopped and the change reverted (fffe0c1)
   * - 4 (83af7d8)
     - each standard cell over 0.6 ns of slew on the worst path to an endpoint under the guard gets
       a buf_8 at its driver
     - repair_design inserted 2,971 buffers: the session read back the 5_route.sdc that attempt 2
       had written, with the report floors of the violator search (set_max_capacitance 0.1,
       set_max_transition 2.1309); stopped
   * - 5 (241f125)
     - the ECO no longer writes 5_route.sdc, and the path buffers skip the violator search
     - 1 hold buffer, nine path buffers, two cells sized by the guard; the router cleared two
       markers at its 19th pass, and two antenna rounds routed clean; setup +0.261 ns at slow
       (read_select[4]), hold +0.054 ns at fast (the flow's figures)

On attempt 2's routed database, read_select[1]'s path had three stages that drive long wires from
small cells: a nor2_2 into 178 fF at 1.16 ns of slew (0.92 ns of delay), a nand3_1 into 109 fF at
1.52 ns (1.66 ns) and a nand2_2 into 162 fF at 0.83 ns (0.73 ns). The guard can only size cells, and
its +0.040 ns before routing became -0.149 after it. Attempt 5 buffered nine such stages, five of
them on read_select[1]'s path. Its estimates ahead of routing read setup worse (-0.756 ns on 4
endpoints), since the driver nets that a buffer splits off have no parasitics and read from the
wire-load model; the routed extraction is the figure that counts.

Sign-off of the build at 241f125
--------------------------------

The final database, GDS, hand-off tables and views followed from 20:55 to 21:05, and the hand-off
views were committed (1335d92). ``SIGNOFF_RECORD=1 SIGNOFF_BUILT=1 make signoff`` of that commit, in
the same clone, judged the build from 21:07. The sign-off command gave **SIGNOFF FAIL**: 29 checks
passed and the electrical check failed (frozen, levels, faults and record not applicable). The
other figures of that run:

.. list-table::
   :header-rows: 1

   * - check
     - figure
   * - slack
     - setup +0.261 ns at slow (func and mbist); hold +0.054 ns at fast (func and mbist), shift
       +0.047 ns at fast
   * - routing, antenna, DRC, LVS
     - router 0; antenna pass; DRC 0; LVS 25 of 25
   * - power, IR
     - 120.49 mW at the workload, 44.08 mW of it in the pads, so core power 76.41 mW (goal at most
       90); IR drop 0.872%
   * - size
     - 56,715 logic cells, 62,964 with buffers and ties; 75,266 cells placed at the end, 1,240,244 um2
   * - bench, coverage, mutants
     - 18 of 18; lines 99.85%, branches 98.89%; 30 of 30 and 20 of 20 caught
   * - own checks
     - utilization 53.82% placed (61.65% at the end, not judged); 12 of 12 passed (scan chains of 1,132 to 1,133 flip-flops, correlation 0 of 20 endpoints outside the allowance, macro pins 0 reached by an exception, BIST power's IR drop 2.108% VDD and 0.892% VSS at 106.0 mW)

runs/correlation-m1.txt and runs/macro-pins-m1.txt are unedited copies of this run's outputs of
``make correlate`` and ``make macro-pins``, and runs/route-m1.png is the flow's picture of the routed
chip after the ECO, reduced to 480 pixels.

.. image:: route-m1.png
   :alt: routed chip, run m1 at 241f125

The electrical check failed in every mode at the slow corner (10 pins over their slew limit, 2 over
their load limit) and at the typical and fast corners on one or two pins:

.. list-table::
   :header-rows: 1

   * - pin (slow corner)
     - figure
     - limit
   * - bank 4's macro A_DIN[9]
     - 0.857 ns
     - 0.595 ns
   * - the arbiter nand2 inputs _471_/B of banks 0 to 2, and two antenna diodes on that net
     - 2.565 to 2.568 ns
     - 2.507 ns
   * - fanout33715/X
     - 408.6 fF
     - 300 fF
   * - fanout33713/X
     - 326.1 fF
     - 300 fF

All of them are on nets that the setup session's repair_design split for fanout with buf_1 cells:
fanout33715 drives the arbiter nand2 inputs of all six banks (from y = 847 to 2,102 um) and two
diodes, fanout33713 the bist_addr_q[4] inputs of banks 0 to 2, three other loads and two diodes, and fanout33712
bank 4's A_DIN[9], four diodes and fanout33711. The antenna diodes count toward repair_design's
fanout limit of 8, and the new nets have no parasitics in that session, so a buf_1 seemed enough.
The earlier attempts' setup sessions found the same four fanout violations. Commit 311086e makes
each buffer that repair_design adds in the setup session a buf_8. A sixth attempt of the setup
session, at 311086e in a copy of the clone from 5_5_eco.odb and the route stage's SDC, started at
21:18 beside the sign-off. Its router cleared its last marker at its 21st pass (about 22:20), and
the session ended at 22:31 with ``eco setup after: setup slow 0.338 ns (0 endpoints), hold fast
0.048 ns (0 endpoints), hold slow 0.215 ns (0 endpoints)``. The sign-off command's electrical
check alone (``signoff run --only electrical``, its own output folder) on that build's final
database, at 22:41, passed 25 of 28 items and failed on one pin in each mode at the slow corner:
bank 0's arbiter buffer place29934/X at 302.4 fF against 300. The slew misses are gone. The GDS,
hand-off views and the full sign-off of that build had not finished when this was written.

A probe that read the same SPEF as a running session rewrote the scaled copy that the session was
reading (kf_read_spef writes it beside its input), and an earlier run of attempt 1 stopped on a
syntax error in it (STA-1670). The probes were then given copies of their own.
