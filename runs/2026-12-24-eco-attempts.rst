=====================================================
ECO attempts on the routed database of run s2
=====================================================

Runs s3, x1 and s4 start from the same database as run s2: its routed and filled layout after the shift
and functional hold sessions of the ECO (5_4_eco_hold.odb, commit 9d6a6be's flow up to routing, which
the clean runs of 5cbf6e8 and 1ce06c5 reproduce: same wire length, 5,061,865 um, same via count, and
the same timing before the ECO). Each run replaces only the functional session of the ECO (flow/eco.tcl,
ECO_MODE=func) and is judged by ``signoff run --only parasitics,corners,slack,electrical`` on its own
final database. Six threads each, beside other runs.

Run s2, the ECO of 9fbb237, for reference: design repair at 20% slew and load margin and setup repair
at 0.05 ns, both on global-route estimates, incremental global route of the changed nets, then every
wire cleared and the chip routed again in detail. Sign-off: setup -0.041 ns on 1 endpoint (bank 3
pending_write to b_addr_q[3]), hold met, 3 slew pins (2.677 ns against 2.507 on u_core/_23_/A) and
5 load pins (351 fF against 300 on u_core/place28685/X) over at the slow corner.

Run s3: wider margins and a full global route
=============================================

What changed, each from a measured cause on run s2:

- slew and load margins of 40% in the ECO's design repair, since the reroute read up to 1.34 times
  the estimated slew on a 405 um net (u_core/_02_);
- a second design repair after the setup repair, since unbuffering can bring back slew misses;
- setup margin 0.15 ns, since the reroute moved a path by 0.096 ns (+0.055 ns at the estimates,
  -0.041 ns extracted);
- nets at dont_touch delay cells held dont_touch during design repair.

First tries, stopped early:

- with a wire-length cap of 400 um as well, design repair stopped on RSZ-3006 (a scan-in delay cell,
  dont_touch, as the load of a long input net). With those nets held dont_touch, it buffered 1,502
  long nets with 2,748 buffers (+2.8% area), below the repeater distance of 1,388 um that OpenROAD
  reports for the library (RSZ-0065); setup repair then stopped at -0.068 ns at the estimates, and the
  incremental global route stopped on congestion (GRT-0116). The cap was dropped.
- without the cap: 165 buffers from design repair, setup repair stopped at -0.092 ns at the estimates
  (RSZ-0062; it had started from -0.187 ns there, which extraction reads as -0.029 ns), and the
  incremental global route again stopped on congestion (GRT-0116) with 206 cells changed.

The run then closed the incremental route with congestion allowed and routed the cleared chip
globally afresh with 30 congestion iterations (five extra iterations removed the overflow). After
detailed routing the flow's extraction read setup -0.461 ns on 4 endpoints and hold at fast -0.105 ns
on 15. Sign-off on its final database:

.. list-table::
   :header-rows: 1

   * - check
     - s3
     - s2
   * - setup, func, slow
     - -0.461 ns, 4 of 18,936 endpoints (egress 1 generator ais_frame[3] to the host's read_select[1])
     - -0.041 ns, 1 endpoint
   * - hold, func, fast
     - -0.105 ns, 15 endpoints (bank 4 bist_addr_q[6] to B_BIST_ADDR[6]); -0.085 ns on 5 at typ
     - met
   * - slew and load, every corner
     - none over (both pending rows stale)
     - 3 slew and 5 load pins over at slow, 1 load pin at typ

The wider margins cleared every slew and load miss. The fresh global route undid the rest: it gave
every net, clock nets included, a new route that no repair had seen, so paths that the repair had
left with margin came out up to 0.5 ns slower, and the macro pins lost their hold margin.

Run x1: routing only the changed nets
=====================================

The same repair as s3 (without the cap), then only the 716 changed nets lost their wires, and after the
incremental global route the guides of the 77,022 other signal and clock nets were removed, so that
the detailed router would route only the changed nets around the wires in place. The detailed router
stopped in its first iteration with DRT-1010 (unsupported non-orthogonal wire) on seven nets whose
wires had been kept, for example net401 on Metal2 from (940.8, 860.58) to (943.2, 907.33). An odb
decoding of five of those nets in the input database found no such segment, so the cause lies in how
the router reads kept wires in this session; it was not found.

Run s4: wide margins with the incremental route
===============================================

Design repair at 40% margins before and after setup repair at 0.05 ns, then the incremental global
route as in s2, closed with congestion allowed. With the margin of 0.05 ns, setup repair reached
+0.052 ns at the estimates with no endpoint below it, where 0.15 ns had stopped at -0.092 ns (s3); so
the larger setup margin, not the design repair, stopped s3's setup repair. 199 cells changed (one
moved 190.9 um in legalization). The incremental route ended with congestion (GRT-0115), and the
detailed router refused its guides (DRT-0352, input route guides are congested) before its first
iteration.

