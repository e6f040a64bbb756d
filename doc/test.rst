==============================
Kingfisher-PPX production test
==============================

Kingfisher-PPX is tested in three parts. The memory BIST runs March C- on the six SRAM macros at
140 MHz and is started and read over the SPI port. Full scan covers every flip-flop outside the macros
in eight chains that shift at 25 MHz on core_clk. A functional-port test of the macros covers the
macro inputs that the BIST does not use. Pins, registers and SPI frames are specified in the
Kingfisher-PPX interface document, and lead numbers are those of the Kingfisher-PPX package and pad
hand-off.

Memory BIST
===========

The BIST runs in operation (test_mode and scan_en low) and needs core_clk at 140 MHz and the SPI port.
It writes and reads all 256 words of every macro through the macros' own BIST ports, one operation per
cycle, in the six elements of March C- given in the Kingfisher-PPX specification, section BIST and
scan. That is 2,560 operation cycles. The rest of the run is the start request's crossing from
spi_sclk, the enter and leave phases of the BIST_EN handover and the result registers.

Sequence
--------

Each SPI frame is 64 bits, MSB first, written here as command, address, turnaround byte and data in
hexadecimal. spi_cs_n must stay high at least 200 ns between frames, and the first frame must come
at least 100 ns after rst_n rises.

.. list-table::
   :header-rows: 1
   :widths: 6 38 56

   * - step
     - SPI frame (MOSI)
     - effect
   * - 1
     - none
     - rst_n low for at least 1 us, then high
   * - 2
     - 02 0042 00 00000010
     - EVENT_MASK bit 4 set, so that irq_n falls when the run ends (optional)
   * - 3
     - 02 0008 00 00000001
     - BIST start. The run begins when the 64th bit is in.
   * - 4
     - none
     - wait for bist_done high, 2,577 core cycles (18.4 us at 140 MHz) after the last bit of step 3
   * - 5
     - 03 0008 00 00000000
     - BIST read, the result comes on MISO in bits 33 to 64 of the frame
   * - 6
     - 02 0008 00 00000002
     - results cleared, bist_done and bist_fail fall
   * - 7
     - 02 003A 00 00000010
     - EVENT_LATCH bit 4 cleared, irq_n rises (only after step 2)

The specification's bound for the run is 3,000 core cycles (21.4 us), so a tester that does not watch
bist_done can read the result after that time. A start or a clear while the BIST runs is ignored.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - BIST bits
     - meaning
   * - 0
     - running
   * - 1
     - done, also on bist_done
   * - 2
     - fail, any macro failed, also on bist_fail
   * - 8 + b
     - macro of bank b failed, b = 0 to 5 (instance u_core/g_bank[b].u_bank/u_sram/u_macro, bank 0
       at the bottom of the macro column)

A run on good macros reads 0x00000002. A run with a fault in bank b reads 0x00000006 with bit 8 + b
set as well, for example 0x00000806 for bank 3. bist_done and bist_fail are registered in the core and
driven by 4 mA pads (leads 48 and 50). They hold their levels until the results are cleared, a new
run starts or rst_n falls, so they can be strobed at any time after the run.

BIST_EN handover
----------------

The macro forbids any access in the cycle before and the cycle after a change of A_BIST_EN or
B_BIST_EN. A BIST started or ended in traffic would break that rule at almost every start, so from one
cycle before to one cycle after each change every bank arbiter holds functional MEN low and empties its
write buffer, and the controller holds BIST_MEN low (design review finding R1). The tester and the host
need no action for it. The run destroys the stores' contents, so traffic is lost while it runs, and
every affected egress slot sends a new pointer with NDF afterwards.

Example
-------

The lines below are from the bench run test=bist (seed 1) of ``signoff run signoff/kingfisher.toml
--only design,bench`` on the frozen RTL, which passed all nine bench runs. The bench starts the BIST in
mid-traffic with R1 asserted at the pins of every macro model, counts core cycles from the last bit of
the start frame to bist_done, and then reads the BIST register.

