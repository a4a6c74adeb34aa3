#!/usr/bin/env python3
"""Draw a placed nextpnr-ecp5 netlist as a small PNG, one colour per top-level unit.

It also prints a table of placed LUT cells (carry halves included),
flip-flops, EBRs and multipliers per top-level unit. Cells that nextpnr made
for carry chains and constants have no unit name and count as "other".
"""

import argparse
import collections
import json
import re
import struct
import sys
import zlib
from pathlib import Path

COLOURS = {
    "beamformer": (220, 60, 60),
    "reorder": (60, 120, 220),
    "scatter": (60, 190, 190),
    "g_dig": (240, 160, 40),
    "ethernet": (60, 170, 60),
    "g_rgmii": (60, 170, 60),
    "control": (150, 80, 200),
    "clocks": (90, 90, 90),
    "g_mesh": (200, 120, 180),
}
OTHER = (130, 130, 130)
TABLE_TYPES = ["TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "MULT18X18D"]
BACKGROUND = (255, 255, 255)
GRID = (235, 235, 235)


def unit_of(name):
    top = re.split(r"[.$]", name.lstrip("$"), maxsplit=1)[0]
    top = re.sub(r"\[.*", "", top)
    return top if top in COLOURS else "other"


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(channel for pixel in row for channel in pixel) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                     + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def table_unit(name):
    if "." not in name or name.startswith("$"):
        return "other"
    return re.sub(r"\[.*", "", name.split(".", 1)[0])


def load_module(path, tool):
    """The one top module of a netlist written by nextpnr, or None."""
    design = json.loads(Path(path).read_text())
    modules = design.get("modules", {})
    if len(modules) != 1:
        print(f"{tool}: expected one top module")
        return None
    return next(iter(modules.values()))


def load_cells(path, tool):
    module = load_module(path, tool)
    return None if module is None else module["cells"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path, help="JSON written by nextpnr --write")
    parser.add_argument("png", type=Path)
    parser.add_argument("--scale", type=int, default=4)
    args = parser.parse_args()

    cells = load_cells(args.netlist, "plot_placement")
    if cells is None:
        return 1

    tiles = collections.defaultdict(collections.Counter)
    table = collections.defaultdict(collections.Counter)
    placed = 0
    for name, cell in cells.items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if not bel:
            continue
        if cell["type"] in TABLE_TYPES:
            table[table_unit(name)][cell["type"]] += 1
        match = re.match(r"X(\d+)/Y(\d+)/", bel)
        if not match:
            print(f"plot_placement: unparsed bel {bel}")
            return 1
        tiles[(int(match.group(1)), int(match.group(2)))][unit_of(name)] += 1
        placed += 1
    if placed == 0:
        print("plot_placement: no placed cell")
        return 1

    columns = max(x for x, _ in tiles) + 2
    rows = max(y for _, y in tiles) + 2
    scale = args.scale
    width, height = columns * scale, rows * scale
    pixels = [[BACKGROUND] * width for _ in range(height)]
    for (x, y), counts in tiles.items():
        unit = counts.most_common(1)[0][0]
        colour = COLOURS.get(unit, OTHER)
        for dy in range(scale - 1):
            for dx in range(scale - 1):
                pixels[y * scale + dy][x * scale + dx] = colour
    write_png(args.png, width, height, pixels)

    totals = collections.Counter()
    for counts in tiles.values():
        totals.update(counts)
    print(f"plot_placement: {placed} cells in {len(tiles)} tiles, " +
          ", ".join(f"{unit} {count}" for unit, count in totals.most_common()))

    print("| Unit | LUT cells | Flip-flops | EBRs | Multipliers |")
    print("|---|---|---|---|---|")
    for unit in sorted(table, key=lambda u: -table[u]["TRELLIS_COMB"]):
        print(f"| {unit} | " + " | ".join(str(table[unit][t]) for t in TABLE_TYPES) + " |")
    return 0


if __name__ == "__main__":
    sys.exit(main())
