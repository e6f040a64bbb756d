"""Usage: python3 scripts/check_views.py --views DIR --def LAYOUT.def --signoff DIR --work DIR
       --corner NAME=LIB,LIB,... [--corner ...] [--constraints DIR] [--reuse]

Checks the hand-off's abstract LEF and timing models against the pad list, the chip's ports, the sign-off's
timing and their own parasitics. Exit status 0 when every check passes, 1 when one fails, 2 when a check
cannot run.
"""

import argparse
import concurrent.futures
import fnmatch
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TIMING_SCRIPT = os.path.join(ROOT, "flow", "handoff_timing.tcl")
DESIGN = "kingfisher"

# the pad list gives no layer, and the kit opens its bond pads on its top metal
PIN_LAYER = "TopMetal2"
BOND_TOLERANCE_UM = 0.5

# the named arcs: (kind, clock, ports)
ARCS = [
    ("input", "w_in_clk", ["w_in_data*", "w_in_frame"]),
    ("input", "e_in_clk", ["e_in_data*", "e_in_frame"]),
    ("input", "spi_sclk", ["spi_mosi", "spi_cs_n"]),
    ("output", "eg_clk", ["w_out_data*", "w_out_frame", "e_out_data*", "e_out_frame"]),
    ("output", "spi_sclk", ["spi_miso"]),
    ("forwarded", "eg_clk", ["w_out_clk", "e_out_clk"]),
]

# the board load that the egress pads are sized for (pF), at which the models' output tables are read
LOAD_PF = 10.0

# The session under the sign-off's conditions reads the same netlist connectivity, parasitics, libraries and
# constraints as the sign-off, so its slack should equal the sign-off's but for rounding. They were equal to
# the sign-off's 1 fs on the run of record. 1 ps allows for reading a netlist rather than the database.
SIGNOFF_TOLERANCE_NS = 0.001

# The model against the session under the model's conditions: the same timer, netlist and parasitics. On the
# run of record they agreed within 0.05 ps wherever both read every net's parasitics (the Liberty prints
# 10 fs). 1 ps is well under the effects the check is for: the board driver counted into the arcs (up to 361 ps),
# another corner's clock-to-output (ns), or a clock net left without parasitics (55 to 146 ps), all measured on
# the run of record.
MODEL_TOLERANCE_NS = 0.001

PATH_PATTERN = re.compile(r"(^|[\s\"'(=])/(?:[\w.+-]+/)+[\w.+-]*")
DATE_PATTERN = re.compile(r"\b(19|20)\d\d-\d\d-\d\d\b|\b\d\d?:\d\d:\d\d\b"
                          r"|\b(Mon|Tues?|Wed(nes)?|Thu(rs)?|Fri|Sat(ur)?|Sun)(day)?\b")


class CannotRun(Exception):
    pass


# LEF

def lef_tokens(text):
    tokens = []
    for line in text.splitlines():
        line = line.split("#", 1)[0]
        tokens.extend(re.findall(r'"[^"]*"|;|[^\s;]+', line))
    return tokens


