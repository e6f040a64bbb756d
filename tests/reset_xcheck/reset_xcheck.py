"""Four-state reset check of the Kingfisher-PPX chip in Icarus Verilog.

Every flop and memory starts unknown, rst_n is held low for its minimum length with all five clocks
running, and no control or data output of the chip may be X or Z after its release.
Exit 0 when every output stays known, 1 when one does not, 2 when the check cannot run.
"""

import argparse
import json
import os
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
BENCH = pathlib.Path(__file__).resolve().parent / "reset_xcheck_tb.sv"
BENCH_TOP = "reset_xcheck_tb"
SRAM = "RM_IHPSG13_2P_256x32_c2_bm_bist"
CLOCKS = {
    "core_clk": "CORE_PERIOD_NS",
    "eg_clk": "EGRESS_PERIOD_NS",
    "w_in_clk": "WEST_LINE_PERIOD_NS",
    "e_in_clk": "EAST_LINE_PERIOD_NS",
    "spi_sclk": "SPI_PERIOD_NS",
}
OUTPUTS = ["w_out_frame", "e_out_frame", "w_out_clk", "e_out_clk", "spi_miso", "irq_n",
           "bist_done", "bist_fail", "w_out_data", "e_out_data"]

# the only compiler message the kit's cell models are allowed to raise
KIT_SPECIFY = re.compile(r"sg13g2_stdcell\.v:\d+: sorry: ifnone with an edge-sensitive path is not supported\.$")
FINISH = re.compile(r".*: \$finish called at \d+ \(1fs\)$")
OUTPUT_LINE = re.compile(
    r"XCHECK output (\w+) in_reset (\S+) final (\S+) changes (\d+) "
    r"last_unknown_ns (-?[\d.]+) late_samples (\d+) first_late_ns (-?[\d.]+)$")


class CannotRun(Exception):
    pass


def kit_files():
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        raise CannotRun("PDK_ROOT is not set")
    kit = pathlib.Path(pdk) / "ihp-sg13g2" / "libs.ref"
    liberty = [
        kit / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib",
        kit / "sg13g2_io" / "lib" / "sg13g2_io_typ_1p2V_3p3V_25C.lib",
        kit / "sg13g2_sram" / "lib" / f"{SRAM}_typ_1p20V_25C.lib",
    ]
    models = [
        kit / "sg13g2_io" / "verilog" / "sg13g2_io.v",
        kit / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v",
        kit / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v",
        kit / "sg13g2_sram" / "verilog" / f"{SRAM}.v",
        kit / "sg13g2_sram" / "verilog" / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
    ]
    missing = [str(path) for path in liberty + models if not path.is_file()]
    if missing:
        raise CannotRun("kit file missing: " + ", ".join(missing))
    return liberty, models


def run(command, log, timeout):
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CannotRun(f"{command[0]} ran past {timeout} s")
    log.write_text(result.stdout + result.stderr)
    return result


def elaborate(root, work, liberty):
    design = json.loads((root / "design.json").read_text())
    sources = [root / name for name in design["files"]]
    missing = [str(path) for path in sources if not path.is_file()]
    if missing:
        raise CannotRun("design file missing: " + ", ".join(missing))

    # Icarus 13 takes a variable index only in the last dimension of a packed array, which the RTL
    # uses freely, so the design is elaborated by the synthesis front end and written back out as
    # word-level Verilog. Kit cells stay instances, linked later to the kit's own models. The
    # assertions are left out because write_verilog drops them in any case.
    elaborated = work / "kingfisher_elaborated.v"
    script = [f"read_liberty -lib {path}" for path in liberty]
    script += [
        f"read_slang --ignore-assertions --top {design['top']} " + " ".join(str(path) for path in sources),
        "select -assert-none a:init",
        "bwmuxmap",
        f"write_verilog -noattr {elaborated}",
    ]
    result = run(["yosys", "-l", str(work / "yosys.log"), "-q", "-p", "; ".join(script)],
                 work / "yosys.out", 300)
    if result.returncode != 0 or not elaborated.is_file():
        tail = (result.stdout + result.stderr).strip().splitlines()[-5:]
        raise CannotRun("yosys failed: " + " | ".join(tail))

    # write_verilog leaves any cell it cannot express as an instance of a $ module
    stray = sorted(set(re.findall(r"^\s*\\?(\$\w+)\s", elaborated.read_text(), re.MULTILINE)))
    if stray:
        raise CannotRun("elaborated netlist keeps internal cells: " + ", ".join(stray))
    return design, elaborated


def clock_periods(design):
    periods = {clock["port"]: clock["period_ns"] for clock in design.get("clocks", [])}
    missing = [port for port in CLOCKS if port not in periods]
    if missing:
        raise CannotRun("design.json gives no period for " + ", ".join(missing))
    for port in CLOCKS:
        if round(periods[port] * 1e6) % 20:
            raise CannotRun(f"{port} period {periods[port]} ns is not a multiple of 20 fs")
    return {CLOCKS[port]: periods[port] for port in CLOCKS}


