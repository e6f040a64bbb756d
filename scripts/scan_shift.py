"""Usage: python3 scripts/scan_shift.py [--simulator verilator|icarus] [--work DIR] [--cycles N] [--seed N]
       [--break] NETLIST.v|LAYOUT.odb

Exit status 0 when every chain gives back its pattern, 1 on a miss, 2 when the simulation cannot run.
"""

import argparse
import math
import os
import pathlib
import random
import re
import shutil
import subprocess
import sys
import time

CHAINS = 8
SCAN_IN = [f"w_in_data[{bit}]" for bit in range(4)] + [f"e_in_data[{bit}]" for bit in range(4)]
SCAN_OUT = [f"w_out_data[{bit}]" for bit in range(4)] + [f"e_out_data[{bit}]" for bit in range(4)]
PERIOD_NS = 40
BALANCE = 1.10
MARGIN = 256
LEAST_COMPARED = 64
SRAM = "RM_IHPSG13_2P_256x32_c2_bm_bist"
BENCH_TOP = "scan_shift_tb"

# pads reduced to their logic; the rails and bond pads carry no signal in this simulation
PAD_MODELS = """
module sg13g2_IOPadIn (input pad, output p2c);
  assign p2c = pad;
endmodule

module sg13g2_IOPadOut4mA (output pad, input c2p);
  assign pad = c2p;
endmodule

module sg13g2_IOPadOut16mA (output pad, input c2p);
  assign pad = c2p;
endmodule

module sg13g2_IOPadOut30mA (output pad, input c2p);
  assign pad = c2p;
endmodule

module bondpad_70x70 (input pad);
endmodule
"""

# read_liberty leaves out the integrated clock gates, whose function is a statetable
CLOCK_GATE_MODELS = """
module sg13g2_lgcp_1 (input CLK, input GATE, output GCLK);
  reg enable;
  always @* if (!CLK) enable = GATE;
  assign GCLK = CLK & enable;
endmodule

module sg13g2_slgcp_1 (input CLK, input GATE, input SCE, output GCLK);
  reg enable;
  always @* if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
"""

# the chip in test mode, with SCAN_ENABLE left for a constant or a bench signal
CHIP_SIGNALS = """  reg core_clk = 1'b0;
  reg [7:0] w_in_data = 8'h00;
  reg [7:0] e_in_data = 8'h00;
  wire [7:0] w_out_data;
  wire [7:0] e_out_data;
  wire w_out_frame, e_out_frame, w_out_clk, e_out_clk, spi_miso, irq_n, bist_done, bist_fail;
"""

CHIP_INSTANCE = """  kingfisher dut (
    .w_in_data (w_in_data), .w_in_frame (1'b0), .w_in_clk (1'b0),
    .w_out_data (w_out_data), .w_out_frame (w_out_frame), .w_out_clk (w_out_clk),
    .e_in_data (e_in_data), .e_in_frame (1'b0), .e_in_clk (1'b0),
    .e_out_data (e_out_data), .e_out_frame (e_out_frame), .e_out_clk (e_out_clk),
    .core_clk (core_clk), .eg_clk (1'b0), .sys_fp (1'b0), .rst_n (1'b1),
    .spi_sclk (1'b0), .spi_cs_n (1'b1), .spi_mosi (1'b0), .spi_miso (spi_miso), .irq_n (irq_n),
    .test_mode (1'b1), .scan_en (SCAN_ENABLE), .bist_done (bist_done), .bist_fail (bist_fail)
  );
"""

