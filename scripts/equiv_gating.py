"""Usage: python3 scripts/equiv_gating.py [--rtl DIR] [--design FILE]
       [--release COMMIT [--release-patch FILE] | --release-rtl DIR] [--work DIR] [--module NAME ...]

Proves each module that instantiates clock_gate sequentially equivalent to its release 1.1 version, with
every clock gate taken as an enable on the flops of its gated clock. The release read from git first takes
the functional mends made since, from tests/cases/equiv_release_mends.patch unless --release-patch names
another patch. Exit status 0 when every module is
proved, 1 when one fails or stays undecided, 2 when the check cannot run.
"""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RELEASE = "e880681"
RELEASE_PATCH = os.path.join(ROOT, "tests", "cases", "equiv_release_mends.patch")

# the gate is read as a black box, so its cell is left in the netlist for the transform to find
GATE_STUB = """(* blackbox *)
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gclk
);
endmodule
"""

# parameters as the chip sets them, where they differ from a module's default
CHIP_PARAMETERS = {"event_counters": {"COUNTER_WIDTH": 12}}

# flop types and the same flop with a clock enable
ENABLE_TYPE = {"$dff": "$dffe", "$adff": "$adffe", "$aldff": "$aldffe", "$dffsr": "$dffsre"}
ENABLED_TYPES = set(ENABLE_TYPE.values())
FLOP_TYPES = set(ENABLE_TYPE) | ENABLED_TYPES | {"$sdff", "$sdffe", "$sdffce"}
CLOCKED_TYPES = FLOP_TYPES | {"$memwr", "$memwr_v2", "$memrd", "$memrd_v2", "$mem", "$mem_v2", "$fsm"}

# The induction assumes every matched point equal for one cycle and proves it for the next, so its base case
# is a short run from reset. A point that the induction leaves unproven is looked for in a longer run from
# reset, which takes some cycles of pipeline to load a register before a missing enable term drops an update.
INDUCTION_DEPTH = 2
RESET_DEPTH = INDUCTION_DEPTH
DIVERGENCE_DEPTH = 12


class CannotRun(Exception):
    pass


class Failed(Exception):
    pass


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def module_names(text):
    return re.findall(r"^\s*module\s+(\w+)", text, flags=re.M)


def instantiates_gate(text):
    return re.search(r"\bclock_gate\s+(#\s*\(.*?\)\s*)?\w+\s*(\[[^\]]*\]\s*)?\(", text, flags=re.S) is not None


def hierarchy_files(top, sources):
    """The package files and the files of every module that the top can reach."""
    texts = {path: strip_comments(text) for path, text in sources.items()}
    owner = {}
    for path, text in texts.items():
        for name in module_names(text):
            owner[name] = path
    if top not in owner:
        raise Failed(f"no source defines module {top}")
    wanted = [owner[top]]
    seen = {owner[top]}
    while wanted:
        path = wanted.pop()
        for word in set(re.findall(r"\b\w+\b", texts[path])):
            other = owner.get(word)
            if other and other not in seen:
                seen.add(other)
                wanted.append(other)
    packages = [path for path, text in texts.items() if re.search(r"^\s*package\s+\w+", text, flags=re.M)]
    ordered = packages + [path for path in sources if path in seen and path not in packages]
    return ordered


def run_yosys(script, log):
    with open(log, "w") as handle:
        result = subprocess.run(["yosys", "-q", "-l", log + ".full", "-s", script], stdout=handle,
                                stderr=subprocess.STDOUT, text=True)
    with open(log + ".full") as handle:
        text = handle.read()
    return result.returncode, text


def read_module(top, files, work, side):
    script = os.path.join(work, f"read_{side}.ys")
    output = os.path.join(work, f"{side}.json")
    with open(script, "w") as handle:
        parameters = "".join(f"-G {name}={value} " for name, value in CHIP_PARAMETERS.get(top, {}).items())
        handle.write(f"read_slang --top {top} {parameters}" + " ".join(files) + "\n")
        handle.write(f"hierarchy -top {top}\n")
        handle.write("proc\n")
        handle.write("opt_clean\n")
        handle.write(f"write_json {output}\n")
    code, log = run_yosys(script, os.path.join(work, f"read_{side}.log"))
    if code != 0:
        errors = [line for line in log.splitlines() if "error" in line.lower()]
        raise Failed(f"{side} does not read: " + (errors[0].strip() if errors else f"yosys exit {code}"))
    with open(output) as handle:
        design = json.load(handle)
    return design["modules"][top]


