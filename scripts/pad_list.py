"""Usage: openroad -python -exit scripts/pad_list.py LAYOUT.odb PADS.tsv LEADS.tsv

Writes the pad list of a database and the lead assignment of its 100-lead TQFP. Exit status 0 when both
are written, 2 when the pad ring does not allow them.
"""

import argparse
import os
import re
import sys

import odb

LEADS_PER_SIDE = 25
SUPPLY_CELLS = {"sg13g2_IOPadVdd": ("vdd", "power"), "sg13g2_IOPadVss": ("vss", "ground"),
                "sg13g2_IOPadIOVdd": ("iovdd", "power"), "sg13g2_IOPadIOVss": ("iovss", "ground")}
BOND_PREFIX = "IO_BOND_"

# leads run counter-clockwise from pin 1 at the top of the west side, seen from above
LEAD_SIDES = ["west", "south", "east", "north"]


class CannotRun(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def centre(box):
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def side_of(block, box):
    die = block.getDieArea()
    x, y = centre(box)
    distances = {"west": x - die.xMin(), "east": die.xMax() - x, "south": y - die.yMin(), "north": die.yMax() - y}
    return min(distances, key=distances.get)


def net_of(inst, pin):
    iterm = inst.findITerm(pin)
    return iterm.getNet() if iterm is not None else None


def describe(inst):
    master = inst.getMaster()
    name = master.getName()
    if name in SUPPLY_CELLS:
        pin, direction = SUPPLY_CELLS[name]
        net = net_of(inst, pin)
        if net is None:
            raise CannotRun(f"supply pad {plain(inst.getName())} has no net on {pin}")
        return net.getName(), direction, "-"
    net = net_of(inst, "pad")
    ports = list(net.getBTerms()) if net is not None else []
    if len(ports) != 1:
        raise CannotRun(f"pad {plain(inst.getName())} reaches {len(ports)} ports")
    port = ports[0]
    if master.getType() == "PAD_INPUT":
        direction = "input"
    elif master.getType() == "PAD_OUTPUT":
        direction = "output"
    else:
        raise CannotRun(f"pad {plain(inst.getName())} is a {master.getType()} cell")
    drive = re.search(r"(\d+)mA", name)
    return port.getName(), direction, f"{drive.group(1)} mA" if drive else "-"


def domain_of(inst):
    name = inst.getMaster().getName()
    if name in ("sg13g2_IOPadVdd", "sg13g2_IOPadVss"):
        pins = ("vdd", "vss")
    else:
        pins = ("iovdd", "iovss")
    nets = [net_of(inst, pin) for pin in pins]
    if None in nets:
        raise CannotRun(f"pad {plain(inst.getName())} has an open supply pin")
    return "/".join(net.getName() for net in nets)


def collect(block):
    insts = {plain(inst.getName()): inst for inst in block.getInsts()}
    pads = []
    for name, inst in sorted(insts.items()):
        master = inst.getMaster()
        if master.getType() not in ("PAD_INPUT", "PAD_OUTPUT", "PAD_POWER", "PAD_INOUT"):
            continue
        signal, direction, drive = describe(inst)
        bond = insts.get(BOND_PREFIX + name)
        if bond is None:
            raise CannotRun(f"pad {name} has no bond pad {BOND_PREFIX}{name}")
        box = inst.getBBox()
        pads.append({"pad": name, "cell": master.getName(), "side": side_of(block, box), "box": box,
                     "bond": centre(bond.getBBox()), "signal": signal, "direction": direction, "drive": drive,
                     "domain": domain_of(inst)})

    ports = sorted(port.getName() for port in block.getBTerms() if port.getSigType() not in ("POWER", "GROUND"))
    padded = sorted(pad["signal"] for pad in pads if pad["direction"] in ("input", "output"))
    if ports != padded:
        missing = sorted(set(ports) - set(padded))
        raise CannotRun(f"{len(ports)} signal ports against {len(padded)} signal pads"
                        + (f", no pad for {', '.join(missing[:3])}" if missing else ""))
    for side in LEAD_SIDES:
        supplies = sorted(pad["signal"] for pad in pads if pad["side"] == side and pad["direction"] in ("power", "ground"))
        if supplies != ["IOVDD", "IOVSS", "VDD", "VSS"]:
            raise CannotRun(f"{side} side has supply pads {', '.join(supplies) or 'none'}, not one of each")
    return pads


def ring(block):
    """Inner edges of the corner cells: left, right, bottom and top ends of the pad rows."""
    die = block.getDieArea()
    middle_x, middle_y = (die.xMin() + die.xMax()) / 2, (die.yMin() + die.yMax()) / 2
    corners = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().getName() == "sg13g2_Corner"]
    if len(corners) != 4:
        raise CannotRun(f"{len(corners)} corner cells in the pad ring")
    return (max(box.xMax() for box in corners if centre(box)[0] < middle_x),
            min(box.xMin() for box in corners if centre(box)[0] > middle_x),
            max(box.yMax() for box in corners if centre(box)[1] < middle_y),
            min(box.yMin() for box in corners if centre(box)[1] > middle_y))