# inputs change 5 ns after the falling edge and outputs are sampled 5 ns before the rising one
BENCH = """`timescale 1ns/1ps
module scan_shift_tb;
CHIP_SIGNALS  reg [7:0] pattern [0:CYCLES - 1];
  integer cycle;
  integer samples;

CHIP_INSTANCE
  initial begin
    $readmemb("pattern.mem", pattern);
    samples = $fopen("samples.txt", "w");
    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      #5;
      w_in_data[3:0] = pattern[cycle][3:0];
      e_in_data[3:0] = pattern[cycle][7:4];
      #10;
      $fdisplay(samples, "%b%b", e_out_data[3:0], w_out_data[3:0]);
      #5 core_clk = 1'b1;
      #20 core_clk = 1'b0;
    end
    $fclose(samples);
    $finish;
  end
endmodule
""".replace("CHIP_SIGNALS", CHIP_SIGNALS).replace("CHIP_INSTANCE", CHIP_INSTANCE.replace("SCAN_ENABLE", "1'b1"))

# two-state netlist simulation with unknowns drawn at random
VERILATOR_OPTIONS = ["-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT",
                     "--x-assign", "unique", "--x-initial", "unique"]

WRITE_NETLIST = """read_db {database}
write_verilog {netlist}
"""


class CannotRun(Exception):
    pass


class Report:
    def __init__(self):
        self.misses = 0

    def item(self, name, passed, figure):
        print(f"{'PASS' if passed else 'FAIL'}  {name}: {figure}")
        if not passed:
            self.misses += 1


def tool(name):
    path = shutil.which(name)
    if path is None:
        raise CannotRun(f"{name} not found on PATH")
    return path


def run(command, log, timeout, cwd):
    start = time.monotonic()
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CannotRun(f"{pathlib.Path(command[0]).name} timed out after {timeout} s, log {log}")
    if result.returncode != 0:
        tail = pathlib.Path(log).read_text(errors="replace").splitlines()[-15:]
        raise CannotRun(f"{pathlib.Path(command[0]).name} exited with {result.returncode}, log {log}:\n"
                        + "\n".join(tail))
    return time.monotonic() - start


def kit_liberty():
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        raise CannotRun("PDK_ROOT is not set")
    kit = pathlib.Path(pdk) / "ihp-sg13g2" / "libs.ref"
    files = [kit / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib",
             kit / "sg13g2_sram" / "lib" / f"{SRAM}_typ_1p20V_25C.lib"]
    for path in files:
        if not path.is_file():
            raise CannotRun(f"Liberty {path} not found")
    return files


def netlist_from(path, work, timeout):
    if path.suffix == ".v":
        return path
    if path.suffix != ".odb":
        raise CannotRun(f"{path} is neither a Verilog netlist nor an .odb database")
    netlist = work / "netlist.v"
    script = work / "write_netlist.tcl"
    script.write_text(WRITE_NETLIST.format(database=path.resolve(), netlist=netlist))
    run([tool("openroad"), "-exit", "-no_init", "-threads", "2", str(script)], work / "write_netlist.log",
        timeout, work)
    return netlist