.. code-block:: text

   [0.0 us] bist: March C- started over SPI in mid-traffic, R1 asserted at every macro's pins, enables held in scan shift
   [431.7 us] bring-up: every egress slot shows its expected state
   [595.3 us] bist_done 2577 core cycles after the start write's last bit
   FIGURE bist_cycles 2577
   [805.3 us] traffic after the BIST: every egress slot shows its expected state
   [805.8 us] scan shift: no macro enable seen in 64 core cycles
   BENCH PASS

In that run bist_fail stayed low, BIST read 0x00000002 and EVENT_LATCH bit 4 was set, as the bench
checks. The run test=bist_fault plants a coupling fault between neighbouring words in each macro in
turn. Every one of the six runs took 2,577 cycles, raised bist_fail and read 0x00000006 with the bit
of that macro alone, and a clear brought the register back to 0. The gate-level simulation of the
final netlist by ``make power-bist`` on run base and on the run of record counts the same 2,577 cycles.

Scan
====

Scan covers 8,962 scan flip-flops (sg13g2_sdfrbpq_1 and _2) in eight chains of 1,118 to 1,122
flip-flops. While test_mode is high a clock multiplexer at each domain root selects core_clk, and the
reset synchronizers are bypassed, so rst_n resets every flip-flop directly. While test_mode and
scan_en are both high, every flip-flop takes its scan input, the egress data pins [3:0] carry the
chain ends, and every bank holds MEN, BIST_MEN and BIST_EN of its macro low, so shifting cannot write
a macro.

Pin states
----------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - pins
     - shift
     - capture
     - operation
   * - test_mode
     - 1
     - 1
     - 0
   * - scan_en
     - 1
     - 0
     - 0
   * - rst_n
     - 1
     - pattern
     - 1
   * - spi_cs_n
     - 1
     - pattern
     - SPI
   * - core_clk
     - 25 MHz
     - pulses
     - 140 MHz
   * - w_in_data[3:0], e_in_data[3:0]
     - scan in
     - pattern
     - line data
   * - w_in_data[7:4], w_in_frame, e_in_data[7:4], e_in_frame
     - 0
     - pattern
     - line data
   * - sys_fp, spi_mosi
     - static
     - pattern
     - function
   * - eg_clk, w_in_clk, e_in_clk, spi_sclk
     - static
     - static
     - clocks
   * - w_out_data[3:0], e_out_data[3:0]
     - scan out
     - function
     - line data

The clock inputs other than core_clk are not used while test_mode is high. The line inputs that
carry no scan data must be held low while shifting, because the shift timing was signed off with them
low. The other outputs keep their function and are not strobed in shift.

Shift
-----

core_clk runs at 25 MHz (40 ns) with a 50% duty cycle, and every chain moves one place on each rising
edge. Inputs may change from 0 to 10 ns after a rising edge of core_clk at the pins. Scan outputs are
valid from 10 ns before the next rising edge until that edge, so they are strobed between 30 and 40 ns
after the edge that launched them. While scan_en is high the last element of each chain is on its
scan-out pin before the first shift edge.

A full load or unload takes 1,122 shift cycles, the length of the longest chain. Shorter chains are
padded with leading don't-care bits at their scan inputs. A lockup latch is transparent while its
launching clock is low and adds no bit to a chain. Each chain head takes its scan input through six
delay cells, which hold the 0 ns input hold of the tester against a head clock that arrives up to
2.0 ns after the clock pin.

.. list-table::
   :header-rows: 1
   :widths: 10 22 10 22 10 13 13

   * - chain
     - scan in
     - lead
     - scan out
     - lead
     - flip-flops
     - lockups
   * - 0
     - w_in_data[0]
     - 23
     - w_out_data[0]
     - 12
     - 1,120
     - 1
   * - 1
     - w_in_data[1]
     - 22
     - w_out_data[1]
     - 11
     - 1,118
     - 1
   * - 2
     - w_in_data[2]
     - 21
     - w_out_data[2]
     - 10
     - 1,122
     - 1
   * - 3
     - w_in_data[3]
     - 20
     - w_out_data[3]
     - 9
     - 1,121
     - 1
   * - 4
     - e_in_data[0]
     - 53
     - e_out_data[0]
     - 64
     - 1,120
     - 1
   * - 5
     - e_in_data[1]
     - 54
     - e_out_data[1]
     - 65
     - 1,118
     - 2
   * - 6
     - e_in_data[2]
     - 55
     - e_out_data[2]
     - 66
     - 1,122
     - 2
   * - 7
     - e_in_data[3]
     - 56
     - e_out_data[3]
     - 67
     - 1,121
     - 1

