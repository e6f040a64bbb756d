==================================
Kingfisher-PPX integration notes
==================================

Kingfisher-PPX is delivered as a finished chip in IHP SG13G2 for a 100-lead TQFP: a 2,580 um
square die with 69 pads, seal ring and fill. These notes give what a board and package designer
and a test engineer need. The pins, line format and registers are specified in the Kingfisher-PPX
interface document.

Pads
====

The pad cells are 80 um wide and 180 um deep, and the pad rows start 140 um inside the die edge.
A 5 um I/O filler stands beside each supply pad of the west and east sides. The order below is
the one placed by the floorplan script (flow/pad_ring.tcl), which is the reference for positions.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - side
     - pads in order
   * - west, south to north
     - VDD, VSS, w_in_data[0:3], w_in_clk, w_in_data[4:7], w_in_frame, w_out_data[0:3],
       w_out_clk, w_out_data[4:7], w_out_frame, IOVDD, IOVSS
   * - east, south to north
     - the same with e_in and e_out
   * - south, west to east
     - core_clk, eg_clk, sys_fp, rst_n, VDD, VSS, spi_sclk, spi_cs_n, spi_mosi, spi_miso, IOVDD,
       IOVSS, irq_n, test_mode, scan_en, bist_done, bist_fail
   * - north, west to east
     - IOVDD, IOVSS, VDD, VSS

The core supply (VDD, VSS) is 1.2 V nominal and is signed off from 1.08 V to 1.32 V. The I/O
supply (IOVDD, IOVSS) is 3.3 V. Each side has one pair of each, and all four core pairs feed the
core ring, so every pair must be bonded. Every output pad is sized for a 10 pF board load. The
egress data, frame and forwarded clocks and spi_miso use 16 mA pads, and irq_n, bist_done and
bist_fail use 4 mA pads. The egress data and frame lines of a side should be routed with its
forwarded clock and matched to it, because the hold at the receiver is met against that clock.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - pin
     - frequency
     - notes
   * - core_clk
     - 140 MHz
     - 25 MHz during scan shift, when it clocks every domain
   * - eg_clk
     - 77.76 MHz
     - egress timing, forwarded on w_out_clk and e_out_clk
   * - w_in_clk, e_in_clk
     - 77.76 MHz +-20 ppm
     - from the framers, with their data and frame
   * - spi_sclk
     - 10 MHz at most
     - SPI mode 0, idles low

The clocks are mutually asynchronous and need no phase relation. A line clock may stop. Its port
then raises loss of signal within 64 core cycles and recovers when bytes come again. sys_fp is
sampled on eg_clk and should come once per 9,720 eg_clk cycles. The first byte of each egress
frame leaves at most 12 eg_clk cycles after the edge that samples it.

Resets and start-up
===================

rst_n is asynchronous and active low, and it resets the whole chip. Hold it low for at least 1 us.
After it rises, wait at least 100 ns before the first SPI frame, and keep spi_cs_n high for at
least 200 ns between frames. After reset every path is in LOP, the map is disabled, every egress
slot sends path AIS, and the egress frames run free until the first sys_fp.

A typical start writes CONCAT and FILL_THRESHOLD if needed, writes the 24 MAP entries, writes 1 to
MAP_COMMIT, and sets the masks of the latches that should raise irq_n. CONTROL[0] and CONTROL[1]
hold the west or east side in reset, for example while its framer is being configured. Keep
test_mode and scan_en low in operation.

BIST
====

The memory BIST runs March C- on all six SRAMs in parallel at 140 MHz, in at most 3,000 core
cycles (about 21 us). Write 1 to BIST bit 0 to start it. bist_done rises and EVENT_LATCH bit 4 is
set when it ends, and bist_fail and BIST bit 2 then show whether any macro failed, with BIST bits
13:8 showing which (bit 8 + b for bank b, bank 0 at the bottom of the macro column). Write 1 to
BIST bit 1 to clear the results. A run destroys the stores' contents, so traffic through the chip
is lost while it runs, and every affected egress slot sends a new pointer with NDF afterwards. The
chip needs no other action to resume traffic.

Scan
====

Scan is full outside the SRAMs, in eight chains whose lengths are within 10% of each other. Set
test_mode high to switch every clock domain to core_clk and to let rst_n reset every flop directly,
and set scan_en high to shift at up to 25 MHz. Chains 0 to 3 enter on w_in_data[0:3] and leave on
w_out_data[0:3], and chains 4 to 7 enter on e_in_data[0:3] and leave on e_out_data[0:3], chain n
on bit n mod 4. The other pins keep their function. While test_mode and scan_en are both high the
SRAMs are disabled, so shifting cannot write them. Capture is run with scan_en low, and the chain
lengths and order are given in the scan description that comes with the hand-off. Patterns that
test the functional input pins of the SRAMs through scan are not yet available.

Hand-off views
==============

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - view
     - contents
   * - GDS
     - the chip with pads, bond pads, seal ring and fill
   * - LEF
     - the chip's abstract with its bond pad openings
   * - Liberty
     - timing at the slow, typical and fast corners
   * - netlist
     - the final Verilog netlist with scan inserted
   * - SPEF
     - extracted parasitics at each corner
   * - SDC
     - constraints for the func, mbist and shift modes
   * - pad list and pinout
     - pad order, pad cells and bond positions
   * - BIST and scan description
     - BIST procedure, chain pins, lengths and order

The views are built by the project's Makefile from its checkout. Whether a given build is signed
off, and the measured figures, are stated in the README and the run records.
