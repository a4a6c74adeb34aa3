#!/usr/bin/env python3
"""Fail on any flop of the flattened node that has neither an asynchronous reset nor an initial value."""

import argparse
import json
import subprocess
import sys
import tempfile
from collections import Counter
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PLAIN_FLOPS = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce"}


def elaborate(sources, top, work):
    datdir = subprocess.run(["yosys-config", "--datdir"], check=True, capture_output=True, text=True).stdout.strip()
    netlist = work / "flat.json"
    script = work / "flat.ys"

    # A reset tied off in an instance becomes a constant after flattening,
    # and opt_dff then turns that flop into a plain one, which is the case
    # we are after.
    script.write_text(
        f"read_slang {datdir}/ecp5/cells_bb.v --blackboxed-module DP16KD {' '.join(sources)} --top {top}\n"
        f"hierarchy -top {top}\n"
        "proc\n"
        "flatten\n"
        "opt_expr\n"
        "opt_clean\n"
        "opt_dff -nodffe -nosdff\n"
        "opt_clean\n"
        f"write_json {netlist}\n")
    result = subprocess.run(["yosys", "-q", "-s", str(script)], cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0 or not netlist.exists():
        sys.stderr.write(result.stdout + result.stderr)
        raise SystemExit("flop-init: elaboration failed")
    return json.loads(netlist.read_text())


def missing_flops(design, top):
    module = design["modules"][top]
    initialized = set()
    names = {}
    for name, net in module["netnames"].items():
        value = net.get("attributes", {}).get("init")
        for index, bit in enumerate(net["bits"]):
            if not isinstance(bit, int):
                continue
            names.setdefault(bit, name)
            if value is not None and value[::-1][index:index + 1] in ("0", "1"):
                initialized.add(bit)

    missing = Counter()
    flops = 0
    for cell in module["cells"].values():
        if cell["type"] not in PLAIN_FLOPS:
            continue
        for bit in cell["connections"]["Q"]:
            if not isinstance(bit, int):
                continue
            flops += 1
            if bit not in initialized:
                missing[names.get(bit, f"bit {bit}")] += 1
    return flops, missing


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", default="node_top")
    parser.add_argument("--sources", nargs="*", default=["sim/ecp5/DP16KD.v", "-f", "rtl/node.f"])
    parser.add_argument("--work", default=str(ROOT / "build" / "flop_init"))
    parser.add_argument("--list", type=int, default=40, help="names to print")
    parser.add_argument("--expect-missing", type=int, default=0,
                        help="bits without an initial value that a planted case must show")
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    design = elaborate(args.sources, args.top, work)
    if args.top not in design["modules"]:
        raise SystemExit(f"flop-init: no module {args.top} in the netlist")
    flops, missing = missing_flops(design, args.top)
    if flops == 0:
        raise SystemExit("flop-init: no flop without an asynchronous reset found, so nothing was checked")

    bits = sum(missing.values())
    print(f"flop-init: {flops} flop bits without an asynchronous reset, {bits} of them without an initial value"
          f" in {len(missing)} signals")
    for name, count in sorted(missing.items())[:args.list]:
        print(f"    {name} ({count} bits)")
    if bits != args.expect_missing:
        print(f"flop-init: FAIL, {bits} bits without an initial value, {args.expect_missing} expected")
        return 1
    print("flop-init: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
