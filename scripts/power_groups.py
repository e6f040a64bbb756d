#!/usr/bin/env python3
"""Group the sign-off's per-instance power into pad, macro, clock, sequential and combinational.

The sign-off's power check writes one row per instance (power/instances.tsv: instance, cell and its
internal, switching, leakage and total power in watts) and no group totals. This script reads that
table with the final netlist and the kit's typical standard-cell Liberty, and sums it by group:

- pad: the kit's I/O cells (sg13g2_IOPad*), the bond pads and corner cells;
- macro: every other cell that the standard-cell Liberty does not hold (the SRAMs);
- clock: the clock network. Its nets are found backward from each register's clock pin, each latch's
  enable, each clock gate's CLK and each macro pin whose name ends in CLK: through buffers and
  inverters, a clock gate's CLK pin and a multiplexer's data pins, up to the pads. From those nets it
  is closed forward through the same kinds of cell, which takes in the tree's dummy loads. The clock
  gates and every cell that drives one of those nets are in the group; a cell of another kind that
  drives a clock net is counted in it and ends the trace (the count is printed);
- sequential: flip-flops and latches;
- combinational: the rest of the netlist's cells;
- physical: cells that the netlist leaves out and whose Liberty has no output (antenna diodes).

Usage: power_groups.py INSTANCES_TSV FINAL_NETLIST_V [LIBERTY]
The Liberty defaults to $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib.
It exits non-zero if a table row names an instance that the netlist lacks, other than a pad or a cell
without outputs, a row cannot be read, a
netlist cell is neither in the Liberty nor a pad or macro, or no clock pin is found.
"""
import csv
import os
import re
import sys
from collections import defaultdict

PAD_PREFIXES = ("sg13g2_IOPad", "bondpad", "sg13g2_Corner", "sg13g2_Filler")


def fail(msg):
    print(f"power_groups: FAIL: {msg}")
    sys.exit(1)


def read_liberty(path):
    """cell -> dict(outputs, inputs, clock_pins, kind) with kind in seq, icg, buf, mux, comb."""
    cells = {}
    cell = pin = None
    text = open(path).read()
    for line in text.splitlines():
        s = line.strip()
        m = re.match(r'cell\s*\(\s*"?([^")]+)"?\s*\)', s)
        if m:
            cell = {"outputs": set(), "inputs": [], "clock_pins": set(), "kind": "comb",
                    "functions": {}, "enable": None, "icg_clk": None}
            cells[m.group(1)] = cell
            pin = None
            continue
        if cell is None:
            continue
        m = re.match(r'pin\s*\(\s*"?([^")]+)"?\s*\)', s)
        if m:
            pin = m.group(1)
            continue
        if re.match(r'(ff|latch)\s*\(', s):
            cell["kind"] = "seq"
        elif s.startswith("clock_gating_integrated_cell"):
            cell["kind"] = "icg"
        elif pin and re.match(r'direction\s*:\s*"?output', s):
            cell["outputs"].add(pin)
        elif pin and re.match(r'direction\s*:\s*"?input', s) and pin not in cell["inputs"]:
            cell["inputs"].append(pin)
        elif pin and re.match(r'clock\s*:\s*"?true', s):
            cell["clock_pins"].add(pin)
        elif pin and re.match(r'clock_gate_clock_pin\s*:\s*"?true', s):
            cell["icg_clk"] = pin
        elif pin and s.startswith("function"):
            m = re.search(r'"([^"]*)"', s)
            if m:
                cell["functions"][pin] = m.group(1).replace(" ", "")
        elif re.match(r"(enable|clocked_on)\s*:", s):
            m = re.search(r'"([^"]*)"', s)
            if m:
                name = m.group(1).replace("!", "").strip("() ")
                cell["clock_pins"].add(name)
    for name, c in cells.items():
        if c["kind"] == "comb" and len(c["inputs"]) == 1 and len(c["outputs"]) == 1:
            out = next(iter(c["outputs"]))
            inp = c["inputs"][0]
            if c["functions"].get(out, "").replace("(", "").replace(")", "") in (inp, f"!{inp}"):
                c["kind"] = "buf"
        if c["kind"] == "comb" and re.search(r"_mux2_", name):
            c["kind"] = "mux"
    if not cells:
        fail(f"no cell read from {path}")
    return cells


