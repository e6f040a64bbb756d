=====================================
Timing at the sign-off's parasitics
=====================================

On run base the flow read -0.119 ns of core_clk setup at the slow corner after routing, and the
sign-off read -0.619 ns on the same database. Every repair of the flow had aimed at the smaller
figure.

Cause
=====

Two differences between the flow's parasitics and the sign-off's explain the whole gap.

- The platform's setRC.tcl sets the cut layers to a tenth of the kit's technology LEF resistance
  (Via1 to Via4 at 2 ohm against 20, TopVia1 at 0.4 against 4), and ``set_layer_rc -via`` writes that
  value into the database. Every later extraction in the flow read it from there. The sign-off sets the
  kit's values before it extracts.
- The sign-off extracts once and scales the capacitance for each corner through the SPEF's C_UNIT:
  1.12 at the slow corner and 0.88 at the fast one, resistance unscaled. The flow read one unscaled
  SPEF at both corners.

Fix
===

flow/parasitics.tcl replaces setRC.tcl (LAYER_PARASITICS_FILE). It keeps the platform's per-length RC,
sets the cut resistance to the LEF's values and scales the capacitance per corner in the estimates.
flow/extract.tcl extracts the routed layout as the sign-off does, and the route, egress, ECO and
correlation reports use it.

Correlation
===========

``make correlate`` times the sign-off's 20 worst setup endpoints of func at the slow corner with the
flow's extraction on the same database, and allows 30 ps or 2% of the sign-off's slack. On the final
database of run base, against the sign-off run of record, every endpoint agreed to the picosecond
(runs/correlation-base.txt). The check failed, as it should, when one slack of the sign-off's facts was
moved by 0.1 ns.

.. list-table::
   :header-rows: 1

   * - endpoint (run base)
     - sign-off (ns)
     - flow (ns)
   * - egress 0 sequencer buffer[227]
     - -0.619
     - -0.619
   * - egress 0 sequencer buffer[234]
     - -0.606
     - -0.606
   * - bank 4 b_addr_q[1]
     - -0.544
     - -0.544
   * - bank 0 b_addr_q[5]
     - -0.493
     - -0.493

The residue of the routed figures is therefore nil, and the repair margins are left as they were. The
estimates before routing are a separate matter: in run s2 the global-route estimate read -0.187 ns of
setup where the extraction after routing read -0.031 ns, and +0.168 ns of hold at the fast corner where
the extraction read -0.036 ns.

Run s2
======

Run s2 is the first build with the new parasitics, from commit 9d6a6be's flow (the same RTL and
floorplan as run base). Placement read -0.851 ns with ideal clocks (base -0.459), and the clock tree
step repaired it to +0.033 ns on placement estimates. The hold repair at the clock tree inserted 4,135
buffers at the margin of 0.2 ns, most of them on scan paths (Q to SCD) with slack between 0.09 and
0.2 ns, so the margin rather than a real miss placed most of them. Counted by name on the routed
databases, run base has 4,061 hold buffers and run s2 4,597. Global routing passed its floor (-0.187 ns against -0.357 ns) with no
overflow, and detailed routing ended with no violation.

.. list-table::
   :header-rows: 1

   * - stage (run s2)
     - core_clk setup, slow (ns)
     - core_clk hold, fast (ns)
   * - clock tree, placement estimates
     - +0.033
     - +0.082
   * - global route, estimates
     - -0.187
     - +0.168
   * - detailed route, extracted
     - -0.031 (2 endpoints)
     - -0.036 (12 endpoints)

The slow corner's worst paths after routing run from bank 4's arbiter (pending_write) to its port B
address register. The egress sequencer paths that led run base are met: with the right capacitance the
flow's slew repair no longer left 256 fF on a buf_1.

ECO on run s2
=============

The first ECO on run s2 repaired on the extracted parasitics. The resizer then saw its own new nets
without parasitics (EST-0027): it split a fanout of 9 under a buf_1, and the path from the ingress
writer's s2_bank to spe_offset fell from +0.757 ns to -0.134 ns after routing. Hold at the fast corner
was repaired (+0.073 ns), but setup ended at -0.134 ns on 14 endpoints.