def read_lef(path):
    tokens = lef_tokens(read_text(path))
    macros = {}
    position = 0

    def statement():
        nonlocal position
        words = []
        while position < len(tokens) and tokens[position] != ";":
            words.append(tokens[position])
            position += 1
        position += 1
        return words

    while position < len(tokens):
        word = tokens[position]
        if word != "MACRO":
            if word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
                statement()
            elif word == "UNITS":
                while tokens[position] != "END":
                    position += 1
                position += 2
            elif word == "END" and position + 1 < len(tokens) and tokens[position + 1] == "LIBRARY":
                position += 2
            else:
                raise CannotRun(f"{path}: unexpected '{word}' outside a macro")
            continue
        name = tokens[position + 1]
        position += 2
        macro = {"pins": {}, "size": None, "origin": (0.0, 0.0), "obstructions": []}
        while True:
            if position >= len(tokens):
                raise CannotRun(f"{path}: macro {name} does not end")
            word = tokens[position]
            if word == "END":
                if tokens[position + 1] != name:
                    raise CannotRun(f"{path}: macro {name} ends as {tokens[position + 1]}")
                position += 2
                break
            if word == "PIN":
                pin_name = tokens[position + 1]
                position += 2
                pin = {"direction": None, "use": "SIGNAL", "ports": []}
                while tokens[position] != "END":
                    if tokens[position] == "PORT":
                        position += 1
                        port = []
                        layer = None
                        while tokens[position] != "END":
                            words = statement()
                            if words[0] == "LAYER":
                                layer = words[1]
                            elif words[0] == "RECT":
                                port.append((layer, tuple(float(value) for value in words[1:5])))
                            else:
                                raise CannotRun(f"{path}: pin {pin_name} has a '{words[0]}' in a port")
                        position += 1
                        pin["ports"].append(port)
                    else:
                        words = statement()
                        if words[0] in ("DIRECTION", "USE"):
                            pin[words[0].lower()] = words[1]
                if tokens[position + 1] != pin_name:
                    raise CannotRun(f"{path}: pin {pin_name} ends as {tokens[position + 1]}")
                position += 2
                macro["pins"][pin_name] = pin
            elif word == "OBS":
                position += 1
                layer = None
                while tokens[position] != "END":
                    words = statement()
                    if words[0] == "LAYER":
                        layer = words[1]
                    elif words[0] == "RECT":
                        macro["obstructions"].append((layer, tuple(float(value) for value in words[1:5])))
                position += 1
            else:
                words = statement()
                if words[0] == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "ORIGIN":
                    macro["origin"] = (float(words[1]), float(words[2]))
        macros[name] = macro
    return macros


# DEF: the die and the ports, which come before the components' end of the file

def read_def(path):
    if not os.path.isfile(path):
        raise CannotRun(f"layout {path} not found")
    units = None
    die = None
    design = None
    ports = {}
    entry = None
    in_pins = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if not in_pins:
                if words[0] == "DESIGN":
                    design = words[1]
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = float(words[3])
                elif words[0] == "DIEAREA":
                    values = [float(word) for word in words if re.fullmatch(r"-?\d+(\.\d+)?", word)]
                    die = values[:4]
                elif words[0] == "PINS":
                    in_pins = True
                continue
            if words[:2] == ["END", "PINS"]:
                break
            if words[0] == "-":
                entry = {"name": words[1], "direction": None, "use": "SIGNAL"}
                ports[words[1]] = entry
            for index, word in enumerate(words[:-1]):
                if word == "DIRECTION" and entry is not None:
                    entry["direction"] = words[index + 1]
                elif word == "USE" and entry is not None:
                    entry["use"] = words[index + 1]
    if units is None or die is None or not ports:
        raise CannotRun(f"{path}: no units, die area or pins")
    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    return {"design": design, "size": (width, height), "origin": (die[0] / units, die[1] / units), "ports": ports}


# pad list

def read_pads(path):
    rows = []
    header = None
    for line in read_text(path).splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if header is None:
            header = fields
            missing = {"pad", "cell", "bond_x_um", "bond_y_um", "signal", "direction"} - set(header)
            if missing:
                raise CannotRun(f"{path}: no column {', '.join(sorted(missing))}")
            continue
        if len(fields) != len(header):
            raise CannotRun(f"{path}: a row of {len(fields)} fields under {len(header)} columns")
        rows.append(dict(zip(header, fields)))
    if not rows:
        raise CannotRun(f"{path}: no pads")
    return rows


# Liberty

LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){};:,]|[^\s(){};:,"]+', re.S)


def read_liberty(path):
    text = read_text(path)
    tokens = []
    position = 0
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if match is None:
            raise CannotRun(f"{path}: unreadable text at character {position}")
        token = match.group(0)
        position = match.end()
        if token.isspace() or token.startswith("/*") or token == "\\\n":
            continue
        tokens.append(token[1:-1] if token.startswith('"') else token)
    index = 0

    def group_body():
        nonlocal index
        body = {"attributes": {}, "groups": []}
        while True:
            if index >= len(tokens):
                raise CannotRun(f"{path}: a group does not end")
            name = tokens[index]
            if name == "}":
                index += 1
                return body
            index += 1
            if tokens[index] == ":":
                index += 1
                values = []
                while tokens[index] != ";":
                    values.append(tokens[index])
                    index += 1
                index += 1
                body["attributes"][name] = " ".join(values)
            elif tokens[index] == "(":
                index += 1
                arguments = []
                while tokens[index] != ")":
                    if tokens[index] != ",":
                        arguments.append(tokens[index])
                    index += 1
                index += 1
                if index < len(tokens) and tokens[index] == "{":
                    index += 1
                    group = group_body()
                    group["type"] = name
                    group["arguments"] = arguments
                    body["groups"].append(group)
                else:
                    if index < len(tokens) and tokens[index] == ";":
                        index += 1
                    body["attributes"].setdefault(name, []).append(arguments)
            else:
                raise CannotRun(f"{path}: unexpected '{tokens[index]}' after '{name}'")

    if len(tokens) < 4 or tokens[0] != "library" or tokens[1] != "(":
        raise CannotRun(f"{path}: not a Liberty library")
    tokens.append("}")
    top = group_body()
    if index != len(tokens) or len(top["groups"]) != 1:
        raise CannotRun(f"{path}: text after the library")
    return top["groups"][0]


def subgroups(group, kind):
    return [child for child in group["groups"] if child["type"] == kind]


def numbers(text):
    return [float(value) for value in text.replace(" ", "").split(",") if value]


def liberty_cell(library, path):
    cells = subgroups(library, "cell")
    if len(cells) != 1 or cells[0]["arguments"] != [DESIGN]:
        raise CannotRun(f"{path}: {len(cells)} cells, not the one cell {DESIGN}")
    cell = cells[0]
    pins = {}
    for pin in subgroups(cell, "pin"):
        pins[pin["arguments"][0]] = pin
    for bus in subgroups(cell, "bus"):
        for pin in subgroups(bus, "pin"):
            pins[pin["arguments"][0]] = pin
    supplies = {group["arguments"][0]: group for group in subgroups(cell, "pg_pin")}
    return cell, pins, supplies


def table_value(table, load, where):
    rows = table["attributes"].get("values", [[]])[0]
    if len(rows) != 1:
        raise CannotRun(f"{where}: a table of {len(rows)} rows, not one")
    values = numbers(rows[0])
    if "index_1" not in table["attributes"]:
        if len(values) != 1:
            raise CannotRun(f"{where}: a table of {len(values)} values without an index")
        return values[0]
    index = numbers(table["attributes"]["index_1"][0][0])
    if len(index) != len(values) or len(index) < 2:
        raise CannotRun(f"{where}: index and values do not match")
    if not index[0] <= load <= index[-1]:
        raise CannotRun(f"{where}: load {load} pF outside the table's {index[0]} to {index[-1]} pF")
    for low in range(len(index) - 1):
        if index[low] <= load <= index[low + 1]:
            share = (load - index[low]) / (index[low + 1] - index[low])
            return values[low] + share * (values[low + 1] - values[low])
    raise CannotRun(f"{where}: load {load} pF not found in the table")


def liberty_arcs(pin, port, clock, load, where):
    """The pin's arcs related to clock, as {(kind, edge, rf): value}."""
    arcs = {}
    for timing in subgroups(pin, "timing"):
        if timing["attributes"].get("related_pin") != clock:
            continue
        kind = timing["attributes"].get("timing_type", "combinational")
        match = re.fullmatch(r"(setup|hold)_(rising|falling)", kind)
        if match:
            edge = "rise" if match.group(2) == "rising" else "fall"
            for table in timing["groups"]:
                if table["type"] in ("rise_constraint", "fall_constraint"):
                    rf = table["type"].split("_")[0]
                    arcs[(match.group(1), edge, rf)] = table_value(table, load, f"{where} {port} {kind}")
            continue
        if kind in ("rising_edge", "falling_edge"):
            name, edge = "clock_to_output", "rise" if kind == "rising_edge" else "fall"
        elif kind == "combinational":
            name, edge = "combinational", "-"
        else:
            continue
        for table in timing["groups"]:
            if table["type"] in ("cell_rise", "cell_fall"):
                rf = table["type"].split("_")[1]
                arcs[(name, edge, rf)] = table_value(table, load, f"{where} {port} {kind}")
    return arcs


# timing sessions

def session_paths(work, corner, mode):
    folder = os.path.join(work, corner)
    return os.path.join(folder, f"{mode}.tsv"), os.path.join(folder, f"{mode}.out")


def patterns_of(kind):
    return " ".join(f"{clock} {{{' '.join(ports)}}}" for arc_kind, clock, ports in ARCS if arc_kind == kind)


def run_session(arguments, corner, libraries, mode):
    figures, log = session_paths(arguments.work, corner, mode)
    os.makedirs(os.path.dirname(figures), exist_ok=True)
    constraints = os.path.join(arguments.constraints, "timing_model.sdc" if mode == "model" else "func.sdc")
    environment = dict(os.environ, VIEWS_LIBS=" ".join(libraries),
                       VIEWS_NETLIST=os.path.join(arguments.views, f"{DESIGN}.v"),
                       VIEWS_SPEF=os.path.join(arguments.views, "spef", f"{DESIGN}_{corner}.spef"),
                       VIEWS_MODE=mode, VIEWS_SDC=constraints, VIEWS_LOAD=str(LOAD_PF), VIEWS_OUT=figures,
                       VIEWS_INPUTS=patterns_of("input"), VIEWS_OUTPUTS=patterns_of("output"),
                       VIEWS_FORWARDED=patterns_of("forwarded"))
    for needed in [environment["VIEWS_NETLIST"], environment["VIEWS_SPEF"], constraints, *libraries]:
        if not os.path.isfile(needed):
            raise CannotRun(f"{needed} not found")
    if os.path.exists(figures):
        os.remove(figures)
    try:
        with open(log, "w") as handle:
            result = subprocess.run(["sta", "-no_splash", "-exit", TIMING_SCRIPT], env=environment,
                                    stdout=handle, stderr=subprocess.STDOUT, timeout=3600)
    except FileNotFoundError:
        raise CannotRun("sta not found")
    except subprocess.TimeoutExpired:
        raise CannotRun(f"{corner} {mode} timing session timed out")
    if result.returncode != 0:
        raise CannotRun(f"{corner} {mode} timing session ended with status {result.returncode}, see {log}")


def read_session(work, corner, mode):
    figures, log = session_paths(work, corner, mode)
    if not os.path.isfile(figures) or not os.path.isfile(log):
        raise CannotRun(f"no {mode} timing session for {corner} in {os.path.dirname(figures)}")
    rows = [line.rstrip("\n").split("\t") for line in read_text(figures).splitlines() if line.strip()]
    if not rows or rows[-1] != ["end"]:
        raise CannotRun(f"{figures} does not end")
    lines = read_text(log).splitlines()
    if "views: read" not in lines or "views: constrained" not in lines:
        raise CannotRun(f"{log} does not show the session reading and constraining the design")
    return rows[:-1], lines


# checks

def check_lef(lef, layout, pads):
    failures = []
    if list(lef) != [DESIGN]:
        return [f"LEF has macros {', '.join(lef) or 'none'}, not the one macro {DESIGN}"]
    macro = lef[DESIGN]
    width, height = layout["size"]
    if macro["size"] is None or abs(macro["size"][0] - width) > 0.001 or abs(macro["size"][1] - height) > 0.001:
        failures.append(f"LEF SIZE {macro['size']} against the die's {width:g} by {height:g} um")
    if any(abs(value) > 0.001 for value in macro["origin"]):
        failures.append(f"LEF ORIGIN {macro['origin']}, not 0 0")

    expected = {}
    for row in pads:
        expected.setdefault(row["signal"], []).append(row)
    for signal in sorted(set(expected) | set(macro["pins"])):
        pin = macro["pins"].get(signal)
        rows = expected.get(signal)
        if rows is None:
            failures.append(f"LEF pin {signal} is in no pad of the pad list")
            continue
        if pin is None:
            failures.append(f"pad list signal {signal} has no LEF pin")
            continue
        directions = {row["direction"] for row in rows}
        if len(directions) != 1:
            failures.append(f"pad list gives {signal} directions {', '.join(sorted(directions))}")
            continue
        direction = directions.pop()
        if direction in ("input", "output"):
            if pin["direction"] != direction.upper() or pin["use"] != "SIGNAL":
                failures.append(f"LEF pin {signal} is {pin['direction']} {pin['use']}, the pad list's {direction}")
        elif direction in ("power", "ground"):
            if pin["use"] != direction.upper():
                failures.append(f"LEF pin {signal} has USE {pin['use']}, the pad list's {direction}")
        else:
            failures.append(f"pad list gives {signal} the direction {direction}")
        shapes = [shape for port in pin["ports"] for shape in port]
        for layer, rect in shapes:
            if layer != PIN_LAYER:
                failures.append(f"LEF pin {signal} has a shape on {layer}, not {PIN_LAYER}")
        if len(pin["ports"]) != len(rows) or any(len(port) != 1 for port in pin["ports"]):
            failures.append(f"LEF pin {signal} has {len(pin['ports'])} ports of "
                            f"{'/'.join(str(len(port)) for port in pin['ports'])} shapes, not one shape on each "
                            f"of its {len(rows)} bond pads")
            continue
        centres = sorted(((rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2) for layer, rect in shapes)
        bonds = sorted((float(row["bond_x_um"]), float(row["bond_y_um"])) for row in rows)
        for (x, y), (bond_x, bond_y) in zip(centres, bonds):
            if abs(x - bond_x) > BOND_TOLERANCE_UM or abs(y - bond_y) > BOND_TOLERANCE_UM:
                failures.append(f"LEF pin {signal} at {x:g} {y:g} um, its bond pad at {bond_x:g} {bond_y:g} um")
    return failures


def check_liberty_pins(path, library, corner, layout):
    failures = []
    if library["arguments"] != [f"{DESIGN}_{corner}"]:
        failures.append(f"{path}: library {' '.join(library['arguments'])}, not {DESIGN}_{corner}")
    cell, pins, supplies = liberty_cell(library, path)
    for name, port in sorted(layout["ports"].items()):
        if port["use"] in ("POWER", "GROUND"):
            supply = supplies.get(name)
            expected = f"primary_{port['use'].lower()}"
            if supply is None:
                failures.append(f"{path}: no pg_pin for supply port {name}")
            elif supply["attributes"].get("pg_type") != expected:
                failures.append(f"{path}: pg_pin {name} is {supply['attributes'].get('pg_type')}, not {expected}")
            continue
        pin = pins.get(name)
        if pin is None:
            failures.append(f"{path}: no pin for port {name}")
        elif pin["attributes"].get("direction") != (port["direction"] or "").lower():
            failures.append(f"{path}: pin {name} is {pin['attributes'].get('direction')}, "
                            f"the port {(port['direction'] or 'no direction').lower()}")
    for name in sorted(set(pins) | set(supplies)):
        if name not in layout["ports"]:
            failures.append(f"{path}: pin {name} is no port of the chip")
    return failures, pins


def named_ports(layout):
    named = []
    for kind, clock, patterns in ARCS:
        ports = sorted(name for name in layout["ports"]
                       if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns))
        if not ports:
            raise CannotRun(f"no port of the chip matches {' '.join(patterns)}")
        named.extend((kind, clock, port) for port in ports)
    return named


def check_arcs(path, pins, rows, named, corner):
    failures = []
    session = {}
    load = None
    for row in rows:
        if row[0] == "arc":
            port, clock, kind, edge, rf, value = row[1:7]
            session.setdefault((port, clock), {})[(kind, edge, rf)] = float(value)
        elif row[0] == "load":
            load = float(row[1])
    if load is None:
        raise CannotRun(f"{corner} model session gave no load")
    compared = 0
    worst = (0.0, "")
    for kind, clock, port in named:
        found = session.get((port, clock))
        if not found:
            failures.append(f"{corner}: the session found no arc from {clock} at {port}")
            continue
        if port not in pins:
            continue
        model = liberty_arcs(pins[port], port, clock, load, path)
        for key in sorted(set(found) | set(model)):
            if key not in model:
                failures.append(f"{path}: {port} has no {' '.join(key)} arc from {clock}, the session "
                                f"{found[key]:.4f} ns")
            elif key not in found:
                failures.append(f"{path}: {port} has a {' '.join(key)} arc from {clock} that the session "
                                f"does not find")
            else:
                compared += 1
                difference = model[key] - found[key]
                if compared == 1 or abs(difference) > abs(worst[0]):
                    worst = (difference, f"{port} {' '.join(key)} from {clock}")
                if abs(difference) > MODEL_TOLERANCE_NS:
                    failures.append(f"{path}: {port} {' '.join(key)} from {clock} is {model[key]:.4f} ns, "
                                    f"the session {found[key]:.4f} ns")
    return failures, compared, worst


def check_signoff(report, rows, named, corner):
    failures = []
    inputs = {port for kind, clock, port in named if kind == "input"}
    outputs = {port for kind, clock, port in named if kind != "input"}
    session = {}
    for row in rows:
        if row[0] == "slack":
            side, role, value, end, start = row[1:6]
            session.setdefault((side, role, end, start), []).append(float(value))
    if not os.path.isfile(report):
        raise CannotRun(f"sign-off timing {report} not found")
    compared = 0
    worst = (0.0, "")
    for line in read_text(report).splitlines():
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) != 7:
            raise CannotRun(f"{report}: unreadable slack line '{line}'")
        side, role, is_port, value, end, start = fields[1:7]
        if start not in inputs and end not in outputs:
            continue
        found = session.get((side, role, end, start))
        if not found:
            failures.append(f"{corner}: the session has no {side} {role} path {start} to {end}, the sign-off {value} ns")
            continue
        compared += 1
        difference = min(found, key=lambda slack: abs(slack - float(value))) - float(value)
        if compared == 1 or abs(difference) > abs(worst[0]):
            worst = (difference, f"{side} {role} {start} to {end}")
        if abs(difference) > SIGNOFF_TOLERANCE_NS:
            failures.append(f"{corner}: {side} {role} slack {start} to {end} is {float(value) + difference:.6f} ns "
                            f"in the session, the sign-off {value} ns")
    for kind, clock, port in named:
        if kind == "input" and not any(key[3] == port for key in session):
            failures.append(f"{corner}: the session times no path from {port}")
    if compared == 0:
        raise CannotRun(f"{report}: no slack of a named arc")
    return failures, compared, worst


