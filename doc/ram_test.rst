==========================================
Kingfisher-PPX RAM-sequential macro test
==========================================

The memory BIST reaches each of the six macros through its BIST port. The functional pins of the
macros (addresses, data in, byte masks, enables and data out) are driven and observed by bank
registers, but no scan flip-flop captures a macro input net, so a stuck net between those registers
and a macro escapes both the scan patterns and March C-. The RAM-sequential test closes that gap.
Each scan load sets the bank registers in front of a macro to one write on port A and one read on
port B, a capture cycle performs both accesses, and a second capture cycle moves the read word into
the bank's capture register, from where the next load shifts it out. All six banks run the same
sequence in the same loads.

scripts/ram_test.py builds the patterns from the chain list of the stitched database
(scan_chains.tsv), simulates them on the final netlist in Verilator with the cells of the kit's
Liberty, the pad models of the scan shift simulation and the bench's macro model, and fault-simulates
stuck-at faults at the macro pins. ``make ram-test`` runs it on the final netlist.

Test conditions
===============

test_mode, rst_n and spi_cs_n are held high throughout and core_clk runs at 25 MHz (40 ns) in shift
and capture. Inputs change with the falling edge and the scan outputs are sampled 5 ns before the
rising edge. Each load shifts for the length of the longest chain (1,122 cycles), and the chains
enter and leave on the pads of the scan shift. Every register that a load does not name is loaded
with 0. The netlist's only scan flip-flop resets to 0, so a register that resets to 1 is stored
inverted and a load of 0 is the reset state. The bank's write and read buffers are then empty and
the BIST is idle, so no other register reaches a macro within the two capture cycles of an access,
and during the March the BIST owns the banks and drops functional accesses.

.. list-table:: Load types
   :header-rows: 1
   :widths: 16 44 10 30

   * - load
     - registers set in every bank
     - capture cycles
     - expected after capture
   * - March C-
     - bist_start of the host registers
     - 2,572
     - every bank's bist_fail 0, the controller's done 1, running, fail and fail_bank 0, a_capture 0,
       b_capture all ones
   * - access
     - a_men_q, a_addr_q, a_data_q, a_lane_q for the write, b_men_q and b_addr_q for the read
     - 2
     - b_capture holds the read word, a_capture the last port A output
   * - port A read
     - the controller in its last March element at word 0xFF, bist_step with hold and enable,
       bist_owned, bist_en_q, bist_ren_q, bist_addr_q 0xFF
     - 4
     - a_capture holds word 0xFF

Each load is compared on a_capture and b_capture (rsp_data in the netlist) of every bank, 64 bits a
bank, and the March load also on the BIST status. Each access reads a word other than the one it
writes, because the macro has no collision handling.

The first load runs the controller's own March C- from a start pulse, which leaves every word 0,
port A's output 0 and port B's output all ones. With the memory in a known state a write that does
not happen, or lands at another word, is seen in a later read without depending on power-up
contents. Port A of a macro is never read in function (A_REN is tied low), so its output is reached
only through the BIST port. For that read the controller is loaded in its last element ({r0} on
port A) at the last word, and it makes one read and leaves. The macro sees no access on the edge
before, the edge of or the edge after either change of BIST_EN, as the macro requires. The
synthesis re-encodes the controller's phase (one-hot in run base), so the script reads the phase
flip-flops back in a short run, 8 capture cycles after a start pulse, and loads that state.

Sequence
========

.. list-table:: Sequence of loads, the same in every bank
   :header-rows: 1
   :widths: 10 90

   * - loads
     - accesses
   * - 1
     - March C-
   * - 2 to 10
     - full words at 0x00 and the walking ones 0x01 to 0x80, bytes 0x55, 0xAA, 0x33, 0xCC, 0x0F, 0xF0,
       0x69, 0x96 and 0x3C in all four lanes, each word read back in the next load
   * - 11 to 19
     - the nine words read again once all are written, and each word read in the load before
       rewritten with its byte inverted under lane masks 0101, 1010, 0011, 1100, 0001, 0010, 0100,
       1000 and 0110 (lane 0 on the right)
   * - 20
     - the last masked write, and a read of word 0x03, which is never written
   * - 21 to 29
     - the merged words read back; load 21 also writes all ones to word 0xFF
   * - 30
     - port A read of word 0xFF
   * - 31
     - zeros written to word 0xFF, word 0x03 read again
   * - 32
     - port A read of word 0xFF

