# Kingfisher-PPX

Kingfisher-PPX is a dual STS-12/STM-4 pointer processor and STS-1 cross-connect in IHP SG13G2. East and
west line framers feed it over 8-bit telecom buses. It interprets the pointers of all 24 STS-1 paths,
re-times them through elastic stores in six two-port SRAMs, maps any path to any egress slot (STS-3c/AU-4
groups move together), generates new pointers, and sends two STS-12 streams aligned to the system frame
pulse. The core runs at 140 MHz at the slow corner, with an SPI host port, March C- memory BIST and full
scan, in a 69-pad ring on a 2,580 um die.

## Status

The signed-off release is **release 1.1, commit e880681**. A clean `SIGNOFF_RECORD=1 make signoff` of
commit 5aedbc3, started on an idle machine, gave **SIGNOFF PASS** with 30 checks passed, and all 11 own
checks passed. `signoff run signoff/kingfisher.toml --release` on that build gave **SIGNOFF PASS** with
31 checks passed, the record check included. Commit e880681 adds only that run's runs/signoff.csv to 5aedbc3. The figures
below come from that run (record *Release 1.1*). Release 1.1 stays buildable from its own commit.

Release 1.1 adds to release 1.0 (commit 70e0149):
- the abstract LEF and the Liberty models at three corners, with `make check-views`;
- a clock tree stage that repeats under load: the timing graph is rebuilt before the macro branch is
  measured (record *Clock tree stage repeats*), which moves the layout;
- ECO driver buffers on nets that a macro drives;
- the tree builder's clone renamed, so that every SPEF reads back clean;
- model arcs in a fixed order, so that a model built again equals the committed one;
- two more bench runs.

The clean run reproduced the layout of development run r13 byte for byte, from placement to the final
database. Earlier runs and releases are in runs/history.rst and runs/runs.rst.

![routed chip, release 1.1](runs/route-1.1.png)

## Release 1.2, in progress

Release 1.2 gates the clocks of idle register groups to bring the core's power at the workload, by
sign-off (power_mw less pad_power_mw), to at most 90 mW, a goal in signoff/kingfisher.toml, with every
other figure of release 1.1 held. The RTL freeze is reopened for this job only, with power as its
reason, and is closed again when release 1.2 is signed off. The chip bench is locked at release 1.1's
(tb/), and open items stand in tb/pending, the project's one pending list.

Done so far (records *Clock gating: runs g1 to g3*, and the specification's section *Clock
gating*):

- 164 ``clock_gate`` wrappers clock 4,890 registers, about the plan's 4,800. Each enable is the OR of
  every load condition of its group and of reset held low. ``make equiv`` proves each of the eight
  gated modules sequentially equivalent to its release 1.1 RTL with the gates taken as enables, and
  fails when the force_lop term is dropped from a path record's enable. It runs in CI (56 s).
- The chip bench passes all 11 runs with its release 1.1 figures. Mutants of the CI draw: 30 of 30 and
  20 of 20. ``make gate-activity`` gives each gate's open fraction in the workload run (doc/power.rst).
- Where a gate opens only when its registers load, the hold multiplexer is gone. Placement then puts
  52.89% of the free core area under cells (the first gated RTL gave 54.28%, over 53% +- 1).
- The flow places each gate at the centre of its registers, gives each channel of the macro column a
  clock tree of its own (the stock tree crossed the macros with seven nets, up to 0.9 ns late), keeps
  the macro inputs at the full hold margin of 0.2 ns and gives the registers 0.09 ns, from the
  residue measured on run g1. The tree stage then adds 1,030 hold buffers (release 1.1: 4,147).
- 276 antenna diodes sit at the macro address and enable inputs.

Development run g2 (RTL 603751a, flow b354a0d) reached the GDS, and `signoff run` judged it
(record *Clock gating: runs g1 to g3*; picture runs/route-g2.png):

