"""Usage: python3 scripts/egress_capacity.py --bench FILE --out DIR --pending FILE

Runs the capacity run of the case bench at a load of 0.99 bytes per core cycle, the specification's bound
for the egress lanes. While they fall short, the pending list must hold a row 'egress-capacity' whose first
figure is the highest load, in steps of 0.01, that they carry: the run must pass at that load and fail
0.01 above it. The loads run side by side. A run passes when the bench passes every map that it announces,
with one FIGURE line for each. Exit status 0 when the bound is met, or when the miss is listed with a true
figure; 1 when not; 2 when the check cannot run.
"""

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys

BOUND = 0.99
KEY = "egress-capacity"
PARALLEL = 3


class CannotRun(Exception):
    pass


def listed_figure(pending):
    """The figure of the pending row, None when there is no row."""
    try:
        with open(pending) as handle:
            lines = handle.read().splitlines()
    except FileNotFoundError:
        return None
    except OSError as error:
        raise CannotRun(f"cannot read {pending}: {error}")
    rows = [line for line in lines if line.split()[:1] == [KEY]]
    if not rows:
        return None
    if len(rows) > 1:
        raise CannotRun(f"{len(rows)} rows {KEY} in {pending}")
    found = re.match(rf"{KEY}\s+(\d\.\d\d)\b", rows[0])
    if not found:
        raise CannotRun(f"no figure after {KEY} in {pending}: {rows[0]}")
    return float(found.group(1))


def verdict(lines, load, log):
    """'passed' or 'failed' from the bench's lines, with the map lines and figures behind it."""
    announced = [int(line.split()[1]) for line in lines if re.fullmatch(r"MAPS \d+", line)]
    maps = [line for line in lines if line.startswith("MAP ")]
    failed = [line for line in maps if not line.endswith(": passed")]
    figures = [float(line.split()[2]) for line in lines if line.startswith("FIGURE egress_bytes_per_cycle ")]
    if "BENCH PASS" in lines:
        if len(announced) != 1 or announced[0] < 1:
            raise CannotRun(f"capacity run at {load:.2f} passed without one MAPS line, see {log}")
        if len(maps) != announced[0] or failed or len(figures) != announced[0]:
            raise CannotRun(f"capacity run at {load:.2f} passed with {len(maps)} map lines ({len(failed)} not "
                            f"passed) and {len(figures)} figures for {announced[0]} maps, see {log}")
        return "passed", maps, figures
    if any(line.startswith("BENCH FAIL") for line in lines):
        return "failed", maps, figures
    return None, maps, figures


def run(bench, out, load):
    """The capacity run at this load: its verdict and the lines to show."""
    log = os.path.join(out, f"capacity_{load:.2f}.run")
    try:
        result = subprocess.run([bench, "+test=capacity", f"+load={load:.2f}"], capture_output=True, text=True,
                                timeout=900)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise CannotRun(f"capacity run at {load:.2f}: {error}")
    with open(log, "w") as handle:
        handle.write(result.stdout + result.stderr)
    outcome, maps, figures = verdict(result.stdout.splitlines(), load, log)
    if outcome is None:
        raise CannotRun(f"capacity run at {load:.2f} gave no verdict (exit {result.returncode}), see {log}")
    shown = "none" if not figures else f"{min(figures):.5f}"
    passed = sum(1 for line in maps if line.endswith(": passed"))
    report = [f"egress capacity run at {load:.2f}: {outcome}, {passed} of {len(maps)} maps passed, "
              f"lowest lane figure {shown} ({log})"]
    report += [f"  {line}" for line in maps if not line.endswith(": passed")]
    return outcome, report


def run_loads(bench, out, loads):
    """The verdicts of the loads, run side by side, in the order given."""
    with concurrent.futures.ThreadPoolExecutor(max_workers=PARALLEL) as pool:
        futures = [pool.submit(run, bench, out, load) for load in loads]
        results = [future.result() for future in futures]
    for _, report in results:
        print("\n".join(report))
    return [outcome for outcome, _ in results]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bench", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--pending", required=True)
    args = parser.parse_args()

    try:
        if not os.access(args.bench, os.X_OK):
            raise CannotRun(f"no bench {args.bench}")
        os.makedirs(args.out, exist_ok=True)
        listed = listed_figure(args.pending)
        loads = [BOUND]
        if listed is not None and listed < BOUND:
            loads += [listed, round(listed + 0.01, 2)]
        outcomes = run_loads(args.bench, args.out, loads)
        if outcomes[0] == "passed":
            if listed is not None:
                print(f"egress capacity: the lanes carry {BOUND}, so the row {KEY} must leave {args.pending}")
                return 1
            print(f"egress capacity: {BOUND} met")
            return 0
        if listed is None:
            print(f"egress capacity: below {BOUND} and not listed in {args.pending}")
            return 1
        if listed >= BOUND:
            print(f"egress capacity: the row {KEY} gives {listed:.2f}, not below {BOUND}")
            return 1
        if outcomes[1] != "passed":
            print(f"egress capacity: the lanes do not carry the listed {listed:.2f}")
            return 1
        if outcomes[2] != "failed":
            print(f"egress capacity: the lanes carry {listed + 0.01:.2f}, above the listed {listed:.2f}")
            return 1
    except CannotRun as error:
        print(f"egress capacity: cannot run, {error}")
        return 2
    print(f"egress capacity: {listed:.2f} against {BOUND}, a miss listed in {args.pending} (OPEN)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
