===========================
Kingfisher-PPX power and IR
===========================

Kingfisher-PPX draws its core power from four VDD and VSS pad pairs, one on each side, into a core ring
on TopMetal1 and TopMetal2 and a grid of TopMetal straps over the core, with Metal5 straps over the
macros. The specification bounds the static IR drop at 3% of the 1.2 V supply on each rail (36 mV).
Because the BIST keeps twelve macro ports busy in every cycle while the workload gives each bank about
0.2 accesses a cycle, power is measured for both and the drop is taken at the higher of the two
(design review finding R12).

Method
======

The figures below come from ``make power-bist`` (scripts/power_bist.py) on the final database of the
run of record (the clean run of 8b44aaa, which is release 1.0) and its extracted parasitics
(6_final.spef). The final netlist is simulated at gate level without
delays, with cell models made from the typical Liberty functions, under the bench runs test=workload
and test=bist. Power is computed by OpenROAD at the typical corner (1.20 V, 25 C) from the activity of
a window of each run, in which 263,490 pins took their activity from the simulation and 452 had it
propagated.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - run
     - window
     - length
   * - workload
     - from the end of bring-up, all 24 egress slots mapped, west line +20 ppm, east -20 ppm
     - 125.0 us (one SONET frame)
   * - BIST
     - from the first macro port in BIST to bist_done, started in mid-traffic
     - 18.33 us

Power
=====

Core power is the total less the pads. The pads' share is mostly the 10 pF board load on each output,
which is drawn from IOVDD.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18

   * - group (mW)
     - workload
     - BIST
   * - sequential
     - 52.22
     - 54.22
   * - combinational
     - 9.01
     - 9.65
   * - clock
     - 64.20
     - 64.21
   * - macro
     - 8.58
     - 26.53
   * - pad
     - 56.73
     - 20.81
   * - total
     - 190.73
     - 175.41
   * - core (total less pads)
     - 134.01
     - 154.60

The BIST run's core power is 1.154 times the workload's. Of the 20.6 mW between them, 17.9 mW is in
the macros. The IR drop is therefore taken at the BIST run's power.

The sign-off's own power check, on the whole of test=workload (915 us, bring-up included) with the
sign-off's extraction, reads 171.1 mW in total and 44.0 mW in the pads, so 127.2 mW in the core. The
specification sets no bound on power, and the two workload figures come from different windows.

Clock gating
============

From commit 0ce79a8, 164 clock gates clock 4,890 of the chip's registers (document *Kingfisher-PPX
specification*, section *Clock gating*). The table gives the fraction of core clock cycles in which
each gate is open, from the locked chip bench's run test=workload (seed 1, 127,956 core cycles after
reset is released, bring-up included). It is the output of ``make gate-activity`` at commit d991a1b, which binds a
monitor into every ``clock_gate`` from outside the bench and counts the cycles in which the enable or
scan_en is high at the rising clock edge. On average a gate is open in 1.99% of the cycles, and a gated
register is clocked in 1.46% of them.

.. list-table::
   :header-rows: 1

   * - module
     - gate
     - instances
     - gates
     - flops
     - open min %
     - open mean %
     - open max %
   * - ``egress_sequencer``
     - ``g_merge[*].u_buffer_gate``
     - ``u_core.g_egress[*].u_egress.u_sequencer.g_merge[*].u_buffer_gate``
     - 24
     - 768
     - 0.751
     - 0.751
     - 0.751
   * - ``event_counters``
     - ``g_egress_path[*].u_counter_gate``
     - ``u_core.u_host.u_event_counters.g_egress_path[*].u_counter_gate``
     - 24
     - 576
     - 0.002
     - 0.002
     - 0.002
   * - ``event_counters``
     - ``g_ingress_path[*].u_counter_gate``
     - ``u_core.u_host.u_event_counters.g_ingress_path[*].u_counter_gate``
     - 24
     - 864
     - 0.002
     - 0.002
     - 0.003
   * - ``event_counters``
     - ``u_read_gate``
     - ``u_core.u_host.u_event_counters.u_read_gate``
     - 1
     - 63
     - 0.014
     - 0.014
     - 0.014
   * - ``host_regs``
     - ``u_ais_gate``
     - ``u_core.u_host.u_host_regs.u_ais_gate``
     - 1
     - 48
     - 0.002
     - 0.002
     - 0.002
   * - ``host_regs``
     - ``u_control_gate``
     - ``u_core.u_host.u_host_regs.u_control_gate``
     - 1
     - 41
     - 0.041
     - 0.041
     - 0.041
   * - ``host_regs``
     - ``u_lop_gate``
     - ``u_core.u_host.u_host_regs.u_lop_gate``
     - 1
     - 48
     - 0.002
     - 0.002
     - 0.002
   * - ``host_regs``
     - ``u_read_gate``
     - ``u_core.u_host.u_host_regs.u_read_gate``
     - 1
     - 41
     - 0.059
     - 0.059
     - 0.059
   * - ``host_regs``
     - ``u_store_gate``
     - ``u_core.u_host.u_host_regs.u_store_gate``
     - 1
     - 48
     - 0.002
     - 0.002
     - 0.002
   * - ``mbist_controller``
     - ``u_controller_gate``
     - ``u_core.u_mbist.u_controller_gate``
     - 1
     - 41
     - 0.002
     - 0.002
     - 0.002
   * - ``pointer_generator``
     - ``g_slot[*].u_state_gate``
     - ``u_core.g_egress[*].u_egress.u_generator.g_slot[*].u_state_gate``
     - 24
     - 552
     - 7.724
     - 8.340
     - 9.252
   * - ``pointer_interpreter``
     - ``g_high[*].u_high_gate``
     - ``u_core.g_ingress[*].u_ingress.u_interpreter.g_high[*].u_high_gate``
     - 6
     - 192
     - 0.023
     - 0.023
     - 0.023
   * - ``pointer_interpreter``
     - ``g_path[*].u_record_gate``
     - ``u_core.g_ingress[*].u_ingress.u_interpreter.g_path[*].u_record_gate``
     - 24
     - 864
     - 0.007
     - 0.007
     - 0.008
   * - ``store_writer``
     - ``g_path[*].u_pointer_gate``
     - ``u_core.g_ingress[*].u_ingress.u_writer.g_path[*].u_pointer_gate``
     - 24
     - 432
     - 4.480
     - 4.481
     - 4.481
   * - ``tsi_map``
     - ``g_lane[*].g_half[*].u_active_gate``
     - ``u_core.u_host.u_tsi_map.g_lane[*].g_half[*].u_active_gate``
     - 4
     - 168
     - 0.003
     - 0.003
     - 0.003
   * - ``tsi_map``
     - ``g_shadow[*].u_shadow_gate``
     - ``u_core.u_host.u_tsi_map.g_shadow[*].u_shadow_gate``
     - 3
     - 144
     - 0.008
     - 0.008
     - 0.008