# netlist helpers

def port_bits(module, name):
    port = module["ports"].get(name)
    return port["bits"] if port else None


def bit_names(module):
    names = {}
    for name, net in module["netnames"].items():
        if net.get("hide_name"):
            continue
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                names.setdefault(bit, []).append((name, index))
    return names


def flop_kinds(module):
    """Each flop bit and whether it has a reset."""
    kinds = {}
    for cell in module["cells"].values():
        if cell["type"] in FLOP_TYPES:
            held = any(pin in cell["connections"] for pin in ("ARST", "ALOAD", "SET", "CLR"))
            for bit in cell["connections"]["Q"]:
                if isinstance(bit, int):
                    kinds[bit] = held
    return kinds


def match_registers(first, second):
    """Pairs each register bit of the first module with the register of the same name and bit in the second.
    Returns the pairs as (name, index, reset) and the bits left without a match."""
    first_kinds = flop_kinds(first)
    second_kinds = flop_kinds(second)
    names = bit_names(first)
    pairs = []
    missing = []
    for bit, reset in first_kinds.items():
        match = None
        for name, index in names.get(bit, []):
            net = second["netnames"].get(name)
            if net and index < len(net["bits"]) and net["bits"][index] in second_kinds:
                match = (name, index, second_kinds[net["bits"][index]])
                break
        if match is None:
            label = names[bit][0] if bit in names else ("unnamed", bit)
            missing.append(f"{label[0]}[{label[1]}]")
        elif match[2] != reset:
            missing.append(f"{match[0]}[{match[1]}] (reset in one only)")
        else:
            pairs.append(match)
    return pairs, sorted(missing)


def start_equal(pairs):
    """sat arguments that start the release's and the gated copy of each register without reset equal."""
    ranges = {}
    for name, index, reset in pairs:
        if not reset:
            ranges.setdefault(name, []).append(index)
    arguments = []
    for name, indices in sorted(ranges.items()):
        indices.sort()
        low = indices[0]
        for position, index in enumerate(indices):
            if position + 1 == len(indices) or indices[position + 1] != index + 1:
                select = f"[{index}:{low}]"
                arguments += ["-set-at", "1", f"{name}_gold{select}", f"{name}_gate{select}"]
                if position + 1 < len(indices):
                    low = indices[position + 1]
    return arguments


def flop_width(cell):
    return len(cell["connections"]["Q"])


def active_high(value):
    return int(value, 2) & 1 if isinstance(value, str) else int(value) & 1


