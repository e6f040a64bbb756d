# Kingfisher-PPX

Kingfisher-PPX is a dual STS-12/STM-4 pointer processor and STS-1 cross-connect in IHP SG13G2. East and
west line framers feed it over 8-bit telecom buses. It interprets the pointers of all 24 STS-1 paths,
re-times them through elastic stores in six two-port SRAMs, maps any path to any egress slot (STS-3c/AU-4
groups move together), generates new pointers, and sends two STS-12 streams aligned to the system frame
pulse. The core runs at 140 MHz at the slow corner, with an SPI host port, March C- memory BIST and full
scan, in a 69-pad ring on a 2,580 um die.

![routed chip, run of record](runs/route-record.png)

The design is **not signed off**. `make signoff` builds the chip from a clean checkout to a sealed and
filled GDS and runs the sign-off command and the project's own checks.

- **Run of record:** one uninterrupted `SIGNOFF_RECORD=1 make signoff` on a clean clone of commit
  1ce06c5 (figures in runs/signoff.csv; tree report runs/tree-record.txt, correlation
  runs/correlation-record.txt, macro pins runs/macro-pins-record.txt; record *Sign-off run of record
  at 1ce06c5*). SIGNOFF OPEN with 28 checks passed, DRC, LVS, routing, antenna, grid, IR and rebuilt
  included; open, on its pending list: slack (setup -0.041 ns on one endpoint at the slow corner,
  bank 3 pending_write to b_addr_q[3]) and electrical (3 slew pins, worst 2.677 ns against 2.507 on
  u_core/_23_/A; 5 load pins at slow, worst 351 fF against 300, 1 at typ). All 11 own checks that
  followed passed. Hold is met in every mode at every corner (worst +0.049 ns, shift at fast).
- **Release 1.0** (tag v1.0, commit dae6fa3, which has the flow of 1ce06c5): one `make signoff` on
  a clean clone, then `signoff run signoff/kingfisher.toml --release`: **SIGNOFF FAIL**, 29 checks
  passed, failed slack and electrical (see *Release notes*).
- **Clean run of 7262945** (record *Clean sign-off run of 7262945*): one uninterrupted
  `SIGNOFF_RECORD=1 make signoff` on a clean clone, **SIGNOFF FAIL** with 29 checks passed and one
  failed, clocks: the clock-pin slew of bank 3 bist_addr_q[2] at the typical corner, 163.84 ps against
  150 (147.93 ps in the run of record). Slack (+0.023 ns setup, +0.048 ns hold) and electrical (no pin
  over) passed there, as did DRC, LVS, routing, antenna, grid, IR and the rest. Its final DEF equals run
  x5's byte for byte. Not taken as the run of record, since its verdict is FAIL.
- **Clean run of 19bfd30** (record *Clean sign-off run of 19bfd30*): one uninterrupted
  `SIGNOFF_RECORD=1 make signoff` on a clean clone, with signoff/pending empty. **SIGNOFF FAIL**: 29
  checks passed, and one failed, electrical. Four SRAM input pins of bank 1 were over the macro's slew
  limit at slow: A_BIST_EN and B_BIST_EN at 1.132 ns against 1.0, and A_BIST_ADDR[1] and
  B_BIST_ADDR[1] at 0.629 ns against 0.595. Slack passed (+0.029 ns setup, +0.046 ns hold), and so did
  clocks (worst pin 114.5 ps), DRC, LVS, routing, antenna, grid, IR (1.178%) and the rest. Egress
  setup was +0.808 ns and hold +0.154 ns. Bank 3's path no longer limits setup. Its clock tree stage
  tapped the macro branch differently from run s2, so its layout is not x11's (see *Known gaps*). Not
  taken as the run of record, since its verdict is FAIL; the release run was not started.
- **At this commit** the ECO also gives a register clock pin over 0.15 ns at slow a clock buffer of its
  own (e6223f8), and adds a delay cell ahead of each egress pad short of hold (e6223f8). It runs a
  setup guard on the extraction (fe2ef7c, 19bfd30): for each endpoint under 0.5 ns at slow, hold delay
  cells are swapped for smaller ones where hold allows, then the longest stages get a stronger drive.
  Its driver buffers now also go on nets into the SRAM macros' input pins, which the clean run of
  19bfd30 failed on. signoff/pending is empty. Runs of this ECO from an existing routed layout (`make
  eco`, partial sign-off):
  - x11, on run s2's layout: all 9 checks passed (parasitics, corners, slack, electrical, routing,
    antenna, structure, equivalence, clocks). Setup +0.033 ns, hold +0.039 ns, worst clock pin
    116.1 ps, egress +0.501/+0.150 ns. That was before the macro-input buffers.
  - x12, on the clean run of 19bfd30's layout, with them: all 5 checks passed (parasitics, corners,
    slack, electrical, clocks). No pin over, setup +0.042 ns, hold +0.052 ns, worst clock pin
    113.9 ps, egress +0.804/+0.154 ns.

  Neither is a clean run, and no clean run of this commit has been made. The attempts are in the
  record *ECO attempts on the routed database of run s2*.

