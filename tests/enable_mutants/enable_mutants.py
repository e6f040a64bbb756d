"""Probe: does the chip bench catch a fault in a clock gate enable?

Each mutant of tests/cases/enable_mutants.json changes one enable term in one RTL file. The chip bench is
built with the mutated file in place of the committed one and runs every run of design.json's bench,
stopping at the first run that fails. A mutant is caught when a run ends without BENCH PASS, exits
non-zero or runs past its time-out; otherwise it survived. The unmutated design runs first and must pass
every run, or nothing is judged.

Each survivor then goes to the sequential equivalence proof of scripts/equiv_gating.py, its mutated
module against the release 1.1 RTL with the gates taken as enables: "equivalent" when proved (the change
cannot be seen at the module's pins, so no bench can catch it), "differs" when the proof finds a run
from reset on which the module's outputs part (a gap in the bench), "undecided" otherwise.

Exit 0 when every mutant was judged (the survivors are listed, not hidden), 1 when the probe cannot
run: a tool or file missing, a 'from' text not found exactly once, the unmutated bench failing.
"""

import argparse
import concurrent.futures
import subprocess
import json
import pathlib
import re
import shutil
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "tests" / "gate_activity"))

import gate_activity  # noqa: E402
from gate_activity import Failed  # noqa: E402

CASES = ROOT / "tests" / "cases" / "enable_mutants.json"
SEED = gate_activity.SEED
FIELDS = {"id", "file", "from", "to", "what"}
BENCH_LINE = re.compile(r"^BENCH (PASS|FAIL)\b")
EQUIV = ROOT / "scripts" / "equiv_gating.py"
EQUIV_LINE = re.compile(r"^EQUIV (\S+) (proved|failed|undecided) (.*)$")


def load(path):
    """The mutants, each checked for its fields and a unique name."""
    try:
        data = json.loads(pathlib.Path(path).read_text())
    except (OSError, ValueError) as problem:
        raise Failed(f"{path}: {problem}")
    mutants = data.get("mutants") if isinstance(data, dict) else None
    if not mutants:
        raise Failed(f"{path} lists no mutant")
    seen = set()
    for number, mutant in enumerate(mutants, 1):
        if not isinstance(mutant, dict) or set(mutant) != FIELDS:
            raise Failed(f"{path}: mutant {number} needs exactly the fields {', '.join(sorted(FIELDS))}")
        if mutant["id"] in seen:
            raise Failed(f"{path}: mutant {mutant['id']} listed twice")
        if mutant["from"] == mutant["to"]:
            raise Failed(f"{path}: mutant {mutant['id']} changes nothing")
        seen.add(mutant["id"])
    return mutants


def mutate(root, mutant, work):
    """A copy of the mutant's file with its one change; the design's own file is not touched."""
    source = root / mutant["file"]
    if not source.is_file():
        raise Failed(f"mutant {mutant['id']}: {mutant['file']} not found")
    text = source.read_text()
    count = text.count(mutant["from"])
    if count != 1:
        raise Failed(f"mutant {mutant['id']}: its text occurs {count} times in {mutant['file']}, not once")
    work.mkdir(parents=True, exist_ok=True)
    copy = work / source.name
    copy.write_text(text.replace(mutant["from"], mutant["to"]))
    return source, copy


def verdict(log):
    """PASS when the bench's last verdict line is BENCH PASS and no BENCH FAIL stands before it."""
    lines = [line.strip() for line in pathlib.Path(log).read_text(errors="replace").splitlines()]
    verdicts = [line for line in lines if BENCH_LINE.match(line)]
    if not verdicts:
        return "no verdict"
    if any(line.startswith("BENCH FAIL") for line in verdicts) or verdicts[-1] != "BENCH PASS":
        return next(line for line in verdicts if line.startswith("BENCH FAIL"))[:120]
    return "PASS"


