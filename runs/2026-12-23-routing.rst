=============================
First clock tree and routing
=============================

The COUNTER_WIDTH 12 placement (run cw12) was taken through the clock tree, global routing,
detailed routing and antenna repair in three runs, eight threads each. rt3 is the first routed
database of the whole chip. It has no global-route overflow, no detailed-route violation and no
antenna violation, and misses core_clk by 0.068 ns of setup at the slow corner and 0.047 ns of hold
at the fast corner after extraction.

Clock tree
==========

The macro clock pins are taken off the core_clk net before the tree is built (flow/cts.tcl), so
that the tree builder balances only the registers. After the tree, flow/cts_repair.tcl builds a
branch with one buffer beside each macro's clock pins, fed from the register tree at the depth whose
arrival lies about 1.0 ns ahead of the registers' mean (review R6), then reads the constraints
again with the tree built and repairs timing. The advance reached after extraction is smaller than
planned::

    slow: core_clk arrival, 8962 registers 2.538 ns, 24 macro clock pins 1.888 ns, advance 0.650 ns
    fast: core_clk arrival, 8962 registers 1.077 ns, 24 macro clock pins 0.834 ns, advance 0.243 ns

Before extraction the advance read 0.93 ns at the slow corner. The register tree straddles the
macro column, with 269 leaf nets longer than 100 um, so the registers' arrivals spread widely and
about 530 hold buffers were needed. A tree of its own for each region (west, east and the channels)
fed from one trunk is the next change.

Egress outputs
==============

rt1 routed without any deliberate delay ahead of the egress pads, and the egress data and frame pins
missed hold against the forwarded clock by about 1.20 ns at the fast corner, as review R9 predicts.
rt2 and rt3 insert a chain of six delay cells ahead of each of the 20 egress data and frame pads,
sized from single-corner timing, which leaves at least +1.56 ns of setup at the slow corner and
+0.004 ns of hold at the fast corner on the pins (e_out_frame the least). With both corners loaded
in one session the forwarded clock's latency mixes them, so the flow's working copy of the
constraints cuts timing repair on those pins, and flow/report_egress.tcl times them from the
committed constraints with one corner loaded at a time.

rt2 stopped in antenna repair after detailed routing::

    [ERROR ODB-0373] Attempt to connect iterm to dont_touch net w_out_data_core\[6\]

because the delay chain nets were marked don't-touch and a diode could not be joined to them. rt3
marks only the delay cells don't-touch and routed to the end.

Routing
=======

Global routing used 19.4% of the tracks in all, Metal2 at most 35%, with no overflow. The placement
RUDY estimate, which showed a fifth of the tiles above 100%, was far more pessimistic than the
router. A gate after global routing (flow/grt_check.tcl) stops the flow before detailed routing when
core_clk setup at the slow corner is below -0.357 ns or hold below -0.1 ns; rt3 read +0.295 ns and
+0.126 ns there. Detailed routing took 25.5 minutes.

.. list-table::
   :header-rows: 1

   * - run
     - setup slow (ns)
     - hold slow (ns)
     - hold fast (ns)
     - egress pin hold fast (ns)
     - overflow
     - DRC
   * - rt1
     - -0.312 (8 endpoints)
     - -0.049 (5)
     - -0.108 (77)
     - about -1.20
     - 0
     - 0
   * - rt3
     - -0.068 (1)
     - -0.006 (2)
     - -0.047 (25)
     - +0.004
     - 0
     - 0

The repair margins (SETUP_SLACK_MARGIN 0.3 ns, HOLD_SLACK_MARGIN 0.2 ns) come from rt1, where setup
fell by up to 0.35 ns and fast hold by up to 0.15 ns from global routing to extraction. The limiting
paths of rt3 are the bank 0 arbiter's pending write into the port B address register
(-0.068 ns setup) and the port A byte-lane registers into A_BM of banks 3 and 4 (-0.006 ns hold at
the slow corner). A post-route repair round has not been run.

.. image:: route-rt3.png

Not run: the scan chains, the GDS, fill and seal ring, the mbist and shift modes, the `signoff`
command on the routed database, the stricter antenna deck, IR drop and DRC and LVS in KLayout. The
extracted parasitics leave a few nets of the clone of the eg_clk mux that the tree builder made
without parasitics (STA-1650), so the egress figures above are not complete.