## Release notes, 1.0

Release 1.0 is commit dae6fa3, tagged v1.0 (record *Release 1.0*). On a clean clone, `make signoff`
ran uninterrupted in 4 h 0 min: its sign-off ended SIGNOFF OPEN with 29 checks passed, with every
figure equal to the run of record's, and its 11 own checks passed. The release run that followed,
`signoff run signoff/kingfisher.toml --release`, ended **SIGNOFF FAIL**: 29 checks passed, and the two
classes on the pending list failed, since the release bars allow nothing open.

What the release holds: the RTL frozen at a29ca5e with its bench (100% lines, 99.24% branches; 29 of
30 mutants caught), the three modes' constraints, the flow to a sealed and filled GDS with eight scan
chains, the RAM-sequential macro test, and the hand-off views and notes (doc/test.rst,
doc/package.rst, doc/power.rst; `make handoff`). DRC (0 counted), LVS (25 of 25), routing, antenna,
grid, IR (1.177% VDD, 0.922% VSS), power (171.1 mW), hold in every mode and corner, and both outline
goals pass.

Misses, each after three or more different attempts (records *ECO attempts on the routed database of
run s2* and *Release 1.0*):

| miss | best figure in the release | what limits it |
|---|---|---|
| core_clk setup, func and mbist, slow corner | -0.041 ns on 1 of 18,936 endpoints (bank 3 pending_write[0] to b_addr_q[3]) | the ECO routes the whole chip again, which moves paths near the limit by 0.04 to 0.46 ns; met since in the clean run of 7262945 (+0.023 ns) and on runs x3 and x7, missed again on run x8 (-0.038 ns): the full reroute decides its sign |
| slew, slow corner | 3 pins, 2.677 ns against 2.507 (u_core/_23_/A) | the repair at global-route estimates reads long nets low; cleared on runs x3 and x5 by a buffer at the driver |
| load, slow and typical corners | 5 pins at slow (351.4 fF against 300), 1 at typ (315.2 fF) | the same estimates; run x3 left 1 pin (319.9 fF) on a net that the full reroute lengthened; run x5, whose buffers also take nets within 15% of their limit, none |

