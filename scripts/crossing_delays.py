#!/usr/bin/env python3
"""Routed delay of every clock-domain crossing against the bound of its structure.

The crossings come from the synthesized netlist that the routed run was made
from (scripts/crossings.py). The delays come from the SDF file that nextpnr
writes when it loads the routed netlist again without placing or routing:

    nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json node_routed.json \\
        --no-pack --no-place --no-route --sdf node.sdf

Each delay runs from the source clock pin (clock to output of the flop) over
routing and logic to the destination pin, plus its setup time where the SDF
gives one. Clock insertion delays are left out, because the two clocks have no
phase relation.
"""

import argparse
import collections
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import crossings as crossing_check  # noqa: E402

UNTIMED = {"pins", "PLL lock", "DELAYF flag"}

# Bound of each structure in destination periods, and of a control in
# periods of the clock that drives it
BOUNDS = {
    "sync": 1.0,
    "gray": 1.0,
    "held": 2.0,
    "ram": 2.0,
    "control": 1.0,
    "reset": 1.0,
}

# Control pins as they appear in the routed netlist. The I/O cells are packed
# into IOLOGIC sites, which rename the cell and take the gearing reset on LSR.
ROUTED_CONTROL_PINS = {
    "DELAYF": {"LOADN": "LOADN", "MOVE": "MOVE", "DIRECTION": "DIRECTION"},
    "ECLKSYNCB": {"STOP": "STOP"},
    "CLKDIVF": {"RST": "RST", "ALIGNWD": "ALIGNWD"},
    "DCCA": {"CE": "CE"},
    "IDDRX2F": {"RST": "LSR"},
    "ODDRX2F": {"RST": "LSR"},
}


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def triple_max(text):
    return max(float(value) for value in text.split(":") if value) / 1000.0


class Timing:
    """Arcs of an SDF file: routing between pins and paths through cells."""

    def __init__(self, path):
        self.routing = collections.defaultdict(list)     # pin -> [(pin, ns)]
        self.through = collections.defaultdict(list)     # pin -> [(pin, ns)]
        self.clock_to_output = {}                        # instance -> ns
        self.setup = collections.defaultdict(float)      # pin -> ns
        self.kind = {}
        instance = None
        kind = None
        interconnect = re.compile(r"\(INTERCONNECT\s+(\S+)\s+(\S+)\s+\(([\d.:]+)\)")
        iopath = re.compile(r"\(IOPATH\s+(\S+)\s+(\S+)\s+\(([\d.:]+)\)")
        setuphold = re.compile(r"\(SETUPHOLD\s+\((?:posedge|negedge)\s+(\S+)\)\s+\((?:posedge|negedge)\s+\S+\)"
                               r"\s+\(([\d.:]+)\)")
        with open(path) as handle:
            for line in handle:
                line = line.strip()
                if line.startswith("(INTERCONNECT"):
                    match = interconnect.match(line)
                    source, sink = unescape(match.group(1)), unescape(match.group(2))
                    self.routing[source].append((sink, triple_max(match.group(3))))
                elif line.startswith("(CELLTYPE"):
                    kind = line.split('"')[1]
                elif line.startswith("(INSTANCE"):
                    instance = unescape(line[len("(INSTANCE"):].rstrip(")").strip())
                    self.kind[instance] = kind
                elif line.startswith("(IOPATH"):
                    match = iopath.match(line)
                    start, end, delay = match.group(1), match.group(2), triple_max(match.group(3))
                    if start == "CLK":
                        self.clock_to_output[instance] = max(self.clock_to_output.get(instance, 0.0), delay)
                    elif kind in ("TRELLIS_COMB", "DCCA"):
                        self.through["%s/%s" % (instance, start)].append(("%s/%s" % (instance, end), delay))
                elif line.startswith("(SETUPHOLD"):
                    match = setuphold.match(line)
                    if match:
                        pin = "%s/%s" % (instance, match.group(1))
                        self.setup[pin] = max(self.setup[pin], triple_max(match.group(2)))
        if not self.routing:
            raise ValueError("%s: no INTERCONNECT lines" % path)

    def arrivals(self, starts):
        """Latest arrival at every pin reached from the start pins through logic."""
        arrival = dict(starts)
        order = []
        seen = set()

        # depth-first order of the pins reachable through combinational cells
        stack = [(pin, False) for pin in starts]
        while stack:
            pin, done = stack.pop()
            if done:
                order.append(pin)
                continue
            if pin in seen:
                continue
            seen.add(pin)
            stack.append((pin, True))
            for sink, _ in self.routing.get(pin, []):
                if sink not in seen:
                    stack.append((sink, False))
                for output, _ in self.through.get(sink, []):
                    if output not in seen:
                        stack.append((output, False))
        for pin in reversed(order):
            if pin not in arrival:
                continue
            for sink, delay in self.routing.get(pin, []):
                arrival[sink] = max(arrival.get(sink, 0.0), arrival[pin] + delay)
                for output, through in self.through.get(sink, []):
                    arrival[output] = max(arrival.get(output, 0.0), arrival[sink] + through)
        return arrival


