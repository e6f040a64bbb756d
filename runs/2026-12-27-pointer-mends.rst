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
   * - ECO: setup session
     - running at 16:50
     - ``setup guard at u_core/u_host/u_host_regs/read_select[1]$_DFFE_PN0P_/D: -0.436 to 0.040 ns``
       (2 cells changed), the chip routed again

The route stage took 1 h 36 min against 38 min in release 1.2's clean run; the CI dry run and the
mutant runs shared the machine for the first part of it. The gate-level runs of the sign-off's
gatesim check passed on the synthesized netlist (11 of 12 items; the twelfth needs the final
database). The rest of the run, its sign-off and the own checks were not reached when this was
written. The setup session resizes for setup alone, so the two hold endpoints at -0.066 ns after the
functional session (the flow's figure at fast; which endpoints was not read) may stand, and the
sign-off's hold check would then fail.
