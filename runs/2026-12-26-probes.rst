===================================================================
Probes: the ECO's timing graph, and antennas at the macro inputs
===================================================================

Two probes of the layout that release 1.1 is to carry, made on the databases of runs r12 and r13
(record *Layout runs r11 to r13*). The clean run of commit 08b25e1 reproduced r13's final database
(6_final.odb) byte for byte, and r12's up to the ECO's shift session (record *Release 1.1*). Neither
probe is part of ``make signoff``.

The ECO's edits through odb and the timing graph
================================================

The clock tree stage once lost cell delays after it had built cells through odb calls: the timing
graph's incremental update left some of them without a delay (record *Clock tree stage repeats*).
flow/eco.tcl also edits the netlist through odb in two places:

- the shift session's kf_clock_pin_buffers puts a buffer ahead of each register clock pin whose slew
  is over ECO_CLOCK_SLEW, and the session then repairs hold (repair_timing -hold);
- the hold session's kf_egress_delay puts a delay cell ahead of some egress pads. It runs last in the
  session; after it only the session's summary line reads timing, so it cannot steer a repair.

The hold session's driver buffers are made by insert_buffer, an OpenROAD command, not through odb.

flow/probe_eco_graph.tcl loads r12's 5_3_fillcell.odb and the shift session's SPEF as the shift session
does, takes kf_clock_pin_buffers from flow/eco.tcl unchanged, makes the buffers, and writes the new
buffers' pin arrivals and slews and the 400 worst hold endpoints at each corner. It then rebuilds the
graph (sta::network_changed_non_sdc), reads the SPEF again and writes the same figures. The run (four
threads) printed:

.. code-block:: text

   probe: 3 clock buffers made
   probe: 27 pin figures and 800 hold slacks compared, largest difference 0.001224 ns at pin
   eco_clock_1/A slew_max; 0 in one file only

Every new buffer had a delay before the rebuild (eco_clock_0: A at 2.3849 ns, X at 2.5510 ns at the
late corner). The differences, at most 1.2 ps in slew and 0.6 ps in slack, come from the leaf nets'
parasitics: the SPEF read again leaves out the register pins that the buffers took over (STA-1651 on
those three nets), while the first reading still holds them. The worst hold at fast was -0.083 ns in
both, before the repair.

So the shift session's hold repair reads a complete graph. The probe was not shown to find an
incomplete graph, since none could be made on demand here; the clock tree fault appeared on some runs
only.

Antennas at the macro inputs, with a stricter antenna deck
==========================================================

The kit's antenna deck counts a gate as discharged by any diffusion on its net, even where only a
higher metal joins that diffusion to the gate. A stricter copy, made at run time by sed from the kit's
own deck (the diode term counts only a diode over 0.16 um2, and a net without one gets its full ratio)
was run on r13's 6_final.gds (the chip before seal ring and fill), 19 minutes at 15 threads:

.. code-block:: text

   D=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
   sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/' \
       -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' -e "s|^ *script_dir = .*|script_dir = '$D'|" \
       $D/antenna.drc > strict.drc
   klayout -b -r strict.drc -rd input=6_final.gds -rd topcell=kingfisher -rd report=antenna.lyrdb

It marked 12 gate polygons, six pairs, each under Ant.b on Metal3 and every layer above it, at a
cumulative Metal1 to Metal3 ratio over the limit of 200. All lie inside SRAM macros, 33 to 54 um from
their address and enable pins:

.. list-table::
   :header-rows: 1

   * - macro
     - gate pair at (um)
     - ratio
     - nearest macro pins
   * - bank 1
     - 1265.86, 1137.48 and 1139.08
     - 274.6
     - B_ADDR[3], B_BIST_ADDR[3]
   * - bank 1
     - 1313.80, 1137.48 and 1139.08
     - 274.7
     - A_ADDR[3], A_BIST_ADDR[3]
   * - bank 1
     - 1286.77, 1141.72 and 1143.74
     - 260.8
     - B_ADDR[5], B_BIST_ADDR[5]
   * - bank 1
     - 1292.89, 1141.72 and 1143.74
     - 253.9
     - A_ADDR[5], A_BIST_ADDR[5]
   * - bank 3
     - 1275.55, 1585.66 and 1587.68
     - 206.0
     - B_CLK, B_BIST_MEN, B_MEN
   * - bank 0
     - 1288.30, 954.49 and 956.09
     - 204.0
     - B_ADDR[5], B_BIST_ADDR[5]

Which pin feeds each gate was not traced through the macro's layout. The kit's own deck, run
unchanged on the same GDS (``-rd threads=4``, 20 minutes), marked nothing. The stricter copy run on
the macro's own GDS alone (RM_IHPSG13_2P_256x32_c2_bm_bist, pins unconnected) marked nothing either,
so the ratios come from the chip's routing on those nets together with the macro's inner wiring. The
router's antenna check (with the macros' ANTENNAGATEAREA values) and the sign-off's antenna check
pass them. Four pairs, all in bank 1, stand above a ratio of 220. The
remedy would be an antenna diode beside each macro input pin before global routing; it moves the
layout, so release 1.1 does not carry it, and the item is open.
