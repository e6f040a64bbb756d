========================================
Probe: mutants of the clock gate enables
========================================

Question: does the locked chip bench catch a fault in a clock gate's enable, and where it does not, can
the fault be seen at all?

``make enable-mutants`` (tests/enable_mutants/enable_mutants.py) reads the 46 mutants of
tests/cases/enable_mutants.json. Each changes one term of one enable in one RTL file: a load condition
dropped, the reset term dropped, a condition of an AND dropped (the gate opens more often), or the
enable tied open. For each mutant the chip bench is built with Verilator from design.json's sources with
the mutated copy in place of the file, and the 11 runs of design.json's bench run in their order until
one fails. A mutant is caught when a run ends without BENCH PASS, exits non-zero or runs past three
times the unmutated run's time plus 60 s. The unmutated bench runs first and must pass all 11 runs.

Each survivor then goes to the proof of ``make equiv`` (scripts/equiv_gating.py) on its own module: the
mutated module against its release 1.1 RTL, the gates taken as enables. "equivalent" means proved: no
input sequence from reset shows the change at the module's pins, so no bench can catch it. "differs"
means the proof found a run from reset, within 12 cycles, on which the module's outputs part from
release 1.1. Whether the chip's pins can show that difference was not proved. "undecided" means neither.

The probe's input checks fail on a bad list (tests/test_enable_mutants.py: a text found twice or not
at all, a missing file, a duplicate name, a missing field, a mutant that changes nothing), and the
design's own files are not touched.

Run
===

RTL of commit bb0a849 (the release 1.2 candidate, whose RTL is that of e9904e1), four mutants side by
side at one compile job each, on the same machine as the clean run of bb0a849. The probe ran twice
with the same outcome for every mutant: a first run from 20:14 without the proof (29 caught, 17
survived), and ``make enable-mutants`` from 20:55 to 21:31 with it. runs/enable-mutants-1.2.txt is the
unedited table of the second run.

Result: **29 of 46 caught by the chip bench; of the 17 survivors, 8 are proved equivalent to release
1.1, 8 differ from it and 1 is undecided.**

.. list-table::
   :header-rows: 1

   * - class
     - mutants
   * - caught (run that caught it first)
     - every dropped load term of the path records other than regroup_member (workload; force_lop by
       resets, the plan's case P1), the store pointer's two load terms, the egress buffer's hit, the
       slot state's decision and slot select, the counters' hits, clears of the ingress counters and
       their read gate, the control register's map, commit and fill writes, every term of the LOP,
       AIS and store alarm latches that was mutated, the read gate's counter_read, the BIST
       controller's start and clear (bist_fault, P2), the shadow map's group decode and the active
       map's switch_map; the path record gate and its reset term tied open or dropped
   * - survived, proved equivalent
     - the H1 byte gate with H1 or byte_valid dropped, or without its reset term; the store pointer
       gate without its reset term or tied open; the slot state gate without its reset term or tied
       open; the read data gate without access_read. In each the registers keep their own load
       condition, or the asynchronous reset sets them without a clock.
   * - survived, differs from release 1.1
     - path record gate without regroup_member; egress buffer gate without its discard term or its
       read error term (the gate opens on a discarded or failed read); egress counter gate without the
       second counter's clear; control register gate without bist_clear; BIST controller gate without
       bist_step; shadow map gate without write (opens on the slot's group alone); active map gate
       without the changed flags
   * - survived, undecided
     - BIST controller gate without the phases other than IDLE (59 of 64 points proved, no divergence
       within 12 cycles)

The eight that differ and the undecided one are open items of release 1.2: the chip bench is locked at
release 1.1's, and its runs do not show these faults. The proof of ``make equiv`` on the committed RTL
is what covers these enables: it proves each gated module equivalent to release 1.1, so each of these
terms, as committed, is known to be needed or harmless. A regression that drops one of them later would
be caught by ``make equiv`` (run in CI), not by the bench.

The plan's cases: P1 (force_lop) is caught by the bench's resets run and by ``make equiv``; P2 (start
and clear) by the bench's bist and bist_fault runs. P2's third term, the phases other than IDLE, is not
caught by the bench and its proof is undecided on the mutant; ``make equiv`` proves the committed
enable.