def runs_of(design, periods):
    runs = design["bench"].get("plusargs", [])
    if not runs:
        raise Failed("design.json's bench lists no run")
    result = []
    for entry in runs:
        arguments = entry.split()
        if not any(argument.startswith("+verilator+seed+") for argument in arguments):
            arguments.append(f"+verilator+seed+{SEED}")
        result.append((arguments[0], arguments + [f"+period_ns={periods['core_clk']}"]))
    return result


def build(root, work, design, sources, models, jobs, timeout):
    work.mkdir(parents=True, exist_ok=True)
    objects = work / "obj"
    if objects.exists():
        shutil.rmtree(objects)
    command = [gate_activity.tool("verilator")] + gate_activity.VERILATOR_OPTIONS
    command += ["-j", str(jobs), "--Mdir", str(objects), "--top-module", design["bench"]["top"], "-o", "bench",
                "-MAKEFLAGS", f"OPT_FAST={gate_activity.OPTIMIZE}", "-MAKEFLAGS",
                f"OPT_GLOBAL={gate_activity.OPTIMIZE}", "-MAKEFLAGS", "OBJCACHE="]
    command += [f"-I{root / name}" for name in design["bench"].get("inc", [])]
    command += [str(path) for path in sources + [models]]
    gate_activity.run(command, work / "build.log", timeout, cwd=root)
    return objects / "bench"


def bench(root, work, binary, runs, timeouts, stop_at_first):
    """Each run's outcome: PASS, or the reason it failed."""
    outcomes = []
    for number, (name, arguments) in enumerate(runs):
        log = work / f"run{number}.log"
        start = time.monotonic()
        try:
            gate_activity.run([str(binary)] + arguments, log, timeouts[number], cwd=root)
            outcome = verdict(log)
        except Failed as problem:
            first = str(problem).splitlines()[0]
            outcome = "time-out" if "ran past" in first else (verdict(log) if log.is_file() else first)
            if outcome == "PASS":
                outcome = first
        outcomes.append((name, outcome, time.monotonic() - start))
        if outcome != "PASS" and stop_at_first:
            break
    return outcomes