def along(ends, pad):
    """Position along the side in the counter-clockwise direction of the leads, 0 to 1 between the corners."""
    low, high, bottom, top = ends
    x, y = centre(pad["box"])
    return {"west": (top - y) / (top - bottom), "south": (x - low) / (high - low),
            "east": (y - bottom) / (top - bottom), "north": (high - x) / (high - low)}[pad["side"]]


def assign(positions, count):
    """Leads for pads in order, each pad as near its proportional place on the side as the order allows."""
    slots = [(index + 0.5) / count for index in range(count)]
    pads = len(positions)
    if pads > count:
        raise CannotRun(f"{pads} pads on a side of {count} leads")
    infinity = float("inf")
    cost = [[infinity] * (count + 1) for _ in range(pads + 1)]
    cost[0] = [0.0] * (count + 1)
    for pad in range(1, pads + 1):
        for lead in range(pad, count + 1):
            skip = cost[pad][lead - 1]
            take = cost[pad - 1][lead - 1] + (positions[pad - 1] - slots[lead - 1]) ** 2
            cost[pad][lead] = min(skip, take)
    leads = []
    lead = count
    for pad in range(pads, 0, -1):
        while cost[pad][lead] == cost[pad][lead - 1] and lead - 1 >= pad:
            lead -= 1
        leads.append(lead - 1)
        lead -= 1
    return list(reversed(leads))


def write(path, lines):
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path + ".part", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    os.replace(path + ".part", path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout")
    parser.add_argument("pads")
    parser.add_argument("leads")
    arguments = parser.parse_args()
    try:
        if not os.path.isfile(arguments.layout):
            raise CannotRun(f"database {arguments.layout} not found")
        db = odb.read_db(odb.dbDatabase.create(), arguments.layout)
        block = db.getChip().getBlock() if db is not None and db.getChip() is not None else None
        if block is None:
            raise CannotRun(f"no design in {arguments.layout}")
        pads = collect(block)
        ends = ring(block)
        leads = {}
        for side in LEAD_SIDES:
            members = sorted((pad for pad in pads if pad["side"] == side), key=lambda pad: along(ends, pad))
            # pads are numbered as the floorplan places them, west and east from the south, south and north
            # from the west, while the leads run counter-clockwise
            upward = side in ("south", "east")
            for order, pad in enumerate(members if upward else reversed(members)):
                pad["order"] = order + 1
            offset = LEAD_SIDES.index(side) * LEADS_PER_SIDE
            for pad, lead in zip(members, assign([along(ends, pad) for pad in members], LEADS_PER_SIDE)):
                leads[offset + lead + 1] = pad
    except CannotRun as problem:
        print(f"ERROR  {problem}")
        return 2

    rows = ["# generated by scripts/pad_list.py (make handoff-tables)",
            "pad\tcell\tside\torder\tx_um\ty_um\tbond_x_um\tbond_y_um\tsignal\tdirection\tdrive\tdomain"]
    by_side = sorted(pads, key=lambda pad: (LEAD_SIDES.index(pad["side"]), pad["order"]))
    for pad in by_side:
        x, y = centre(pad["box"])
        bond_x, bond_y = pad["bond"]
        rows.append("\t".join([pad["pad"], pad["cell"], pad["side"], str(pad["order"]),
                               *(f"{microns(block, value):.3f}" for value in (x, y, bond_x, bond_y)),
                               pad["signal"], pad["direction"], pad["drive"], pad["domain"]]))
    write(arguments.pads, rows)

    rows = ["# generated by scripts/pad_list.py (make handoff-tables)", "lead\tside\tsignal\tpad\tdirection"]
    for lead in range(1, 4 * LEADS_PER_SIDE + 1):
        side = LEAD_SIDES[(lead - 1) // LEADS_PER_SIDE]
        pad = leads.get(lead)
        rows.append("\t".join([str(lead), side, pad["signal"], pad["pad"], pad["direction"]] if pad
                              else [str(lead), side, "NC", "-", "-"]))
    write(arguments.leads, rows)

    for side in LEAD_SIDES:
        bonded = sum(1 for pad in pads if pad["side"] == side)
        print(f"{side}: {bonded} pads on {LEADS_PER_SIDE} leads")
    print(f"{len(pads)} pads, {len(leads)} leads bonded, {4 * LEADS_PER_SIDE - len(leads)} not connected")
    return 0


if __name__ == "__main__":
    sys.exit(main())