def cell_models(netlist_text, work, timeout):
    standard, sram = kit_liberty()
    models = work / "cells.v"
    macro = work / "macro.v"
    run([tool("yosys"), "-q", "-p",
         f"read_liberty -ignore_miss_func {standard}; write_verilog -noattr {models}; design -reset; "
         f"read_liberty -lib {sram}; write_verilog -noattr -blackboxes {macro}"], work / "cells.log", timeout, work)
    # the macros stay empty boxes, which leaves their outputs undriven
    text = models.read_text() + macro.read_text() + PAD_MODELS + CLOCK_GATE_MODELS
    defined = set(re.findall(r"^module\s+(\w+)", text, re.M))

    used, portless = set(), set()
    for match in re.finditer(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((\s*\);)?", netlist_text, re.M):
        if match.group(1) in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        used.add(match.group(1))
        if match.group(3):
            portless.add(match.group(1))
    connected = {match.group(1) for match in re.finditer(
        r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(\s*\.", netlist_text, re.M)}
    missing = sorted(used - defined - {"kingfisher"})
    physical = [name for name in missing if name in portless and name not in connected]
    unknown = [name for name in missing if name not in physical]
    if unknown:
        raise CannotRun(f"no model for {', '.join(unknown)}")
    # fill, corner and supply pads have no signal pins in the netlist
    text += "".join(f"\nmodule {name} ();\nendmodule\n" for name in physical)
    models.write_text(text)
    scan_cells = {match.group(1) for match in re.finditer(r"^module\s+(\w+)\s*\(([^)]*)\)", text, re.M)
                  if re.search(r"\bSCD\b", match.group(2)) and re.search(r"\bSCE\b", match.group(2))}
    return models, scan_cells


def instances(netlist_text, masters):
    pattern = re.compile(r"^\s*(" + "|".join(sorted(masters)) + r")\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);",
                         re.M | re.S)
    return list(pattern.finditer(netlist_text))


def separate_names(netlist_text):
    """Rename instances that share a simple name with a net, which Verilator and Icarus both refuse."""
    nets = set(re.findall(r"^\s*wire\s+([A-Za-z_][\w$]*)\s*;", netlist_text, re.M))
    pattern = re.compile(r"^(\s*[A-Za-z_]\w*\s+)([A-Za-z_][\w$]*)(\s*\()", re.M)
    clashes = []

    def rename(match):
        if match.group(2) not in nets:
            return match.group(0)
        clashes.append(match.group(2))
        return f"{match.group(1)}{match.group(2)}_cell{match.group(3)}"

    text = pattern.sub(rename, netlist_text)
    if clashes:
        print(f"NOTE  {len(clashes)} instances share their name with a net (first {clashes[0]}), "
              f"renamed with _cell in the simulated copy")
    return text


def break_chain(netlist_text, flops):
    """Tie the scan input of one flip-flop low, which cuts the chain that passes through it."""
    stitched = [match for match in flops if re.search(r"\.SCD\((?!1'b)[^)]", match.group(3))]
    if not stitched:
        raise CannotRun("--break found no scan flip-flop with its scan input connected")
    victim = sorted(stitched, key=lambda match: match.group(2))[len(stitched) // 2]
    body = re.sub(r"\.SCD\([^()]*\)", ".SCD(1'b0)", victim.group(3), count=1)
    print(f"BREAK  scan input of {victim.group(2).lstrip(chr(92))} tied low")
    return netlist_text[:victim.start(3)] + body + netlist_text[victim.end(3):]


def build_and_run(simulator, work, sources, cycles, seed, timeout):
    bench = work / "scan_shift_tb.v"
    bench.write_text(BENCH.replace("CYCLES", str(cycles)))
    files = [str(bench)] + [str(source) for source in sources]
    if simulator == "verilator":
        build = [tool("verilator"), "--binary", "--timing", "-j", "2", "--threads", "1"] + VERILATOR_OPTIONS + [
                 "--top-module", BENCH_TOP, "-Mdir", str(work / "verilator"), "-o", "scan_shift_sim"] + files
        simulate = [str(work / "verilator" / "scan_shift_sim"), "+verilator+rand+reset+2", f"+verilator+seed+{seed}"]
    else:
        build = [tool("iverilog"), "-g2012", "-o", str(work / "scan_shift.vvp"), "-s", BENCH_TOP] + files
        simulate = [tool("vvp"), "-n", str(work / "scan_shift.vvp")]
    build_time = run(build, work / "build.log", timeout, work)
    simulation_time = run(simulate, work / "simulation.log", timeout, work)
    return build_time, simulation_time


def read_samples(path, cycles):
    if not path.is_file():
        raise CannotRun(f"the simulation wrote no {path.name}")
    lines = path.read_text().split()
    if len(lines) != cycles or any(len(line) != CHAINS for line in lines):
        raise CannotRun(f"{path.name} holds {len(lines)} samples of {cycles}, or a malformed one")
    # one line per cycle, e_out_data[3:0] then w_out_data[3:0], most significant first
    return [[line[CHAINS - 1 - chain] for line in lines] for chain in range(CHAINS)]


def latency(given, returned):
    cycles = len(given)
    for delay in range(1, cycles - LEAST_COMPARED + 1):
        if all(returned[cycle] == given[cycle - delay] for cycle in range(delay, cycles)):
            return delay
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--simulator", choices=["verilator", "icarus"], default="verilator")
    parser.add_argument("--work", default="build/scan-shift")
    parser.add_argument("--cycles", type=int, help="shift cycles; default the longest balanced chain plus 256")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each tool run")
    parser.add_argument("--break", dest="cut", action="store_true", help="tie one scan input low to see the check fail")
    arguments = parser.parse_args()
    report = Report()
    start = time.monotonic()
    try:
        work = pathlib.Path(arguments.work).resolve()
        shutil.rmtree(work, ignore_errors=True)
        work.mkdir(parents=True)
        source = pathlib.Path(arguments.netlist)
        if not source.is_file():
            raise CannotRun(f"{source} not found")
        netlist = netlist_from(source, work, arguments.timeout)
        text = netlist.read_text()
        if not re.search(r"^module\s+kingfisher\b", text, re.M):
            raise CannotRun(f"{netlist} has no module kingfisher")
        text = separate_names(text)
        models, scan_cells = cell_models(text, work, arguments.timeout)
        flops = instances(text, scan_cells) if scan_cells else []
        if not flops:
            raise CannotRun("no scan flip-flop in the netlist")
        if arguments.cut:
            text = break_chain(text, flops)
        shifted = work / "kingfisher.v"
        shifted.write_text(text)

        cycles = arguments.cycles or math.ceil(BALANCE * len(flops) / CHAINS) + MARGIN
        generator = random.Random(arguments.seed)
        given = [[str(generator.randint(0, 1)) for _ in range(cycles)] for _ in range(CHAINS)]
        # pattern.mem holds e_in_data[3:0] then w_in_data[3:0] for each cycle
        (work / "pattern.mem").write_text(
            "".join("".join(given[chain][cycle] for chain in reversed(range(CHAINS))) + "\n" for cycle in range(cycles)))
        print(f"INFO  {len(flops)} scan flip-flops in {source.name}, {cycles} shift cycles of {PERIOD_NS} ns "
              f"in {arguments.simulator}")

        build_time, simulation_time = build_and_run(arguments.simulator, work, [models, shifted], cycles,
                                                    arguments.seed, arguments.timeout)
        returned = read_samples(work / "samples.txt", cycles)
        delays = []
        for chain in range(CHAINS):
            delay = latency(given[chain], returned[chain])
            delays.append(delay)
            if delay is not None:
                report.item(f"chain {chain} from {SCAN_IN[chain]} to {SCAN_OUT[chain]}", True,
                            f"pattern back after {delay} cycles, {cycles - delay} bits compared")
                continue
            unknown = [cycle for cycle, value in enumerate(returned[chain]) if value not in "01"]
            ones = returned[chain].count("1")
            report.item(f"chain {chain} from {SCAN_IN[chain]} to {SCAN_OUT[chain]}", False,
                        f"pattern not back within {cycles - LEAST_COMPARED} cycles; output {ones} ones, "
                        f"{len(unknown)} unknown in {cycles} samples"
                        + (f", last unknown at cycle {unknown[-1]}" if unknown else ""))
        measured = sum(delay for delay in delays if delay is not None)
        report.item("latencies add up to the scan flip-flops of the netlist",
                    None not in delays and measured == len(flops),
                    f"{measured} of {len(flops)}" if None not in delays else "not every chain measured")
        print(f"INFO  run time: build {build_time:.1f} s, shift {simulation_time:.2f} s, "
              f"total {time.monotonic() - start:.1f} s")
    except CannotRun as problem:
        print(f"ERROR  {problem}")
        return 2
    except Exception as problem:
        print(f"ERROR  simulation failed to run: {type(problem).__name__}: {problem}")
        return 2
    print(f"{'SCAN SHIFT PASS' if report.misses == 0 else 'SCAN SHIFT FAIL'} ({report.misses} missed)")
    return 0 if report.misses == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
