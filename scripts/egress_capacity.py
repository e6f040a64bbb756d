"""Usage: python3 scripts/egress_capacity.py --bench FILE --out DIR --pending FILE [--jobs N]
       python3 scripts/egress_capacity.py --bench FILE --out DIR --sweep --loads L[,L] --seeds A-B [--maps N] [--jobs N]

Check (the first form): runs the capacity run of the case bench at a load of 0.99 bytes per core cycle, the
specification's bound for the egress lanes, at phase 0. While they fall short, the pending list must hold a row
'egress-capacity' whose first figure is a load, in steps of 0.01, that they carry at every placement of the check:
phase 0 and the seeds of SEEDS, each with every map. The same placements run 0.01 above the figure, and at least
one of them must fail there. The runs go side by side, --jobs at a time. A run passes when the bench passes every
map that it announces, with one FIGURE line for each. Exit status 0 when the bound is met, or when the miss is
listed with a figure that holds at every placement and is the highest that does; 1 when not; 2 when the check
cannot run.

Sweep (the second form): runs every load at every seed of the range, and prints for each load how many runs and
maps failed and at which seeds, as lines 'SWEEP load L: ...' and 'FAILED load L seed S: MAP ...'. It judges no
figure; exit status 0 when every run gave a verdict, 2 when one did not.
"""

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys

BOUND = 0.99
KEY = "egress-capacity"

# Seeds of the check's placements: seed 1, and seeds 2, 54, 136 and 241, at which sweeps of seeds 1 to 300 with the
# first three maps found runs failing at 0.66 (54, 136, 241) or at 0.67 and 0.68 (2, 54, 136); record 'Egress
# capacity at every phase'.
SEEDS = [1, 2, 54, 136, 241]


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


def placement(seed):
    return "phase 0" if seed == 0 else f"seed {seed}"


def verdict(lines, name, log):
    """'passed' or 'failed' from the bench's lines, with the map lines and figures behind it."""
    announced = [int(line.split()[1]) for line in lines if re.fullmatch(r"MAPS \d+", line)]
    maps = [line for line in lines if line.startswith("MAP ")]
    failed = [line for line in maps if not line.endswith(": passed")]
    figures = [float(line.split()[2]) for line in lines if line.startswith("FIGURE egress_bytes_per_cycle ")]
    if "BENCH PASS" in lines:
        if len(announced) != 1 or announced[0] < 1:
            raise CannotRun(f"capacity run {name} passed without one MAPS line, see {log}")
        if len(maps) != announced[0] or failed or len(figures) != announced[0]:
            raise CannotRun(f"capacity run {name} passed with {len(maps)} map lines ({len(failed)} not "
                            f"passed) and {len(figures)} figures for {announced[0]} maps, see {log}")
        return "passed", maps, figures
    if any(line.startswith("BENCH FAIL") for line in lines):
        return "failed", maps, figures
    return None, maps, figures


def run(bench, out, load, seed, maps=None):
    """The capacity run at this load and placement: its verdict, its map lines and the lines to show."""
    name = f"at {load:.2f}, {placement(seed)}"
    log = os.path.join(out, f"capacity_{load:.2f}_{'phase0' if seed == 0 else f'seed{seed}'}.run")
    command = [bench, "+test=capacity", f"+load={load:.2f}"]
    if seed:
        command.append(f"+seed={seed}")
    if maps:
        command.append(f"+maps={maps}")
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=1800)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise CannotRun(f"capacity run {name}: {error}")
    with open(log, "w") as handle:
        handle.write(result.stdout + result.stderr)
    outcome, map_lines, figures = verdict(result.stdout.splitlines(), name, log)
    if outcome is None:
        raise CannotRun(f"capacity run {name} gave no verdict (exit {result.returncode}), see {log}")
    shown = "none" if not figures else f"{min(figures):.5f}"
    passed = sum(1 for line in map_lines if line.endswith(": passed"))
    report = [f"egress capacity run {name}: {outcome}, {passed} of {len(map_lines)} maps passed, "
              f"lowest lane figure {shown} ({log})"]
    report += [f"  {line}" for line in map_lines if not line.endswith(": passed")]
    return outcome, map_lines, report


