=======================================
Kingfisher-PPX package and pad hand-off
=======================================

Kingfisher-PPX is a 2,580 um square die with 69 pads for a 100-lead TQFP. Every pad is a cell of the
kit's sg13g2_io library, 80 um wide and 180 um deep, in rows that start 140 um inside the die edge,
and each has a 70 um square bond pad between it and the seal ring. 69 leads are bonded and 31 are not
connected. The pad order is set by the floorplan script (flow/pad_ring.tcl), and the pad list and lead
assignment below are generated from the final database.

Supplies
========

The core supply (VDD, VSS) is 1.2 V nominal and is signed off from 1.08 V to 1.32 V. The I/O supply
(IOVDD, IOVSS) is 3.3 V. Each side has one core pair and one I/O pair, and all four core pairs feed the
core ring, so every supply lead must be connected on the board.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - side
     - VDD
     - VSS
     - IOVDD
     - IOVSS
   * - west
     - 25
     - 24
     - 2
     - 1
   * - south
     - 32
     - 34
     - 41
     - 42
   * - east
     - 51
     - 52
     - 74
     - 75
   * - north
     - 85
     - 79
     - 97
     - 91

Signal pads take their driver and receiver supply from IOVDD and IOVSS and their core side from VDD
and VSS, through the abutting rings of the pad row.

.. list-table::
   :header-rows: 1
   :widths: 28 14 58

   * - cell
     - pads
     - signals
   * - sg13g2_IOPadIn
     - 29
     - every input
   * - sg13g2_IOPadOut16mA
     - 21
     - w_out_data[7:0], w_out_frame, w_out_clk, the same for e_out, spi_miso
   * - sg13g2_IOPadOut4mA
     - 3
     - irq_n, bist_done, bist_fail
   * - sg13g2_IOPadVdd, sg13g2_IOPadVss
     - 4 each
     - VDD, VSS
   * - sg13g2_IOPadIOVdd, sg13g2_IOPadIOVss
     - 4 each
     - IOVDD, IOVSS

Lead assignment
===============

Leads are numbered counter-clockwise seen from the top, with lead 1 at the top of the left side, as is
usual for a QFP. The die sits with its west side towards leads 1 to 25, its south side towards leads
26 to 50, its east side towards leads 51 to 75 and its north side towards leads 76 to 100. Each side
has 25 leads. The pads of a side are bonded in their order along it, and each pad goes to the lead
nearest its own place on the side, measured between the corner cells, as far as that order allows.
Where a side has fewer pads than leads, the unused leads fall where the pads are spread wider than the
leads, so the west and east sides leave their middle lead free between the ingress and egress groups.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - leads
     - signals
   * - 1 to 25, west
     - 1 IOVSS, 2 IOVDD, 3 w_out_frame, 4 to 7 w_out_data[7:4], 8 w_out_clk, 9 to 12
       w_out_data[3:0], 13 NC, 14 w_in_frame, 15 to 18 w_in_data[7:4], 19 w_in_clk, 20 to 23
       w_in_data[3:0], 24 VSS, 25 VDD
   * - 26 to 50, south
     - 26 core_clk, 27 NC, 28 eg_clk, 29 sys_fp, 30 NC, 31 rst_n, 32 VDD, 33 NC, 34 VSS,
       35 spi_sclk, 36 NC, 37 spi_cs_n, 38 spi_mosi, 39 spi_miso, 40 NC, 41 IOVDD, 42 IOVSS, 43 NC,
       44 irq_n, 45 test_mode, 46 NC, 47 scan_en, 48 bist_done, 49 NC, 50 bist_fail
   * - 51 to 75, east
     - 51 VDD, 52 VSS, 53 to 56 e_in_data[0:3], 57 e_in_clk, 58 to 61 e_in_data[4:7],
       62 e_in_frame, 63 NC, 64 to 67 e_out_data[0:3], 68 e_out_clk, 69 to 72 e_out_data[4:7],
       73 e_out_frame, 74 IOVDD, 75 IOVSS
   * - 76 to 100, north
     - 79 VSS, 85 VDD, 91 IOVSS, 97 IOVDD, every other lead NC

NC leads have no bond wire. The egress data and frame leads of a side lie next to its forwarded clock
lead, so they can be routed and matched with it on the board, as the hold at the receiver requires.
On the south side the VDD and VSS leads of the pair are separated by a free lead (33), because the
south pads are spread evenly over the side. The assignment has not been checked against a lead frame
drawing, so wire lengths and angles are left to the packager.

Generated files
===============

handoff/pads.tsv and handoff/leads.tsv are written by scripts/pad_list.py from the final database
(``make handoff-tables``), which stops without writing when a signal port has no pad, a pad has no
bond pad, or a side lacks one of its four supply pads. Coordinates are in um from the die's
lower-left corner.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - column (pads.tsv)
     - contents
   * - pad
     - pad instance
   * - cell
     - pad cell
   * - side
     - west, south, east or north
   * - order
     - place along the side from 1, west and east from the south, south and north from the west, as
       in the floorplan script
   * - x_um, y_um
     - centre of the pad cell
   * - bond_x_um, bond_y_um
     - centre of its bond pad
   * - signal
     - port or supply net
   * - direction
     - input, output, power or ground
   * - drive
     - output drive (16 mA or 4 mA), - for the others
   * - domain
     - supply pair of the pad's ring (IOVDD/IOVSS, or VDD/VSS for the core supply pads)

leads.tsv gives, for each lead from 1 to 100, its side, the signal (NC when not bonded), the pad
instance and the direction.
