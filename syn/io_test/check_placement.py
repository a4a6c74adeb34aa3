#!/usr/bin/env python3
"""Compare the placed I/O sites of a routed nextpnr netlist with the pin table."""

import argparse
import csv
import json
import re
import sys
from pathlib import Path

DEFAULT_IODB = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("routed", type=Path)
    parser.add_argument("table", type=Path)
    parser.add_argument("--iodb", default=DEFAULT_IODB, type=Path)
    args = parser.parse_args()

    for path in (args.routed, args.table, args.iodb):
        if not path.is_file():
            print(f"check_placement: FAIL: {path} not found")
            return 2

    iodb = json.loads(args.iodb.read_text())
    ball_at = {(loc["col"], loc["row"], loc["pio"]): ball for ball, loc in iodb["packages"]["CABGA381"].items()}

    # Placed I/O cells, named after their port by nextpnr
    placed = {}
    design = json.loads(args.routed.read_text())
    for module in design["modules"].values():
        for name, cell in module["cells"].items():
            if cell["type"] != "TRELLIS_IO":
                continue
            bel = cell["attributes"].get("NEXTPNR_BEL", "")
            match = re.fullmatch(r"X(\d+)/Y(\d+)/PIO([A-D])", bel)
            port = name.split("$")[0]
            placed[port] = (ball_at.get((int(match[1]), int(match[2]), match[3])) if match else None,
                            cell["parameters"].get("IO_TYPE", cell["attributes"].get("IO_TYPE", "")))

    errors = []
    with open(args.table, newline="") as handle:
        rows = list(csv.DictReader(handle))
    for row in rows:
        port = row["port"]
        if port not in placed:
            errors.append(f"{port}: no placed I/O cell")
            continue
        ball, io_type = placed.pop(port)
        if ball != row["ball"]:
            errors.append(f"{port}: placed on {ball}, table says {row['ball']}")
        if io_type and io_type != row["io_type"]:
            errors.append(f"{port}: IO_TYPE {io_type}, table says {row['io_type']}")
    for port in placed:
        errors.append(f"{port}: placed but not in the table")

    for error in errors:
        print(f"check_placement: {error}")
    if errors:
        print(f"check_placement: FAIL: {len(errors)} errors")
        return 1
    print(f"check_placement: PASS: {len(rows)} ports on their planned balls")
    return 0


if __name__ == "__main__":
    sys.exit(main())
