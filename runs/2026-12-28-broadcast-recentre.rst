===============================================
Broadcast recentre and egress capacity: run m2
===============================================

At the rated clocks a lane whose slots all carry one path ran its egress FIFO empty whenever those
slots recentred together, and the lane restarted. The egress capacity figure of 0.79 had been
measured on settled frames only. The RTL was reopened for the first, the capacity run was rebuilt
for the second, and run m2 lays out the pointer processing mends of run m1 together with the new
mend.

The fault and the mend
======================

A recentre sets the slot's fetch, and each slot asked for its word at R at its H1 byte. The bank
counts as busy for the lane while the request is in ``rd_valid`` and then in the bank's request
register, so with every slot on one bank the walk held each H1 byte for three core cycles while the
FIFO drained at 0.555 bytes a cycle. A fetch that finds its bank busy in TOH column 0 or 1, which
needs no word, now stays set and is tried at the slot's next visit, and the walk stalls only in
column 2, the last visit before the word is needed (commit 9fb148c). The requests of twelve slots
then spread over the three TOH columns of row 3.

The case bench's broadcast case (``make chip-cases``) puts path 19 on the 12 slots of lane 0, then
on all 24 slots after a map switch, then moves sys_fp, and realigns the path 24 times with NDF and
three equal new pointers in turn. On the RTL before the mend::

    BENCH FAIL: egress slot 10 sends H1 0 H2 0, neither a pointer nor path AIS (at 5297.68 us)
    BENCH FAIL: lane 0 on one path, NDF to 540: EVENT_LATCH 04, egress lane restart (at 5637.43 us)
    BENCH FAIL: 61 failures in test broadcast

On the mended RTL the case passes, with 24 realigns and no lane restart. The first version of the
case also judged the bytes that a slot sends under its old pointer between its source's realign and
its own NDF. Those bytes belong to no SPE that the old pointer started, and they now go unjudged. A
probe copy with one map failed on them alike before and after the mend (offsets 33 to 35 of SPE
3499, written after an NDF to the same pointer, where the bench expected those of SPE 3408), which showed the
fault to be the bench's. The first version also expected the J1 of the SPE that the realign started
where the slot decided more than 128 bytes after that J1 was stored. The design then starts at the
next SPE's J1, and the broadcast case accepts that one.

``make equiv`` takes the two changed lines in its release patch and proves the sequencer (966 of
966 points). With the patch before the change it fails (``unproven blocked``). The functional
sign-off of the mended RTL (``signoff run --only lock,design,bench,coverage,mutants``) passed with
99.85% of lines, 98.89% of branches and 30 of 30 mutants.

Egress capacity
===============

The capacity run now takes eight maps from reset through acquisition, four NDF steps on groups of
the mapped paths in different frames, a map switch and a moved sys_fp, and fails a map on any lane
restart but the one that a sys_fp placement causes, on any wrong byte or on a slot that does not
settle. Runs on the mended RTL:

.. list-table::
   :header-rows: 1

   * - load
     - phases
     - maps failed
   * - 0.56, 0.60, 0.65
     - 0
     - none
   * - 0.67
     - 0, 1
     - none
   * - 0.68
     - 0 to 5
     - none
   * - 0.69
     - 0 to 3
     - one path 19 and one path 0 at bring-up; bank 1 on every slot at NDF 4 (phase 0) or at the
       moved sys_fp (phase 1)
   * - 0.70, 0.72
     - 0
     - one path 19, one path 0, bank 1 on every slot
   * - 0.74, 0.76
     - 0
     - those three, and crowded b at bring-up
   * - 0.79
     - 0
     - every map but the shuffled one
   * - 0.99
     - 0
     - all eight

With one path on every slot at 0.69 the walk stalled 22 core cycles on a busy bank at row 3,
columns 6, 10, 14 and 18 (48 bytes in 70 cycles), and the FIFO ran empty at row 3, column 19, in
the frame of the recentre. The figure in signoff/pending is 0.68. On the RTL before the mend the
run fails at 0.56 (one path 19 and one path 0, at NDF 3, ``egress slot 20 sends H1 0 H2 0``).

Run m2
======

