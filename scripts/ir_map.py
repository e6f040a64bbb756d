#!/usr/bin/env python3
"""Usage: scripts/ir_map.py --data DIR --out MAP.png

Draws the static IR drop of VDD and VSS from the node voltages that make power-bist writes (VDD.voltage.csv,
VSS.voltage.csv and the .vsrc source files in DIR), on one colour scale from 0 to the specification's
limit. Exit status 0 when drawn, 2 when a file is missing or unreadable.
"""

import argparse
import csv
import os
import struct
import sys
import zlib

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
import power_bist  # noqa: E402
SUPPLY_VOLTS = 1.2
NETS = [("VDD", SUPPLY_VOLTS), ("VSS", 0.0)]
BIN_UM = 10.0
SCALE = 2
MARGIN = 20
TITLE = 30
BAR = 60
EMPTY = (96, 96, 96)
BACKGROUND = (255, 255, 255)
INK = (0, 0, 0)
VIRIDIS = [(68, 1, 84), (59, 82, 139), (33, 145, 140), (94, 201, 98), (253, 231, 37)]

GLYPHS = {
    "0": "01110 10001 10011 10101 11001 10001 01110", "1": "00100 01100 00100 00100 00100 00100 01110",
    "2": "01110 10001 00001 00010 00100 01000 11111", "3": "11111 00010 00100 00010 00001 10001 01110",
    "4": "00010 00110 01010 10010 11111 00010 00010", "5": "11111 10000 11110 00001 00001 10001 01110",
    "6": "00110 01000 10000 11110 10001 10001 01110", "7": "11111 00001 00010 00100 01000 01000 01000",
    "8": "01110 10001 10001 01110 10001 10001 01110", "9": "01110 10001 10001 01111 00001 00010 01100",
    "V": "10001 10001 10001 10001 10001 01010 00100", "D": "11100 10010 10001 10001 10001 10010 11100",
    "S": "01111 10000 10000 01110 00001 00001 11110", "m": "00000 00000 11010 10101 10101 10001 10001",
    "%": "11000 11001 00010 00100 01000 10011 00011", ".": "00000 00000 00000 00000 00000 01100 01100",
    ",": "00000 00000 00000 00000 01100 00100 01000", " ": "00000 00000 00000 00000 00000 00000 00000",
}


class CannotRun(Exception):
    pass


def read_limit():
    try:
        return power_bist.read_limit()
    except power_bist.StepFailed as problem:
        raise CannotRun(str(problem))


def read_nodes(path, reference):
    nodes = []
    try:
        with open(path, newline="") as handle:
            for row in csv.DictReader(handle):
                nodes.append((float(row["X location"]), float(row["Y location"]),
                              abs(reference - float(row["Voltage"])) * 1e3))
    except (OSError, KeyError, ValueError) as problem:
        raise CannotRun(f"cannot read {path}: {problem}")
    if not nodes:
        raise CannotRun(f"no node voltages in {path}")
    return nodes


def read_sources(path):
    try:
        with open(path) as handle:
            return [tuple(float(value) for value in line.split(",")[:2]) for line in handle if line.strip()]
    except (OSError, ValueError) as problem:
        raise CannotRun(f"cannot read {path}: {problem}")


def colour(fraction):
    fraction = min(max(fraction, 0.0), 1.0) * (len(VIRIDIS) - 1)
    index = min(int(fraction), len(VIRIDIS) - 2)
    rest = fraction - index
    low, high = VIRIDIS[index], VIRIDIS[index + 1]
    return tuple(round(a + (b - a) * rest) for a, b in zip(low, high))