def check_reading(rows, lines, pad_cells, corner, mode):
    failures = []
    warnings = [line for line in lines if re.match(r"^(Warning|Error)\b|^\[(WARNING|ERROR)", line)]
    for line in warnings[:10]:
        failures.append(f"{corner} {mode}: {line}")
    if len(warnings) > 10:
        failures.append(f"{corner} {mode}: {len(warnings) - 10} more warnings")
    if mode != "signoff":
        return failures, {}
    counted = {}
    listed = {"unannotated": 0, "partial": 0}
    rules = {}
    for row in rows:
        if row[0] == "found":
            counted[row[1]] = int(row[2])
        elif row[0] in listed:
            listed[row[0]] += 1
            rule = unannotated_rule(row, pad_cells) if row[0] == "unannotated" else None
            if rule is None:
                failures.append(f"{corner}: {'partly ' if row[0] == 'partial' else ''}unannotated driver "
                                f"{row[1]} joins {' '.join(row[2:]) or 'nothing'}")
            else:
                rules[rule] = rules.get(rule, 0) + 1
    if counted != listed:
        raise CannotRun(f"{corner}: the annotation report counts {counted}, the session listed {listed}")
    return failures, rules


def unannotated_rule(row, pad_cells):
    """Why a driver may go without parasitics: its net has no load, or joins a port to its pad alone."""
    driver, terminals = row[1], row[2:]
    if terminals == ["unknown"]:
        return None
    if len(terminals) <= 1:
        return "no load"
    ports = [terminal for terminal in terminals if terminal.startswith("port:")]
    pins = [terminal for terminal in terminals if not terminal.startswith("port:")]
    if len(ports) == 1 and len(pins) == 1 and pins[0].split(":")[0] in pad_cells:
        return "port to pad"
    return None


