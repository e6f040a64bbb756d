# Kingfisher-PPX

Kingfisher-PPX is a dual STS-12/STM-4 pointer processor and STS-1 cross-connect in IHP SG13G2. East and
west line framers feed it over 8-bit telecom buses. It interprets the pointers of all 24 STS-1 paths,
re-times them through elastic stores in six two-port SRAMs, maps any path to any egress slot (STS-3c/AU-4
groups move together), generates new pointers, and sends two STS-12 streams aligned to the system frame
pulse. The core runs at 140 MHz at the slow corner, with an SPI host port, March C- memory BIST and full
scan, in a 69-pad ring on a 2,580 um die.

## Status

**Run m2 is signed off: SIGNOFF PASS.** Since release 1.2 the RTL mends four faults of pointer
processing (commits f7f01b9, 25fdbe0 and f9854f6; record *Pointer processing mends: run m1*) and one
of the egress sequencer (commit 9fb148c; record *Broadcast recentre and egress capacity: run m2*).
Counts restart on a change of state except the NDF count, three equal too-soon adjustment patterns
are accepted as a new pointer, the store writer holds O to the pointer at every position 0 and
realigns a path whose O has drifted (a reframe with unchanged pointers), and a recentre whose J1 byte
was written before the realign sends path AIS for a frame first. A fetch that meets a busy bank in
TOH columns 0 and 1 waits for the slot's next visit, so a lane whose slots all carry one path no
longer runs its egress FIFO empty when they recentre together. Their tests run in CI (`make
unit-benches`, `make chip-cases`).

Run m2 lays that RTL out in one new layout. A clean clone of 9fb148c ran synthesis to routing from
00:59, and the ECO and the later stages with the flow of 09fd3be, whose one flow change gives the
ECO's drive buffers to nets with antenna diodes too (00cfcf9). The final database, GDS and hand-off
views were done at 04:08. `SIGNOFF_RECORD=1 SIGNOFF_BUILT=1 make signoff` then judged that build at
8cff629, which adds its hand-off views. It gave **SIGNOFF PASS** with 30 checks passed (frozen,
levels, faults and record not applicable), and all twelve own checks passed (floorplan, routed layers, scan chains and shift, correlation
with 0 of 20 endpoints outside the allowance, macro pins, RAM test, reset, BIST power with IR drop
2.925% VDD and 1.233% VSS, power groups, views and hand-off). Setup +0.166 ns at slow, hold +0.059 ns at fast in
func, mbist and shift, no pin over a slew or load limit, DRC 0 (863 rules), LVS 25 of 25, IR drop
0.959% VDD and 0.598% VSS, power 120.37 mW at the workload and core power 76.30 mW (goal at most 90),
coverage 99.85% of lines and 98.89% of branches, mutants 30 of 30 and 20 of 20. runs/signoff.csv
holds that run's figures. Commits after 8cff629 change documents, records and
runs/signoff.csv only. A clean `make signoff` of main from an empty build/ has not been run. By `git
diff`, main's flow inputs (rtl, flow, constraints, design.json, signoff/kingfisher.toml) equal those
of 09fd3be, and differ from 9fb148c's only in flow/eco.tcl, which the ECO reads. Run m2 is a new layout and not an ECO on an
earlier database, so no earlier ECO script or metal change is left out of it. Run m1 (65b6a14 with
the flow of 311086e) was not signed off: its electrical check failed on one pin (record *Pointer
processing mends: run m1*).

The last signed-off release is **release 1.2, commit 2f9b8d1**. A clean `SIGNOFF_RECORD=1 make
signoff` of commit bb0a849, started on an idle machine at 20:01, gave **SIGNOFF PASS** with 30 checks
passed, and all 12 own checks passed. `signoff run signoff/kingfisher.toml --release` on that build gave
**SIGNOFF PASS** with 31 checks passed, the record check included. Commit 2f9b8d1 adds only that run's
runs/signoff.csv to bb0a849. Its figures are in the record *Release 1.2* and the release notes below. Release 1.1
(commit e880681) stays buildable from its own commit: a clean clone of it ran ``make synth place cts
route`` without error (23:56 to 00:41, after the release 1.2 runs); its ECO and later stages were not
run again.