The pointer generator's slot state is open in about 8% of the cycles, once for each step of its slot
and each decision. The store writer's path pointers follow each payload byte of their path. The event
counters, alarm latches, map and BIST controller open only when the host or an event loads them, which
the workload hardly does.

Power with the clock gates
--------------------------

``make power-bist`` on the final database of development run g2 (RTL 603751a), with the same windows
and method as above, gives for the workload:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18

   * - group (mW)
     - release 1.1
     - run g2
   * - sequential
     - 52.22
     - 26.18
   * - combinational
     - 9.01
     - 9.05
   * - clock
     - 64.20
     - 36.27
   * - macro
     - 8.58
     - 8.58
   * - pad
     - 56.73
     - 56.74
   * - total
     - 190.73
     - 136.82
   * - core (total less pads)
     - 134.01
     - 80.08

The gates take 28.0 mW off the clock network and 26.0 mW off the registers. The BIST run's core power
is 99.74 mW, 1.245 times the workload's, and its static drop is 1.450% on VDD and 1.008% on VSS. These
are the project's own figures; the sign-off's power check is in the record *Clock gating: runs g1 and
g2*.

Release 1.2 by sign-off
-----------------------

The sign-off's power check of release 1.2 (record *Release 1.2*, clean run of bb0a849) reads 118.45 mW
on the whole of test=workload. ``make power-groups`` (scripts/power_groups.py) sums its per-instance
table by group, with the clock network traced from the final netlist's clock pins:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18

   * - group (mW)
     - release 1.1 (e880681)
     - release 1.2 (2f9b8d1)
   * - pads
     - 43.96
     - 43.97
   * - macro
     - 6.50
     - 6.50
   * - clock network
     - 62.74
     - 35.54
   * - sequential
     - 50.34
     - 24.85
   * - combinational
     - 7.55
     - 7.58
   * - total
     - 171.09
     - 118.45
   * - core (total less pads)
     - 127.13
     - 74.47

The same run's ``make power-bist`` gives a core power of 80.10 mW in the workload window and 99.76 mW
in the BIST run, and a static drop of 1.450% on VDD and 1.008% on VSS at the BIST run's power.

IR drop
=======

The static drop is computed by OpenROAD's grid analysis with the BIST run's activity, a source at the
inner edge of each of the four VDD or VSS pads, and the outputs unloaded, so that the board load stays
out of the core rails. The grid then carries 158.0 mW, against the BIST run's core power of
154.6 mW.

.. list-table::
   :header-rows: 1
   :widths: 16 22 22 20 20

   * - rail
     - worst drop
     - of 1.2 V
     - average
     - limit
   * - VDD
     - 23.60 mV
     - 1.967%
     - 15.4 mV
     - 36 mV, 3%
   * - VSS
     - 19.40 mV
     - 1.617%
     - 9.9 mV
     - 36 mV, 3%

The worst VDD node is on a filler cell's Metal1 rail at (894, 1928) um and the worst VSS node at (859,
2000) um, both in the north-west quarter of the core. The worst drops are read from the node
voltages (VDD.voltage.csv and VSS.voltage.csv of the run); the tool's own summary rounds them to
2.36e-2 V and 1.94e-2 V. The sign-off's own IR check on the same database, at its workload and fed at
the same pads, reads 1.178% (14.1 mV) on VDD and 0.922% on VSS.

.. figure:: ../runs/ir-bist-record.png
   :alt: static IR drop of VDD and VSS at the BIST run's power, run of record

   Static drop of VDD (left) and rise of VSS (right) at the BIST run's power, run of record, on one scale
   from 0 to the 36 mV limit. Each square is the worst node in 10 um, grey has no node (macros,
   keep-out, pad ring), and the white squares are the supply pad sources. Made by ``make ir-map
   IR_MAP_DATA=build/power`` (scripts/ir_map.py) from the node voltages of the power run.

Limits of these figures
=======================

* Run base, before the delay cells' supply pins were connected, read 31.46 mV (2.62%) on VDD and
  14.41 mV (1.20%) on VSS here; the sign-off's own IR check could not run on it. Those open pins had
  left the current of the 156 scan-input and egress delay cells out.
* The activity comes from simulation without delays, so glitch power is left out.
* The grid analysis is static and at the typical corner. The parasitics are the flow's extraction.