def determinism(path):
    failures = []
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if PATH_PATTERN.search(line) or DATE_PATTERN.search(line) or re.search(r"\bdate\s*:", line):
            failures.append(f"{path}:{number}: holds a date or path: {line.strip()[:80]}")
    return failures


def read_text(path):
    if not os.path.isfile(path):
        raise CannotRun(f"{path} not found")
    with open(path, errors="replace") as handle:
        return handle.read()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--signoff", required=True, help="the sign-off's folder of the functional timing")
    parser.add_argument("--work", required=True)
    parser.add_argument("--corner", action="append", required=True, metavar="NAME=LIB,LIB,...")
    parser.add_argument("--constraints", default=os.path.join(ROOT, "constraints"))
    parser.add_argument("--reuse", action="store_true", help="read the timing sessions already in --work")
    arguments = parser.parse_args()

    failures = []
    try:
        corners = {}
        for entry in arguments.corner:
            name, _, libraries = entry.partition("=")
            corners[name] = [library for library in libraries.split(",") if library]
        layout = read_def(arguments.layout)
        pads = read_pads(os.path.join(arguments.views, "pads.tsv"))
        pad_cells = {row["cell"] for row in pads}
        named = named_ports(layout)

        lef_path = os.path.join(arguments.views, f"{DESIGN}.lef")
        lef_failures = check_lef(read_lef(lef_path), layout, pads) + determinism(lef_path)
        failures += lef_failures
        print(f"LEF: {len(pads)} pads against {lef_path}, {len(lef_failures)} failed")

        if not arguments.reuse:
            sessions = [(corner, libraries, mode) for corner, libraries in corners.items()
                        for mode in ("model", "signoff")]
            with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
                for future in [pool.submit(run_session, arguments, *session) for session in sessions]:
                    future.result()

        for corner in corners:
            path = os.path.join(arguments.views, f"{DESIGN}_{corner}.lib")
            library = read_liberty(path)
            pin_failures, pins = check_liberty_pins(path, library, corner, layout)
            pin_failures += determinism(path)
            model_rows, model_log = read_session(arguments.work, corner, "model")
            signoff_rows, signoff_log = read_session(arguments.work, corner, "signoff")
            arc_failures, arcs, arc_worst = check_arcs(path, pins, model_rows, named, corner)
            report = os.path.join(arguments.signoff, corner, "sta.tsv")
            slack_failures, slacks, slack_worst = check_signoff(report, signoff_rows, named, corner)
            read_failures, rules = check_reading(signoff_rows, signoff_log, pad_cells, corner, "signoff")
            model_read_failures, _ = check_reading(model_rows, model_log, pad_cells, corner, "model")
            read_failures += model_read_failures
            failures += pin_failures + arc_failures + slack_failures + read_failures
            print(f"{corner}: pins {len(pin_failures)} failed; {arcs} arcs against the session, largest difference "
                  f"{arc_worst[0] * 1000:+.2f} ps ({arc_worst[1] or '-'}), {len(arc_failures)} failed; {slacks} "
                  f"sign-off slacks reproduced, largest difference {slack_worst[0] * 1000:+.3f} ps "
                  f"({slack_worst[1] or '-'}), {len(slack_failures)} failed; unannotated by rule "
                  f"{', '.join(f'{count} {rule}' for rule, count in sorted(rules.items())) or 'none'}, "
                  f"{len(read_failures)} failed reading")
    except (CannotRun, IndexError, KeyError, ValueError) as problem:
        for failure in failures:
            print(f"FAIL  {failure}")
        print(f"ERROR  {problem if isinstance(problem, CannotRun) else f'unreadable input: {problem!r}'}")
        return 2

    for failure in failures:
        print(f"FAIL  {failure}")
    print(f"views: {'FAIL' if failures else 'PASS'}, {len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