What the three runs show
========================

- Slew and load misses go with 40% margins in the ECO's design repair (s3: none left at any corner).
- The setup margin of the ECO's repair stays at 0.05 ns; at 0.15 ns the repair stops short (s3).
- The changed cells are the obstacle, not the repair: about 200 changed cells congest the incremental
  global route (s3, s4), a fresh global route of the whole chip reshuffles every path and costs 0.4 ns
  of setup and the macro pins' hold margin (s3), and routing only the changed nets around the kept
  wires stops on DRT-1010 (x1).
- So the slew and load repair at 40% was moved before detailed routing, into the flow's global-route
  stage, where the congestion iterations of the full route still apply (run s5, below).

Run s5: 40% margins from global route on
========================================

From run s2's clock-tree database, global route, detailed route and the three ECO sessions of
9fbb237 ran with SLEW_MARGIN and CAP_MARGIN at 40 (command line, not committed). The global-route
stage's design repair inserted 228 buffers in 246 nets; global route had no overflow, and setup read
-0.230 ns there (s2: -0.187 ns). After detailed routing the flow's extraction read setup -0.406 ns on
3 endpoints; the functional ECO changed 63 cells and ended at -0.093 ns on 4. Sign-off on its final
database:

.. list-table::
   :header-rows: 1

   * - check
     - s5
     - s2
   * - setup, func, slow
     - -0.093 ns, 4 of 18,936 endpoints (bank 2 rsp_data[8] to bist_fail)
     - -0.041 ns, 1 endpoint
   * - hold, func, fast
     - -0.009 ns, 1 endpoint (bank 0 a_lane_q[3] to A_BM[25])
     - met
   * - slew and load, every corner
     - none over (both pending rows stale)
     - 3 slew and 5 load pins over at slow, 1 load pin at typ

The margins clear the electrical misses at either stage. Setup and hold then come out worse than s2,
by a full detailed route's reshuffle of the paths near the limit, which no repair before it sees. A
miss of 0.04 to 0.09 ns after each full reroute is what limits this class: closing it needs an ECO that
keeps the routed wires of the nets that it does not change.

