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

from noderef import packets, registers  # noqa: E402

# Register requests on port 0 of node 1 (Node specification, Default
# addresses). Before the PPS: the design_id read that finds the node awake,
# the timing load and the header and packet_enable of every port. During the
# traffic: an MDIO read of PHY 1, a weight row write and counter reads, so
# that MDC, the MDIO direction and TX_CTL of port 0 all move while they are
# checked.
NODE = 1
DESIGN_ID = 0x00000
MDIO_COMMAND = 0x00030
BLOCKS_PER_SYNC = 16
SYNC_BSN = 0x0000_FF7B_0000_0040
DEADLINE = 32
PACKETIZER = (0x0B000, 0x0C000, 0x0D000)
PACKETS_SENT = 0x100
HOST = {"mac": "02:00:00:00:f0:01", "ip": "10.%d.0.2" % NODE, "port": 5000}
NODE_PORT = {"mac": "02:00:00:00:%02x:00" % NODE, "ip": "10.%d.0.1" % NODE}


def request_list():
    offsets = registers.packetizer_field_offsets(packets.BEAMLET_FIELDS)
    header = []
    for port, base in enumerate(PACKETIZER):
        header += [packets.write(base + offsets["eth_dst_mac"], 0x0000F001 + port),
                   packets.write(base + offsets["eth_dst_mac"] + 4, 0x0200),
                   packets.write(base + offsets["ip_dst_addr"], 0x0A010002 + (port << 8)),
                   packets.write(base + registers.PACKETIZER_ENABLE, 1)]
    setup = [[packets.read(DESIGN_ID)],
             [packets.write(registers.BLOCKS_PER_SYNC, BLOCKS_PER_SYNC),
              packets.write(registers.NEXT_SYNC_BSN_LOW, SYNC_BSN & 0xFFFFFFFF),
              packets.write(registers.NEXT_SYNC_BSN_HIGH, SYNC_BSN >> 32),
              packets.write(registers.DEADLINE, DEADLINE),
              packets.write(registers.REQUANT_SHIFT, 4)],
             header]
    weights = [packets.write(registers.WEIGHT_STAGING + 4 * antenna, 0x00010000 * antenna + 0x100)
               for antenna in range(24)]
    traffic = [[packets.write(MDIO_COMMAND, 1 << 21 | 2 << 16), packets.read(DESIGN_ID)],
               weights + [packets.write(registers.WEIGHT_ROW_WRITE, 9)],
               [packets.read(base + PACKETS_SENT) for base in PACKETIZER] + [packets.read(MDIO_COMMAND)]]
    frames = [packets.request_frame(HOST, NODE_PORT, sequence + 1, commands)
              for sequence, commands in enumerate(setup + traffic)]
    return frames, len(setup)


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


def yosys_datdir():
    return subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True, check=True).stdout.strip() + "/ecp5"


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
    parser.add_argument("--limit", type=int, default=2400, help="wall-clock limit of the simulation, seconds")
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
    netlist = build / "node_generic.v"
    if run(["bash", str(HERE / "generic_netlist.sh"), str(source), str(netlist)], build / "generic_netlist.out",
           1800) != 0:
        return finish(False, ["synthesis of the generic netlist failed, see %s" % (build / "generic_netlist.out")])
    print("netlist written after %.0f s" % (time.monotonic() - start), flush=True)

    # The generic netlist has no timescale, so the testbench goes first and
    # sets it for every file after it.
    models = sorted(str(path) for path in (ROOT / "sim" / "ecp5").iterdir() if path.suffix in (".v", ".sv"))
    image = build / "tb_four_state.vvp"
    if run(["iverilog", "-g2012", "-I%s" % yosys_datdir(), "-s", "tb_four_state", "-o", str(image),
            str(HERE / "tb_four_state.sv"), str(netlist), str(HERE / "ecp5_cells.v")] + models,
           build / "iverilog.log", 1800) != 0:
        return finish(False, ["Icarus build failed, see %s" % (build / "iverilog.log")])
    print("Icarus build done after %.0f s" % (time.monotonic() - start), flush=True)

    frames, setup_frames = request_list()
    (build / "requests.hex").write_text("".join("%02x\n" % value for frame in frames for value in frame))
    (build / "request_lengths.txt").write_text("".join("%d\n" % len(frame) for frame in frames))

    log = build / "run.log"
    code = run(["vvp", "-n", str(image), "+requests=%s" % (build / "requests.hex"),
                "+request_lengths=%s" % (build / "request_lengths.txt"), "+setup_frames=%d" % setup_frames],
               log, args.limit)
    lines = log.read_text(errors="replace").splitlines()
    results = [line.split()[1] for line in lines if line.startswith("RESULT ")]
    unknown = {match.group(1) for match in (re.match(r"FAIL (\S+) is ", line) for line in lines) if match}
    summary = [line for line in lines if line.startswith(("resets released", "checking from", "first PPS", "port ",
                                                          "register replies", "link ", "checked ", "FAIL"))]

    # anything but one clean verdict line is a failure
    if code != 0 or len(results) != 1 or results[0] not in ("pass", "fail"):
        return finish(False, ["simulation ended without a verdict (exit %s), see %s" % (code, log)] + summary)
    if not args.plant:
        return finish(results[0] == "pass", summary)

    expected = {re.sub(r"\[\d+\]$", "", signal) for signal in PLANTS[args.plant][3]}
    seen = {re.sub(r"\[\d+\]$", "", signal) for signal in unknown}
    caught = results[0] == "fail" and expected == seen
    detail = ["expected unknown: %s, reported: %s" % (", ".join(sorted(expected)), ", ".join(sorted(seen)) or "none")]
    return finish(caught, detail + summary)


if __name__ == "__main__":
    sys.exit(main())