def ungate(module, clock):
    """Replaces every clock gate by an enable on the flops of its gated clock. Returns the gates and the
    flop bits that each clocks."""
    cells = module["cells"]
    next_bit = 1 + max([bit for net in module["netnames"].values() for bit in net["bits"] if isinstance(bit, int)]
                       + [bit for cell in cells.values() for bits in cell["connections"].values()
                          for bit in bits if isinstance(bit, int)])
    gates = {name: cell for name, cell in cells.items() if cell["type"] == "clock_gate"}
    gated = {}
    for name, gate in gates.items():
        connections = gate["connections"]
        if connections.get("clk") != clock:
            raise Failed(f"gate {name} is not on the module's clk")
        if len(connections.get("gclk", [])) != 1 or len(connections.get("enable", [])) != 1:
            raise Failed(f"gate {name} has no single enable and gated clock")
        gated_clock = connections["gclk"][0]
        enable = connections["enable"][0]
        flops = 0
        for cell_name, cell in list(cells.items()):
            if cell_name in gates or gated_clock not in cell["connections"].get("CLK", []):
                continue
            if cell["type"] not in FLOP_TYPES - {"$sdff", "$sdffe", "$sdffce"}:
                raise Failed(f"{cell['type']} {cell_name} on the gated clock of {name}")
            if not active_high(cell["parameters"]["CLK_POLARITY"]):
                raise Failed(f"flop {cell_name} on the falling edge of the gated clock of {name}")
            if cell["type"] in ENABLED_TYPES:
                own = cell["connections"]["EN"][0]
                if not active_high(cell["parameters"]["EN_POLARITY"]):
                    inverted = next_bit
                    next_bit += 1
                    cells[f"$ungate$not${cell_name}"] = {
                        "hide_name": 1, "type": "$not", "attributes": {}, "port_directions": {"A": "input", "Y": "output"},
                        "parameters": {"A_SIGNED": "0", "A_WIDTH": "1", "Y_WIDTH": "1"},
                        "connections": {"A": [own], "Y": [inverted]}}
                    own = inverted
                both = next_bit
                next_bit += 1
                cells[f"$ungate$and${cell_name}"] = {
                    "hide_name": 1, "type": "$and", "attributes": {},
                    "port_directions": {"A": "input", "B": "input", "Y": "output"},
                    "parameters": {"A_SIGNED": "0", "A_WIDTH": "1", "B_SIGNED": "0", "B_WIDTH": "1", "Y_WIDTH": "1"},
                    "connections": {"A": [own], "B": [enable], "Y": [both]}}
                cell["connections"]["EN"] = [both]
                cell["parameters"]["EN_POLARITY"] = "1"
            else:
                cell["type"] = ENABLE_TYPE[cell["type"]]
                cell["parameters"]["EN_POLARITY"] = "1"
                cell["connections"]["EN"] = [enable]
                cell.get("port_directions", {})["EN"] = "input"
            cell["connections"]["CLK"] = list(clock)
            flops += flop_width(cell)
        gated[name] = (flops, enable)
        del cells[name]

    # a gated clock used for anything but a flop clock
    gated_clocks = {gate["connections"]["gclk"][0] for gate in gates.values()}
    for cell_name, cell in cells.items():
        for pin, bits in cell["connections"].items():
            if gated_clocks.intersection(bits):
                raise Failed(f"gated clock reaches {cell['type']} {cell_name} pin {pin}")
    for port_name, port in module["ports"].items():
        if gated_clocks.intersection(port["bits"]):
            raise Failed(f"gated clock reaches port {port_name}")
    return gated


def foreign_clocks(module, clock):
    strays = []
    for name, cell in module["cells"].items():
        if cell["type"] in CLOCKED_TYPES:
            clocks = cell["connections"].get("CLK", [])
            if clocks != clock or not active_high(cell["parameters"].get("CLK_POLARITY", "1")):
                strays.append(name)
    return sorted(strays)


def tie_port(module, port):
    """Removes an input port that the release has not and ties it low."""
    bits = set(module["ports"].pop(port)["bits"])
    for cell in module["cells"].values():
        for pin, connected in cell["connections"].items():
            cell["connections"][pin] = ["0" if bit in bits else bit for bit in connected]


# proof

def unproven_registers(log):
    """The release's names of the unproven points, with how many bits of each."""
    counts = {}
    for name in re.findall(r"Unproven \$equiv \S+: \\?(\S+?)_gold\b", log):
        counts[name] = counts.get(name, 0) + 1
    return sorted(counts.items())


def run_from_reset(design, start, depth, work):
    """True when a matched point differs within depth cycles of reset."""
    script = os.path.join(work, f"reset_{depth}.ys")
    with open(script, "w") as handle:
        handle.write(f"read_json {design}\n")
        handle.write("equiv_make -make_assert gold gate reset\n")
        handle.write("hierarchy -top reset\n")
        handle.write("async2sync\n")
        handle.write("flatten\n")
        handle.write("opt_merge\n")
        handle.write(f"sat -seq {depth} -set-at 1 rst_n 0 {' '.join(start)} -prove-asserts -show-inputs\n")
    code, log = run_yosys(script, os.path.join(work, f"reset_{depth}.log"))
    if "SAT proof finished - no model found: SUCCESS!" in log:
        return False
    if "SAT proof finished - model found: FAIL!" in log:
        return True
    raise Failed(f"no result from the run from reset (yosys exit {code}), see {work}/reset_{depth}.log")