def read_netlist(path):
    """instance -> (cell, {pin: net}); nets joined by assign statements are merged."""
    text = open(path).read()
    m = re.search(r"\bmodule\b(.*?)\bendmodule\b", text, re.S)
    if not m:
        fail(f"no module in {path}")
    body = m.group(1)
    insts = {}
    alias = {}

    def find(n):
        while alias.get(n, n) != n:
            n = alias[n]
        return n

    ident = r"(\\\S+|[A-Za-z_][\w$]*)"
    for stmt in body.split(";"):
        s = stmt.strip()
        if not s or s.split(None, 1)[0] in ("input", "output", "inout", "wire", "reg", "module"):
            continue
        if s.startswith("(") or s.startswith("kingfisher"):
            continue
        if s.startswith("assign"):
            am = re.match(r"assign\s+(\S+(?:\s*\])?)\s*=\s*(.+)$", s, re.S)
            if not am:
                fail(f"unparsed assign: {s[:80]}")
            a, b = (x.strip().replace(" ", "") for x in am.groups())
            ra, rb = find(a), find(b)
            if ra != rb:
                alias[ra] = rb
            continue
        im = re.match(ident + r"\s+" + ident + r"\s*\((.*)\)\s*$", s, re.S)
        if not im:
            fail(f"unparsed statement: {s[:80]}")
        cell, inst, conns = im.groups()
        pins = {}
        for pm in re.finditer(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", conns):
            if pm.group(2):
                pins[pm.group(1)] = pm.group(2).replace(" ", "")
        insts[inst.lstrip("\\").strip()] = (cell, pins)
    for inst, (cell, pins) in insts.items():
        for p in pins:
            pins[p] = find(pins[p])
    return insts


def main(argv):
    if len(argv) < 3:
        fail("usage: power_groups.py INSTANCES_TSV FINAL_NETLIST_V [LIBERTY]")
    tsv, netlist = argv[1], argv[2]
    lib = argv[3] if len(argv) > 3 else os.path.join(
        os.environ.get("PDK_ROOT", ""),
        "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib")
    for f in (tsv, netlist, lib):
        if not os.path.isfile(f):
            fail(f"missing file {f}")
    cells = read_liberty(lib)
    insts = read_netlist(netlist)

    drivers = {}
    loads = defaultdict(list)
    clock_seeds = set()
    for inst, (cell, pins) in insts.items():
        c = cells.get(cell)
        for p, net in pins.items():
            if c is not None:
                if p in c["outputs"]:
                    drivers[net] = (inst, p)
                else:
                    loads[net].append((inst, p))
                if (c["kind"] == "seq" and p in c["clock_pins"]) or (c["kind"] == "icg" and p == c["icg_clk"]):
                    clock_seeds.add(net)
            elif cell.startswith(PAD_PREFIXES):
                if p == "p2c":
                    drivers[net] = (inst, p)
                else:
                    loads[net].append((inst, p))
            else:
                loads[net].append((inst, p))
                if p.upper().endswith("CLK"):
                    clock_seeds.add(net)
    if not clock_seeds:
        fail("no clock pin found in the netlist")

    def passes(inst, pin):
        """the input pins of a cell through which a clock passes, given the cell"""
        cell = insts[inst][0]
        c = cells.get(cell)
        if c is None:
            return []
        if c["kind"] == "buf":
            return c["inputs"]
        if c["kind"] == "icg":
            return [c["icg_clk"]]
        if c["kind"] == "mux":
            return [p for p in c["inputs"] if p != "S"]
        return []

    clock_nets = set()
    clock_cells = set()
    other_drivers = set()
    stack = list(clock_seeds)
    while stack:
        net = stack.pop()
        if net in clock_nets:
            continue
        clock_nets.add(net)
        d = drivers.get(net)
        if d is None:
            continue
        inst = d[0]
        cell = insts[inst][0]
        if cell.startswith(PAD_PREFIXES):
            continue
        c = cells.get(cell)
        if c is None or c["kind"] == "seq":
            continue
        clock_cells.add(inst)
        through = passes(inst, d[1])
        if not through:
            other_drivers.add(inst)
        for p in through:
            if p in insts[inst][1]:
                stack.append(insts[inst][1][p])
    # forward closure: buffers, inverters, gates and muxes hung on a clock net (the tree's dummy loads)
    stack = list(clock_nets)
    while stack:
        net = stack.pop()
        for inst, p in loads.get(net, []):
            if p not in passes(inst, p):
                continue
            cell = insts[inst][0]
            clock_cells.add(inst)
            for q in cells[cell]["outputs"]:
                out = insts[inst][1].get(q)
                if out and out not in clock_nets:
                    clock_nets.add(out)
                    stack.append(out)
    for inst in insts:
        c = cells.get(insts[inst][0])
        if c is not None and c["kind"] == "icg":
            clock_cells.add(inst)

    groups = ["pad", "macro", "clock", "sequential", "combinational", "physical"]
    total = {g: 0.0 for g in groups}
    count = {g: 0 for g in groups}
    rows = 0
    with open(tsv) as f:
        reader = csv.DictReader(f, delimiter="\t")
        for r in reader:
            rows += 1
            inst, cell = r["instance"], r["cell"]
            try:
                w = float(r["total_w"])
            except (TypeError, ValueError):
                fail(f"unparsed row {rows}: {r}")
            if inst not in insts:
                if cell.startswith(PAD_PREFIXES):
                    g = "pad"
                elif cell in cells and not cells[cell]["outputs"]:
                    g = "physical"
                else:
                    fail(f"instance {inst} of the table is not in the netlist")
                total[g] += float(r["total_w"]) * 1e3
                count[g] += 1
                continue
            if insts[inst][0] != cell:
                fail(f"instance {inst}: table says {cell}, netlist {insts[inst][0]}")
            c = cells.get(cell)
            if cell.startswith(PAD_PREFIXES):
                g = "pad"
            elif c is None:
                if not cell.startswith("RM_"):
                    fail(f"cell {cell} is neither in the Liberty nor a pad or macro")
                g = "macro"
            elif inst in clock_cells:
                g = "clock"
            elif c["kind"] == "seq":
                g = "sequential"
            else:
                g = "combinational"
            total[g] += w * 1e3
            count[g] += 1
    if rows == 0:
        fail("the power table has no rows")
    print(f"# power_groups: {tsv}")
    print(f"# clock nets {len(clock_nets)}, clock cells {len(clock_cells)}, "
          f"of which {len(other_drivers)} of other kinds end the trace")
    print("group\tinstances\tmW")
    for g in groups:
        print(f"{g}\t{count[g]}\t{total[g]:.2f}")
    all_mw = sum(total.values())
    print(f"total\t{rows}\t{all_mw:.2f}")
    print(f"core (total less pads)\t{rows - count['pad']}\t{all_mw - total['pad']:.2f}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
