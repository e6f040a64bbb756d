"""Usage: openroad -python -exit scripts/chain_order.py LAYOUT.odb OUT.tsv [--stitched FLOW.tsv]

Writes the scan chains of a database in shift order, traced through its netlist as scripts/check_scan.py
traces them. Exit status 0 when written, 1 when the stitching record given by --stitched disagrees with
the database, 2 when a chain cannot be traced.
"""

import argparse
import collections
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
import check_scan  # noqa: E402

CLOCK_NAMES = {"core_clk": "core_clk", "u_eg_clk_mux": "eg_clk", "u_spi_clk_mux": "spi_sclk",
               "u_w_in_clk_mux": "w_in_clk", "u_e_in_clk_mux": "e_in_clk"}


def port_of(design, pad):
    for iterm in design.insts[pad].getITerms():
        net = iterm.getNet()
        if net is not None and iterm.getMTerm().getName() == "pad":
            ports = [port.getName() for port in net.getBTerms()]
            if ports:
                return ports[0]
    raise check_scan.CannotRun(f"pad {pad} reaches no port")


def clock_of(design, inst, core_clock_net):
    enable = inst.findITerm("CLK") or inst.findITerm("GATE_N") or inst.findITerm("GATE")
    if enable is None:
        raise check_scan.CannotRun(f"{check_scan.plain(inst.getName())} has no clock or enable pin")
    domain, label = check_scan.clock_domain(design, enable, core_clock_net)
    if domain is None:
        raise check_scan.CannotRun(f"clock of {check_scan.plain(inst.getName())} traced to {label}")
    root, inverted = domain
    pin = enable.getMTerm().getName()
    if pin == "CLK":
        return CLOCK_NAMES[root], "fall" if inverted else "rise"
    low = (pin == "GATE_N") != bool(inverted)
    return CLOCK_NAMES[root], "open low" if low else "open high"


def trace_chains(block):
    design = check_scan.Design(block)
    report = check_scan.Report()
    muxes = check_scan.find_scan_out_muxes(design, report)
    if report.misses:
        raise check_scan.CannotRun("a scan-out pad is not driven by its scan-out multiplexer")
    kinds = collections.defaultdict(set)
    for name, inst in design.insts.items():
        kinds[design.kind(inst)].add(name)
    scan_flops = kinds["scan_flop"]
    if not scan_flops:
        raise check_scan.CannotRun("no scan flip-flop in the design")
    chains, sources = check_scan.follow_chains(design, scan_flops, kinds["latch"], muxes)

    core_clock_net = design.pin(check_scan.CORE_CLOCK_PAD, "p2c").getNet()
    rows, summary = [], []
    seen = collections.Counter()
    for chain, (elements, end, problem, inverted) in enumerate(chains):
        if problem is not None:
            raise check_scan.CannotRun(f"chain {chain}: {problem}")
        if end != chain:
            raise check_scan.CannotRun(f"chain {chain} reaches scan-out {end}")
        if inverted % 2:
            raise check_scan.CannotRun(f"chain {chain} is inverted {inverted} times")
        parity = 0
        flops = 0
        for position, name in enumerate(elements):
            source = sources[name]
            parity ^= (source.inversions + (source.pin == "Q_N")) % 2
            inst = design.insts[name]
            kind = "flop" if name in scan_flops else "lockup"
            flops += kind == "flop"
            seen[name] += 1
            clock, edge = clock_of(design, inst, core_clock_net)
            rows.append((chain, position, kind, name, clock, edge,
                         "yes" if parity else "no"))
        scan_in = check_scan.SCAN_IN_PADS[chain]
        scan_out = check_scan.SCAN_OUT_PADS[chain]
        summary.append((chain, port_of(design, scan_in), scan_in, port_of(design, scan_out), scan_out, flops,
                        len(elements) - flops))

    outside = sorted(name for name in scan_flops if seen[name] != 1)
    if outside:
        raise check_scan.CannotRun(f"{len(outside)} scan flip-flops not in exactly one chain, first {outside[0]}")
    return summary, rows


def compare(rows, path):
    """Flip-flop order of each chain against the stitching record of the flow."""
    stitched = collections.defaultdict(list)
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:3] != ["chain", "position", "instance"]:
            raise check_scan.CannotRun(f"{path} has no chain, position and instance columns")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            stitched[int(fields[0])].append((int(fields[1]), check_scan.plain(fields[2])))
    traced = collections.defaultdict(list)
    for chain, _, kind, name, *_ in rows:
        if kind == "flop":
            traced[chain].append(name)
    differences = 0
    for chain in sorted(set(stitched) | set(traced)):
        order = [name for _, name in sorted(stitched[chain])]
        if order != traced[chain]:
            differences += 1
            first = next((index for index, pair in enumerate(zip(order, traced[chain])) if pair[0] != pair[1]),
                         min(len(order), len(traced[chain])))
            print(f"DIFFER  chain {chain}: {len(order)} stitched, {len(traced[chain])} traced, first difference "
                  f"at position {first}")
    return differences


def write(summary, rows, database, path):
    lines = ["# generated by scripts/chain_order.py (make handoff-tables)"]
    lines.append("# chain\tscan_in\tscan_in_pad\tscan_out\tscan_out_pad\tflops\tlockups")
    for chain, scan_in, in_pad, scan_out, out_pad, flops, lockups in summary:
        lines.append(f"# {chain}\t{scan_in}\t{in_pad}\t{scan_out}\t{out_pad}\t{flops}\t{lockups}")
    lines.append("chain\tposition\tkind\tinstance\tclock\tedge\tinverted")
    lines += ["\t".join(str(field) for field in row) for row in rows]
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    partial = path + ".part"
    with open(partial, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    os.replace(partial, path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout")
    parser.add_argument("out")
    parser.add_argument("--stitched", help="the flow's stitching record (scan_chains.tsv) to compare with")
    arguments = parser.parse_args()
    try:
        block = check_scan.load(arguments.layout)
        summary, rows = trace_chains(block)
        differences = compare(rows, arguments.stitched) if arguments.stitched else 0
    except (check_scan.CannotRun, OSError, ValueError) as problem:
        print(f"ERROR  {problem}")
        return 2
    if differences:
        print(f"DIFFERENT flip-flop order in {differences} chains from {arguments.stitched}, nothing written")
        return 1
    write(summary, rows, arguments.layout, arguments.out)
    for chain, scan_in, _, scan_out, _, flops, lockups in summary:
        print(f"chain {chain}: {scan_in} to {scan_out}, {flops} flip-flops, {lockups} lockup latches")
    if arguments.stitched:
        print(f"same flip-flop order as {arguments.stitched}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
