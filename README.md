# Kingfisher-PPX

Kingfisher-PPX is a dual STS-12/STM-4 pointer processor and STS-1 cross-connect in IHP SG13G2. East and
west line framers feed it over 8-bit telecom buses. It interprets the pointers of all 24 STS-1 paths,
re-times them through elastic stores in six two-port SRAMs, maps any path to any egress slot (STS-3c/AU-4
groups move together), generates new pointers, and sends two STS-12 streams aligned to the system frame
pulse. The core runs at 140 MHz at the slow corner, with an SPI host port, March C- memory BIST and full
scan, in a 69-pad ring on a 2,580 um die.

![routed chip, run rt3](runs/route-rt3.png)

The design is **not signed off**. The flow reaches a routed database (run rt3) with no routing or
antenna violation, 0.068 ns short of setup and 0.047 ns of hold; GDS, scan stitching and the full sign-off
run are open.

## Targets and results

Bench figures come from commit 3ee48ed (`signoff run signoff/kingfisher.toml --only design,bench`), placement
from the flow run cw12 (slow corner, func constraints, ideal clocks, estimated parasitics) and routing from
the flow run rt3 on the same RTL (propagated clocks, parasitics extracted by OpenROAD, not sign-off), all
recorded in runs/.

| target (specification) | bound | measured | status |
|---|---|---|---|
| port capacity, bytes per core cycle per port | at least 0.99 | 1.0 | met (bench) |
| line rate carried, bytes per core cycle per port | at least 0.555 | 0.55543 | met (bench) |
| egress alignment, eg_clk cycles from sys_fp to first byte | at most 12 | 10 | met (bench) |
| March C- on six macros, core cycles | at most 3,000 | 2,577 | met (bench) |
| size, logic cells (planned about 31,000, ceiling 62,000) | COUNTER_WIDTH 12 to 24 | 57,838 at COUNTER_WIDTH 12 | far above the estimate, see runs/ |
| core utilization of the area left by macros, halos and keep-out | 53% | 52.83% | met (floorplan check) |
| core_clk at 140 MHz, slow corner, placed | WNS within 0.36 ns | -0.295 ns | met at placement only |
| core_clk, routed and extracted, func (flow's own extraction) | no violation | setup -0.068 ns slow, hold -0.047 ns fast | open |
| egress outputs against the forwarded clock (review R9) | setup 5.8 ns, hold 1.0 ns | +1.56 ns setup slow, +0.004 ns hold fast | met in the flow, margin thin |
| macro clock advance (review R6) | about 1.0 ns slow | 0.65 ns slow, 0.24 ns fast | short |
| setup and hold in func, mbist and shift by `signoff` | no violation | not run | open |
| mutants caught, all and control logic | 26 of 30, 14 of 20 | 26 of 30, 17 of 20 | met (CI run of commit c764fda) |
| static IR drop | at most 3% per rail | not run | open |
| routing and antenna (router's own checks) | clean | 0 violations, 0 overflow | met (rt3) |
| DRC and LVS by the kit's decks | clean | not run | open |
| scan chains, eight, within 10% | balanced | not stitched | open |

## What is closed and what is open

Closed: the specification and interface document (doc/), the Python reference model (model/), the full
RTL (rtl/), the self-checking bench (tb/) with its nine runs passing and mutants run in CI, the four-state reset check (tests/reset_xcheck), the constraints of the three modes
(constraints/), and the flow through detailed placement on the designed floorplan, held to the floorplan
targets by scripts/check_floorplan.py. The clock tree (`make cts`) and routing (`make route`) run with the
project's own hooks.

Open: closing the last routed setup and hold misses and the macro clock advance, fill, seal ring and GDS; scan
stitching and the shift simulation; the full `signoff` run in func, mbist and shift; coverage in CI;
power and IR drop; the BIST run's power against the workload's. No full `signoff` run has been made yet,
so signoff/pending, which will list each miss of that run with its figure, does not exist yet.

Known gaps in verification, each still to be answered by a better test:

- Surviving mutants of the CI draw: the scan-out multiplexer select (only the stitched netlist can show
  it), the active map's slot field left without reset, the east line reset synchronizer stuck released
  (the port recovers within a frame), the counter clear-on-read collision, the egress discard of lane 0
  slots 7 and 11 (only a restart with a read outstanding reaches it), and counter 77.
- The bench cannot time a counter increment against its clear-on-read, or a latch set against its W1C
  clear, to the cycle, so those two outcomes of the interface document are not tested at the pins.
- The bench's runs take 39 s on an idle machine, close to the 40 s that sign-off allows.
- The four-state reset check covers the idle chip after reset, not the outputs after configuration.

## Using the repository

Tools needed: OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys with read_slang, Verilator, Icarus
Verilog, KLayout, the IHP SG13G2 kit in `$PDK_ROOT`, Python 3 with pytest, and the `signoff` command,
which is the project's sign-off.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, pytest suites, bench and mutants, flow to placement, floorplan check, early sign-off |
| `make test` | the pytest suites alone (reference model, floorplan check on a bad case) |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route` | the flow stages, results under build/flow |
| `make check-floorplan` | the floorplan check on the placed database |
| `signoff run signoff/kingfisher.toml --only design,bench` | the bench, as sign-off runs it |

build/ is not committed. Every result is rebuilt from the committed files.
