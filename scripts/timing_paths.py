#!/usr/bin/env python3
"""Worst setup paths of each clock of a routed run, from nextpnr's SDF.

nextpnr prints one critical path per clock. This lists the worst endpoints
of the clocks asked for, one line per source and endpoint group, with the
count of endpoints over the period, so that a run shows every path that must
change and not only the first. The SDF comes from the routed netlist:

    nextpnr-ecp5 --85k --package CABGA381 --speed 7 --json node_routed.json \\
        --no-pack --no-place --no-route --sdf node.sdf

Clock periods are the targets in the run's own log. Delays are the slow
values of the SDF. Clock skew is left out, as nextpnr leaves it out of its
critical path report on the global clock lines.
"""

import argparse
import collections
import json
import re
import sys
from pathlib import Path

CLOCK_PINS = {"CLK", "CLKA", "CLKB", "CLK0", "CLK1", "CLK2", "CLK3", "WCK"}

INTERCONNECT = re.compile(r"\(INTERCONNECT\s+(\S+)\s+(\S+)\s+\(([\d.:-]+)\)")
IOPATH = re.compile(r"\(IOPATH\s+(\S+)\s+(\S+)\s+\(([\d.:-]+)\)")
SETUPHOLD = re.compile(r"\(SETUPHOLD\s+\((?:posedge|negedge)\s+(\S+)\)\s+\((?:posedge|negedge)\s+(\S+)\)"
                       r"\s+\(([\d.:-]+)\)")
TARGET = re.compile(r"Max frequency for clock\s+'([^']+)': [\d.]+ MHz \((?:PASS|FAIL) at ([\d.]+) MHz\)")


def fail(message):
    print(f"timing_paths: {message}", file=sys.stderr)
    sys.exit(2)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def slow(triple):
    values = [value for value in triple.split(":") if value]
    if not values:
        fail(f"empty delay {triple!r}")
    return max(float(value) for value in values) / 1000.0


def read_sdf(path):
    edges = collections.defaultdict(list)
    clock_to_output = collections.defaultdict(list)
    setup = {}
    instance = None
    kind = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if line.startswith("(INTERCONNECT"):
                match = INTERCONNECT.match(line)
                if not match:
                    fail(f"{path}:{number}: unparsed line {line[:80]}")
                edges[unescape(match.group(1))].append((unescape(match.group(2)), slow(match.group(3)), "route"))
            elif line.startswith("(CELLTYPE"):
                kind = line.split('"')[1]
            elif line.startswith("(INSTANCE"):
                instance = unescape(line[len("(INSTANCE"):].rstrip(")").strip())
            elif line.startswith("(IOPATH"):
                match = IOPATH.match(line)
                if not match:
                    fail(f"{path}:{number}: unparsed line {line[:80]}")
                start, end, delay = match.group(1), match.group(2), slow(match.group(3))
                if start in CLOCK_PINS:
                    clock_to_output[instance].append((start, f"{instance}/{end}", delay))
                else:
                    # nextpnr times the carry between the two halves of a
                    # CCU2C in the first half, so the second half passes it
                    # on for free
                    if kind == "TRELLIS_COMB" and start == "FCI" and end == "FCO" and instance.endswith("$CCU2_COMB1"):
                        delay = 0.0
                    edges[f"{instance}/{start}"].append((f"{instance}/{end}", delay, "cell"))
            elif line.startswith("(SETUPHOLD"):
                match = SETUPHOLD.match(line)
                if not match:
                    fail(f"{path}:{number}: unparsed line {line[:80]}")
                pin = f"{instance}/{match.group(1)}"
                value = slow(match.group(3))
                if pin not in setup or value > setup[pin][1]:
                    setup[pin] = (match.group(2), value)
    if not edges or not clock_to_output:
        fail(f"{path}: no timing arcs")
    return edges, clock_to_output, setup