Every address bit is 0 in word 0x00 and 1 in one walking-one word. A_ADDR bit k stuck at 0 moves
the write of word 1<<k onto word 0x00, and stuck at 1 moves the write of word 0x00 away, so the read
of word 0x00 in the next load finds zero. B_ADDR bit k stuck at either value reads word 0x00 in
place of word 1<<k or the reverse, and those words never hold the same data. Every data bit is
written 0 and 1 in full words, and every inverted masked write flips each enabled bit and would flip
each masked one, so a byte-mask bit stuck at either value changes the word read back. A load without
a write still sets a_addr_q to word 0x03, all lanes and data 0xFF, so that a write with MEN stuck
high lands in a word that is read as zero later. The port A reads return a word of ones and a word
of zeros. March C- reads only zeros through port A, so A_DOUT stuck at 0 escapes the BIST and is
caught here.

Fault simulation
================

Stuck-at-0 and stuck-at-1 faults are injected at every bit of the functional pins below in each
macro. A wrapper of the macro's name around the bench's model forces the selected bits of one pin,
chosen by a plusarg, so a single compiled simulator serves every fault. A fault is detected when an
expected bit differs.

Faults share a run where they cannot mask each other. A macro reaches only its own bank's
registers and every load overwrites every register, so each run carries one fault in each of the six
banks and a miss counts only for the bank that owns the register. A stuck data-in, byte-mask or
data-out bit reaches only its own bit of the words that the macro stores or returns, so all 32 bits
of one such pin are injected in one run and a miss counts for a bit only at that bit of a_capture or
b_capture. The full set then takes 56 runs. Runs with one fault each gave the same outcome on bit 0
of every pin in every bank (168 faults) and on every bit of A_DIN, A_BM, A_DOUT and B_DOUT in
bank 0 (256 faults), and in the latter each first miss was at the fault's own bit or at the bank's
bist_fail.

.. list-table:: Pins
   :header-rows: 1
   :widths: 22 14 64

   * - pins
     - bits
     - drive in the netlist
   * - A_ADDR, B_ADDR
     - 8 each
     - a_addr_q, b_addr_q
   * - A_DIN
     - 32
     - a_data_q, repeated in each lane
   * - A_BM
     - 32
     - a_lane_q, one bit a lane
   * - A_MEN, B_MEN
     - 1 each
     - a_men_q, b_men_q, gated by the scan hold
   * - A_WEN, A_REN
     - 1 each
     - tied high and low
   * - B_WEN, B_REN
     - 1 each
     - tied low and high
   * - B_DIN, B_BM
     - 32 each
     - tied low
   * - A_DOUT, B_DOUT
     - 32 each
     - into a_capture and b_capture

A_CLK and B_CLK are clocks and are left out of the stuck-at set. A_DLY and B_DLY are not injected,
because the macro model ignores them. The BIST pins are exercised by the memory BIST and are left
out too.

A fault is redundant when the pin's constants leave the macro's behaviour unchanged: a tied pin
stuck at its own value, B_DIN and B_BM while B_WEN is tied low, and B_WEN stuck at 1 while B_BM is
tied low, because a port B write with every bit masked changes no word and returns the word a read
would. The script derives the constants from the tie cells in the netlist, and the check passes only
when every fault that is not redundant is detected.

Results
=======

Run base, final netlist, 32 loads, 39,664 cycles, 12,303 expected bits. Loads are numbered from 1
as in the sequence table.

.. list-table:: Fault-free run
   :header-rows: 1
   :widths: 60 40

   * - item
     - result
   * - chain list against the netlist's scan connections
     - 8,962 flip-flops in 8 chains, every link matches
   * - expected bits
     - 12,303 of 12,303
   * - macro model checks (handover rule, enables in shift, collisions)
     - 0 errors, 0 collisions