A chain takes the registers of one functional clock domain as one group, and a lockup latch
(sg13g2_dllrq_1, never reset) stands wherever it passes to another clock tree.

.. list-table::
   :header-rows: 1
   :widths: 10 12 30 24 24

   * - chain
     - position
     - latch
     - from
     - to
   * - 0
     - 1079
     - scan_lockup_0_0
     - core_clk
     - w_in_clk
   * - 1
     - 57
     - scan_lockup_1_1
     - w_in_clk
     - core_clk
   * - 2
     - 4
     - scan_lockup_2_2
     - eg_clk
     - core_clk
   * - 3
     - 48
     - scan_lockup_3_3
     - eg_clk
     - core_clk
   * - 4
     - 1058
     - scan_lockup_4_4
     - core_clk
     - spi_sclk
   * - 5
     - 1008
     - scan_lockup_5_5
     - core_clk
     - spi_sclk
   * - 5
     - 1034
     - scan_lockup_5_6
     - spi_sclk
     - e_in_clk
   * - 6
     - 13
     - scan_lockup_6_7
     - e_in_clk
     - core_clk
   * - 6
     - 1098
     - scan_lockup_6_8
     - core_clk
     - eg_clk
   * - 7
     - 1094
     - scan_lockup_7_9
     - core_clk
     - eg_clk

The domains are the functional ones, named by their clock pins. In test all of them run on core_clk
through their own clock trees.

Capture
-------

Capture is run with test_mode high and scan_en low, with one or more core_clk pulses at the shift
rate. Capture is not one of the signed-off modes. Paths inside one functional domain are timed in func
at their own clock rate, which is faster than 25 MHz, but the paths between domains that are
asynchronous in operation are bounded only as crossings and are not timed against core_clk in any
mode. Patterns must therefore mask captures across domains. The macros are enabled in capture, so
patterns that do not model them must treat the macro outputs as unknown. rst_n may be used in capture
to test the asynchronous resets, and it must be high again before shifting.

Chain order file
----------------

The chain order of the final database is in handoff/scan_chains.tsv, written by scripts/chain_order.py
(``make handoff-tables``). It traces each chain through the database's netlist from its scan-in pad to
its scan-out multiplexer, as the scan check does, and it stops without writing when a chain forks,
ends early, reaches the wrong pad or is inverted, or when the flow's stitching record disagrees with
the traced order. The comment lines at its head give each chain's pins and counts.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - column
     - contents
   * - chain
     - 0 to 7
   * - position
     - 0 next to the scan input, counting flip-flops and lockup latches together
   * - kind
     - flop or lockup
   * - instance
     - instance name in the final netlist, without escapes
   * - clock
     - functional clock domain of the element
   * - edge
     - rise for flip-flops, "open low" for lockup latches
   * - inverted
     - whether the scan data reaches this element inverted from the scan input (no for every element
       of this database)

Status on the run of record
---------------------------

On the final database of the run of record (the clean run of 8b44aaa, which is release 1.0) the scan
check (``make check-scan``) passes: 8,962 flip-flops in eight chains of 1,118 to 1,122, with 10 lockup
latches and no chain ending on a synchronizer's first stage. The shift simulation of its final netlist
(``make scan-shift``, two-state) returns every chain's pattern after its length. In its sign-off, shift
setup is met with at least +15.79 ns and shift hold with at least +0.049 ns (fast corner), with the
unused line inputs held low in shift as the table of pin states requires.

Run base, before the hold repair in the shift constraints, left five D inputs of synchronizer first
stages short of hold by up to 0.044 ns at the fast corner; that is met since.

Functional-port test of the macros
==================================

The BIST reaches the macros only through their BIST ports, and scan stops at the macro pins, so the
functional input pins of the macros need patterns of their own. These RAM-sequential patterns write
and read the macros through their functional ports from the scan chains. They are built and run by
``make ram-test``, and their procedure and coverage are given in *Kingfisher-PPX RAM-sequential macro test*.

Known gaps in verification
==========================

These are open, and each needs a better test.