def prove(top, gold, gate, start, work):
    design = os.path.join(work, "equiv.json")
    with open(design, "w") as handle:
        json.dump({"creator": "equiv_gating.py", "modules": {"gold": gold, "gate": gate}}, handle)

    # identical cells of the two copies are merged first, which leaves the solver the gated flops
    script = os.path.join(work, "induct.ys")
    with open(script, "w") as handle:
        handle.write(f"read_json {design}\n")
        handle.write("equiv_make gold gate equiv\n")
        handle.write("hierarchy -top equiv\n")
        handle.write("async2sync\n")
        handle.write("opt_merge\n")
        handle.write(f"equiv_induct -seq {INDUCTION_DEPTH}\n")
        handle.write("equiv_status\n")
    code, log = run_yosys(script, os.path.join(work, "induct.log"))
    status = re.search(r"Found (\d+) \$equiv cells.*?Of those cells (\d+) are proven and (\d+) are unproven", log, re.S)
    if code != 0 or not status:
        raise Failed(f"no induction result (yosys exit {code}), see {work}/induct.log")
    points, proven, unproven = (int(value) for value in status.groups())
    for name, bits in unproven_registers(log):
        print(f"{top}: unproven {name} ({bits} bits)", file=sys.stderr)

    diverges = run_from_reset(design, start, RESET_DEPTH, work)
    if unproven and not diverges:
        diverges = run_from_reset(design, start, DIVERGENCE_DEPTH, work)
    return points, proven, unproven, diverges


def gold_sources(release):
    try:
        listing = subprocess.run(["git", "-C", ROOT, "show", f"{release}:design.json"], capture_output=True,
                                 text=True, check=True).stdout
        sources = {}
        for path in json.loads(listing)["files"]:
            sources[path] = subprocess.run(["git", "-C", ROOT, "show", f"{release}:{path}"], capture_output=True,
                                           text=True, check=True).stdout
    except (subprocess.CalledProcessError, OSError, ValueError, KeyError) as error:
        raise CannotRun(f"release {release} cannot be read from git: {error}")
    return sources


def patched_sources(sources, patch, folder):
    """The release's sources with a unified diff applied to them; the diff must apply whole."""
    if shutil.which("patch") is None:
        raise CannotRun("no patch command")
    if not os.path.isfile(patch):
        raise CannotRun(f"no patch {patch}")
    shutil.rmtree(folder, ignore_errors=True)
    for path, text in sources.items():
        os.makedirs(os.path.dirname(os.path.join(folder, path)), exist_ok=True)
        with open(os.path.join(folder, path), "w") as handle:
            handle.write(text)
    result = subprocess.run(["patch", "-p1", "--batch", "--forward", "--no-backup-if-mismatch", "-d", folder,
                             "-i", os.path.abspath(patch)], capture_output=True, text=True)
    if result.returncode != 0:
        raise CannotRun(f"patch {patch} does not apply to the release: {result.stdout.strip()}")
    patched = {}
    for path in sources:
        with open(os.path.join(folder, path)) as handle:
            patched[path] = handle.read()
    return patched


def write_sources(sources, folder):
    os.makedirs(folder, exist_ok=True)
    paths = {}
    for path, text in sources.items():
        name = os.path.basename(path)
        if name == "clock_gate.sv":
            text = GATE_STUB
        target = os.path.join(folder, name)
        with open(target, "w") as handle:
            handle.write(text)
        paths[target] = text
    return paths