def compile_bench(work, elaborated, models, settings):
    image = work / "reset_xcheck.vvp"

    # FUNCTIONAL selects the behavioural model inside the kit's SRAM view
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", BENCH_TOP, "-o", str(image)]
    for name, value in settings.items():
        command += ["-P", f"{BENCH_TOP}.{name}={value}"]
    command += [str(BENCH), str(elaborated)] + [str(path) for path in models]
    result = run(command, work / "iverilog.log", 300)
    messages = [line for line in (result.stdout + result.stderr).splitlines()
                if line.strip() and not KIT_SPECIFY.search(line)]
    if result.returncode != 0 or messages:
        raise CannotRun("iverilog: " + " | ".join(messages[:8] or [f"exit {result.returncode}"]))
    return image


def simulate(work, image, timeout):
    result = run(["vvp", "-n", str(image)], work / "vvp.log", timeout)
    if result.returncode != 0:
        raise CannotRun(f"vvp exited {result.returncode}")
    lines = [line for line in (result.stdout + result.stderr).splitlines() if line.strip()]
    stray = [line for line in lines if not line.startswith("XCHECK ") and not FINISH.match(line)]
    if stray:
        raise CannotRun("unexpected simulator output: " + " | ".join(stray[:5]))
    if "XCHECK done" not in lines:
        raise CannotRun("the bench did not finish")
    return lines


def judge(lines):
    release = bound = samples = None
    seen = {}
    for line in lines:
        if line.startswith("XCHECK release_ns"):
            fields = line.split()
            release, bound = float(fields[2]), float(fields[4])
        elif line.startswith("XCHECK samples"):
            samples = int(line.split()[2])
        elif line.startswith("XCHECK output"):
            match = OUTPUT_LINE.match(line)
            if not match:
                raise CannotRun(f"unparsed bench line: {line}")
            name, in_reset, final, changes, last_unknown, late, first_late = match.groups()
            seen[name] = (in_reset, final, int(changes), float(last_unknown), int(late), float(first_late))
    if release is None or not samples:
        raise CannotRun("the bench reported no release or no samples")
    if sorted(seen) != sorted(OUTPUTS):
        raise CannotRun("the bench reported outputs " + ", ".join(sorted(seen)))

    print(f"reset released at {release:.0f} ns, checked from {bound - release:.0f} ns after it, {samples} samples")
    misses = 0
    for name in OUTPUTS:
        in_reset, final, changes, last_unknown, late, first_late = seen[name]
        if last_unknown < 0:
            known = "never unknown"
        elif last_unknown < release:
            known = f"last unknown {last_unknown:.1f} ns into reset"
        else:
            known = f"last unknown {last_unknown - release:.1f} ns after release"
        figure = f"in reset {in_reset}, at end {final}, {changes} changes, {known}"
        if late:
            misses += 1
            figure += f", X or Z in {late} samples from {first_late - release:.1f} ns after release"
        print(f"{'FAIL' if late else 'PASS'}  {name}: {figure}")
    return misses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", type=pathlib.Path, default=ROOT, help="checkout holding design.json")
    parser.add_argument("--work", type=pathlib.Path, help="folder for generated files")
    parser.add_argument("--reset-ns", type=float, default=1000.0, help="rst_n low time, the specified minimum")
    parser.add_argument("--settle-cycles", type=int, default=0, help="core cycles after release left unchecked")
    parser.add_argument("--check-us", type=float, default=130.0,
                        help="time checked after the bound, by default one whole 125 us egress frame and a margin")
    parser.add_argument("--timeout", type=int, default=600)
    arguments = parser.parse_args()
    root = arguments.root.resolve()
    work = (arguments.work or root / "build" / "reset_xcheck").resolve()
    try:
        for tool in ["yosys", "iverilog", "vvp"]:
            if not shutil.which(tool):
                raise CannotRun(f"{tool} not found")
        work.mkdir(parents=True, exist_ok=True)
        liberty, models = kit_files()
        design, elaborated = elaborate(root, work, liberty)
        if design["top"] != "kingfisher":
            raise CannotRun(f"the bench drives kingfisher, design.json names {design['top']}")
        settings = clock_periods(design)
        settings.update(RESET_NS=arguments.reset_ns, SETTLE_CYCLES=arguments.settle_cycles,
                        CHECK_US=arguments.check_us)
        image = compile_bench(work, elaborated, models, settings)
        print("clocks " + ", ".join(f"{port} {settings[name]} ns" for port, name in CLOCKS.items())
              + f", rst_n low {arguments.reset_ns:.0f} ns")
        misses = judge(simulate(work, image, arguments.timeout))
    except CannotRun as problem:
        print(f"ERROR  {problem}")
        return 2
    except Exception as problem:
        print(f"ERROR  check failed to run: {type(problem).__name__}: {problem}")
        return 2
    print(f"{'RESET XCHECK PASS' if misses == 0 else 'RESET XCHECK FAIL'} ({misses} of {len(OUTPUTS)} outputs unknown)")
    return 0 if misses == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