def classify(root, mutant, copy, work, timeout):
    """The equivalence proof of the mutated module against release 1.1: equivalent, differs or undecided."""
    rtl = work / "rtl"
    if rtl.exists():
        shutil.rmtree(rtl)
    shutil.copytree(root / "rtl", rtl)
    shutil.copy(copy, rtl / copy.name)
    module = pathlib.Path(mutant["file"]).stem
    log = work / "equiv.log"
    command = [sys.executable, str(EQUIV), "--rtl", str(rtl), "--design", str(root / "design.json"),
               "--module", module, "--work", str(work / "equiv")]
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, cwd=root, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        return "undecided", f"proof ran past {timeout} s"
    lines = [EQUIV_LINE.match(line) for line in log.read_text(errors="replace").splitlines()]
    lines = [match for match in lines if match and match.group(1) == module]
    if result.returncode not in (0, 1) or len(lines) != 1:
        raise Failed(f"mutant {mutant['id']}: the equivalence proof did not run (exit {result.returncode}, "
                     f"log {log})")
    state, counts = lines[0].group(2), lines[0].group(3)
    if state == "proved" and result.returncode == 0:
        return "equivalent", counts
    if state == "failed" and "diverges_from_reset" in counts:
        return "differs", counts
    return "undecided", f"{state}: {counts}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", type=pathlib.Path, default=ROOT)
    parser.add_argument("--cases", type=pathlib.Path, default=CASES)
    parser.add_argument("--work", type=pathlib.Path)
    parser.add_argument("--only", help="comma-separated mutant names")
    parser.add_argument("--parallel", type=int, default=3, help="mutants built and run side by side")
    parser.add_argument("--jobs", type=int, default=2, help="compile jobs of each build")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for a build")
    arguments = parser.parse_args()
    root = arguments.root.resolve()
    work = (arguments.work or ROOT / "build" / "enable-mutants").resolve()
    start = time.monotonic()
    try:
        mutants = load(arguments.cases)
        if arguments.only:
            wanted = arguments.only.split(",")
            unknown = sorted(set(wanted) - {mutant["id"] for mutant in mutants})
            if unknown:
                raise Failed(f"no mutant named {', '.join(unknown)}")
            mutants = [mutant for mutant in mutants if mutant["id"] in wanted]
        design, sources, _ = gate_activity.design_settings(root)
        periods = {clock["port"]: clock["period_ns"] for clock in design["clocks"]}
        runs = runs_of(design, periods)
        work.mkdir(parents=True, exist_ok=True)
        copies = {mutant["id"]: mutate(root, mutant, work / mutant["id"]) for mutant in mutants}
        models, _ = gate_activity.cell_models(work, gate_activity.kit_liberty(), arguments.timeout)

        # the unmutated design must pass every run; its run times set the time-outs
        binary = build(root, work / "unmutated", design, sources, models, arguments.jobs * arguments.parallel,
                       arguments.timeout)
        baseline = bench(root, work / "unmutated", binary, runs, [arguments.timeout] * len(runs), False)
        failing = [f"{name}: {outcome}" for name, outcome, _ in baseline if outcome != "PASS"]
        if failing:
            raise Failed("the unmutated bench fails, so no mutant is judged: " + "; ".join(failing))
        timeouts = [int(3 * seconds) + 60 for _, _, seconds in baseline]
        print(f"unmutated: {len(runs)} of {len(runs)} runs pass in {sum(s for _, _, s in baseline):.0f} s")

        def judge(mutant):
            source, copy = copies[mutant["id"]]
            place = work / mutant["id"]
            mutated = [copy if path.resolve() == source.resolve() else path for path in sources]
            if mutated.count(copy) != 1:
                raise Failed(f"mutant {mutant['id']}: {mutant['file']} is not a design source")
            binary = build(root, place, design, mutated, models, arguments.jobs, arguments.timeout)
            return bench(root, place, binary, runs, timeouts, True)

        results = {}
        with concurrent.futures.ThreadPoolExecutor(arguments.parallel) as pool:
            futures = {pool.submit(judge, mutant): mutant for mutant in mutants}
            for future in concurrent.futures.as_completed(futures):
                mutant = futures[future]
                results[mutant["id"]] = future.result()
                outcomes = results[mutant["id"]]
                name, outcome, _ = outcomes[-1]
                state = "survived" if outcome == "PASS" else f"caught by {name}: {outcome}"
                print(f"{mutant['id']}: {state}", flush=True)

        survivors = [mutant for mutant in mutants if results[mutant["id"]][-1][1] == "PASS"]
        classes = {}
        for mutant in survivors:
            classes[mutant["id"]] = classify(root, mutant, copies[mutant["id"]][1], work / mutant["id"],
                                             arguments.timeout)
            print(f"{mutant['id']}: survived, {classes[mutant['id']][0]} ({classes[mutant['id']][1]})",
                  flush=True)
    except Failed as problem:
        print(f"FAIL  {problem}")
        return 1
    except Exception as problem:
        print(f"FAIL  probe failed to run: {type(problem).__name__}: {problem}")
        return 1

    lines = ["mutant  caught by, or survived and the proof's verdict  what", ""]
    for mutant in mutants:
        name, outcome, _ = results[mutant["id"]][-1]
        if outcome == "PASS":
            state, counts = classes[mutant["id"]]
            lines.append(f"{mutant['id']}  SURVIVED, {state} ({counts})  {mutant['what']}")
        else:
            lines.append(f"{mutant['id']}  {name} ({outcome})  {mutant['what']}")
    caught = len(mutants) - len(survivors)
    tally = {state: sum(1 for value, _ in classes.values() if value == state)
             for state in ("equivalent", "differs", "undecided")}
    lines += ["", f"{caught} of {len(mutants)} enable mutants caught by the chip bench, {len(survivors)} survived: "
              f"{tally['equivalent']} proved equivalent to release 1.1, {tally['differs']} differ from it "
              f"(not caught by the bench), {tally['undecided']} undecided"]
    (work / "mutants.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"\nall {time.monotonic() - start:.0f} s; table in {work / 'mutants.txt'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