The commit that runs ``make signoff`` keeps the ECO of 9fbb237 (s2's), whose result is known.

Run x2: no extraction in a session that routes, and repair on the extraction
============================================================================

Run x2 starts from run s2's routed and filled database (5_3_fillcell.odb) and runs the whole ECO
again, six threads, in the working tree beside the release build, with three changes (commit 85d4be0):

- Extraction runs in sessions of its own (ECO_MODE=extract), and the repair sessions read its SPEF.
  x1 had extracted in the session that then routed around the kept wires, and the wires that the
  router found non-orthogonal there were not in its input database; in x2 no session that writes or
  routes the database extracts first, and DRT-1010 did not occur.
- The hold session runs a design repair on the extraction (20% margins), since every slew and load
  miss of the run of record was already on the extraction before its ECO (u_core/_22_/Y at 2.69 ns,
  place28685/X at 351 fF) and the global-route estimates of the functional session read them low.
  It inserted 51 buffers in 102 nets. In the functional session, after the global route had started,
  the same repair made the estimates stop (EST-0005), so it moved to the hold session.
- The incremental global route of the functional session ended with congestion (GRT-0116 without
  -allow_congestion); with it, the guides of 3 nets were marked congested, which the detailed router
  refuses (DRT-0352, the cause of s4's stop). Those guides are written again unmarked.

x2d kept the wires of every net that the ECO had not changed (389 nets lost theirs). The detailed
router's first pass still routed the whole chip: 20,702 violations, against 22,500 in the full route
of s2. It then stopped on pins left without an access point (DRT-1231) on nets that the ECO had not
changed: clknet_leaf_228_core_clk_core_regs, bank 3 bist_addr_q[4], and, after their wires were
removed and the router run again (41,403 violations in that first pass), ingress 1 wr_gray[1]. The
run was stopped there. The router does not keep the routes of kept wires, so this gains nothing over
clearing them, and the ECO clears every wire as before (x2e).

x2e, the committed ECO, on the same hold database: the functional session changed 29 instances and
389 nets, and the chip was routed again in full to 0 violations, with one antenna round. Partial
sign-off (``--only parasitics,corners,slack,electrical,routing,antenna``) on its final database:

.. list-table::
   :header-rows: 1

   * - check
     - x2e
     - run of record (1ce06c5)
   * - setup, func and mbist, slow
     - +0.055 ns (egress 1 generator ais_frame[3] to host read_select[1])
     - -0.041 ns, 1 endpoint
   * - hold, every mode, fast
     - +0.052 ns (shift), func +0.054 ns
     - +0.049 ns (shift), func +0.053 ns
   * - egress outputs
     - setup +0.418 ns at slow, hold +0.064 ns at fast
     - setup +0.502 ns, hold +0.064 ns
   * - slew, slow
     - 3 pins, worst 2.631 ns against 2.507 (u_core/_23_/A)
     - 3 pins, 2.677 ns
   * - load, slow and typ
     - 2 pins at slow (egress 0 response_data[62] 319.6 fF, place29189/X 307.8 fF), none at typ
     - 5 at slow, 1 at typ
   * - routing, antenna
     - pass
     - pass

The sign-off failed its slack check only on the two setup rows of signoff/pending, which nothing fails
under any more; they were removed with the commit. The repair on the extraction did not touch the
net u_core/_02_ (a nand3_1 over 405 um): after it, the same session's STA still read 2.70 ns at
u_core/_23_/A, while place28685/X, bank 4 rsp_data[6] and egress 0 rd_word[4] were repaired. Why
repair_design passes that net over was not found.

Run x3: a buffer at the driver of what the repair leaves
========================================================

x3 repeats x2's hold and functional sessions from the same shift database, six threads, with one more
step at the end of the hold session's design repair (commit b45bd70): every pin that the STA still
reads over its slew or load limit on the extraction, on a net of standard cells only, gets a buf_8
next to the net's driver, which then drives the wire. It found three nets: u_core/_02_ (the nand3_1
over 405 um), egress 0 response_data[81] and place29189's output. The functional session changed 29
instances and 394 nets, and the full reroute ended at 0 violations. Partial sign-off on its final
database (parasitics, corners, slack, electrical, routing, antenna):

.. list-table::
   :header-rows: 1

   * - check
     - x3
   * - setup, func and mbist, slow
     - +0.054 ns (egress 1 generator ais_frame[3] to host read_select[1])
   * - hold, fast
     - func +0.058 ns (bank 5 bist_data_q to B_BIST_DIN[31]), shift +0.064 ns
   * - egress outputs
     - setup +0.470 ns at slow, hold +0.064 ns at fast
   * - slew
     - none over at any corner
   * - load
     - 1 pin at slow: egress 0 sequencer response_data[62] 319.9 fF against 300
   * - routing, antenna
     - pass

The one pin left is an 800 um net (a flop at x = 1,700 um driving an inverter at x = 891 um) that read
300 fF on the extraction before the ECO, just inside the limit, and that the full reroute lengthened.
A margin on the step's limits would take it in: at 10% it selects 242 standard-cell pins, at 20% 401.

Run x4: the driver buffers with a 5% margin
===========================================

x4 repeats x3 with ECO_DRIVE_MARGIN=5, so that the step also takes pins within 5% of the limits
(285 fF, 2.382 ns), at four threads beside the release build. The step inserted 123 buffers; the
hold session changed 200 instances and 567 nets. The functional session's incremental global route
marked the guides of 146 nets congested (3 to 5 in x2e and x3), and its repair saw setup at
-0.431 ns on 97 endpoints at the estimates. After the full reroute (0 violations) the flow's
extraction, which has matched the sign-off's to the picosecond on the 20 worst endpoints, read setup
-0.090 ns on 2 endpoints, hold +0.060 ns. Partial sign-off on its final database: setup -0.0897 ns on
2 endpoints (bank 1 pending_write[0] to b_men_q), hold met, no slew pin, and still 1 load pin, another
long egress 0 sequencer net (response_data[186], 311.5 fF against 300); routing and antenna pass. So
the margin lost setup and did not clear the load class, and it stays at 0 in the committed flow.

x4's margin, and the counts given under x3 for 10% and 20%, judged every load against one design-wide
figure, 300 fF less the margin. Only drive-1 cells have that limit in the slow Liberty (drive 2 has
0.6 pF, drive 4 1.2 pF and so on), so every stronger driver above the figure was taken in as well:
that is where most of x4's 123 buffers came from.

Run x5: the margin against each pin's own limit
===============================================

Commit 7262945 judges each load against its own cell's limit, read from the slow Liberty, and sets
ECO_DRIVE_MARGIN to 15 in flow/config.mk. The margin comes from x3's extractions before its hold
session and after its reroute: of the 84 output pins that stood above 70% of their own load limit
before, the reroute moved them by up to +17% (one pin; the next +7.7%), and no pin at or below 90% of
its limit ended over it. On x3's hold-session database at its extraction, 21 output pins stand above
90% of their own load limit and 33 above 85%.

x5 repeats x3's hold and functional sessions from the same shift database, six threads. The step put a
buf_8 at the driver of 27 nets, egress 0 response_data[62] among them; the hold session changed 104
instances and 376 nets. The functional session's global route marked 6 and then 7 nets' guides
congested (x3: 5, 17, 4), and its full reroute ended at 0 violations. The flow's extraction read setup
+0.023 ns and hold +0.057 ns at fast. Partial sign-off on its final database (build/so-x5: parasitics,
corners, slack, electrical, routing, antenna), every check passed:

.. list-table::
   :header-rows: 1

   * - check
     - x3
     - x5
   * - setup, func and mbist, slow
     - +0.054 ns
     - +0.023 ns (egress 1 generator ais_frame[3] to host read_select[1])
   * - hold, fast
     - func +0.058 ns, shift +0.064 ns
     - func +0.057 ns (bank 5 bist_data_q to B_BIST_DIN[31]), shift +0.048 ns (ingress 0 FIFO entry[21]
       to arrived_data[3])
   * - egress outputs
     - setup +0.470 ns at slow, hold +0.064 ns at fast
     - setup +0.470 ns at slow (w_out_data[0]), hold +0.064 ns at fast (e_out_data[5])
   * - slew
     - none over
     - none over (28 of 28 electrical items passed)
   * - load
     - 1 pin at slow (319.9 fF)
     - none over
   * - routing, antenna
     - pass
     - pass

Worst setup fell from +0.054 ns to +0.023 ns on the same endpoint as x3's; which of the changes moved
it (the 27 buffers, or the reroute that they perturbed) was not traced.
The egress hold at the fast corner stays 6 ps below run base's +0.070 ns. A clean `make signoff` of
7262945 was started on these grounds.

The clean run of 7262945 (record *Clean sign-off run of 7262945*) repeated x5 exactly, and failed the
sign-off's clock check, which the partial runs above had left out: bank 3 bist_addr_q[2]/CLK at 163.84 ps
against 150 at the typical corner (147.93 ps in the run of record). ``signoff run --only clocks`` on x5
and x7 gives the same miss (163.84 and 163.62 ps).

Run x7: a delay cell ahead of the egress pads short of hold
===========================================================

The egress pins' hold at the fast corner is set by the delay chains ahead of their pads
(flow/cts_repair.tcl), sized alike for all 18 pins, while the pins' own paths differ. On run s2's routed
layout, timed one corner at a time (flow/report_egress.tcl), hold at fast ran from +0.064 ns
(e_out_data[5]) to +0.449 ns (w_out_data[0]), and every pin under +0.15 ns had 1.7 ns or more of setup at
slow; the one pin with little setup (w_out_data[0], +0.50 ns) had the most hold. x7 repeats x5 with one
more step in the hold session: `make eco` first times the egress pins of its input one corner at a time,
and each pin under ECO_EGRESS_HOLD = 0.15 ns of hold at fast with over ECO_EGRESS_SETUP = 1.0 ns of setup
at slow gets an sg13g2_dlygate4sd1_1 at the end of its chain (9 pins: e_out_data[4..7], w_out_data[4..7],
w_out_frame). Partial sign-off (parasitics, corners, slack, electrical, routing, antenna, structure,
equiv), every check passed:

.. list-table::
   :header-rows: 1

   * - check
     - x5
     - x7
   * - setup, func and mbist, slow
     - +0.023 ns
     - +0.014 ns (bank 3 pending_write[0] to b_addr_q[3])
   * - hold, fast
     - func +0.057 ns, shift +0.048 ns
     - func +0.056 ns, shift +0.040 ns
   * - egress outputs
     - setup +0.470 ns at slow, hold +0.064 ns at fast
     - setup +0.418 ns at slow (w_out_data[0]), hold +0.150 ns at fast (e_out_frame)
   * - electrical, routing, antenna, structure, equivalence
     - pass (structure and equivalence not run)
     - pass

Both egress margins are now above run base's (+0.374 ns setup, +0.070 ns hold). w_out_data[0], which got
no cell, lost 52 ps of setup to the reroute.

Run x8: the clock-pin buffer, from the start of the ECO
=======================================================

Commit e6223f8 adds a step to the shift session: a register clock pin over ECO_CLOCK_SLEW = 0.15 ns at
the slow corner on the ECO's input gets an sg13g2_buf_4 beside it, on a clock net of its own. On run
s2's routed layout bank 3 bist_addr_q[2] reads 0.180 ns there, and no other register clock pin reaches
0.136 ns; the typical slew at sign-off has been 0.84 times that figure. x8 runs `make eco` of e6223f8 on
run s2's routed database (all six sessions, the egress step included). The shift session put
eco_clock_0 ahead of bist_addr_q[2]/CLK. After the full reroute the flow's extraction read setup
-0.038 ns at slow on one endpoint, bank 3 pending_write[0] to b_addr_q[3] again (+0.014 ns in x7,
-0.041 ns in the run of record), and hold +0.053 ns at fast. That path sits within a few tens of
picoseconds of zero in every run, and the full reroute decides its sign.

Partial sign-off of x8 (parasitics, corners, slack, electrical, routing, antenna, structure, equiv,
clocks): clocks passed, with the worst register clock pin at 115.05 ps at typical (bank 3
rsp_data[11]; bist_addr_q[2] no longer near the limit); electrical, routing, antenna, structure and
equivalence passed; egress setup +0.502 ns at slow (w_out_data[0]) and hold +0.150 ns at fast
(e_out_data[5]); hold +0.053 ns func and +0.052 ns shift at fast. Slack failed, as the flow had read it:
-0.038 ns on bank 3 pending_write[0] to b_addr_q[3], in func and mbist.

Run x9: setup by sizing on the extraction, ahead of the reroute
===============================================================

x9 repeats x8's hold and functional sessions from x8's shift database, with one more step at the end of
the hold session: ``repair_timing -setup -setup_margin 0.1 -sequence "sizeup,swap"`` on the extraction,
where the flow's figures have matched the sign-off's, and where sizing keeps every net's extracted
wires. It resized 2 instances up and took the worst setup there from -0.165 ns (5 endpoints) to
+0.089 ns (bank 4 b_addr_q[4]); the functional session started at +0.112 ns. After the full reroute the
flow read -0.088 ns, and the partial sign-off (parasitics, corners, slack, electrical, routing,
antenna, structure, equiv, clocks) agreed: setup -0.0878 ns on bank 3 pending_write[0] to
b_addr_q[3] in func and mbist, every other check passed. The step was not kept (its change is not in
the committed flow).

So that path has now been missed by three kinds of repair: the functional session's setup repair at
global-route estimates with a margin (run of record, x8), driver buffers that change what the reroute
does around it (x5, x7: met by +0.023 and +0.014 ns, by chance of the reroute), and sizing on the
extraction ahead of the reroute (x9). Each time the full reroute moves it by up to 0.2 ns; what limits
it is the ECO's full reroute, whose incremental form failed three times (x1, s4, x2). The path's
structure (the record of the run of record names a 216 fF load on the pending_write[0] flop and a
1.1 ns hold delay cell on the D input) has not been changed yet.

Runs x10 and x11: the setup guard on the extraction
===================================================

The path's cells had not changed from run to run: on x8's routed layout the pending_write[0] flop
(sg13g2_sdfrbpq_1) drove 215 fF at a 1.35 ns slew through two buf_1, and a dlygate4sd3_1 put on the
D input by the flow's hold repair took 1.07 ns at the slow corner while the endpoint kept 0.63 ns of
hold at the fast corner. The functional session never saw the path, since it repairs at global-route
estimates, which read that net low. Commit fe2ef7c adds a setup guard at the end of the hold session,
on the extraction. Each endpoint under ECO_SETUP_GUARD at the slow corner gets, along its worst path,
two kinds of change:

- a smaller delay cell in place of each hold delay cell, where hold through it stays at 0.15 ns or
  more at the fast and slow corners;
- then stronger drives on its longest stages.

Each change is kept only if the endpoint gains 5 ps or more, the design's worst setup does not fall
below the new figure, and hold through the cell stays at 0.15 ns or above its old figure.

Tried first on x8's routed layout and its post-route extraction, the guard at 0.25 ns changed 11 cells
in 35 s, and the worst setup went from -0.038 to +0.250 ns with hold unchanged. The delay cell swap
alone took b_addr_q[3] to +0.437 ns, with hold through it going from 0.631 to 0.459 ns.

x10 ran ``make eco`` of fe2ef7c (guard 0.25 ns) on run s2's routed layout. Its hold session changed
7 cells and left bank 3 alone, because bank 3's path read +0.296 ns there, above the guard. It was
stopped in the functional session.

To set the guard, endpoint slacks on x8's hold-session input were compared with those on its routed
result. The hold and functional sessions and the full reroute moved three arbiter paths down by
about 0.3 ns:

- bank 3 b_addr_q[3]: +0.296 to -0.038 ns, with its pending_write[0] net going from 172 to 215 fF;
- bank 3 b_addr_q[7]: +0.457 to +0.172 ns;
- bank 1 b_men_q: +0.421 to +0.139 ns.

Of the 1,931 endpoints under 1.5 ns in both, only bank 2 bist_fail fell further (+1.045 to
+0.119 ns). No endpoint at or above 0.3 ns ended under 0.1 ns. Commit 19bfd30 sets the guard to
0.5 ns.

x11 ran ``make eco`` of 19bfd30 on run s2's routed layout, at the same thread counts as a clean run.
The hold session's guard changed 40 cells, including these:

- bank 3's two dlygate4sd3_1 to dlygate4sd1_1 (b_addr_q[3] +0.296 to +0.771 ns, b_addr_q[7]
  +0.457 to +0.915 ns);
