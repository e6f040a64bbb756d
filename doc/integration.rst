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
then raises loss of signal once 64 core cycles pass without a byte, about 70 core cycles after the
last clock edge, and recovers when bytes come again. sys_fp is sampled on eg_clk and should come
once per 9,720 eg_clk cycles. The first byte of each egress frame leaves at most 12 eg_clk cycles
after the edge that samples it.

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
test_mode high to switch every clock domain to core_clk and to let rst_n drive the flops' resets
directly, and set scan_en high to shift at up to 25 MHz. Chains 0 to 3 enter on w_in_data[0:3] and
leave on w_out_data[0:3], and chains 4 to 7 enter on e_in_data[0:3] and leave on e_out_data[0:3],
chain n on bit n mod 4. The other pins keep their function. While test_mode and scan_en are both
high the SRAMs are disabled, so shifting cannot write them. Capture is run with scan_en low, and
the chain lengths and order are given in the scan description that comes with the hand-off.
Patterns that test the functional input pins of the SRAMs are given in the Kingfisher-PPX
RAM-sequential macro test.

Hand-off views
==============

The views are built by the project's Makefile from its checkout, all from the final database of one
layout run. Whether a given build is signed off, and the measured figures, are stated in the README and
the run records.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - view
     - contents
   * - GDS
     - the chip with pads, bond pads, seal ring and fill (kingfisher.gds)
   * - DEF
     - the placed and routed chip without seal ring and fill (kingfisher.def)
   * - LEF
     - the chip's abstract, with its bond pads as pins (kingfisher.lef)
   * - Liberty
     - a timing model of the chip at the slow, typical and fast corners (kingfisher_CORNER.lib)
   * - netlist
     - the final Verilog netlist with scan inserted, without and with supply pins (kingfisher.v,
       kingfisher_pwr.v)
   * - SPEF
     - extracted parasitics at each corner (spef/kingfisher_CORNER.spef)
   * - SDC
     - constraints for the func, mbist and shift modes (sdc/)
   * - pad list and pinout
     - pad order, pad cells and bond positions, and the lead of each pad (pads.tsv, leads.tsv)
   * - BIST and scan description
     - BIST procedure, chain pins, lengths and order (scan_chains.tsv)

The corners are slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C, which are the sign-off's. The
netlists leave out the fillers, decaps, pad fillers, corner cells and bond pads, but keep the antenna
diodes, since the parasitics name their pins. The parasitics are extracted as the sign-off extracts them,
with OpenRCX and the kit's rules, and carry the sign-off's capacitance scaling at each corner.

make handoff-views writes the LEF, the timing models, the netlists and the parasitics into build/handoff
without emptying it, so that they can be checked before the rest of the hand-off is built. make handoff
empties the folder and builds every view. Both take the database from FLOW_VARIANT, or from HANDOFF_ODB
if it is given.

Abstract LEF
------------

The LEF holds one macro of class BLOCK, kingfisher, whose size is the die's and whose origin is the die's
lower left corner. Each signal port is a pin named by its signal, with one shape on TopMetal2 over its
70 um bond pad. VDD, VSS, IOVDD and IOVSS are pins of use POWER or GROUND with one port on each of their
four bond pads. The core rings and stripes, which the database holds as shapes of the supply ports, are not
pins. Obstructions cover the whole die on Metal1 to TopMetal1, and the whole die except the bond pads on
TopMetal2. The file is written by OpenROAD's write_abstract_lef and then rewritten for the supply pins and
the obstructions, since the tool gives the supply pins every stripe and covers the bond pads with
obstructions (flow/handoff_lef.tcl).

Timing models
-------------

Each model holds one cell, kingfisher, written by OpenSTA's write_timing_model from the final database, at
that corner's parasitics and under the functional constraints. Each corner is written in a session of its
own that holds only that corner's libraries, since with several corners loaded the tool gives every model
the slow corner's clock-to-output.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - pins
     - arcs
   * - data inputs
     - setup and hold against the capturing edge of their clock, one figure for each data edge
   * - clock inputs
     - the least and greatest insertion delay of the clock tree
   * - data outputs
     - delay and transition from the launching clock edge, over the load on the pin
   * - w_out_clk, e_out_clk
     - a positive unate delay and transition from eg_clk, over the load on the pin
   * - supplies
     - pg_pins, with the corner's voltages in the library's voltage map

The inputs are taken as ideal edges, since the tool would add the board driver on a clock pin into every
arc of that clock. The models hold no on-chip variation derate, port delay or board load, which the user
applies. The tool keeps one delay per output arc, the late one, so the models do not give the early
clock-to-output that the hold at the egress receiver depends on. That hold is signed off on the chip with
the egress constraints.

A Liberty model cannot hold a path delay bound. Where the functional constraints bound a path rather than
time it against a clock (from rst_n, from spi_cs_n to core_clk, and to irq_n, bist_done and bist_fail),
the tool writes the path as a setup or clock-to-output arc of the clock at its end, and the bounds
themselves are in the functional constraints. The scan chain heads behind w_in_data[0:3] and
e_in_data[0:3], which carry data only in shift, are left out of the models. Otherwise their bound would
appear as a setup of several nanoseconds on those pins (constraints/timing_model.sdc).

Checks of the views
-------------------

make check-views checks the LEF and the three models in build/handoff after the sign-off, and fails on any
of the following.

- A LEF pin differs from the pad list by signal, direction or use, lies on another layer than TopMetal2 or
  more than 0.5 um from its bond pad, or a pad has no pin. The macro's size differs from the die outline of
  the final DEF.
- A model's pins differ from the chip's ports in the final DEF by name or direction, or its supply pins
  from the supply ports.
- The LEF or a model holds a date or a file path, so that a rebuild from the same database gives the same
  file.
- A named arc of a model differs by more than 1 ps from the same arc found by a timing session of the
  check's own. The named arcs are the ingress setup and hold against w_in_clk and e_in_clk, spi_mosi and
  spi_cs_n against spi_sclk, the egress clock-to-output from eg_clk at a 10 pF load, spi_miso from
  spi_sclk, and the forwarded clocks.
- The same session, under the sign-off's own conditions, differs by more than 1 ps from the sign-off's
  slack at any endpoint of a named arc.
- The hand-off netlist and parasitics of a corner, read with that corner's libraries, give any warning, or
  leave a driver without parasitics, unless its net has no load or joins a port to its pad cell alone.

The sign-off's timing report gives the slack at each endpoint but not the arcs themselves, and it times
the chip with the board's drivers on every input and with the on-chip variation derate, which the models
leave out. So the check times the hand-off netlist and parasitics twice at each corner. Under the
sign-off's conditions its slack has to reproduce the sign-off's, which shows that the session times the
same chip. Under the model's conditions (no board drivers, no derate, no port delays, the scan chain heads
left out) it finds each named arc as the tool defines it, as data delay less clock insertion plus the
register's own setup or hold, or as the arrival at the output. The session counts only checks against the
clock, so a bound written as a setup arc fails the check.

The 1 ps tolerance is well under the errors that the check is meant to catch. The board driver counted into
the arcs or a clock net left without parasitics moves them by tens to hundreds of picoseconds, and another
corner's clock-to-output by nanoseconds. The check's script is scripts/check_views.py. Its unit tests run it on small
inputs in tests/cases, and they do not run the timing sessions, which need the layout.