Release 1.2 adds to release 1.1 (record *Clock gating: runs g1 to g3*, and the specification's
section *Clock gating*):
- 164 ``clock_gate`` wrappers clock 4,890 registers of the RTL (4,886 on the final layout), about the
  plan's 4,800, in groups of 16 to 64. Each enable is the OR of every load condition of its group and
  of reset held low; where a gate opens only when its registers load, the hold multiplexer is gone.
  ``make equiv`` proves each of the eight gated modules sequentially equivalent to its release 1.1
  RTL with the gates taken as enables, fails when the force_lop term is dropped from a path record's
  enable, and runs in CI. In shift every gate is open with scan_en high (164 of 164 by the scan check).
- The flow places each gate at the centre of its registers and gives each channel of the macro column a
  clock tree of its own. The macro inputs and BIST pins keep the full hold margin of 0.2 ns at the tree
  stage; the registers get 0.09 ns, from the residue measured on run g1. The tree stage adds 1,030
  hold buffers and the end 1,619 (release 1.1: 4,147 and 4,548).
- 276 antenna diodes at the macro address and enable inputs.
- A last ECO session on the routed extraction sizes up the cells of paths under 0.1 ns of setup and
  buffers the macro inputs within 15% of their slew limit.
- The core power goal: `core_power_mw` = power_mw less pad_power_mw, at most 90 mW, in
  signoff/kingfisher.toml.

The chip bench is locked at release 1.1's (tb/), with its runs and figures, and open items stand in
signoff/pending, the project's one pending list, which holds the egress capacity miss. The RTL freeze,
closed at release 1.2, was reopened after it for the four pointer-processing faults and the egress fetch
deferral above.

