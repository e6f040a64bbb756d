===============================
Clean sign-off run of 7262945
===============================

``SIGNOFF_RECORD=1 make signoff`` ran once, uninterrupted, in a clean clone of commit 7262945 with the
kit and the lock beside it (variant base, eight threads; the ECO's sessions at six), from 20:40 to the
end of the sign-off at 00:23, then the project's own checks. It built the chip from synthesis through
the ECO of 7262945 (driver buffers within 15% of each pin's own limit) to the sealed and filled GDS.
Its final DEF is byte for byte the DEF of run x5 (the same ECO on run s2's routed layout, at the same
thread count), so the flow repeats exactly from a clean checkout.

This run is not the run of record: its verdict is SIGNOFF FAIL, on a check that was not on the pending
list. runs/signoff.csv stays that of the run of record (1ce06c5); this run's own copy was not committed.

Build
=====

.. list-table::
   :header-rows: 1

   * - stage
     - time (min)
   * - synthesis, floorplan, placement
     - 10
   * - clock tree and its repair
     - 5
   * - global and detailed route
     - 50
   * - ECO (six sessions, full reroute)
     - 57
   * - final database, GDS with seal ring and fill, hand-off tables
     - 13
   * - signoff run (DRC 88 minutes of it)
     - 88

Sign-off
========

Verdict: SIGNOFF FAIL, 29 checks passed; failed: clocks; not applicable: frozen, levels, faults, record.

.. list-table::
   :header-rows: 1

   * - check
     - figure
   * - clocks
     - **failed**: clock-pin slew at the typical corner 163.84 ps against 150 on bank 3
       bist_addr_q[2]/CLK, 1 of 8,972 register clock pins, in every mode. The flop hangs on a level-8
       tree net (clkbuf_8_122__f, sg13g2_buf_16, five leaf buffers and this one flop) 350 um from its
       driver. The run of record had the same pin at 147.93 ps; the ECO's full reroute lengthened the
       branch.
   * - slack, setup func and mbist, slow
     - +0.023 ns (egress 1 generator ais_frame[3] to host read_select[1])
   * - slack, hold, every mode and corner
     - met; worst +0.048 ns (shift, fast), func fast +0.057 ns
   * - egress outputs
     - setup +0.470 ns at slow (w_out_data[0]), hold +0.064 ns at fast (e_out_data[5])
   * - electrical
     - pass: no slew, load or fanout pin over at any corner
   * - routing, antenna, DRC, LVS
     - 0 violations of 77,639 signal nets, 0 antenna nets, DRC pass (863 rules and density), LVS 25
       of 25
   * - IR, power
     - 1.177% VDD, 0.922% VSS (limit 3%); 171.1 mW
   * - everything else (lock, rebuilt, design, size, structure, bench, crossings, equiv, coverage,
       placement, parasitics, corners, constrained, sdc, exceptions, grid, macros, gatesim, rtl, mutants,
       goals)
     - pass

The clock-pin miss is answered in commit e6223f8 (a clock buffer beside any register clock pin over
0.15 ns at the slow corner on the ECO's input) and was tried on run x8; see *ECO attempts on the routed
database of run s2*.
