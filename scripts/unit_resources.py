#!/usr/bin/env python3
"""LUTs, flip-flops, EBRs and multipliers of each unit of the node, and their growth between two netlists."""

import argparse
import collections
import json
import sys
from pathlib import Path

from plot_placement import table_unit

# Units of the requirements' resource table, by the first part of the
# hierarchical cell name. The register bus stages count with control.
# Logic that ABC merges across a unit boundary takes the name of one of
# its nets, so a unit's figure can move between netlists without a change
# to its own RTL.
UNITS = [
    ("Digitizer port", 2, {"g_dig"}),
    ("Subband select and scatter", 1, {"scatter", "scatter_timing"}),
    ("Mesh link with credits", 3, {"g_mesh"}),
    ("Reorder buffer", 4, {"reorder", "reorder_timing"}),
    ("Beamformer with weights", 1, {"beamformer"}),
    ("Beamlet packetizer and MAC", 3, {"ethernet", "g_rgmii"}),
    ("Control and timing", 1, {"control", "clocks", "g_link_stage", "g_bf_stage",
                               "node_number_link_sync", "node_number_bf_sync"}),
]
UNASSIGNED = "Unassigned"
RESOURCES = ["LUTs", "Flip-flops", "EBRs", "Multipliers"]
LIMIT = 10.0

# LUT4 positions per cell. A CCU2C is two LUT4s. A TRELLIS_DPR16X4 takes
# four LUT4s for storage and two for its write port, so a synthesized total
# equals nextpnr's "Total LUT4s" before packing. In a routed netlist every
# TRELLIS_COMB is one LUT4 position, including the carry cells that nextpnr
# adds, so routed and synthesized figures are not compared.
WEIGHTS = {
    "synthesized": {"LUT4": ("LUTs", 1), "CCU2C": ("LUTs", 2), "TRELLIS_DPR16X4": ("LUTs", 6),
                    "TRELLIS_FF": ("Flip-flops", 1), "DP16KD": ("EBRs", 1), "PDPW16KD": ("EBRs", 1),
                    "MULT18X18D": ("Multipliers", 1)},
    "routed": {"TRELLIS_COMB": ("LUTs", 1), "TRELLIS_FF": ("Flip-flops", 1), "DP16KD": ("EBRs", 1),
               "MULT18X18D": ("Multipliers", 1)},
}


class NetlistError(Exception):
    pass


def top_module(path):
    try:
        design = json.loads(Path(path).read_text())
    except (OSError, json.JSONDecodeError) as error:
        raise NetlistError(f"cannot read {path}: {error}")
    modules = design.get("modules", {})
    if len(modules) == 1:
        return next(iter(modules.values()))
    tops = [module for module in modules.values() if module.get("attributes", {}).get("top")]
    if len(tops) != 1:
        raise NetlistError(f"{path}: expected one top module, found {len(tops)}")
    return tops[0]


def count(path):
    cells = top_module(path).get("cells", {})
    types = {cell["type"] for cell in cells.values()}
    if "TRELLIS_COMB" in types:
        kind = "routed"
    elif "LUT4" in types:
        kind = "synthesized"
    else:
        raise NetlistError(f"{path}: neither LUT4 nor TRELLIS_COMB cells, not an ECP5 netlist")

    unit_of_prefix = {prefix: unit for unit, _, prefixes in UNITS for prefix in prefixes}
    unit_of_prefix["other"] = UNASSIGNED
    totals = collections.defaultdict(collections.Counter)
    unknown = collections.Counter()
    for name, cell in cells.items():
        resource = WEIGHTS[kind].get(cell["type"])
        if resource is None:
            continue
        prefix = table_unit(name)
        unit = unit_of_prefix.get(prefix)
        if unit is None:
            unknown[prefix] += 1
            continue
        totals[unit][resource[0]] += resource[1]
    if unknown:
        raise NetlistError(f"{path}: cells of no known unit: " +
                           ", ".join(f"{prefix} ({number})" for prefix, number in unknown.most_common()))
    return kind, totals


def rows():
    return [(unit, number) for unit, number, _ in UNITS] + [(UNASSIGNED, None)]


def print_table(title, totals):
    print(f"### {title}")
    print()
    print("| Unit | Count | " + " | ".join(RESOURCES) + " |")
    print("|---|---:|" + "---:|" * len(RESOURCES))
    for unit, number in rows():
        figures = " | ".join(f"{totals[unit][resource]:,}" for resource in RESOURCES)
        print(f"| {unit} | {number or ''} | {figures} |")
    overall = " | ".join(f"{sum(totals[unit][resource] for unit, _ in rows()):,}" for resource in RESOURCES)
    print(f"| Total | | {overall} |")
    print()


def growth(before, after):
    if before == 0:
        return (0.0, "0.0") if after == 0 else (float("inf"), "new")
    percent = 100.0 * (after - before) / before
    return percent, f"{percent:+.1f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path, help="Yosys JSON of synth_ecp5, or nextpnr's routed JSON")
    parser.add_argument("grown", type=Path, nargs="?", help="a second netlist of the same kind to compare with")
    args = parser.parse_args()

    try:
        kind, first = count(args.netlist)
        if args.grown is not None:
            grown_kind, second = count(args.grown)
            if grown_kind != kind:
                raise NetlistError(f"{args.netlist} is {kind} but {args.grown} is {grown_kind}")
    except NetlistError as error:
        print(f"unit_resources: {error}")
        return 2

    print_table(f"{args.netlist} ({kind})", first)
    if args.grown is None:
        return 0
    print_table(f"{args.grown} ({kind})", second)

    print("### Growth in per cent")
    print()
    print("| Unit | " + " | ".join(RESOURCES) + " |")
    print("|---|" + "---:|" * len(RESOURCES))
    over = []
    for unit, _ in rows():
        cells = []
        for resource in RESOURCES:
            percent, text = growth(first[unit][resource], second[unit][resource])
            if percent > LIMIT and unit != UNASSIGNED:
                over.append(f"{unit} {resource} " + (text if text == "new" else f"{text} %"))
                text = f"**{text}**"
            cells.append(text)
        print(f"| {unit} | " + " | ".join(cells) + " |")
    print()

    if over:
        print(f"unit_resources: grown by more than {LIMIT:.0f} %: " + ", ".join(over))
        return 1
    print(f"unit_resources: no unit grew by more than {LIMIT:.0f} %")
    return 0


if __name__ == "__main__":
    sys.exit(main())
