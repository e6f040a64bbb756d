"""Usage: python3 scripts/macro_pins.py [--modes func,mbist] [--exceptions DIR] SIGNOFF_OUT

Worst setup and hold slack of each SRAM pin group, in each mode and at each corner, from the slack facts
of a sign-off run (SIGNOFF_OUT/kingfisher/timing/MODE/CORNER/sta.tsv). Inputs are judged as endpoints,
data outputs as startpoints. With --exceptions, DIR holds exceptions_0.tsv and exceptions_1.tsv from
flow/macro_exceptions.tcl, the functional pins' slacks with the functional constraints as they stand and
with their path exceptions left out, which must be equal.

Exit status 0 with every group timed and met and no exception at the pins, 1 on a miss or an exception,
2 when a report is missing or a group is timed other than expected.
"""

import argparse
import pathlib
import re
import sys

MACRO = re.compile(r"g_bank\[(\d)\]\.u_bank/u_sram/u_macro/([AB])_(\w+?)(\[\d+\])?$")
GROUPS = {
    "ADDR": "address",
    "DIN": "data in",
    "BM": "byte mask",
    "MEN": "enables",
    "WEN": "enables",
    "REN": "enables",
    "DOUT": "data out",
    "BIST_ADDR": "BIST pins",
    "BIST_DIN": "BIST pins",
    "BIST_BM": "BIST pins",
    "BIST_MEN": "BIST pins",
    "BIST_WEN": "BIST pins",
    "BIST_REN": "BIST pins",
    "BIST_EN": "BIST pins",
}
ORDER = ["address", "data in", "byte mask", "enables", "data out", "BIST pins"]

# groups with no timed path, and why; a listed group that is timed is an error too, so the list stays true
UNTIMED = {
    ("func", "port B data in"): "tied low, port B only reads",
    ("func", "port B byte mask"): "tied low, port B only reads",
}
UNTIMED.update({("mbist", f"port {port} {name}"): "the BIST owns the macros, functional MEN held low"
                for port in "AB" for name in ("address", "data in", "byte mask", "enables")})


def group_of(pin):
    match = MACRO.search(pin)
    if not match or match.group(3) not in GROUPS:
        return None
    return f"port {match.group(2)} {GROUPS[match.group(3)]}"


def read_facts(path):
    worst = {}
    seen = False
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "end":
            seen = True
        if fields[0] != "slack" or fields[2] not in ("setup", "hold"):
            continue
        if len(fields) != 7:
            raise ValueError(f"{path}: unparsed slack line: {line}")
        check, slack, endpoint, startpoint = fields[2], float(fields[4]), fields[5], fields[6]
        for pin in (endpoint, startpoint):
            group = group_of(pin)
            if group is None:
                continue
            # data out is a startpoint only; every other pin is an endpoint only
            if ("data out" in group) != (pin == startpoint):
                continue
            key = (group, check)
            if key not in worst or slack < worst[key][0]:
                worst[key] = (slack, endpoint, startpoint)
    if not seen:
        raise ValueError(f"{path}: no end line, the report is incomplete")
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("out", type=pathlib.Path)
    parser.add_argument("--modes", default="func,mbist")
    parser.add_argument("--exceptions", type=pathlib.Path)
    args = parser.parse_args()

    timing = args.out / "kingfisher" / "timing"
    status = 0
    groups = [f"port {port} {name}" for name in ORDER for port in "AB"]
    print(f"{'mode':6} {'corner':16} {'pin group':20} {'setup (ns)':>11} {'hold (ns)':>10}")
    for mode in args.modes.split(","):
        corners = sorted(path.name for path in (timing / mode).glob("*") if path.is_dir()) \
            if (timing / mode).is_dir() else []
        if not corners:
            print(f"{mode}: no corner was timed", file=sys.stderr)
            return 2
        for corner in corners:
            try:
                worst = read_facts(timing / mode / corner / "sta.tsv")
            except (OSError, ValueError) as error:
                print(error, file=sys.stderr)
                return 2
            for group in groups:
                cells = []
                reason = UNTIMED.get((mode, group))
                for check in ("setup", "hold"):
                    if (group, check) not in worst:
                        if reason is None:
                            print(f"{mode} {corner} {group}: no timed {check} path", file=sys.stderr)
                            status = 2
                        cells.append("untimed")
                        continue
                    if reason is not None:
                        print(f"{mode} {corner} {group}: listed as untimed ({reason}) but timed",
                              file=sys.stderr)
                        status = 2
                    slack = worst[(group, check)][0]
                    if slack < 0 and status == 0:
                        status = 1
                    cells.append(f"{slack:+.3f}")
                note = f"  {reason}" if reason else ""
                print(f"{mode:6} {corner:16} {group:20} {cells[0]:>11} {cells[1]:>10}{note}")
    if args.exceptions:
        exceptions = compare_exceptions(args.exceptions)
        if exceptions and status != 2:
            status = exceptions
    return status


def read_pin_slacks(path):
    slacks = {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if len(fields) != 3 or fields[1] not in ("max", "min"):
            raise ValueError(f"{path}: unparsed line: {line}")
        slacks[(fields[0], fields[1])] = fields[2]
    if not slacks:
        raise ValueError(f"{path}: no pins")
    return slacks


def compare_exceptions(folder):
    try:
        kept = read_pin_slacks(folder / "exceptions_0.tsv")
        dropped = read_pin_slacks(folder / "exceptions_1.tsv")
    except (OSError, ValueError) as error:
        print(error, file=sys.stderr)
        return 2
    if kept.keys() != dropped.keys():
        print("the two exception reports list different pins", file=sys.stderr)
        return 2
    reached = sorted(key for key in kept if kept[key] != dropped[key])
    for pin, delay in reached:
        print(f"exception reaches {pin} ({delay}): {kept[(pin, delay)]} ns against {dropped[(pin, delay)]} ns"
              " without exceptions")
    timed = sum(1 for value in kept.values() if value != "untimed")
    print(f"functional macro pins: {len(kept)} checks, {timed} timed, {len(reached)} reached by an exception")
    return 1 if reached else 0


if __name__ == "__main__":
    sys.exit(main())