- bank 1 _316_ to nor2_2 (b_men_q +0.421 to +0.833 ns);
- bank 4 _304_ and fanout31046 (b_addr_q[4] -0.165 to +0.805 ns).

The session ended at +0.226 ns setup and +0.052 ns hold at fast. The functional session started at
+0.556 ns on the extraction. After the full reroute, the flow read +0.033 ns setup and +0.039 ns
hold at fast.

Partial sign-off of x11 (parasitics, corners, slack, electrical, routing, antenna, structure, equiv,
clocks; ``-j 4``): all 9 checks passed.

- Setup: +0.0329 ns at slow in func and mbist.
- Hold: +0.0386 ns func at fast; shift +0.0505 ns at fast.
- Clocks: worst register clock pin 116.1 ps at typical.
- Egress (flow/report_egress.tcl on the routed database): setup +0.501 ns at slow (w_out_data[0]),
  hold +0.150 ns at fast (e_out_data[5] and e_out_frame).

Bank 3's path is no longer near the limit. The worst setup path is now egress 0's slot_select[8] to
the generator's pointer[50..59]: +0.22 ns ahead of the reroute, +0.033 ns after it. Sizing cannot
help it, because its two slowest stages are the weakest and only sizes of their cells in the
library: a nand3_1 driving 53 fF (0.69 ns) and a nand4_1 driving 74 fF at a 1.35 ns slew (1.16 ns).
The guard makes no buffer, so that path keeps a thin margin.