- Mutant draws with seeds 1 and 2 catch 25 of 30 mutants over all modules, one short of the bar of 26.
  Their ten survivors change no pin in a way that the specification defines, and two rounds of bench
  work did not reach them (record *Mutant draws of seeds 1 to 3*). The CI draw catches 29 of 30 and
  seed 3 28 of 30.
- In the cycle of a CONCAT change the design forces path_valid low for the group's master as well, so
  a master byte at the store writer in that cycle would not be written. This was read from the RTL and
  has not been shown in simulation. The byte clears the path's offset-0 flag, so no egress slot takes
  its place as J1.
- The case bench cuts one frame on each side. The west frame is cut in row 5 with sys_fp 344 line
  bytes after the cut, and the east frame in row 4 with sys_fp about 944 bytes after it and STS-3 0
  of the east an STS-3c group. The recentre case runs at four sys_fp phases on the west and one on the
  east. Cuts in rows 0 to 3, other phases and groups on the west are not run. The reframe's check of
  the first J1 after each recentre holds only while the slot decides less than 128 path bytes after
  position 0, which both phases meet.
- The case bench's broadcast case recentres many slots of a lane together after a realign of their
  path, a map switch and a moved sys_fp. The same recentre after a BIST run or a soft reset is not
  run there.
- Egress capacity is 0.65 of a byte per core cycle against the bound of 0.99, a listed miss. The
  capacity run's verdict at a load depends on the placement of its events. ``make egress-capacity``
  runs the figure and 0.01 above it at phase 0 and five seeded placements, and sweeps of 1,000 seeds
  with the first three maps and 60 with all eight stand behind the figure (record *Egress capacity at
  every phase*). Other seeds may place the events worse. Seeds 825 and 973 fail at the moved sys_fp
  at every load run, 0.56 included (``egress lane 0 frame of 11 bytes``); whether the bench or the
  design is at fault has not been found. The FIGURE lines are the egress clock's rate against the
  core clock over two settled frames, so they show that the lanes kept up and not how much they
  could spare. The STORE_LATCH check of those frames has not been seen to fail.

- The scan shift simulation is two-state (Verilator). The four-state reset check covers the idle chip
  after reset, and not the outputs after configuration.
- The RAM-sequential test injects stuck-at faults at the macro pins only, with no delay faults. Its
  shared fault runs were checked against single-fault runs on 424 of the 2,568 faults.
- BIST and workload power come from zero-delay activity, so glitch power is left out.
- Most gates open in a small fraction of the workload's cycles (``make gate-activity``), so a mutant
  that narrows an enable shows only in the runs that exercise that group's rare loads. The gating
  is checked by the sequential equivalence proof (``make equiv``) rather than by the bench.
- The proof takes each gate as an ideal enable and each module alone. The gate cell, its scan_en
  input and the wiring in the side wrappers and ppx_core are outside it; the chip bench, the
  gate-level simulations and the scan checks cover them.
- Each gate's enable also opens on reset held low, because a simulated reset held from time zero has
  no falling edge and a closed gate gives no clock edge. The proof cannot see that term, since it
  models the asynchronous reset; the bench fails without it.
- The path records, the sequencer's slot buffers and the TSI shadow slots take their load value in
  every open cycle, so they rely on their gate to hold. A model that keeps every gate open would
  corrupt them.
- The ECO's setup guard judges hold through the cells that it changes under the functional constraints
  alone, at the slow and fast corners. Shift and mbist hold, and the typical corner, are left to the
  sign-off (run of record at 8b44aaa: shift +0.049 ns at fast). It only resizes cells. The path
  buffers that the setup session puts ahead of it, one at the driver of each stage over 0.6 ns of
  slew on a path under the guard, have no hold check of their own; the session's hold repair follows
  them, and the sign-off judges the rest. The estimates that both read after a split net have no
  parasitics for its driver side (wire-load model), so only the routed extraction is judged.
- The hold repair at the clock tree gives the registers a margin of 0.09 ns, set from the residue
  measured on one run (record *Clock gating: runs g1 to g3*). The macro inputs and BIST pins keep
  0.2 ns, which no measured residue sets, because they gained hold from the tree stage to the routed
  layout in that run. Release 1.2 has 1,030 hold buffers at the tree stage and 1,619 at the end.