def run_all(bench, out, jobs, runs, maps=None, show=True):
    """The results of the (load, seed) runs, side by side, in the order given."""
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = [pool.submit(run, bench, out, load, seed, maps) for load, seed in runs]
        results = [future.result() for future in futures]
    if show:
        for _, _, report in results:
            print("\n".join(report))
    return results


def check(args):
    listed = listed_figure(args.pending)
    placements = [0] + SEEDS
    runs = [(BOUND, 0)]
    if listed is not None and listed < BOUND:
        above = round(listed + 0.01, 2)
        runs += [(listed, seed) for seed in placements] + [(above, seed) for seed in placements]
    results = run_all(args.bench, args.out, args.jobs, runs)
    outcomes = [outcome for outcome, _, _ in results]
    if outcomes[0] == "passed":
        if listed is not None:
            print(f"egress capacity: the lanes carry {BOUND}, so the row {KEY} must leave {args.pending}")
            return 1
        print(f"egress capacity: {BOUND} met at phase 0")
        return 0
    if listed is None:
        print(f"egress capacity: below {BOUND} and not listed in {args.pending}")
        return 1
    if listed >= BOUND:
        print(f"egress capacity: the row {KEY} gives {listed:.2f}, not below {BOUND}")
        return 1
    count = len(placements)
    at_listed = outcomes[1:1 + count]
    above_listed = outcomes[1 + count:]
    missed = [placement(seed) for seed, outcome in zip(placements, at_listed) if outcome != "passed"]
    if missed:
        print(f"egress capacity: the lanes do not carry the listed {listed:.2f} at {', '.join(missed)}")
        return 1
    if "failed" not in above_listed:
        print(f"egress capacity: the lanes carry {above:.2f}, above the listed {listed:.2f}, at all {count} "
              f"placements")
        return 1
    failing = [placement(seed) for seed, outcome in zip(placements, above_listed) if outcome == "failed"]
    print(f"egress capacity: {listed:.2f} against {BOUND} at {count} placements, {above:.2f} fails at "
          f"{', '.join(failing)}; a miss listed in {args.pending} (OPEN)")
    return 0


def seed_range(text):
    found = re.fullmatch(r"(\d+)-(\d+)", text)
    if not found or not 0 < int(found.group(1)) <= int(found.group(2)):
        raise argparse.ArgumentTypeError(f"seeds as A-B with 0 < A <= B, not {text}")
    return list(range(int(found.group(1)), int(found.group(2)) + 1))


def sweep(args):
    loads = [float(text) for text in args.loads.split(",")]
    runs = [(load, seed) for load in loads for seed in args.seeds]
    results = run_all(args.bench, args.out, args.jobs, runs, args.maps, show=False)
    for load in loads:
        mine = [(seed, result) for (each, seed), result in zip(runs, results) if each == load]
        failed_runs = [(seed, map_lines) for seed, (outcome, map_lines, _) in mine if outcome != "passed"]
        maps_run = sum(len(map_lines) for _, (_, map_lines, _) in mine)
        maps_failed = sum(1 for _, (_, map_lines, _) in mine for line in map_lines if not line.endswith(": passed"))
        seeds = " ".join(str(seed) for seed, _ in failed_runs) or "none"
        print(f"SWEEP load {load:.2f}: {len(failed_runs)} of {len(mine)} runs failed, {maps_failed} of {maps_run} "
              f"maps; failing seeds: {seeds}")
        for seed, map_lines in failed_runs:
            for line in map_lines:
                if not line.endswith(": passed"):
                    print(f"FAILED load {load:.2f} seed {seed}: {line}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bench", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--pending")
    parser.add_argument("--jobs", type=int, default=13)
    parser.add_argument("--sweep", action="store_true")
    parser.add_argument("--loads")
    parser.add_argument("--seeds", type=seed_range)
    parser.add_argument("--maps", type=int)
    args = parser.parse_args()
    if args.sweep and (not args.loads or not args.seeds):
        parser.error("--sweep needs --loads and --seeds")
    if not args.sweep and not args.pending:
        parser.error("the check needs --pending")

    try:
        if not os.access(args.bench, os.X_OK):
            raise CannotRun(f"no bench {args.bench}")
        os.makedirs(args.out, exist_ok=True)
        return sweep(args) if args.sweep else check(args)
    except CannotRun as error:
        print(f"egress capacity: cannot run, {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
