==============================
Egress capacity at every phase
==============================

The listed egress capacity of 0.68 bytes per core cycle had been taken at one placement of the
capacity run's events (phase 0), and it failed at others. This record gives the sweeps behind the
new figure of 0.65 and the check that holds it. The RTL did not change, so no layout was run.

Seeded placements
=================

The case bench's capacity run takes ``+seed=S``. A seed above 0 draws, for each map from S and the
map's index: both sys_fp bytes, every path's pointer, one increment or decrement on each path at a
frame of the eight after acquisition, and for each of the four NDF steps its frame (0 to 3 frames
later), its target (200 to 699 bytes from the path's pointer) and, for a group of several paths, a
part of the group. Seed 0 keeps the fixed placements of ``+phase``; the phase 0 run gives the same
lines as before the change. ``scripts/egress_capacity.py --sweep`` runs the loads over a range of
seeds and lists the failing ones.

Sweeps
======

First three maps (one path 19, one path 0, bank 1 on every slot), ``--maps 3``, 13 or 14 runs side
by side. The one-path maps take the same draws in both bench versions (a part is drawn only for a
group of several paths); the bank map of the first sweep took its whole groups.

.. list-table::
   :header-rows: 1

   * - load
     - seeds
     - runs failed
     - failing seeds
   * - 0.68
     - 1 to 200 (both versions)
     - 36
     - 2 3 8 12 13 20 23 31 35 45 53 54 64 68 72 79 86 89 102 105 110 111 117 119 126 136 139 149
       153 158 162 165 173 191 197 198
   * - 0.67
     - 1 to 200
     - 19
     - 2 8 13 20 35 54 68 72 86 89 102 136 139 149 153 158 165 173 198
   * - 0.66
     - 1 to 300
     - 3
     - 54 136 241
   * - 0.65
     - 1 to 1,000
     - 2
     - 825 973
   * - 0.64
     - 1 to 300
     - 0
     -

All eight maps, 0.65, seeds 1 to 60: 0 of 60 runs failed (480 maps).

Every failure at 0.66 to 0.68 came with one path on every slot; none with bank 1 on every slot in
the sweeps of this record. Most came at the first NDF after the pointer events, some at NDF 2 to 4,
at the map switch or at bring-up. A typical failure (0.66, seed 136, one path 19, NDF to 551)::

    egress slot 12: first J1 after its NDF (pointer 455, 0 path AIS frames) is 0, expected 22
    one path 19, NDF 1, paths 19 to 551: EVENT_LATCH 08, egress lane restart

The 19 seeds that failed at 0.67 all passed at 0.67 with the same draws and the pointer events not
sent (a probe copy of the bench). With the events, lane 0's slots took pointer 455 and lane 1's
failed; without them both lanes took 456 together. An increment or decrement moves the path's bytes
in the store by one, and with them the phase of the two lanes' requests to the bank.

Seeds 825 and 973 fail at the moved sys_fp (``egress lane 0 frame of 11 bytes``) at 0.65, 0.64 and
0.56 alike, so they do not bear on the capacity. Whether the bench or the design is at fault was not
found, and both stay open.

The check
=========

``make egress-capacity`` runs 0.99 at phase 0, and the listed figure and 0.01 above it at phase 0
and seeds 1, 2, 54, 136 and 241, 13 runs side by side. The figure must pass at all six placements
and the load above it fail at one. With the row at 0.68 (before the change)::

    egress capacity run at 0.68, seed 2: failed, 7 of 8 maps passed, lowest lane figure 0.68008
    egress capacity: the lanes do not carry the listed 0.68 at seed 2, seed 54, seed 136, seed 241

exit status 1. With the row at 0.65::

    egress capacity run at 0.66, seed 54: failed, 7 of 8 maps passed, lowest lane figure 0.66001
    egress capacity: 0.65 against 0.99 at 6 placements, 0.66 fails at seed 54, seed 136, seed 241;
    a miss listed in signoff/pending (OPEN)

exit status 0. tests/test_egress_capacity.py runs the script against a stand-in bench whose limit is
lower at one seed.
