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


def placed_tiles(cells):
    """Units per tile and the unit table of one placement, or None."""
    tiles = collections.defaultdict(collections.Counter)
    table = collections.defaultdict(collections.Counter)
    for name, cell in cells.items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if not bel:
            continue
        if cell["type"] in TABLE_TYPES:
            table[table_unit(name)][cell["type"]] += 1
        match = re.match(r"X(\d+)/Y(\d+)/", bel)
        if not match:
            print(f"plot_placement: unparsed bel {bel}")
            return None
        tiles[(int(match.group(1)), int(match.group(2)))][unit_of(name)] += 1
    if not tiles:
        print("plot_placement: no placed cell")
        return None
    return tiles, table


def report(path, tiles, table):
    totals = collections.Counter()
    for counts in tiles.values():
        totals.update(counts)
    placed = sum(totals.values())
    print(f"plot_placement: {path}: {placed} cells in {len(tiles)} tiles, " +
          ", ".join(f"{unit} {count}" for unit, count in totals.most_common()))

    print("| Unit | LUT cells | Flip-flops | EBRs | Multipliers |")
    print("|---|---|---|---|---|")
    for unit in sorted(table, key=lambda u: -table[u]["TRELLIS_COMB"]):
        print(f"| {unit} | " + " | ".join(str(table[unit][t]) for t in TABLE_TYPES) + " |")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path, help="JSON written by nextpnr --write")
    parser.add_argument("png", type=Path)
    parser.add_argument("--beside", type=Path, help="a second placement, drawn to the right")
    parser.add_argument("--scale", type=int, default=4)
    args = parser.parse_args()

    placements = []
    for path in [args.netlist] + ([args.beside] if args.beside else []):
        cells = load_cells(path, "plot_placement")
        placed = None if cells is None else placed_tiles(cells)
        if placed is None:
            return 1
        placements.append((path, *placed))

    # placements side by side, two empty columns apart
    scale = args.scale
    columns = max(max(x for x, _ in tiles) for _, tiles, _ in placements) + 2
    rows = max(max(y for _, y in tiles) for _, tiles, _ in placements) + 2
    width, height = (columns * len(placements) + 2 * (len(placements) - 1)) * scale, rows * scale
    pixels = [[BACKGROUND] * width for _ in range(height)]
    for index, (_, tiles, _) in enumerate(placements):
        offset = index * (columns + 2) * scale
        for (x, y), counts in tiles.items():
            unit = counts.most_common(1)[0][0]
            colour = COLOURS.get(unit, OTHER)
            for dy in range(scale - 1):
                for dx in range(scale - 1):
                    pixels[y * scale + dy][offset + x * scale + dx] = colour
    write_png(args.png, width, height, pixels)

    for path, tiles, table in placements:
        report(path, tiles, table)
    return 0


if __name__ == "__main__":
    sys.exit(main())
