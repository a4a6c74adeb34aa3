#!/usr/bin/env python3
"""Half-perimeter wire length per net group of a placed nextpnr-ecp5 netlist.

A net's group is the pair (unit of its driver, unit most of its sinks are in),
where the unit is the first part of the cell name, and for the beamformer the
first two parts. Global clock nets are left out. The table shows the groups
with most wire first.
"""

import argparse
import collections
import re
import sys
from pathlib import Path

from plot_placement import load_module


def unit_of(name):
    parts = name.split(".")
    unit = re.sub(r"\[.*", "", parts[0])
    if unit == "beamformer" and len(parts) > 2:
        unit += "." + re.sub(r"\[.*", "", parts[1])
    return unit


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path, help="JSON written by nextpnr --write")
    parser.add_argument("--rows", type=int, default=15)
    args = parser.parse_args()
    module = load_module(args.netlist, "net_lengths")
    if module is None:
        return 1
    cells = module["cells"]

    pins = collections.defaultdict(list)
    for name, cell in cells.items():
        match = re.match(r"X(\d+)/Y(\d+)/", cell.get("attributes", {}).get("NEXTPNR_BEL", ""))
        if not match:
            continue
        location = (int(match.group(1)), int(match.group(2)))
        for port, bits in cell["connections"].items():
            direction = cell["port_directions"].get(port)
            for bit in bits:
                if isinstance(bit, int):
                    pins[bit].append((location, name, direction))
    if not pins:
        print("net_lengths: no placed cell")
        return 1

    global_bits = {bit for net in module["netnames"].values() if net.get("attributes", {}).get("ECP5_IS_GLOBAL")
                   for bit in net["bits"] if isinstance(bit, int)}

    length = collections.Counter()
    count = collections.Counter()
    for bit, ends in pins.items():
        if bit in global_bits or len(ends) < 2:
            continue
        xs = [location[0] for location, _, _ in ends]
        ys = [location[1] for location, _, _ in ends]
        drivers = [name for _, name, direction in ends if direction == "output"]
        sinks = collections.Counter(unit_of(name) for _, name, direction in ends if direction != "output")
        group = (unit_of(drivers[0]) if drivers else "?", sinks.most_common(1)[0][0] if sinks else "?")
        length[group] += max(xs) - min(xs) + max(ys) - min(ys)
        count[group] += 1

    total = sum(length.values())
    print(f"total half-perimeter wire length {total}")
    print("| Driver unit | Sink unit | Nets | Length |")
    print("|---|---|---|---|")
    for (driver, sink), value in length.most_common(args.rows):
        print(f"| {driver} | {sink} | {count[(driver, sink)]} | {value} |")
    return 0


if __name__ == "__main__":
    sys.exit(main())