def periods(report):
    """Clock periods in ns that nextpnr derived for the run, by clock net."""
    fmax = json.loads(Path(report).read_text()).get("fmax", {})
    if not fmax:
        raise ValueError("%s: no clock figures" % report)
    return {name: 1000.0 / figures["constraint"] for name, figures in fmax.items()}


# Names that the routed netlist gives some domains
ROUTED_NAMES = {"dig_clk[0]": "dig_sclk[0]", "dig_clk[1]": "dig_sclk[1]", "ref_clk": "ref_clk_fabric"}


def period_of(clock_periods, domain):
    for name in (domain, ROUTED_NAMES.get(domain)):
        if name in clock_periods:
            return clock_periods[name]
    return None


def timed_domain(group):
    """Clock whose period sets the bound: the destination, or for a control the source."""
    return group.source_domain if group.structure == "control" else group.destination_domain


def source_pins(netlist, timing, crossing):
    """Start pins of a crossing's source in the routed netlist, with their launch delay."""
    key = crossing.source_key
    if key[0].startswith("<"):
        return None
    cell = netlist.cells[key[0]]
    if cell["type"] == "TRELLIS_FF":
        name = key[0]
        if name not in timing.clock_to_output:
            return None
        return {"%s/Q" % name: timing.clock_to_output[name]}
    if cell["type"] == "TRELLIS_DPR16X4":
        pins = {"%s$DPRAM_COMB%d/F" % (key[0], index): 0.0 for index in range(4)}
        return {pin: delay for pin, delay in pins.items() if pin in timing.routing} or None
    return None


def destination_pins(netlist, timing, crossing, starts=None):
    key = crossing.destination_key
    cell = netlist.cells.get(key[0])
    if cell is None:
        return None
    if cell["type"] in ROUTED_CONTROL_PINS:
        return control_pins(timing, cell["type"], key[1], starts)
    if cell["type"] != "TRELLIS_FF":
        return None
    if crossing.structure == "reset":
        return ["%s/LSR" % key[0]]
    return ["%s/%s" % (key[0], pin) for pin in ("DI", "M", "CE", "LSR")]