A clean clone of 9fb148c ran the layout stages of ``make signoff`` (variant base, eight threads;
the ECO's sessions at six) from 00:59. Before the ECO the clone took 00cfcf9 and 09fd3be, whose
only flow change is the ECO's drive buffer on nets with antenna diodes (below).

.. list-table::
   :header-rows: 1

   * - stage
     - end
     - result
   * - synthesis
     - 01:00
     - 63,157 cells with buffers and ties (synthesis report; run m1 62,986)
   * - placement
     - 01:06
     - 69,566 cells, 1,084,697 um2, 53.91% of the free core area (check-floorplan passed)
   * - clock tree and its repair
     - 01:10
     - setup +0.212 ns at slow, hold +0.088 ns at fast (estimated parasitics)
   * - global route
     - 01:15
     - ``grt: core_clk setup at slow, worst slack 0.245 ns, floor -0.357 ns``
   * - detailed route, antenna repair, fill
     - 02:04
     - 0 violations; setup -0.271 ns at slow (4 endpoints), hold -0.018 ns at fast (4 endpoints),
       extracted
   * - ECO: shift and hold sessions
     - 02:13
     - ``eco shift after: setup slow 15.819 ns (0 endpoints), hold fast 0.053 ns (0 endpoints)``;
       ``eco hold after: setup slow 0.002 ns (0 endpoints), hold fast 0.054 ns (0 endpoints)``
   * - ECO: functional session
     - 03:08
     - ``eco func before: setup slow 0.520 ns (0 endpoints), hold fast 0.014 ns (0 endpoints)``;
       ``eco func after: setup slow 0.248 ns (0 endpoints), hold fast 0.043 ns (0 endpoints)``
   * - ECO: setup session
     - 03:52
     - ``eco setup after: setup slow 0.166 ns (0 endpoints), hold fast 0.036 ns (0 endpoints), hold
       slow 0.225 ns (0 endpoints)``

The route stage took 54 minutes against 1 h 36 min in run m1. Its router reached 0 markers at its
8th pass (27,196, 7,877, 7,185, 333, 38, 12, 12, 0), and each of the three antenna rounds after it
at its 4th. The setup session found no stage over 0.6 ns of slew under its guard and changed
no cell with the guard. Its drive buffers went on seven nets, among them bank 1's rsp_data[18]
flop and bank 3's a_bist_men_q, and four pad outputs over the margin were reported and left alone
(``FLW-0956 g_e_in_data[3].u_pad/p2c gets no buffer``), as the step leaves every net at a pad.

The ECO's drive buffers and antenna diodes
------------------------------------------

Run m1's sign-off failed its electrical check on bank 0's arbiter buffer place29934/X, a buf_1 at
302.4 fF against 300. On that run's input to the setup session the pin read 306.3 fF with four
loads, one of them the router's antenna diode ANTENNA_276. The violator search listed it, but the
buffer step took only nets of standard cells and macros, and let diodes through for the macro inputs
alone. A diode now counts as a standard cell on every net that the step buffers (00cfcf9), and a
violator that still gets no buffer is reported.

Sign-off
--------

The final database, GDS and hand-off views were done at 04:08. The views went into 8cff629, and
``SIGNOFF_RECORD=1 SIGNOFF_BUILT=1 make signoff`` judged the build at that commit from 04:08::

    PASS  electrical   28 of 28 items passed, 260 s
    PASS  slack        57 of 57 items passed, 261 s
    PASS  drc          3 of 3 items passed, 4667 s
    SIGNOFF PASS kingfisher: 30 passed; not applicable: frozen, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - run m1 (241f125, sign-off failed)
     - run m2
   * - setup, func and mbist, slow
     - +0.261 ns
     - +0.166 ns (host read_select[2])
   * - hold, func and mbist, fast; shift, fast
     - +0.054 ns; +0.047 ns
     - +0.059 ns; +0.059 ns
   * - electrical
     - 10 slew and 2 load pins over
     - no pin over
   * - power at the workload; core power
     - 120.49 mW; 76.41 mW
     - 120.37 mW; 76.30 mW
   * - IR drop, VDD and VSS
     - 0.872% (worst)
     - 0.959%, 0.598%
   * - logic cells; cell area at the end
     - 56,715; 1,240,244 um2
     - 56,959; 1,245,794 um2
   * - DRC; LVS
     - 0; 25 of 25
     - 0 (863 rules); 25 of 25
   * - coverage; mutants
     - 99.85%, 98.89%; 30 of 30, 20 of 20
     - 99.85%, 98.89%; 30 of 30, 20 of 20

The twelve own checks that follow in ``make signoff`` all passed (``signoff: 13 passed, 0 failed``,
the sign-off counted as one). The BIST run's IR drop came to 2.925% on VDD and 1.233% on VSS at
106.0 mW on the grid, against 2.108% and 0.892% in run m1 at the same power, within the limit of 3.0%.
Why the VDD figure rose was not looked into.

The flow's slack at the 20 worst setup endpoints equals the sign-off's (runs/correlation-m2.txt),
and every macro pin group meets setup and hold with no exception reaching it
(runs/macro-pins-m2.txt). The macro clock advance is 0.641 ns at slow and 0.219 ns at fast (the
flow's report after the ECO), still short of the planned 1.0 ns.

.. image:: route-m2.png