def check_module(top, gold_paths, gate_paths, work):
    os.makedirs(work, exist_ok=True)
    gold = read_module(top, hierarchy_files(top, gold_paths), work, "gold")
    gate = read_module(top, hierarchy_files(top, gate_paths), work, "gate")

    clock = port_bits(gate, "clk")
    if not clock or len(clock) != 1:
        raise Failed("no single-bit clk port")
    if "rst_n" not in gold["ports"]:
        raise Failed("no rst_n port")
    if "scan_en" in gate["ports"] and "scan_en" not in gold["ports"]:
        tie_port(gate, "scan_en")
    gold_ports = {name: (port["direction"], len(port["bits"])) for name, port in gold["ports"].items()}
    gate_ports = {name: (port["direction"], len(port["bits"])) for name, port in gate["ports"].items()}
    if gold_ports != gate_ports:
        differ = sorted(set(gold_ports.items()) ^ set(gate_ports.items()))
        raise Failed("ports differ from the release: " + ", ".join(name for name, _ in differ))

    gates = ungate(gate, clock)
    if not gates:
        raise Failed("no clock_gate cell after reading")
    with open(os.path.join(work, "gates.tsv"), "w") as handle:
        names = bit_names(gate)
        for name, (flops, enable) in sorted(gates.items()):
            signal, index = names.get(enable, [(str(enable), 0)])[0]
            if signal in gate["netnames"] and len(gate["netnames"][signal]["bits"]) > 1:
                signal += f"[{index}]"
            handle.write(f"{name}\t{flops}\t{signal}\n")

    strays = foreign_clocks(gate, clock)
    if strays:
        raise Failed(f"{len(strays)} flops not on clk after the transform: " + ", ".join(strays[:5]))
    pairs, missing = match_registers(gold, gate)
    missing += match_registers(gate, gold)[1]
    if missing:
        raise Failed(f"{len(missing)} register bits unmatched by name: " + ", ".join(missing[:8]))

    points, proven, unproven, diverges = prove(top, gold, gate, start_equal(pairs), work)
    gated_flops = sum(flops for flops, _ in gates.values())
    counts = (f"points {proven}/{points} gates {len(gates)} gated_flops {gated_flops} "
              f"flops {sum(flop_width(c) for c in gate['cells'].values() if c['type'] in FLOP_TYPES)}")
    if diverges:
        return "failed", counts + " diverges_from_reset"
    if unproven:
        return "undecided", counts
    return "proved", counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"))
    parser.add_argument("--design", default=os.path.join(ROOT, "design.json"))
    parser.add_argument("--release", default=RELEASE)
    parser.add_argument("--release-patch", default=RELEASE_PATCH, help="mends applied to the release read from git")
    parser.add_argument("--release-rtl", help="read the release from this folder instead of git")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "equiv"))
    parser.add_argument("--module", action="append", default=[])
    args = parser.parse_args()
    args.work = os.path.abspath(args.work)

    if shutil.which("yosys") is None:
        print("equiv: cannot run, no yosys", file=sys.stderr)
        return 2
    try:
        with open(args.design) as handle:
            files = json.load(handle)["files"]
        gate_sources = {}
        for path in files:
            with open(os.path.join(args.rtl, os.path.basename(path))) as handle:
                gate_sources[path] = handle.read()
        if args.release_rtl:
            release_sources = {}
            for path in files:
                with open(os.path.join(args.release_rtl, os.path.basename(path))) as handle:
                    release_sources[path] = handle.read()
        else:
            release_sources = patched_sources(gold_sources(args.release), args.release_patch,
                                              os.path.join(args.work, "release_patched"))
    except (OSError, ValueError, KeyError, CannotRun) as error:
        print(f"equiv: cannot run, {error}", file=sys.stderr)
        return 2

    modules = []
    for path, text in gate_sources.items():
        if os.path.basename(path) == "clock_gate.sv":
            continue
        code = strip_comments(text)
        if instantiates_gate(code):
            modules.extend(module_names(code))
    if args.module:
        unknown = sorted(set(args.module) - set(modules))
        if unknown:
            print(f"equiv: cannot run, no clock_gate in {', '.join(unknown)}", file=sys.stderr)
            return 2
        modules = [name for name in modules if name in args.module]
    if not modules:
        print(f"equiv: cannot run, no module in {args.rtl} instantiates clock_gate", file=sys.stderr)
        return 2

    for folder in ["release", "gated"] + modules:
        shutil.rmtree(os.path.join(args.work, folder), ignore_errors=True)
    gold_paths = write_sources(release_sources, os.path.join(args.work, "release"))
    gate_paths = write_sources(gate_sources, os.path.join(args.work, "gated"))

    proved = 0
    failed = 0
    for top in modules:
        start = time.monotonic()
        try:
            verdict, counts = check_module(top, gold_paths, gate_paths, os.path.join(args.work, top))
        except Failed as error:
            verdict, counts = "failed", "no_proof"
            print(f"{top}: {error}", file=sys.stderr)
        if verdict == "proved":
            proved += 1
        else:
            failed += 1
        print(f"EQUIV {top} {verdict} {counts} seconds {time.monotonic() - start:.1f}", flush=True)
    print(f"equiv: {proved} proved, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
