#!/usr/bin/env python3
"""Compare two Yosys JSON netlists cell by cell, leaving out attributes such as source lines."""

import argparse
import json
import sys
from collections import Counter


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--top", default="node_top")
    args = parser.parse_args()

    first = json.load(open(args.first))["modules"][args.top]
    second = json.load(open(args.second))["modules"][args.top]
    cells_a, cells_b = first["cells"], second["cells"]

    # type, parameters and connections decide the placed and routed result;
    # attributes carry source lines and names only
    differing = Counter()
    for name in cells_a.keys() & cells_b.keys():
        a, b = cells_a[name], cells_b[name]
        if (a["type"], a["parameters"], a["connections"]) != (b["type"], b["parameters"], b["connections"]):
            differing[a["type"]] += 1
    attributes = 0
    keys = Counter()
    for name in cells_a.keys() & cells_b.keys():
        a, b = cells_a[name].get("attributes", {}), cells_b[name].get("attributes", {})
        if a != b:
            attributes += 1
            keys.update(key for key in a.keys() | b.keys() if a.get(key) != b.get(key))
    only_a = len(cells_a.keys() - cells_b.keys())
    only_b = len(cells_b.keys() - cells_a.keys())
    ports_same = first["ports"] == second["ports"]

    print(f"cells {len(cells_a)} and {len(cells_b)}, {only_a} only in the first, {only_b} only in the second")
    print(f"cells differing in type, parameters or connections: {sum(differing.values())} {dict(differing)}")
    print(f"cells differing in attributes only: {attributes}, by attribute {dict(keys)}")
    print(f"ports {'the same' if ports_same else 'differ'}")
    same = not differing and not only_a and not only_b and ports_same
    print("netlists " + ("equal apart from attributes" if same else "differ"))
    return 0 if same else 1


if __name__ == "__main__":
    sys.exit(main())