Run x12: driver buffers on nets into the SRAM macros
====================================================

The clean run of 19bfd30 failed electrical on four of bank 1's SRAM input pins at slow:

- A_BIST_EN and B_BIST_EN at 1.132 ns against the macro's 1.0 ns, on one net from a buf_2;
- A_BIST_ADDR[1] and B_BIST_ADDR[1] at 0.629 ns against 0.595 ns.

On the ECO's input (that run's routed layout and its extraction), a probe read the same pins at
1.127 and 0.611 ns, and bank 0 A_MEN at 0.767 ns against 0.595. repair_design, with the hold
session's margins, left all five over. The ECO's own driver buffers skipped every net with a
non-standard cell on it. They now also take nets whose loads include an SRAM input pin, when the
driver is a standard cell. Nets at pads, and nets that a macro drives, are still left to the repair.

x12 ran ``make eco`` with that change on the clean run's routed layout (its 5_3_fillcell.odb and the
stages before it). The hold session put driver buffers on bank 0's a_men and on both of bank 1's nets
(26 buffers in all), and the setup guard changed 43 cells. After the full reroute the flow read
+0.042 ns setup and +0.052 ns hold at fast.

Partial sign-off of x12 (parasitics, corners, slack, electrical, clocks; ``-j 6``): all 5 checks
passed.

- Electrical: no pin over at any corner.
- Setup: +0.0422 ns at slow.
- Hold: +0.0520 ns (shift, fast).
- Clocks: worst register clock pin 113.9 ps.
- Egress (flow/report_egress.tcl): setup +0.804 ns at slow, hold +0.154 ns at fast.

Routing, antenna, DRC, LVS and the other checks were not run on x12.