.. list-table:: Stuck-at faults at the macro pins, six macros
   :header-rows: 1
   :widths: 16 10 14 14 14 32

   * - pin
     - stuck at
     - injected
     - detected
     - redundant
     - first miss in loads
   * - A_MEN
     - 0
     - 6
     - 6
     - 0
     - 3
   * - A_MEN
     - 1
     - 6
     - 6
     - 0
     - 3
   * - A_WEN
     - 0
     - 6
     - 6
     - 0
     - 3
   * - A_WEN
     - 1
     - 6
     - 0
     - 6
     - -
   * - A_REN
     - 0
     - 6
     - 0
     - 6
     - -
   * - A_REN
     - 1
     - 6
     - 6
     - 0
     - 2
   * - A_ADDR
     - 0
     - 48
     - 48
     - 0
     - 3, 5 to 11
   * - A_ADDR
     - 1
     - 48
     - 48
     - 0
     - 3
   * - A_DIN
     - 0
     - 192
     - 192
     - 0
     - 3, 4
   * - A_DIN
     - 1
     - 192
     - 192
     - 0
     - 3, 4
   * - A_BM
     - 0
     - 192
     - 192
     - 0
     - 3, 4
   * - A_BM
     - 1
     - 192
     - 192
     - 0
     - 21, 22
   * - A_DOUT
     - 0
     - 192
     - 192
     - 0
     - 30
   * - A_DOUT
     - 1
     - 192
     - 192
     - 0
     - 1
   * - B_MEN
     - 0
     - 6
     - 6
     - 0
     - 3
   * - B_MEN
     - 1
     - 6
     - 6
     - 0
     - 2
   * - B_WEN
     - 0
     - 6
     - 0
     - 6
     - -
   * - B_WEN
     - 1
     - 6
     - 0
     - 6
     - -
   * - B_REN
     - 0
     - 6
     - 6
     - 0
     - 3
   * - B_REN
     - 1
     - 6
     - 0
     - 6
     - -
   * - B_ADDR
     - 0
     - 48
     - 48
     - 0
     - 4 to 10, 19
   * - B_ADDR
     - 1
     - 48
     - 48
     - 0
     - 3
   * - B_DIN
     - 0
     - 192
     - 0
     - 192
     - -
   * - B_DIN
     - 1
     - 192
     - 0
     - 192
     - -
   * - B_BM
     - 0
     - 192
     - 0
     - 192
     - -
   * - B_BM
     - 1
     - 192
     - 0
     - 192
     - -
   * - B_DOUT
     - 0
     - 192
     - 192
     - 0
     - 1
   * - B_DOUT
     - 1
     - 192
     - 192
     - 0
     - 3, 4
   * - total
     -
     - 2,568
     - 1,770
     - 798
     -

No fault outside the redundant ones escaped. In the runs with one fault each, the March's own
compare set bist_fail for A_DOUT stuck at 1 and for B_DOUT stuck at either value, but March C- cannot
see A_DOUT stuck at 0, which only the port A read of a word of ones finds. A_MEN stuck at 1 is found
at the first read, because the macro then writes on every edge, in shift as well as in capture.

From a clean work folder ``make ram-test`` took 305 s: 166 s to build the simulator, 7 s for the
fault-free run and 129 s for the 56 fault runs at three parallel runs.

Limits
======

The simulation is two-state and without delays, so the test is a stuck-at test at shift speed and
says nothing of delay faults or of timing at 140 MHz. Faults are injected at the macro pins and not
on the nets between the bank registers and the pins. The macro's behaviour is the bench's model, so
a redundancy that rests on it (a fully masked write on port B) holds only as far as the model
matches the macro. With A_MEN stuck high the shifts themselves write the macro, and the test finds
the damage in the next read rather than at a chosen word. The chain list is checked against the
netlist from each chain's scan-in pad along every link, and the chain ends only by the simulation.