class Canvas:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.pixels = [[BACKGROUND] * width for _ in range(height)]

    def box(self, x, y, width, height, fill):
        for row in range(max(y, 0), min(y + height, self.height)):
            line = self.pixels[row]
            for column in range(max(x, 0), min(x + width, self.width)):
                line[column] = fill

    def text(self, x, y, words, size=2):
        for character in words:
            rows = GLYPHS[character].split()
            for row, bits in enumerate(rows):
                for column, bit in enumerate(bits):
                    if bit == "1":
                        self.box(x + column * size, y + row * size, size, size, INK)
            x += 6 * size

    def png(self, path, notes):
        raw = b"".join(b"\x00" + bytes(value for pixel in line for value in pixel) for line in self.pixels)

        def chunk(kind, data):
            body = kind + data
            return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

        data = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0))
        for key, value in notes:
            data += chunk(b"tEXt", key.encode("latin-1") + b"\x00" + value.encode("latin-1"))
        data += chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
        with open(path + ".part", "wb") as handle:
            handle.write(data)
        os.replace(path + ".part", path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--data", required=True, help="output folder of make power-bist")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        limit_mv = read_limit() / 100.0 * SUPPLY_VOLTS * 1e3
        nets = []
        for net, reference in NETS:
            nodes = read_nodes(os.path.join(arguments.data, f"{net}.voltage.csv"), reference)
            sources = read_sources(os.path.join(arguments.data, f"{net}.vsrc"))
            nets.append((net, nodes, sources))
    except CannotRun as problem:
        print(f"ERROR  {problem}")
        return 2

    points = [(x, y) for _, nodes, sources in nets for x, y, *_ in nodes + sources]
    left, bottom = min(x for x, _ in points), min(y for _, y in points)
    right, top = max(x for x, _ in points), max(y for _, y in points)
    columns = int((right - left) / BIN_UM) + 1
    rows = int((top - bottom) / BIN_UM) + 1
    panel_width, panel_height = columns * SCALE, rows * SCALE
    canvas = Canvas(MARGIN * 3 + panel_width * 2, TITLE + panel_height + BAR)

    for index, (net, nodes, sources) in enumerate(nets):
        worst = [[None] * columns for _ in range(rows)]
        for x, y, drop in nodes:
            column, row = int((x - left) / BIN_UM), int((y - bottom) / BIN_UM)
            if worst[row][column] is None or drop > worst[row][column]:
                worst[row][column] = drop
        origin = MARGIN + index * (panel_width + MARGIN)
        for row in range(rows):
            for column in range(columns):
                value = worst[row][column]
                fill = EMPTY if value is None else colour(value / limit_mv)
                canvas.box(origin + column * SCALE, TITLE + (rows - 1 - row) * SCALE, SCALE, SCALE, fill)
        for x, y in sources:
            column, row = int((x - left) / BIN_UM), int((y - bottom) / BIN_UM)
            canvas.box(origin + column * SCALE - 6, TITLE + (rows - 1 - row) * SCALE - 6, 12, 12, INK)
            canvas.box(origin + column * SCALE - 4, TITLE + (rows - 1 - row) * SCALE - 4, 8, 8, BACKGROUND)
        peak = max(drop for _, _, drop in nodes)
        canvas.text(origin, 8, f"{net} {peak:.1f} mV, {peak / (SUPPLY_VOLTS * 1e3) * 100:.2f}%")
        print(f"{net}: worst drop {peak:.2f} mV, {peak / (SUPPLY_VOLTS * 1e3) * 100:.3f}% of {SUPPLY_VOLTS:.2f} V, "
              f"{len(nodes)} nodes, {len(sources)} sources")

    bar_top = TITLE + panel_height + 14
    bar_width = canvas.width - 2 * MARGIN
    for column in range(bar_width):
        canvas.box(MARGIN + column, bar_top, 1, 14, colour(column / (bar_width - 1)))
    canvas.text(MARGIN, bar_top + 22, "0")
    label = f"{limit_mv:.0f} mV, {read_limit():.0f}%"
    canvas.text(MARGIN + bar_width - 12 * len(label), bar_top + 22, label)

    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    canvas.png(arguments.out, [("Software", "scripts/ir_map.py"),
                               ("Source", " ".join(f"{net}.voltage.csv" for net, _ in NETS))])
    print(f"map of {columns} x {rows} bins of {BIN_UM:.0f} um written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
