#!/usr/bin/env python3
"""The crossing check on the node netlist as built, and on planted copies that it must reject."""

import argparse
import concurrent.futures
import json
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CHECK = ROOT / "scripts" / "crossings.py"
SPEC = ROOT / "doc" / "specification.rst"
MISSES = ROOT / "tests" / "crossings" / "misses.txt"


def flops(module, pattern):
    """TRELLIS_FF cells whose Q net has a name matching the pattern."""
    names = {}
    for name, net in module["netnames"].items():
        for index, bit in enumerate(net["bits"]):
            label = name if len(net["bits"]) == 1 else "%s[%d]" % (name, index)
            names.setdefault(bit, []).append(label)
    found = []
    for name, cell in module["cells"].items():
        if cell["type"] == "TRELLIS_FF":
            labels = names.get(cell["connections"]["Q"][0], [])
            if any(re.fullmatch(pattern, label) for label in labels):
                found.append(name)
    return sorted(found)


def one(module, pattern):
    found = flops(module, pattern)
    if not found:
        raise ValueError("no flop matches %s, so the planted case cannot be built" % pattern)
    return found[0]


def new_bit(module):
    """A net number that the netlist does not use yet."""
    used = [bit for cell in module["cells"].values() for bits in cell["connections"].values() for bit in bits]
    used += [bit for net in module["netnames"].values() for bit in net["bits"]]
    used += [bit for port in module["ports"].values() for bit in port["bits"]]
    return max(bit for bit in used if isinstance(bit, int))


def plant_bypass(module):
    """The second synchronizer flop takes the source straight, past the first."""
    first = one(module, r"control\.link_bridge\.req_sync\.meta")
    second = one(module, r"control\.link_bridge\.req_sync\.out")
    module["cells"][second]["connections"]["DI"] = list(module["cells"][first]["connections"]["DI"])
    return "control.link_bridge.req_sync"


def plant_logic(module):
    """An OR of two bus_clk flops in front of a synchronizer."""
    first = one(module, r"control\.link_bridge\.req_sync\.meta")
    other = one(module, r"scatter\.subband_table\.request_sync\.meta")
    highest = new_bit(module)
    module["cells"]["planted_or"] = {
        "hide_name": 0, "type": "LUT4", "parameters": {"INIT": format(0xEEEE, "016b")}, "attributes": {},
        "port_directions": {"A": "input", "B": "input", "C": "input", "D": "input", "Z": "output"},
        "connections": {"A": module["cells"][first]["connections"]["DI"],
                        "B": module["cells"][other]["connections"]["DI"], "C": ["0"], "D": ["0"],
                        "Z": [highest + 1]},
    }
    module["cells"][first]["connections"]["DI"] = [highest + 1]
    return "control.link_bridge.req_sync.meta"


def plant_enable(module):
    """Held counters copied in every cycle instead of under the request."""
    target = one(module, r"ethernet\.g_port\[0\]\.eth\.counter_crossing\.dest_value\[\d+\]")
    module["cells"][target]["connections"]["CE"] = ["1"]
    module["cells"][target]["parameters"]["CEMUX"] = "1"
    return "counter_crossing.dest_value"


def plant_clock(module):
    """A synchronizer flop clocked through a gate in the fabric."""
    target = one(module, r"control\.link_bridge\.req_sync\.meta")
    enable = one(module, r"scatter\.subband_table\.request_sync\.out")
    highest = new_bit(module)
    module["cells"]["planted_gate"] = {
        "hide_name": 0, "type": "LUT4", "parameters": {"INIT": format(0x8888, "016b")}, "attributes": {},
        "port_directions": {"A": "input", "B": "input", "C": "input", "D": "input", "Z": "output"},
        "connections": {"A": module["cells"][target]["connections"]["CLK"],
                        "B": module["cells"][enable]["connections"]["Q"], "C": ["0"], "D": ["0"],
                        "Z": [highest + 1]},
    }
    module["cells"][target]["connections"]["CLK"] = [highest + 1]
    return "does not come from a pin or the oscillator"