Release notes, with run m2 beside them, by sign-off (power at the workload, typical corner; power by group from
the sign-off's power/instances.tsv summed by `make power-groups`):

| figure | release 1.1 (e880681) | release 1.2 (2f9b8d1) | run m2 (8cff629) |
|---|---|---|---|
| total power (mW) | 171.09 | 118.45 | 120.37 |
| pads | 43.96 | 43.97 | 44.07 |
| core (total less pads; goal at most 90) | 127.13 | **74.47** | **76.30** |
| clock network | 62.74 | 35.54 | 36.73 |
| sequential | 50.34 | 24.85 | 25.42 |
| combinational | 7.55 | 7.58 | 7.66 |
| macro | 6.50 | 6.50 | 6.50 |
| BIST run's core power, own script; its IR drop | 154.5 mW; 1.958% VDD, 1.625% VSS | 99.76 mW; 1.450% VDD, 1.008% VSS | 101.74 mW; 2.925% VDD, 1.233% VSS |
| IR drop by sign-off | 1.179% VDD, 0.923% VSS | 0.782% VDD, 0.587% VSS | 0.959% VDD, 0.598% VSS |
| setup, func and mbist, slow | +0.224 ns | +0.233 ns | +0.166 ns |
| hold, func and mbist, fast; shift | +0.052 ns; +0.049 ns | +0.084 ns; +0.053 ns | +0.059 ns; +0.059 ns |
| cell area; utilization placed and at the end | 1,265,950 um2; 53.64%, 62.92% | 1,220,430 um2; 52.89%, 60.66% | 1,245,794 um2; 53.91%, 61.92% |
| macro clock advance, slow and fast | 0.707, 0.252 ns | 0.469, 0.106 ns | 0.641, 0.219 ns |

![routed chip, run m2](runs/route-m2.png)

Earlier runs and releases are in runs/history.rst and runs/runs.rst.

## Targets and results of run m2

Figures from the sign-off of 8cff629 (run m2's build) and its own checks unless a row says otherwise.

| target (specification) | bound | measured | status |
|---|---|---|---|
| port capacity, bytes per core cycle per port, the lower of ingress and egress | at least 0.99 | ingress 1.0 (bench), egress 0.65 (case bench at phase 0 and seeded placements, `make egress-capacity`, on the current RTL) | **missed at the egress**, listed in signoff/pending |
| line rate carried, bytes per core cycle per port | at least 0.555 | 0.55543 | met (bench) |
| egress alignment, eg_clk cycles from sys_fp to first byte | at most 12 | 10 | met (bench) |
| March C- on six macros, core cycles | at most 3,000 | 2,577 | met (bench) |
| core power at the workload, by sign-off | at most 90 mW | 76.30 mW | met (goal) |
| bench, gate simulation, equivalence, RTL match, structure, crossings | pass | pass | met |
| coverage, lines and branches | 90% | 99.85%, 98.89% | met |
| mutants caught, all and control logic, CI draw | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | met |
| mutants caught, draws of seeds 1, 2 and 3 (release 1.1, not drawn again) | 26 of 30, 14 of 20 | 25 and 15, 25 and 18, 28 and 16 | seed 3 met; seeds 1 and 2 short by one over all modules |
| size, logic cells (planned about 31,000) | at most 62,000 | 56,959 | met |
| outline goals | die at most 6,656,400 um2, core at most 2,930,500 um2 | 6,656,400 um2, 2,930,160 um2 | met |
| utilization of the area left by macros, halos and keep-out | 53% +- 1 | 53.91% placed, 61.92% at the end | met (own check) |
| core_clk setup at 140 MHz, func and mbist, slow | no violation | +0.166 ns | met |
| hold in func, mbist and shift, every corner | no violation | +0.059 ns (func and mbist, fast); shift +0.059 ns | met |
| clock gating check at the 164 gates, func and mbist, every corner | no violation, no exception | no violation; the gate figures were not read from the timing tables for run m2 | met (sign-off's slack check) |
| shift (25 MHz) setup | no violation | +15.80 ns | met |
| egress outputs against the forwarded clock | setup 5.8 ns, hold 1.0 ns budgets | +1.053 ns setup (slow), +0.158 ns hold (fast) | met |
| macro pins, every group, func and mbist, every corner | no violation, no exception | +1.072 ns setup, +0.146 ns hold; no pin reached by an exception | met (own check) |
| flow against sign-off, 20 worst setup endpoints | within 30 ps or 2% | 0 ps on each | met (own check) |
| macro clock advance | about 1.0 ns at slow | 0.641 ns slow, 0.219 ns fast (flow) | short; macro input hold met |
| slew, load and fanout | Liberty and macro limits | no pin over | met |
| clock-pin slew at the typical corner | at most 150 ps | 94.3 ps | met |
| routing, antenna | clean | 0 violations, 0 nets over | met |
| no signal net above Metal5 | Metal5 | none above | met (own check) |
| power and static IR drop | at most 3% | 120.37 mW; 0.959% VDD, 0.598% VSS | met |
| BIST power and its IR drop | at most 3% | 101.74 mW against 82.21 mW; 2.925% VDD, 1.233% VSS | met (own check) |
| DRC (kit deck with extra rules, density) and LVS | clean | 0 (863 rules); 25 of 25 | met |
| scan: eight chains within 10%, lockups, shift simulation | balanced, every chain flushed | 1,130 to 1,134 registers, 11 lockups, all flushed | met (own checks) |
| macro functional ports under test | every stuck-at fault at the pins | 1,770 detected, 798 redundant, none missed | met (own check) |
| four-state reset simulation | no unknown control output | pass | met (own check) |

## Open

Details are in runs/history.rst (*Open items in detail*), doc/test.rst (*Known gaps in verification*),
the specification's *Line rate* and the records named.

- The BIST run's IR drop on VDD is 2.925% in run m2 against the limit of 3.0% (own check), up from
  2.108% in run m1 at the same 106.0 mW on the grid. Its cause was not looked into.
- The case bench's broadcast case recentres many slots of a lane together after a realign, a map
  switch and a moved sys_fp. The same recentre after a BIST run or a soft reset is not run there.
- Egress capacity, a listed miss (signoff/pending, key egress-capacity): the egress lanes carry 0.65 of
  a byte per core cycle against at least 0.99; the ingress ports carry 1.0. The case bench's capacity
  run takes eight maps from reset through acquisition, NDF, a map switch and a moved sys_fp, at phase
  0 or with its events placed from a seed. At 0.66 a lane with one path on every slot runs its FIFO
  empty at some placements (3 of 300 seeds) and restarts: slots that recentre together ask one bank
  in the same SPE column, and a lane asks a bank at most once in three cycles. Sweeps of 1,000 seeds
  at 0.65 passed but for seeds 825 and 973, which fail at the moved sys_fp at every load run, 0.56
  included, for a cause not yet found (record *Egress capacity at every phase*). At the rated clocks
  the load is 0.555. A four-entry read queue per lane in each bank carried 0.99 on the earlier
  settled-frame run (commit 3df2d1a), but its placement needed 1,137,195 um2 of cells, about 56.5% of
  the free core area against the floorplan's 53 +- 1, so it was taken out again.
- The case bench cuts one frame on each side (the west in row 5, the east in row 4 with an STS-3c
  group) at one sys_fp phase each, and runs the recentre case at four phases on the west and one on the
  east. Cuts in rows 0 to 3, other phases and west groups are not run.
- The reference model counts a realign from the offset check on the master only, where the RTL also
  raises it for the members, and it decides at H1, where the RTL decides a few cycles after the slot's
  last byte of row 2.

- Clock gate enables that the locked chip bench does not test (record *Probe: mutants of the clock gate
  enables*, ``make enable-mutants``): of 46 one-term mutants, 29 are caught and 8 survivors are proved
  equivalent to release 1.1. Eight survivors differ from release 1.1 at their module's pins (the path
  records' regroup_member, the egress buffer's discard and read error terms, the second egress
  counter's clear, the control registers' bist_clear, the BIST controller's bist_step, the shadow
  map's write and the active map's changed flags), and one is undecided (the BIST controller's phases
  other than IDLE). Whether the chip's pins can show them was not proved. ``make equiv``, run in CI,
  fails on each of them.
- The channel clock trees land about 0.37 ns after the rest of the core tree at slow, and the gated
  branches make the skew inside each region 0.25 to 0.76 ns at slow (1st to 99th percentile), against
  0.05 to 0.11 ns in release 1.1.
- Antennas at the macro inputs: the stricter antenna deck of the record *Probes: the ECO's timing
  graph, and antennas at the macro inputs*, run on g3's 6_final.gds (g3's routed database equals release 1.2's), marks
  no gate in banks 0, 1 and 3 any more, but six gate pairs inside bank 4's macro behind its pin edge at
  cumulative ratios of 202.5 to 243.9, and one pair in a standard cell at 200.8, against 200. Two of
  them stand above 220, nearest to B_ADDR[4], B_ADDR[5] and B_BIST_ADDR[5] and to A_ADDR[2],
  A_BIST_ADDR[2] and A_BIST_ADDR[3]. The diodes stand 44 um from the pins, outside the macro halo, and
  that deck sees no diode on those nets below Metal3. The kit's deck and the sign-off's antenna check
  pass.
- The macro clock advance is short of the planned 1.0 ns (0.469 ns at slow); macro input hold is met.
- The ECO routes the whole chip again in its functional and setup sessions (in run m2 it took 1 h 45
  min of the 3 h 9 min build); keeping wires failed (record *Clock gating: runs g1 to g3*).
- The ECO's drive buffer step leaves nets at pads alone, and in run m2 it reported four pad outputs
  within its 15% margin of their limits (FLW-956, g_e_in_data[3], g_w_in_data[3], spi_cs_n and
  test_mode). The sign-off's electrical check passed on them.
- The ECO's guard and the macro-input selection have no unit test of their own.
- Margins of run m2: hold +0.059 ns at fast in func, mbist and shift; setup +0.166 ns at slow (host
  read_select[2]). The ECO's setup session ended at +0.036 ns of hold by the flow's extraction, under
  its margin of 0.05 ns.
- Mutant draws of seeds 1 and 2 catch 25 of 30 over all modules, one short of 26 (release 1.1's draws,
  after two rounds of bench work; record *Mutant draws of seeds 1 to 3*). The mutant check simulates a
  flat netlist, so a bench observes only the chip's pins. The survivors: seed 1 at
  pointer_interpreter.sv:397 and :311, bank_arbiter.sv:101, synchronizer.sv:13 (egress FIFO write
  pointer) and pointer_generator.sv:207; seed 2 at pointer_interpreter.sv:313, store_writer.sv:159,
  synchronizer.sv:13 (ingress FIFO read pointer) and pointer_generator.sv:317 and :506 (line numbers of
  release 1.1's RTL).
- Verification gaps: two-state scan shift, stuck-at only RAM test, zero-delay power.

## Using the repository

Tools needed: OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys with read_slang, Verilator, Icarus
Verilog, KLayout, the IHP SG13G2 kit in `$PDK_ROOT`, Python 3 with pytest, and the `signoff` command,
which is the project's sign-off.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, pytest suites, unit benches, the case bench and the egress capacity, the clock gating proof, bench, coverage and mutants, flow to placement, floorplan and scan checks, early sign-off (about 20 minutes) |
| `make signoff` | the whole chip from a clean checkout to GDS, `signoff run`, and the own checks (about four hours; `SIGNOFF_RECORD=1` records runs/signoff.csv) |
| `make synth`, `place`, `cts`, `route`, `eco`, `final`, `gds` | the flow stages, results under build/flow |
| `make check-floorplan`, `check-scan`, `scan-shift`, `ram-test`, `reset-xcheck`, `power-bist`, `power-groups`, `correlate`, `macro-pins`, `check-views` | the own checks |
| `make unit-benches` | cycle-exact unit benches of the event counters, the host registers and the pointer interpreter's counts |
| `make chip-cases` | the case bench at the chip's pins: the first J1 after a recentre that follows a realign, and a reframe with unchanged pointers, on each side; one path on many slots recentring together at the rated clocks |
| `make egress-capacity` | the case bench's capacity run at 0.99, and at the figure listed in signoff/pending and 0.01 above it, each at phase 0 and five seeded placements: the figure must pass at all six and the load above it fail at one (13 runs side by side) |
| `make equiv` | each clock-gated module proved sequentially equivalent to its release 1.1 RTL with the later functional mends applied (tests/cases/equiv_release_mends.patch), the gates taken as enables |
| `make gate-activity` | the fraction of core cycles in which each clock gate is open, in the chip bench's workload run |
| `make enable-mutants` | probe: 46 one-term mutants of the clock gate enables, each against every run of the chip bench; caught or survived |
| `make hold-slacks`, `scripts/hold_residue.py` | hold slack of every endpoint at a stage, and the loss between the tree stage and the routed layout |
| `make handoff`, `make handoff-tables`, `make handoff-views` | every hand-off view in build/handoff; the committed tables; the LEF, timing models, netlists and SPEF alone, without emptying the folder |

The pytest suites for the scan check and the RAM-sequential test run their netlist and database cases
only when KINGFISHER_SCAN_DB or KINGFISHER_RAM_TEST_NETLIST names a layout. CI gives the first from its
placement, and `make ram-test` in `make signoff` runs the second.

## Hand-off views

`make handoff` builds the views of the final database into build/handoff/ and needs that database's
sign-off report. The tables, the LEF and the timing models are committed in handoff/ and held equal to
the built ones by the sign-off's rebuilt check. Those in handoff/ come from run m2's build (commit
8cff629), which the sign-off passed; release 1.2's are at 2f9b8d1. `make check-views` holds the LEF to the pad list, the
models' pins to the chip's ports and their named arcs to the sign-off's timing, and reads the netlist
with each SPEF. doc/integration.rst describes each view and its check.

| view | path | holds | checked by |
|---|---|---|---|
| GDS | build/handoff/kingfisher.gds | the chip with pads, bond pads, seal ring and fill | sign-off DRC and LVS |
| DEF | build/handoff/kingfisher.def | the placed and routed chip without seal ring and fill | written from the database that the sign-off judges |
| netlists | build/handoff/kingfisher.v, kingfisher_pwr.v | the final netlist with scan and antenna diodes, without and with supply pins | written from the database that the sign-off judges; read with each SPEF by check-views |
| SPEF | build/handoff/spef/ | parasitics at the slow, typical and fast corners | check-views: no warning, every net with a load annotated |
| SDC | build/handoff/sdc/ | constraints of func, mbist and shift | copies of the constraints that the sign-off times with |
| abstract LEF | handoff/kingfisher.lef | die outline, bond pads as pins on TopMetal2, obstructions | check-views against the pad list; rebuilt |
| Liberty models | handoff/kingfisher_slow_1p08V_125C.lib, kingfisher_typ_1p20V_25C.lib, kingfisher_fast_1p32V_m40C.lib | the chip's arcs in the func constraints at the sign-off's parasitics | check-views: pins against the ports, named arcs within 1 ps; rebuilt |
| scan chain order, pad list, lead assignment | handoff/scan_chains.tsv, pads.tsv, leads.tsv | chain order and clocks, pad order and cells, lead of each pad | rebuilt; the chains themselves by check-scan and scan-shift |
| sign-off report, checksums | build/handoff/signoff_report.json, SHA256SUMS | the sign-off's verdict and figures for this database | |

build/ is not committed. Every result is rebuilt from the committed files.