| figure | limit | release 1.1 | run g2 |
|---|---|---|---|
| core power at the workload, by sign-off (mW) | at most 90 | 127.13 | 74.46 (sum of the sign-off's power/instances.tsv less the pad cells) |
| total power, by sign-off (mW) | none | 171.09 | 118.44 (same sum) |
| core_clk setup at slow | no violation | +0.224 ns | **-0.256 ns** on 4 endpoints, func and mbist (open) |
| hold, func, mbist and shift, every corner | no violation | +0.049 ns | +0.079 ns (func and mbist, fast); shift +0.054 ns |
| clock gating check, func and mbist, every corner | no violation | no gates | +0.317 ns setup at slow, +0.329 ns hold at fast |
| clocks, electrical, corners, parasitics, grid, power, crossings, structure, equivalence, bench, coverage, LVS, routing, IR | pass | pass | pass |
| hold buffers, tree stage and end | | 4,147 and 4,548 | 1,030 and 1,619 |
| utilization, placed and at the end | 53% +- 1 placed | 53.64%, 62.92% | 52.89%, 60.63% |
| scan: eight chains within 10%, lockups, shift simulation | balanced, flushed | 1,118 to 1,122 | 1,121 to 1,125, 10 lockups, flushed |
| four-state reset simulation | no unknown output | pass | pass (RTL) |
| BIST power and IR drop (own script) | at most 3% | 154.5 mW; 1.958%, 1.625% | 99.74 mW; 1.450%, 1.008% |
| macro pins, every group, func and mbist, every corner (own check) | no violation, no exception | +1.037 setup, +0.052 hold | +0.677 setup, +0.165 hold, no exception |
| macro clock advance at slow, fast | about 1.0 ns | 0.707, 0.252 ns | 0.455, 0.098 ns |

LVS (25 of 25), routing, IR, the macro and RTL checks, the gate-level simulation (22 of 22) and the
mutants of the same run passed. Its DRC, goal and record checks had not finished when this was
written, so g2 has no sign-off verdict here. CI's checks pass on this commit's code (a dry run of 0f81427: 10 of 10).

Run g3 (record *Clock gating: runs g1 to g3*; picture runs/route-g3.png) took g2's routed database
through a last ECO session, which reads the routed extraction, sizes up the cells of each path under
0.1 ns of setup (hold kept through each change), buffers the macro inputs within 15% of their own slew
limit, and routes again. The misses of g2 came from 478 nets that the hold sessions had left without
wires, which the functional session's extraction read at their pins' load only. On g3's final database
the sign-off's slack (setup +0.233 ns, hold +0.053 ns), electrical (28 of 28), clocks, rebuilt (the
models in handoff/ are g3's) and lock checks passed; the rest were not run on g3.

Open for release 1.2:
- The channel clock trees land about 0.37 ns after the rest of the core tree at slow, and the gated
  branches make the skew inside each region 0.25 to 0.76 ns (1st to 99th percentile), against 0.05
  to 0.11 ns in release 1.1 (figures of g2).
- The stricter antenna deck of the record *Probes: the ECO's timing graph, and antennas at the macro
  inputs*, run on g2's 6_final.gds, marks no gate in banks 0, 1 and 3 any more, but six gate pairs
  behind bank 4's pin edge at cumulative ratios of 202.5 to 243.9 and one pair in a standard cell at
  200.8, against 200. The diodes stand 44 um from the pins, outside the macro halo, and the deck sees
  no diode on those nets below Metal3. The kit's deck and the sign-off's antenna check pass.
- The macro clock advance is shorter than release 1.1's; macro input hold is met.
- ``make enable-mutants`` (record *Probe: mutants of the clock gate enables*) gave 46 one-term mutants
  of the enables to the locked chip bench: 29 caught; of the 17 survivors 8 are proved equivalent to
  release 1.1, 8 differ from it at their module's pins and 1 is undecided (the BIST controller's
  phases other than IDLE). The nine are open: the bench's runs do not show them (regroup_member of the
  path records, the egress buffer's discard and read error terms, the second egress counter's clear,
  bist_clear of the control registers, bist_step, the shadow map's write and the active map's changed
  flags). ``make equiv`` fails on each of them.
- No clean `make signoff` of release 1.2 has finished.

Release 1.2 is not signed off. A clean ``SIGNOFF_RECORD=1 make signoff`` of commit e9904e1 (g3's flow,
its models in handoff/, tb/pending empty), started on an idle machine at 14:59, repeated g2's and g3's
databases byte for byte and built views equal to the committed ones; its sign-off step had passed 23
checks with none failed (among them slack, electrical, rebuilt, LVS, routing and power; core power 74.47
mW by its instance table) when the machine was shut down, and its build was lost, so it has no verdict.
The release candidate is now commit bb0a849, which adds only the ``make power-groups`` own check and
documents to e9904e1. Its clean run started at 20:01 on an idle machine (record *Clock gating: runs g1
to g3*).

## Targets and results of release 1.1