def read_clocks(path, wanted):
    design = json.loads(Path(path).read_text())
    module = next(iter(design["modules"].values()))
    names = {}
    for name, net in module["netnames"].items():
        for bit in net["bits"]:
            names.setdefault(bit, name)
    clock_of = {}
    for cell_name, cell in module["cells"].items():
        for port, bits in cell["connections"].items():
            if port in CLOCK_PINS and bits and isinstance(bits[0], int):
                net = names.get(bits[0], "")
                for clock in wanted:
                    if net == clock or net.startswith(clock + "$"):
                        clock_of[(cell_name, port)] = clock
    return clock_of


def read_targets(path):
    targets = {}
    for line in Path(path).read_text().splitlines():
        match = TARGET.search(line)
        if match:
            targets[match.group(1)] = 1000.0 / float(match.group(2))
    return targets


def group(name):
    return re.split(r"_(?:LUT4|TRELLIS|CCU2|PFUMX|L6MUX)", name, maxsplit=1)[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--sdf", required=True)
    parser.add_argument("--routed", required=True, help="routed JSON of the same run")
    parser.add_argument("--log", required=True, help="nextpnr log of the run, for the clock targets")
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--top", type=int, default=20)
    args = parser.parse_args()

    for path in (args.sdf, args.routed, args.log):
        if not Path(path).is_file():
            fail(f"missing {path}")
    targets = read_targets(args.log)
    for clock in args.clock:
        if clock not in targets:
            fail(f"no target for {clock} in {args.log}")
    edges, clock_to_output, setup = read_sdf(args.sdf)
    clock_of = read_clocks(args.routed, args.clock)

    for clock in args.clock:
        period = targets[clock]
        arrival = {}
        previous = {}
        sources = []
        for instance, arcs in clock_to_output.items():
            for clock_pin, output, delay in arcs:
                if clock_of.get((instance, clock_pin)) == clock and delay > arrival.get(output, -1.0):
                    arrival[output] = delay
                    previous[output] = None
                    sources.append(output)
        if not sources:
            fail(f"no flop on {clock}")

        reach = set(sources)
        stack = list(sources)
        while stack:
            node = stack.pop()
            for sink, _, _ in edges.get(node, ()):
                if sink not in reach:
                    reach.add(sink)
                    stack.append(sink)
        waiting = collections.Counter()
        for node in reach:
            for sink, _, _ in edges.get(node, ()):
                waiting[sink] += 1
        ready = [node for node in reach if waiting[node] == 0]
        visited = 0
        while ready:
            node = ready.pop()
            visited += 1
            for sink, delay, _ in edges.get(node, ()):
                if arrival.get(node, 0.0) + delay > arrival.get(sink, -1.0):
                    arrival[sink] = arrival.get(node, 0.0) + delay
                    previous[sink] = node
                waiting[sink] -= 1
                if waiting[sink] == 0:
                    ready.append(sink)
        if visited != len(reach):
            fail(f"{clock}: combinational loop, {len(reach) - visited} pins not reached")

        ends = []
        for pin, (clock_pin, value) in setup.items():
            instance = pin.rsplit("/", 1)[0]
            if pin in arrival and clock_of.get((instance, clock_pin)) == clock:
                ends.append((arrival[pin] + value, pin))
        ends.sort(reverse=True)
        over = sum(1 for total, _ in ends if total > period)
        print(f"{clock}: target {period:.2f} ns, {len(ends)} endpoints, {over} over the target, "
              f"worst {ends[0][0]:.2f} ns ({1000.0 / ends[0][0]:.1f} MHz)")
        print("| ns | routing ns | from | to |")
        print("|---|---|---|---|")
        shown = collections.Counter()
        lines = 0
        for total, pin in ends:
            if lines >= args.top:
                break
            node = pin
            routing = 0.0
            while previous.get(node) is not None:
                source = previous[node]
                routing += next((delay for sink, delay, kind in edges[source] if sink == node and kind == "route"), 0.0)
                node = source
            key = (group(node.rsplit("/", 1)[0]), group(pin.rsplit("/", 1)[0]))
            shown[key] += 1
            if shown[key] > 1:
                continue
            lines += 1
            print(f"| {total:.2f} | {routing:.2f} | `{key[0]}` | `{key[1]}` |")
        print()


if __name__ == "__main__":
    main()
