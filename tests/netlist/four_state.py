#!/usr/bin/env python3
"""Four-state Icarus run of the whole node, on the RTL or on a copy with a planted fault."""

import argparse
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(ROOT / "ref"))

from noderef import packets  # noqa: E402

# One register request on port 0 of node 1 (Node specification, Default
# addresses): an MDIO read of PHY 1 and a read of design_id, so that MDC, the
# MDIO direction and TX_CTL of port 0 all move while they are checked
NODE = 1
MDIO_COMMAND = 0x00030
DESIGN_ID = 0x00000
HOST = {"mac": "02:00:00:00:f0:01", "ip": "10.%d.0.2" % NODE, "port": 5000}
NODE_PORT = {"mac": "02:00:00:00:%02x:00" % NODE, "ip": "10.%d.0.1" % NODE}

# Plants: file, text that must occur exactly once, its replacement, and the
# signals that must then be reported unknown
PLANTS = {
    "mdio_oe_without_reset": (
        "rtl/control/mdio_master.sv",
        "      mdio_out  <= 1'b1;\n      mdio_oe   <= 1'b0;\n      divider   <= '0;\n",
        "      mdio_out  <= 1'b1;\n      divider   <= '0;\n",
        {"mdio_oe", "phy_mdio"},
    ),
}


def run(command, log, limit, cwd=ROOT):
    with open(log, "w") as handle:
        try:
            return subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT, timeout=limit).returncode
        except subprocess.TimeoutExpired:
            return "timeout"


def planted_tree(name, build):
    path, old, new, _ = PLANTS[name]
    tree = build / "tree"
    shutil.rmtree(tree, ignore_errors=True)
    shutil.copytree(ROOT / "rtl", tree / "rtl")
    target = tree / path
    text = target.read_text()
    if text.count(old) != 1:
        raise SystemExit("plant %s: the text to replace occurs %d times in %s" % (name, text.count(old), path))
    target.write_text(text.replace(old, new))
    return tree


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--plant", choices=sorted(PLANTS))
    parser.add_argument("--limit", type=int, default=900, help="wall-clock limit of the simulation, seconds")
    args = parser.parse_args()

    start = time.monotonic()
    build = Path(args.build)
    build.mkdir(parents=True, exist_ok=True)
    name = "four-state" + ("-planted-%s" % args.plant if args.plant else "")

    def finish(ok, detail):
        print("%-40s %s  [%.0f s]" % (name, "pass" if ok else "FAIL", time.monotonic() - start))
        for line in detail:
            print("    %s" % line)
        print("%d passed, %d failed" % (1 if ok else 0, 0 if ok else 1))
        return 0 if ok else 1

    source = planted_tree(args.plant, build) if args.plant else ROOT
    netlist = build / "node_rtl.v"
    if run(["bash", str(HERE / "rtl_verilog.sh"), str(source), str(netlist)], build / "rtl_verilog.out", 900) != 0:
        return finish(False, ["conversion of the RTL failed, see %s" % (build / "rtl_verilog.out")])

    models = sorted(str(path) for path in (ROOT / "sim" / "ecp5").iterdir() if path.suffix in (".v", ".sv"))
    image = build / "tb_four_state.vvp"
    if run(["iverilog", "-g2012", "-s", "tb_four_state", "-o", str(image), str(netlist)] + models +
           [str(HERE / "tb_four_state.sv")], build / "iverilog.log", 900) != 0:
        return finish(False, ["Icarus build failed, see %s" % (build / "iverilog.log")])

    request = packets.request_frame(HOST, NODE_PORT, 1, [packets.write(MDIO_COMMAND, 1 << 21 | 2 << 16),
                                                         packets.read(DESIGN_ID)])
    (build / "request.hex").write_text("".join("%02x\n" % value for value in request))

    log = build / "run.log"
    code = run(["vvp", "-n", str(image), "+request=%s" % (build / "request.hex"),
                "+request_bytes=%d" % len(request)], log, args.limit)
    lines = log.read_text(errors="replace").splitlines()
    results = [line.split()[1] for line in lines if line.startswith("RESULT ")]
    unknown = {match.group(1) for match in (re.match(r"FAIL (\S+) is ", line) for line in lines) if match}
    summary = [line for line in lines if line.startswith(("resets released", "checking from", "checked ", "FAIL"))]

    # anything but one clean verdict line is a failure
    if code != 0 or len(results) != 1 or results[0] not in ("pass", "fail"):
        return finish(False, ["simulation ended without a verdict (exit %s), see %s" % (code, log)] + summary)
    if not args.plant:
        return finish(results[0] == "pass", summary)

    expected = {re.sub(r"\[\d+\]$", "", signal) for signal in PLANTS[args.plant][3]}
    seen = {re.sub(r"\[\d+\]$", "", signal) for signal in unknown}
    caught = results[0] == "fail" and expected <= seen
    detail = ["expected unknown: %s, reported: %s" % (", ".join(sorted(expected)), ", ".join(sorted(seen)) or "none")]
    return finish(caught, detail + summary)


if __name__ == "__main__":
    sys.exit(main())