| target (specification) | bound | measured | status |
|---|---|---|---|
| port capacity, bytes per core cycle per port | at least 0.99 | 1.0 | met (bench) |
| line rate carried, bytes per core cycle per port | at least 0.555 | 0.55543 | met (bench) |
| egress alignment, eg_clk cycles from sys_fp to first byte | at most 12 | 10 | met (bench) |
| March C- on six macros, core cycles | at most 3,000 | 2,577 | met (bench) |
| bench, gate simulation, equivalence, RTL match, structure, crossings | pass | pass | met |
| coverage, lines and branches | 90% | 100%, 99.24% | met |
| mutants caught, all and control logic, CI draw | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | met |
| mutants caught, draws of seeds 1, 2 and 3 | 26 of 30, 14 of 20 | 25 and 15, 25 and 18, 28 and 16 | seed 3 met; seeds 1 and 2 short by one over all modules |
| size, logic cells (planned about 31,000) | at most 62,000 | 57,808 | met |
| outline goals | die at most 6,656,400 um2, core at most 2,930,500 um2 | 6,656,400 um2, 2,930,156 um2 | met |
| utilization of the area left by macros, halos and keep-out | 53% | 53.64% placed, 62.92% at the end | met (own check) |
| core_clk setup at 140 MHz, func and mbist, slow | no violation | +0.224 ns | met |
| hold in func, mbist and shift, every corner | no violation | +0.052 ns (func and mbist, fast); shift +0.049 ns | met |
| shift (25 MHz) setup | no violation | +15.83 ns | met |
| egress outputs against the forwarded clock | setup 5.8 ns, hold 1.0 ns budgets | +0.767 ns setup, +0.150 ns hold | met |
| macro pins, every group, func and mbist, every corner | no violation, no exception | +1.037 ns setup, +0.052 ns hold; no pin reached by an exception | met (own check) |
| flow against sign-off, 20 worst setup endpoints | within 30 ps or 2% | 0 ps on each | met (own check) |
| macro clock advance | about 1.0 ns at slow | 0.707 ns slow, 0.252 ns fast | short; macro input hold met |
| slew, load and fanout | Liberty and macro limits | no pin over | met |
| clock-pin slew at the typical corner | at most 150 ps | 105.7 ps | met |
| routing, antenna | clean | 0 violations, 0 nets over | met |
| no signal net above Metal5 | Metal5 | none above | met (own check) |
| power and static IR drop | at most 3% | 171.1 mW; 1.179% VDD, 0.923% VSS | met |
| BIST power and its IR drop | at most 3% | 154.5 mW against 134.0 mW; 1.958% VDD, 1.625% VSS | met (own check) |
| DRC (kit deck with extra rules, density) and LVS | clean | 0 (863 rules); 25 of 25 | met |
| scan: eight chains within 10%, lockups, shift simulation | balanced, every chain flushed | 1,118 to 1,122 registers, 10 lockups, all flushed | met (own checks) |
| macro functional ports under test | every stuck-at fault at the pins | 1,770 detected, 798 redundant, none missed | met (own check) |
| four-state reset simulation | no unknown control output | pass | met (own check) |

## Open

None of these is a sign-off miss. Details are in runs/history.rst (*Open items in detail*) and
doc/test.rst (*Known gaps in verification*).

- The ECO routes the whole chip again (36 minutes); three ways of keeping wires failed.
- A stricter copy of the kit's antenna deck marks gates inside three SRAM macros, behind address and
  enable pins, at cumulative ratios of 204 to 275 against 200; the kit's deck and the router's check
  pass them (record *Probes: the ECO's timing graph, and antennas at the macro inputs*). Diodes at the
  macro inputs would move the layout.
- The macro clock advance is short of the planned 1.0 ns, and no regional clock trees were built.
- Margins are thin: hold +0.049 to +0.052 ns at the fast corner (shift: SPI request_data to
  access_data; func: bank 3 A_ADDR[3]; mbist: bank 5 A_BIST_ADDR[3]), setup +0.224 ns on egress 0
  pointer[50..59].
- Mutant draws of seeds 1 and 2 catch 25 of 30 over all modules, one short of 26, after two rounds of
  bench work (record *Mutant draws of seeds 1 to 3*). The mutant check simulates a flat netlist, so a
  bench observes only the chip's pins. In the second round two survivors changed a pin, and only where
  no document fixes the expected value; the other eight changed none. The survivors: seed 1 at
  pointer_interpreter.sv:397 and :311, bank_arbiter.sv:101, synchronizer.sv:13 (egress FIFO write
  pointer) and pointer_generator.sv:207; seed 2 at pointer_interpreter.sv:313, store_writer.sv:159,
  synchronizer.sv:13 (ingress FIFO read pointer) and pointer_generator.sv:317 and :506.
- Verification gaps: two-state scan shift, stuck-at only RAM test, zero-delay power.

## Using the repository

Tools needed: OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys with read_slang, Verilator, Icarus
Verilog, KLayout, the IHP SG13G2 kit in `$PDK_ROOT`, Python 3 with pytest, and the `signoff` command,
which is the project's sign-off.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, pytest suites, unit benches, the clock gating proof, bench, coverage and mutants, flow to placement, floorplan and scan checks, early sign-off (about 20 minutes) |
| `make signoff` | the whole chip from a clean checkout to GDS, `signoff run`, and the own checks (about four hours; `SIGNOFF_RECORD=1` records runs/signoff.csv) |
| `make synth`, `place`, `cts`, `route`, `eco`, `final`, `gds` | the flow stages, results under build/flow |
| `make check-floorplan`, `check-scan`, `scan-shift`, `ram-test`, `reset-xcheck`, `power-bist`, `power-groups`, `correlate`, `macro-pins`, `check-views` | the own checks |
| `make equiv` | each clock-gated module proved sequentially equivalent to its release 1.1 RTL, the gates taken as enables |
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
the built ones by the sign-off's rebuilt check. `make check-views` holds the LEF to the pad list, the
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
