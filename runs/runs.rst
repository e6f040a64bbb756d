====
Runs
====

Every run is on the full RTL at the slow corner (1.08 V, 125 C) with the func constraints, scan
flops in place and 5% derates. Placement timing uses ideal clocks and parasitics estimated from
placement, so it is the trial figure that the floorplan and the RTL are judged by, not sign-off.
Hold, global-route overflow and DRC are not run before the clock tree and routing exist.

.. list-table::
   :header-rows: 1
   :widths: 16 10 12 10 10 8 12 8 14

   * - run
     - commit
     - stage reached
     - core_clk WNS (ns)
     - core_clk TNS (ns)
     - hold
     - overflow
     - DRC
     - cell area (um2)
   * - place-flat
     - before 281ae06
     - detailed placement
     - -1.645
     - -395.4
     - not run
     - not run
     - not run
     - 1,068,901
   * - place-hier
     - before 281ae06
     - detailed placement
     - -0.492
     - -4.554
     - not run
     - not run
     - not run
     - 1,121,789
   * - base (COUNTER_WIDTH 16)
     - 281ae06
     - detailed placement
     - +0.009
     - 0
     - not run
     - not run
     - not run
     - 1,116,995
   * - cw12 (COUNTER_WIDTH 12)
     - 3ee48ed
     - detailed placement
     - -0.295
     - -2.304
     - not run
     - not run
     - not run
     - 1,062,954

The runs are described in the record *First placement of the full chip*, which covers the synthesis
style, timing-driven placement and the counter width.