Clearing only the nets that the ECO changed did not route: a fresh session's incremental global route
guides every net, and the detailed router then routes each one again over the wires left in place. On
run base (copy b2) the first pass stood at 755,806 violations. Before that, wires left on macro and pad
pins stopped it with DRT-1010. The ECO therefore clears every signal and clock wire and routes the
whole design again, which takes about 40 minutes at four threads.

The second ECO repaired on global-route estimates, which the resizer keeps current on the nets that it
changes. Setup after routing came to -0.050 ns on 3 endpoints, but the estimates read the fast corner's
hold 0.2 ns better than the extraction, so the 12 hold misses were left (-0.033 ns on 9 endpoints),
and 17 nets broke the antenna rule, since the ECO had no antenna repair. A third version, with hold
repaired on the extraction in the same session, stopped at EST-0005. The fourth runs hold under the
shift and the functional constraints in sessions of their own on the extraction, the rest on
global-route estimates, repairs antennas, and writes the database before the last extraction.

.. list-table::
   :header-rows: 1

   * - ECO on run s2
     - setup, slow (ns)
     - hold, fast (ns)
     - note
   * - none (routed)
     - -0.031 (2)
     - -0.036 (12)
     -
   * - first, extracted parasitics
     - -0.134 (14)
     - +0.073
     - the same as the run of record, which ran this version
   * - second, global-route estimates
     - -0.050 (3)
     - -0.033 (9)
     - 17 antenna nets
   * - fourth (commit 9fbb237's eco.tcl, six threads)
     - -0.041 (1)
     - +0.053
     - no antenna net left after two repair rounds; 61 minutes

The fourth ECO's final database of run s2 (variant s2, built in the working tree, not a clean clone)
was judged by ``signoff run --only placement,grid,routing,antenna,parasitics,corners,slack,clocks,
electrical,constrained,sdc,exceptions,macros -D variant=s2``. Routing (no rule marker, open or short),
antenna, placement, macros, clocks, constrained, sdc and exceptions passed, and hold passed in every
mode at every corner. Setup missed by 0.041 ns at one endpoint (bank 3's pending_write to
b_addr_q[3]), and electrical kept 3 slew pins (2.677 ns against 2.507 on u_core/_23_/A) and 5 load
pins (351 fF against 300 on place28685/X) at the slow corner. DRC, LVS and the rest were not run on
it. The grid and slack checks also failed on their stale pending rows, which are now removed. The
layout after the fourth ECO is in route-s2.png.

Clock tree
==========

The route report gives the arrival of the core register tree's clock pins west of the macro column,
inside it and east of it. Registers of the line and SPI trees, which core_clk reaches through their
clock muxes in test mode, are left out. Figures are flow extraction at the sign-off's parasitics.

.. list-table::
   :header-rows: 1

   * - figure
     - run base
     - run of record
   * - spread, 1st to 99th percentile, slow, west / column / east (ns)
     - 0.078 / 0.138 / 0.083
     - 0.064 / 0.113 / 0.079
   * - spread, 1st to 99th percentile, fast, west / column / east (ns)
     - 0.037 / 0.074 / 0.045
     - 0.040 / 0.072 / 0.043
   * - full spread, slow, west / column / east (ns)
     - 0.211 / 0.283 / 0.207
     - 0.202 / 0.246 / 0.211
   * - hold buffers
     - 4,061
     - 4,597
   * - macro clock advance, slow / fast (ns)
     - 0.586 / 0.206
     - 0.576 / 0.205

One tree still serves both sides of the macro column, and the skew inside each region is small. The
advance stays short of the planned 1.0 ns because the macro branch is tapped from the register tree at
the depth that the placement estimate gave. In run s2 the estimate at the clock tree step read 3.123 ns
for the registers and 2.106 ns for the macro clock pins (1.017 ns of advance); after routing the
extraction read 2.543 ns and 1.967 ns, so the register tree came out 0.58 ns faster than its estimate
and the short macro branch only 0.14 ns faster. A tree for each region from one trunk was not built in this round.
