==================================
First placement of the full chip
==================================

The full RTL was taken through synthesis, the pad ring, the macro column, the power grid, scan flop
replacement and global and detailed placement, with OpenROAD-flow-scripts and the project's hooks,
eight threads. Each run took about nine minutes, four of them in global placement.

Synthesis style and placement
=============================

The first run synthesized the chip flat. Placed timing was far from the clock, and the worst paths
ran from the egress pointer generator's source registers into the sequencer's FIFO data::

    core_clk       -1.645   -395.401        404
      -1.645  u_core.g_egress[0].u_egress.u_generator.source_valid[0]$_DFF_PN0_/Q
              -> u_core.g_egress[0].u_egress.u_sequencer.fifo_data[6]$_DFFE_PN0P_/D

Flat synthesis let ABC merge and restructure logic across the unit boundaries, so the wide per-slot
selects of the generator were built as one deep cone. Hierarchical synthesis (SYNTH_HIERARCHICAL = 1)
keeps each unit's cones apart, for 6.6% more area, and brought the same RTL to -0.492 ns over 24
endpoints. Timing-driven global placement (GPL_TIMING_DRIVEN = 1) is kept, because on an earlier
netlist plain placement gave -10.1 ns against -1.26 ns with it. Two paths that the reports then
showed (the egress slot select into the fetch logic and the host register read select) were
shortened in the RTL before commit 281ae06, whose run met the period at placement::

    core_clk        0.009      0.000          0
      +0.009  u_core/u_host/u_host_regs/access_address[1] -> read_select[5]

Counter width
=============

The first synthesis of the complete RTL at COUNTER_WIDTH 16 gave 60,853 logic cells (67,467 cells
less 6,539 ABC buffers and 75 pads and macros), and 9,502 flops. The planned size is about 31,000.
At COUNTER_WIDTH 12, the smallest allowed, synthesis gives 57,838 logic cells and 8,986 flops, so a
counter bit costs about 750 logic cells here. Every allowed width leaves the chip far above the
estimate, so the width is set to 12, the value nearest it, and the function is kept. The excess
comes from the egress lanes (about 7,900 cells each in a unit synthesis) and the host side (about
11,000 at width 12), which the plan's estimate did not resolve.

.. list-table::
   :header-rows: 1

   * - COUNTER_WIDTH
     - logic cells
     - flops
     - core side (um)
     - utilization
     - core_clk WNS (ns)
   * - 16
     - 60,853
     - 9,502
     - 1,741.9
     - 52.76%
     - +0.009
   * - 12
     - 57,838
     - 8,986
     - 1,711.2
     - 52.83%
     - -0.295

The core side is derived in the floorplan script from the synthesized cell area, the scan flop
growth, the tie cells and the placement repair buffers at 53% utilization of what is left after the
macro column with its 40 um halos and the 250 x 250 um keep-out. The floorplan check passed all 29
items on the COUNTER_WIDTH 12 run::

    PASS  utilization of the area left by macros, halos and keep-out: 52.83% (68281 cells, 1062954 of 2011890 um2; target 53 +- 1)
    PASS  macro orientation, lower of each pair R0 and upper MX: 0:R0, 1:MX, 2:R0, 3:MX, 4:R0, 5:MX
    FLOORPLAN PASS (0 missed)

The remaining placed misses at COUNTER_WIDTH 12 are ten paths from the egress sequencer's slot select
into the pointer generator's per-slot pointer registers, at most 0.295 ns short, within the 5% of the
period (0.36 ns) that placement is held to. The routing estimate (RUDY) reads a mean of 71.9% and a
peak of 130.9%, with 20% of tiles above 100%, highest over the macro column, where only Metal5
crosses. Global routing has not been run, so whether that overflows is open.

.. image:: place-cw12.png

Not run: the clock tree, global and detailed routing, hold, DRC and LVS, and every sign-off check
other than the early one, which passed (SIGNOFF PARTIAL, lock, sdc, constrained and exceptions) on
the COUNTER_WIDTH 16 placement.