def write_netlist(data, module, plant, path):
    mark = plant(module)
    path.write_text(json.dumps(data))
    return mark


def run(netlist, spec=SPEC, misses=MISSES):
    result = subprocess.run([sys.executable, str(CHECK), str(netlist), "--spec", str(spec), "--misses", str(misses)],
                            capture_output=True, text=True, timeout=900)
    return result.returncode, result.stdout.splitlines() + result.stderr.splitlines()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="the node netlist, build/node/node.json")
    parser.add_argument("--build", default=str(ROOT / "build" / "crossings"))
    parser.add_argument("--jobs", type=int, default=8)
    args = parser.parse_args()
    build = Path(args.build)
    build.mkdir(parents=True, exist_ok=True)

    cases = []

    # planted netlists
    for name, plant in (("bypass", plant_bypass), ("logic", plant_logic), ("enable", plant_enable),
                        ("clock", plant_clock)):
        data = json.loads(Path(args.netlist).read_text())
        top = [module for module in data["modules"].values()
               if str(module.get("attributes", {}).get("top", "0")).strip("0 ")][0]
        path = build / ("planted_%s.json" % name)
        try:
            mark = write_netlist(data, top, plant, path)
        except ValueError as error:
            cases.append((name, None, str(error)))
            continue
        cases.append((name, (path, SPEC, MISSES), r"^FAIL: .*%s" % re.escape(mark)))

    # planted specifications and listed misses
    text = SPEC.read_text()
    row = re.search(r"   \* - pins \(PPS.*?\n(?=   \* - |\n\S)", text, re.S)
    if row:
        (build / "spec_missing_row.rst").write_text(text.replace(row.group(0), ""))
        cases.append(("missing row", (args.netlist, build / "spec_missing_row.rst", MISSES),
                      r"^FAIL: not in the specification: sync pins -> "))
    else:
        cases.append(("missing row", None, "the pins row of the crossing table was not found"))
    anchor = "   * - pins (PPS"
    extra = "   * - ``bf_clk``\n     - ``dig_clk[p]``\n     - planted row\n     - sync\n"
    (build / "spec_extra_row.rst").write_text(text.replace(anchor, extra + anchor, 1))
    cases.append(("extra row", (args.netlist, build / "spec_extra_row.rst", MISSES),
                  r"^FAIL: specification row \d+ \(bf_clk to dig_clk\[p\], sync\) has no such crossing"))
    (build / "misses_stale.txt").write_text(MISSES.read_text() + "planted.* planted.* a stale entry\n")
    cases.append(("stale miss", (args.netlist, SPEC, build / "misses_stale.txt"),
                  r"^FAIL: listed miss planted\.\* -> planted\.\* matches no failing crossing"))

    def execute(case):
        name, inputs, expected = case
        if inputs is None:
            return name, False, [expected]
        code, lines = run(*inputs)
        return name, code, lines

    failures = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        clean = pool.submit(run, args.netlist)
        results = list(pool.map(execute, cases))
        code, lines = clean.result()

    summary = [line for line in lines if line.startswith("crossings: ") and "groups" in line]
    if code == 0 and any(line == "crossings: pass, 0 failures" for line in lines):
        print("pass  node netlist as built: %s" % "; ".join(summary))
    else:
        failures += 1
        print("FAIL  node netlist as built (exit %s)" % code)
        for line in lines:
            if line.startswith("FAIL") or "Error" in line:
                print("      " + line)

    expectations = dict((case[0], case[2]) for case in cases)
    for name, code, lines in results:
        expected = expectations[name]
        hits = [line for line in lines if re.search(expected, line)]
        if code == 1 and hits:
            print("pass  planted %s rejected: %s" % (name, hits[0][:160]))
        else:
            failures += 1
            print("FAIL  planted %s not rejected as expected (exit %s, wanted a line with %r)" % (name, code, expected))
            for line in lines[-5:]:
                print("      " + line)
    print("%d passed, %d failed" % (len(results) + 1 - failures, failures))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
