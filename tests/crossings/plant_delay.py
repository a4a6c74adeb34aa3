#!/usr/bin/env python3
"""Copy of an SDF file with 20 ns of routing on a synchronizer input, a DELAYF MOVE and a reset synchronizer."""

import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
import crossings  # noqa: E402


def main():
    netlist_path, source_path, target_path = sys.argv[1:4]
    netlist = crossings.Netlist(netlist_path)
    found, resets = crossings.analyse(netlist)
    chosen = [item for item in found if item.structure == "sync" and item.source_domain == "link_clk"
              and item.destination_domain == "bf_clk" and not item.source_key[0].startswith("<")]
    if not chosen:
        print("plant_delay: no link_clk to bf_clk synchronizer found")
        return 1
    source, destination = chosen[0].source_key[0], chosen[0].destination_key[0]

    # The DELAYF is packed into an I/O cell under another name, so its MOVE
    # arc is found by the source flop and the pin name.
    moves = [item for item in found if item.structure == "control" and item.source_domain == "link_clk"
             and item.destination_domain == "DELAYF" and item.port == "MOVE"
             and not item.source_key[0].startswith("<")]
    if not moves:
        print("plant_delay: no link_clk to DELAYF MOVE control found")
        return 1
    move_source = moves[0].source_key[0]

    # The reset is planted on the last arc into the LSR pin, behind any OR
    # of the two resets of a crossing.
    into_dig = [item for item in resets if item.structure == "reset" and item.source_domain == "link_clk"
                and item.destination_domain == "dig_clk[0]"]
    if not into_dig:
        print("plant_delay: no link_clk reset into dig_clk[0] found")
        return 1
    reset_destination = into_dig[0].destination_key[0]

    def escape(name):
        return re.sub(r"([\[\]$\\])", r"\\\1", name)

    patterns = {
        "synchronizer": re.compile(r"\(INTERCONNECT %s/Q %s/(\w+) \(" % (re.escape(escape(source)),
                                                                         re.escape(escape(destination)))),
        "MOVE": re.compile(r"\(INTERCONNECT %s/Q \S+/MOVE \(" % re.escape(escape(move_source))),
        "reset": re.compile(r"\(INTERCONNECT \S+ %s/LSR \(" % re.escape(escape(reset_destination))),
    }
    planted = {name: 0 for name in patterns}
    with open(source_path) as reader, open(target_path, "w") as writer:
        for line in reader:
            for name, pattern in patterns.items():
                if pattern.search(line):
                    line = re.sub(r"\([\d.:]+\) \([\d.:]+\)\)$", "(20000:20000:20000) (20000:20000:20000))",
                                  line.rstrip())
                    line += "\n"
                    planted[name] += 1
            writer.write(line)
    print("plant_delay: %d arcs from %s to %s set to 20 ns" % (planted["synchronizer"], source, destination))
    print("plant_delay: %d MOVE arcs from %s set to 20 ns" % (planted["MOVE"], move_source))
    print("plant_delay: %d arcs into the reset of %s set to 20 ns" % (planted["reset"], reset_destination))
    return 0 if all(planted.values()) else 1


if __name__ == "__main__":
    sys.exit(main())