def control_pins(timing, kind, port, starts):
    """Control pins that the source flop drives straight, by their routed name.

    Packing renames the I/O cells, so the pin is found from the source side:
    every routed sink of that pin name outside the logic tiles. Where one flop
    drives the same pin of several cells, all of them count, which can only
    raise the figure.
    """
    name = ROUTED_CONTROL_PINS[kind].get(port)
    if name is None or not starts:
        return None
    pins = []
    for start in starts:
        for sink, _ in timing.routing.get(start, []):
            instance, _, pin = sink.rpartition("/")
            if pin == name and timing.kind.get(instance) not in ("TRELLIS_COMB", "TRELLIS_FF"):
                pins.append(sink)
    return pins or None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="synthesized netlist the routed run was made from")
    parser.add_argument("runs", nargs="+", help="routed runs as NAME:SDF:REPORT (the nextpnr report.json)")
    parser.add_argument("--output", help="JSON file of the figures")
    args = parser.parse_args()

    netlist = crossing_check.Netlist(args.netlist)
    crossings, resets = crossing_check.analyse(netlist)
    groups = crossing_check.mark_gray(crossing_check.group(crossings)) + crossing_check.group(resets)

    # No routed path to bound: asynchronous sources, and block RAMs, whose
    # ports meet inside the EBR
    unbounded = [group for group in groups if group.structure in BOUNDS
                 and (group.source_domain in UNTIMED or all(member.port == "memory" for member in group.members))]
    groups = [group for group in groups if group not in unbounded]
    print("crossing delays: %d groups to bound, %d without a routed path between clocks (EBR ports, pins, "
          "PLL lock, DELAYF flags)" % (sum(1 for group in groups if group.structure in BOUNDS), len(unbounded)))

    results = {}
    failures = 0
    unmeasured = 0
    for item in args.runs:
        run, path, report = item.split(":")
        clock_periods = periods(report)
        missing = sorted({domain for group in groups if group.structure in BOUNDS
                          for domain in (timed_domain(group),) if period_of(clock_periods, domain) is None})
        if missing:
            print("crossing delays: %s gives no period for %s" % (report, ", ".join(missing)))
            return 1
        timing = Timing(path)
        rows = []
        for group in groups:
            if group.structure not in BOUNDS:
                continue
            worst = None
            measured = 0
            for member in group.members:
                starts = source_pins(netlist, timing, member)
                ends = destination_pins(netlist, timing, member, starts)
                if starts is None or ends is None:
                    continue
                arrival = timing.arrivals(starts)
                values = [arrival[pin] + timing.setup.get(pin, 0.0) for pin in ends if pin in arrival]
                if not values:
                    continue
                measured += 1
                delay = max(values)
                if worst is None or delay > worst[0]:
                    worst = (delay, member.source, member.destination, member.source_key[0],
                             member.destination_key[0])
            period = period_of(clock_periods, timed_domain(group))
            bound = BOUNDS[group.structure] * period
            if group.structure in ("sync", "gray"):
                source_period = period_of(clock_periods, group.source_domain)
                if group.structure == "gray" and source_period:
                    bound = min(bound, source_period)
            row = {
                "from": group.source_domain, "to": group.destination_domain, "structure": group.structure,
                "source": group.source, "destination": group.destination, "paths": len(group.members),
                "measured": measured, "bound": round(bound, 3),
            }
            if worst is None:
                row["result"] = "not measured"
                unmeasured += 1
            else:
                row.update({"delay": round(worst[0], 3), "worst_source": worst[1], "worst_destination": worst[2],
                            "cells": [worst[3], worst[4]],
                            "result": "pass" if worst[0] <= bound else "FAIL"})
                if worst[0] > bound:
                    failures += 1
            rows.append(row)
        results[run] = rows
        passed = sum(1 for row in rows if row["result"] == "pass")
        print("%s: %d crossings, %d within their bound, %d over, %d not measured" % (
            run, len(rows), passed, sum(1 for row in rows if row["result"] == "FAIL"),
            sum(1 for row in rows if row["result"] == "not measured")))
        for structure in BOUNDS:
            chosen = [row for row in rows if row["structure"] == structure and "delay" in row]
            if chosen:
                top = max(chosen, key=lambda row: row["delay"] / row["bound"])
                print("  %-7s largest share of bound %.2f: %.3f ns against %.3f ns, %s -> %s" % (
                    structure, top["delay"] / top["bound"], top["delay"], top["bound"], top["worst_source"],
                    top["worst_destination"]))
        for row in rows:
            if row["result"] == "FAIL":
                print("  over: %s %s -> %s %.3f ns against %.3f ns (%s -> %s)" % (
                    row["structure"], row["from"], row["to"], row["delay"], row["bound"], row["worst_source"],
                    row["worst_destination"]))

    if args.output:
        Path(args.output).write_text(json.dumps(results, indent=1) + "\n")
    print("crossing delays: %s, %d over their bound, %d groups not measured" % (
        "pass" if failures + unmeasured == 0 else "FAIL", failures, unmeasured))
    return 1 if failures or unmeasured else 0


if __name__ == "__main__":
    sys.exit(main())
