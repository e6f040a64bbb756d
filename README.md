# Kingfisher-PPX

Kingfisher-PPX is a dual STS-12/STM-4 pointer processor and STS-1 cross-connect in IHP SG13G2. East and
west line framers feed it over 8-bit telecom buses. It interprets the pointers of all 24 STS-1 paths,
re-times them through elastic stores in six two-port SRAMs, maps any path to any egress slot (STS-3c/AU-4
groups move together), generates new pointers, and sends two STS-12 streams aligned to the system frame
pulse. The core runs at 140 MHz at the slow corner, with an SPI host port, March C- memory BIST and full
scan, in a 69-pad ring on a 2,580 um die.

![routed chip, run of record](runs/route-record.png)

The design is **signed off**. `make signoff` builds the chip from a clean checkout to a sealed and
filled GDS and runs the sign-off command and the project's own checks.

- **Run of record:** one uninterrupted `SIGNOFF_RECORD=1 make signoff` on a clean clone of commit
  8b44aaa, with signoff/pending empty (figures in runs/signoff.csv; tree report runs/tree-record.txt,
  correlation runs/correlation-record.txt, macro pins runs/macro-pins-record.txt; record *Sign-off run
  of record at 8b44aaa, and release 1.0*). **SIGNOFF PASS** with 30 checks passed, among them slack,
  electrical, clocks, routing, antenna, DRC, LVS, grid, IR and rebuilt; not applicable: frozen,
  levels, faults, record. Setup +0.175 ns at slow (egress 0 slot_select[8] to pointer[51]), hold
  +0.038 ns (func and mbist at fast, bank 4's B_BIST_ADDR[2]), no electrical pin over, worst clock pin
  113.45 ps, IR 1.178% VDD and 0.922% VSS. All 10 own checks that followed passed, and
  `make signoff` exited 0.
- **Release 1.0** (tag v1.0, commit 70e0149, which adds only that run's runs/signoff.csv to 8b44aaa):
  `signoff run signoff/kingfisher.toml --release` on the same build: **SIGNOFF PASS**, 31 checks
  passed, the record check included (see *Release notes, 1.0*).
- Earlier whole-chip runs, none of which passed (records in runs/): the run of record at 1ce06c5
  (SIGNOFF OPEN: setup -0.041 ns on bank 3 pending_write to b_addr_q[3], 3 slew and 5 load pins at
  slow); the first release attempt at dae6fa3 with the same flow (SIGNOFF FAIL on the same two
  classes; tag v1.0-rc1); the clean run of 7262945 (SIGNOFF FAIL on one register clock pin's slew,
  163.84 ps against 150); the clean run of 19bfd30 (SIGNOFF FAIL on the slew of 4 SRAM input pins of
  bank 1, 1.132 ns against 1.0).
- The ECO of the run of record (flow/eco.tcl, the design files of 2aab8eb): a clock buffer of its own
  for a register clock pin over 0.15 ns at slow, a delay cell ahead of each egress pad short of hold,
  hold repair on the extraction in the shift and functional constraints, a setup guard (for each
  endpoint under 0.5 ns at slow, hold delay cells are swapped for smaller ones where hold allows, then
  the longest stages get a stronger drive), and driver buffers on nets that repair_design leaves over
  their limits, nets into the SRAM macros' input pins included. It then routes the whole chip again
  (record *ECO attempts on the routed database of run s2*).

## Release notes, 1.0

Release 1.0 is commit 70e0149, tagged v1.0 (record *Sign-off run of record at 8b44aaa, and release
1.0*). Its design and flow files are those of 8b44aaa; it adds the run of record's runs/signoff.csv,
so its tree equals the clean clone's working tree on which the release run was made. On that clone,
`SIGNOFF_RECORD=1 make signoff` ran uninterrupted from 07:54; its sign-off ended SIGNOFF PASS with 30
checks passed at 11:09, and its own checks passed. The release run that followed on the same build,
`signoff run signoff/kingfisher.toml --release -j 6 --out build/signoff-release`, ran from 11:09 to
11:53 and ended **SIGNOFF PASS**: 31 checks passed, the record check included (19 of 19 figures
against runs/signoff.csv); not applicable: frozen, levels and faults. Its DRC runs the kit's deck
without the extra rules (591 rules and density, 0 counted); the sign-off step before it ran them
too (863 rules and density, 0 violations).

What the release holds: the RTL frozen at a29ca5e with its bench (100% lines, 99.24% branches; 29 of
30 mutants caught), the three modes' constraints, the flow to a sealed and filled GDS with eight scan
chains, the RAM-sequential macro test, and the hand-off views and notes (doc/test.rst,
doc/package.rst, doc/power.rst; `make handoff`). Setup (+0.175 ns) and hold (+0.038 ns) in every mode
and corner, slew, load and fanout, clocks, DRC (0 counted), LVS (25 of 25), routing, antenna, grid, IR
(1.178% VDD, 0.922% VSS), power (171.1 mW) and both outline goals pass.

Known limits of the release, none of them a sign-off miss:

- the macro clock advance is 0.565 ns at slow and 0.200 ns at fast of the planned 1.0 ns; macro input
  hold is met at every corner (worst +0.038 ns, bank 4's B_BIST_ADDR[2] at fast, which is also the
  chip's worst hold);
- the timing ECO routes the whole chip again (its functional session took 36 minutes in the run of
  record) instead of only the nets that it changed;
- the clock tree stage is not deterministic on a loaded machine (see *Known gaps*).

An earlier release attempt, commit dae6fa3 (tag v1.0-rc1; record *Release 1.0*), ended SIGNOFF FAIL on
setup (-0.041 ns on 1 endpoint) and on 3 slew and 5 load pins, which its pending list carried.

## RTL freeze

The RTL is frozen as it stands at commit a29ca5e, its last change. A later RTL change needs a reason from a report, a review
finding or a failing test. The outline that 53% utilization of the area left by the macros, their halos
and the keep-out gives (flow/floorplan.tcl, from the first synthesis of the full RTL):

| outline | side | area |
|---|---|---|
| core | 1,711.2 um | 2.930 mm2 |
| die (pad-limited) | 2,580 um | 6.656 mm2 |

Placed utilization of that area in run base: 53.54% (scripts/check_floorplan.py), 62.24% at the end of the flow.

## Targets and results

Figures come from the run of record (clean run of 8b44aaa) unless the row says otherwise: the sign-off command's
figures, and the project's own checks that `make signoff` ran after it. Flow figures are OpenROAD's
extraction at the sign-off's parasitics (flow/extract.tcl), which agreed with the sign-off's to the
picosecond on run base and on the run of record (runs/correlation-base.txt, runs/correlation-record.txt).

| target (specification) | bound | measured | status |
|---|---|---|---|
| port capacity, bytes per core cycle per port | at least 0.99 | 1.0 | met (bench) |
| line rate carried, bytes per core cycle per port | at least 0.555 | 0.55543 | met (bench) |
| egress alignment, eg_clk cycles from sys_fp to first byte | at most 12 | 10 | met (bench) |
| March C- on six macros, core cycles | at most 3,000 | 2,577 | met (bench) |
| bench, gate simulation (synthesised and final netlists), equivalence, RTL match, structure, crossings | pass | pass | met |
| coverage, lines and branches | 90% | 100%, 99.24% | met |
| mutants caught, all and control logic | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | met |
| size, logic cells (planned about 31,000, ceiling 62,000) | at most 62,000 | 57,808 | met, far above the estimate |
| outline goals | die at most 6,656,400 um2, core at most 2,930,500 um2 | 6,656,400 um2, 2,930,156 um2 | met |
| utilization of the area left by macros, halos and keep-out, placed | 53% | 53.64% placed, 62.95% at the end | met (floorplan check) |
| core_clk setup at 140 MHz, func and mbist, slow corner | no violation | +0.175 ns (egress 0 slot_select[8] to pointer[51]); earlier whole-chip runs: -0.041 ns at 1ce06c5, +0.023 ns at 7262945, +0.029 ns at 19bfd30 | met |
| hold in func, mbist and shift, every corner | no violation | +0.038 ns worst (func and mbist, fast, bank 4 B_BIST_ADDR[2]); shift fast +0.049 ns | met |
| shift (25 MHz) setup | no violation | +15.79 ns (output to bist_done), +16.85 ns between registers | met |
| egress outputs against the forwarded clock (review R9) | setup 5.8 ns, hold 1.0 ns budgets | +0.419 ns setup slow (w_out_data[0]), +0.150 ns hold fast (e_out_frame); run base had +0.374 and +0.070 | met; both margins above run base's |
| macro pins, every group, func and mbist, every corner | no violation, no exception | worst +0.877 ns setup (port A data out, slow), +0.038 ns hold (port B BIST pins, fast); 2,568 functional pin checks, none reached by an exception (runs/macro-pins-record.txt) | met |
| flow against sign-off, 20 worst setup endpoints | within 30 ps or 2% | 0 ps on each (runs/correlation-record.txt) | met |
| macro clock advance (review R6) | about 1.0 ns slow | 0.565 ns slow, 0.200 ns fast (flow, after the ECO; runs/tree-record.txt) | short; macro input hold met at sign-off |
| slew, load and fanout (electrical) | Liberty and macro limits | no pin over in any mode at any corner; earlier runs: 3 slew and 5 load pins at 1ce06c5, 4 SRAM input pins at 19bfd30 | met |
| clock-pin slew at the typical corner | at most 150 ps | 113.45 ps (bank 3 rsp_data[11]); 163.84 ps in the clean run of 7262945 | met |
| routing rules, opens, shorts | clean | no open or short, 0 rule violations | met |
| antenna | clean | 0 nets over | met |
| routing: no signal net above Metal5 | Metal5 | no signal wire above Metal5 | met (own check) |
| supply grid | every supply pin on its net | pass | met |
| power and static IR drop by sign-off, fed at the core supply pads | at most 3% | 171.1 mW; 1.178% VDD, 0.922% VSS | met |
| BIST power against the workload's, IR drop at the higher (R12, own script) | at most 3% | 154.6 mW against 134.0 mW (core, typical corner); at 158.0 mW on the grid 1.967% VDD, 1.617% VSS | met |
| DRC (kit deck with extra rules, density) and LVS | clean | DRC 0 (863 rules and density); LVS 25 of 25 | met |
| scan: eight chains within 10%, lockups, shift simulation | balanced, every chain flushed | 1,118 to 1,122 registers, 10 lockups, all chains flushed | met (own scripts) |
| macro functional ports under test (review S4) | every stuck-at fault at the pins | 1,770 of 2,568 detected, 798 redundant behind tie-offs, none missed; 12,303 of 12,303 expected bits | met (own script, in `make signoff`) |
| four-state reset simulation | no unknown control output | pass | met (own script) |

## What is closed and what is open

Closed: the specification and interface document (doc/), the reference model (model/), the RTL (rtl/,
frozen), the self-checking bench (tb/) with two unit benches, coverage and mutants in CI, the
constraints of the three modes, and the flow from synthesis through a timing ECO to a sealed and filled
GDS, with scan chains stitched after placement. The flow times at the sign-off's parasitics. The
project's own checks run on the final database: floorplan and routing layers, scan chains, scan shift,
the RAM-sequential macro test, four-state reset, BIST power with the IR drop, the correlation of the
flow's timing with the sign-off's, and the macro pin report. The test, package and power hand-off
notes are doc/test.rst, doc/package.rst and doc/power.rst, and `make handoff` builds the views.

Open (none of these is a sign-off miss in the run of record):

- The ECO is not incremental: it clears every wire and routes the chip again (its functional session
  took 36 minutes at six threads in the run of record). Three ways of keeping the other nets' wires
  failed: guides cleared on them stopped the router on non-orthogonal wires (x1, DRT-1010, wires
  reordered by an extraction in the same session); an incremental global route with congestion allowed
  stopped it on congested guides (s4, DRT-0352); and with neither (x2) its first pass routed every net
  again (20,702 violations against 22,500 for a full route) and stopped on pins left without access
  points (DRT-1231); with those nets' wires removed and the router run again, its first pass ended at
  41,403 violations and stopped on another such pin (x2d). The detailed router does not keep the
  routes of kept wires, which limits this.
- The macro clock advance reaches 0.565 ns at slow and 0.200 ns at fast of the 1.0 ns planned; macro
  input hold is met anyway (worst +0.038 ns at fast). The branch is tapped at the placement estimate's
  depth, where the advance reads 0.823 ns at slow; after routing and extraction the registers' mean
  clock arrival comes 0.574 ns earlier and the macro pins' only 0.316 ns earlier
  (runs/tree-record.txt). No tree for each region was built.
- Margins are thin in two places: hold at the fast corner on bank 4's B_BIST_ADDR[2] (+0.038 ns), and
  setup on egress 0 slot_select[8] to pointer[50..59] (+0.175 to +0.192 ns), whose two slowest stages
  (a nand3_1 and a nand4_1 on long nets) have no larger size to take; the ECO's setup guard only
  resizes, and a buffer there would help.
- Earlier whole-chip runs missed on causes that the ECO now answers, each met in the run of record:
  bank 3's pending_write[0] to b_addr_q[3] (-0.041 ns at 1ce06c5, a 1.07 ns hold delay cell on its D
  input, answered by the setup guard; +0.417 ns now); slew and load on long nets (1ce06c5; driver
  buffers); one register clock pin's slew (7262945, 163.84 ps; its own clock buffer); 4 SRAM input
  pins (19bfd30; driver buffers on nets into the macros); the egress hold margin (+0.064 ns at 1ce06c5;
  delay cells ahead of the pads, +0.150 ns now).

Known gaps in verification, each still to be answered by a better test:

- Surviving mutant of the CI draw: the active map's slot field left without reset, which by reading of
  the code changes no output (the field is used only while its slot is disabled); not proven. A draw
  with another seed leaves 9 of 30 uncaught.
- The scan shift simulation is two-state (Verilator); the four-state reset check covers the idle chip
  after reset, not the outputs after configuration.
- The RAM-sequential test injects stuck-at faults at the macro pins only, with no delay faults, and its
  shared fault runs were checked against single-fault runs on 424 of the 2,568 faults.
- BIST and workload power come from zero-delay activity, so glitch power is left out.
- The clock_gate wrapper is unused: the design has no clock gates.
- The clock tree stage is not deterministic on a loaded machine. From one placement database,
  flow/cts_repair.tcl tapped the macro clock branch at 0.268 ns in eleven runs (at six and eight
  threads, the run of record's included), and at 0.293 and 0.305 ns in two runs while other runs
  loaded the machine (the clean run of 19bfd30 and a repeat; records *Clean sign-off run of 19bfd30*
  and *Sign-off run of record at 8b44aaa, and release 1.0*). A variant run from another run's layout
  therefore predicts a clean run only when the clean run's tree comes out the same, and clean runs
  start on an otherwise idle machine. The cause has not been found.
- The ECO's setup guard judges hold through the cells that it changes under the functional constraints
  alone, at the slow and fast corners; shift and mbist hold, and the typical corner, are left to the
  sign-off (run of record: shift +0.049 ns at fast). It only resizes cells, and it makes no buffer.
- The hold repair at the clock tree adds about 4,100 buffers at its margin of 0.2 ns, most on scan
  paths with 0.09 to 0.2 ns of slack; the margin has not yet been set from a measured residue.

## Using the repository

Tools needed: OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys with read_slang, Verilator, Icarus
Verilog, KLayout, the IHP SG13G2 kit in `$PDK_ROOT`, Python 3 with pytest, and the `signoff` command,
which is the project's sign-off.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, pytest suites, unit benches, bench, coverage and mutants, flow to placement with scan stitched, floorplan and scan checks, early sign-off (about 20 minutes) |
| `make signoff` | the whole chip from a clean checkout to GDS, `signoff run`, and the project's own checks (about four hours; `SIGNOFF_RECORD=1` records runs/signoff.csv) |
| `make synth`, `make place`, `make cts`, `make route`, `make eco`, `make final`, `make gds` | the flow stages, results under build/flow |
| `make correlate`, `make macro-pins` | the flow's timing beside the sign-off's; worst slack of each SRAM pin group and the exception check (after a sign-off run, `SIGNOFF_TIMING=build/signoff`) |
| `make check-floorplan`, `make check-scan`, `make scan-shift`, `make ram-test` | floorplan and layer check, scan chain check, scan shift simulation, RAM-sequential macro test with stuck-at faults |
| `make reset-xcheck`, `make power-bist`, `make unit-benches` | four-state reset simulation; BIST power against the workload's with the IR drop; the two unit benches |
| `make handoff`, `make handoff-tables` | the hand-off views in build/handoff; the committed chain order, pad list and lead assignment |
| `signoff run signoff/kingfisher.toml --only design,bench` | the bench, as sign-off runs it |

The pytest suites for the scan check and the RAM-sequential test run their netlist and database cases
only when KINGFISHER_SCAN_DB or KINGFISHER_RAM_TEST_NETLIST names a layout; CI gives the first from
its placement, and the second is run by `make ram-test` in `make signoff`.

## Hand-off views

`make handoff` builds the views of the final database ($(RESULTS)/6_final.odb) into build/handoff/. It
needs the sign-off report of that database (build/signoff/kingfisher/report.json, or SIGNOFF_REPORT=...)
and stops without it. `make handoff-tables` writes only the three tables, which are committed in
handoff/ and held equal to the built ones by the sign-off's rebuilt check.

| view | path | command |
|---|---|---|
| GDS with seal ring and fill | build/handoff/kingfisher.gds | make handoff (copy of the output of make gds) |
| netlist, without and with supply pins | build/handoff/kingfisher.v, kingfisher_pwr.v | make handoff (flow/handoff.tcl) |
| SPEF, slow, typical and fast | build/handoff/spef/ | make handoff (flow/extract.tcl) |
| SDC of func, mbist and shift | build/handoff/sdc/ | make handoff (copies of constraints/) |
| DEF | build/handoff/kingfisher.def | make handoff |
| sign-off report | build/handoff/signoff_report.json | make handoff |
| scan chain order | handoff/scan_chains.tsv | make handoff-tables (scripts/chain_order.py) |
| pad list, lead assignment | handoff/pads.tsv, handoff/leads.tsv | make handoff-tables (scripts/pad_list.py) |
| checksums | build/handoff/SHA256SUMS | make handoff |
| IR drop map of the BIST run | runs/ir-bist-record.png (run of record) | make ir-map IR_MAP_DATA=build/power |

build/ is not committed. Every result is rebuilt from the committed files.
