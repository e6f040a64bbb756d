===========
Release 1.1
===========

Release 1.1 carries the hand-off LEF and Liberty models with their check, the clock tree stage that
repeats under load, the ECO's driver buffers on macro-driven nets and the bench's new runs. Each
attempt is a clean clone of the candidate commit with the kit and the lock beside it, on an otherwise
idle machine, running ``SIGNOFF_RECORD=1 make signoff`` (variant base, eight threads; the ECO's
sessions at six).

First attempt: commit 08b25e1
=============================

Started at 23:24 and stopped by hand at 01:27, during the sign-off step, after the rebuilt check had
failed.

.. list-table::
   :header-rows: 1

   * - stage
     - end
     - result
   * - synthesis, floorplan, placement
     - 23:33
     - 3_place.odb equal byte for byte to r12's and r13's
   * - clock tree and its repair
     - 23:37
     - 4_1_cts.odb equal to r12's (MD5 4ef411f6b6f7cd79de7c1fe9cea10137)
   * - global and detailed route, fill cells
     - 00:13
     - 5_2_route.odb and 5_3_fillcell.odb equal to r12's
   * - ECO
     - 01:07
     - shift session's database equal to r12's, hold session's and the final 5_route.odb equal to
       r13's
   * - final database, GDS, hand-off tables and views
     - 01:24
     - 6_final.odb equal to r13's

So the whole flow, from the RTL to the final database, reproduced r13, whose views were committed.
The sign-off then failed its rebuilt check on two of seven files::

   FAIL  rebuilt      5 of 7 items passed, 0 s
     fail handoff/kingfisher_slow_1p08V_125C.lib: 10 entries differ from
       build/handoff/kingfisher_slow_1p08V_125C.lib: kingfisher/rst_n/timing/related_pin (eg_clk
       against core_clk), kingfisher/rst_n/timing/rise_constraint/values (-0.38804 against -1.46490), ...
     fail handoff/kingfisher_fast_1p32V_m40C.lib: 10 entries differ ...

The two files hold the same lines. Only the order of rst_n's four recovery arcs (against eg_clk,
core_clk, w_in_clk and e_in_clk) differs: write_timing_model gave them in another order than in r13,
from the same database and parasitics. The typical model and the LEF were equal. The checks that had
run by then (lock, design, size, structure, antenna, placement) passed.

Answer: flow/handoff_liberty.tcl puts each pin's arcs in one order, by related pin, timing type and
then text, and fails if anything but blank lines stands between a pin's arcs. Built twice from this
run's final database and SPEF at four threads, in two sessions side by side, each model came out equal
to the other build byte for byte, and held the same lines as the committed model that r13 gave, in
another order on six pins (handoff_liberty: "arcs put in order on 6 pins" in each of the six
sessions). Those models replace the committed ones. A second attempt follows on the candidate with
this change.