Also open in the release: the macro clock advance (0.58 ns of the planned 1.0), the egress hold margin
at the fast corner (+0.064 ns against run base's +0.070), and an ECO that is not incremental.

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

Figures come from the run of record (1ce06c5) unless the row says otherwise: the sign-off command's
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
| utilization of the area left by macros, halos and keep-out, placed | 53% | 53.64% placed (run base), 62.89% at the end | met (floorplan check) |
| core_clk setup at 140 MHz, func and mbist, slow corner | no violation | -0.041 ns, 1 of 18,936 endpoints (bank 3 pending_write[0] to b_addr_q[3]); +0.023 ns in the clean run of 7262945; +0.033 ns on run x11 (egress 0 slot_select[8] to pointer[51]); +0.029 ns in the clean run of 19bfd30; +0.042 ns on run x12 with the ECO of this commit | open in the run of record; met in the clean runs of 7262945 and 19bfd30 |
| hold in func, mbist and shift, every corner | no violation | +0.049 ns worst (shift, fast); func fast +0.053 ns | met |
| shift (25 MHz) setup | no violation | +15.79 ns | met |
| egress outputs against the forwarded clock (review R9) | setup 5.8 ns, hold 1.0 ns budgets | +0.502 ns setup slow (w_out_data[0]), +0.064 ns hold fast (e_out_data[5]) in the run of record and the clean run of 7262945; +0.501 and +0.150 ns on run x11; +0.808 and +0.154 ns in the clean run of 19bfd30; run base had +0.374 and +0.070 | met; both margins above run base's in the clean run of 19bfd30 |
| macro pins, every group, func and mbist, every corner | no violation, no exception | worst +0.875 ns setup (port A data out, slow), +0.053 ns hold (port A byte mask, fast); 2,568 functional pin checks equal with and without exceptions (runs/macro-pins-record.txt) | met |
| flow against sign-off, 20 worst setup endpoints | within 30 ps or 2% | 0 ps on each (runs/correlation-record.txt) | met |
| macro clock advance (review R6) | about 1.0 ns slow | 0.58 ns slow, 0.21 ns fast (flow) | short; macro input hold met at sign-off |
| slew and load (electrical) | Liberty limits | 3 slew pins (worst 2.677 ns against 2.507) and 5 load pins (worst 351 fF against 300) over at slow, 1 load pin at typ; none over in the clean run of 7262945 and on runs x8 and x11; 4 SRAM input pins of bank 1 over their slew limit in the clean run of 19bfd30 (worst A_BIST_EN 1.132 ns against 1.0); none over on run x12 with the ECO of this commit | open in the run of record; failed in the clean run of 19bfd30; met on x12 (no clean run yet) |
| clock-pin slew at the typical corner | at most 150 ps | 147.93 ps in the run of record; 163.84 ps in the clean run of 7262945 (bank 3 bist_addr_q[2]); 115.05 ps on run x8, 116.1 ps on run x11; 114.5 ps in the clean run of 19bfd30 | failed in the clean run of 7262945; met in the clean run of 19bfd30 |
| routing rules, opens, shorts | clean | no open or short, 0 rule violations | met |
| antenna | clean | 0 nets over | met |
| routing: no signal net above Metal5 | Metal5 | no signal wire above Metal5 | met (own check) |
| supply grid | every supply pin on its net | pass | met |
| power and static IR drop by sign-off, fed at the core supply pads | at most 3% | 171.1 mW; 1.177% VDD, 0.922% VSS | met |
| BIST power against the workload's, IR drop at the higher (R12, own script) | at most 3% | 154.6 mW against 134.0 mW (core, typical corner); 2.217% VDD, 1.867% VSS | met |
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

Open:

- core_clk setup at the slow corner: bank 3's pending_write[0] to b_addr_q[3] was within a few tens of
  picoseconds of zero after every reroute: -0.041 ns in the run of record, +0.023 ns in the clean run
  of 7262945 (where another path was worst), +0.014 ns on x7, -0.038 ns on x8, and -0.088 ns on x9,
  which used sizing-only repair ahead of the reroute. The full reroute took it down by 0.33 ns. The
  ECO's setup guard (19bfd30) swaps its 1.07 ns hold delay cell for a dlygate4sd1_1. On x11 it cleared
  with the rest: worst setup +0.033 ns, on egress 0 slot_select[8] to pointer[51], whose two slowest
  stages (a nand3_1 and a nand4_1 on long nets) have no larger size to take. In the clean run of
  19bfd30, setup was met at +0.029 ns.
- load and slew: open in the run of record and release 1.0 (5 load pins at slow and 1 at typ, 3 slew
  pins); none over in the clean run of 7262945 and on x8 and x11. The clean run of 19bfd30 failed on 4
  SRAM input pins of bank 1 (A/B_BIST_EN 1.132 ns against 1.0, A/B_BIST_ADDR[1] 0.629 ns against
  0.595), which repair_design leaves over and which the ECO's driver buffers skipped. The ECO of this
  commit buffers those nets too (x12: none over), not yet in a clean run.
- clock-pin slew: failed in the clean run of 7262945 (163.84 ps against 150); the ECO buffers that pin
  since e6223f8 (clean run of 19bfd30: 114.5 ps worst, met).
- the ECO is not incremental: it clears every wire and routes the chip again (32 minutes at eight
  threads, about 45 at six). Three ways of keeping the other nets' wires failed: guides cleared on
  them stopped the router on non-orthogonal wires (x1, DRT-1010, wires reordered by an extraction in
  the same session); an incremental global route with congestion allowed stopped it on congested
  guides (s4, DRT-0352); and with neither (x2) its first pass routed every net again (20,702
  violations against 22,500 for a full route) and stopped on pins left without access points
  (DRT-1231). The detailed router does not keep kept wires, which limits this.
- the macro clock advance reaches 0.58 ns of the 1.0 ns planned; macro input hold is met anyway. The
  branch is tapped at the placement estimate's depth, and the register tree comes out 0.58 ns faster
  after extraction while the branch changes by 0.14 ns. No tree for each region was built.
- the egress hold margin at the fast corner: +0.064 ns in the run of record and the clean run of
  7262945, 6 ps below run base's +0.070 ns. The ECO of this commit adds a delay cell ahead of each
  egress pad under 0.15 ns of hold with over 1.0 ns of setup (9 pins); the clean run of 19bfd30
  reads +0.154 ns hold and +0.808 ns setup. The flow leaves these pins out of its own constraints (with
  both corners loaded the forwarded clocks' latency mixes them), so the step reads one-corner reports.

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
- The clock tree stage is not deterministic at a fixed thread count. From one placement database,
  flow/cts_repair.tcl tapped the macro clock branch at 0.268 ns in four runs, and at 0.293 and
  0.305 ns in two runs on a loaded machine (the clean run of 19bfd30 and a repeat; record *Clean
  sign-off run of 19bfd30*). A variant run from another run's layout therefore predicts a clean run
  only when the clean run's tree comes out the same. The cause has not been found.
- The ECO's setup guard judges hold through the cells that it changes under the functional constraints
  alone, at the slow and fast corners; shift and mbist hold, and the typical corner, are left to the
  sign-off (x11: shift +0.0505 ns at fast). It only resizes cells, and it makes no buffer.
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
| IR drop map of the BIST run | runs/ir-bist-base.png | make ir-map IR_MAP_DATA=build/power |

build/ is not committed. Every result is rebuilt from the committed files.
