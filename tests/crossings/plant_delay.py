#!/usr/bin/env python3
"""Copy of an SDF file with 20 ns of routing on one link_clk to bf_clk synchronizer input."""

import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
import crossings  # noqa: E402


def main():
    netlist_path, source_path, target_path = sys.argv[1:4]
    netlist = crossings.Netlist(netlist_path)
    found, _ = crossings.analyse(netlist)
    chosen = [item for item in found if item.structure == "sync" and item.source_domain == "link_clk"
              and item.destination_domain == "bf_clk" and not item.source_key[0].startswith("<")]
    if not chosen:
        print("plant_delay: no link_clk to bf_clk synchronizer found")
        return 1
    source, destination = chosen[0].source_key[0], chosen[0].destination_key[0]

    def escape(name):
        return re.sub(r"([\[\]$\\])", r"\\\1", name)

    pattern = re.compile(r"\(INTERCONNECT %s/Q %s/(\w+) \(" % (re.escape(escape(source)), re.escape(escape(destination))))
    planted = 0
    with open(source_path) as reader, open(target_path, "w") as writer:
        for line in reader:
            if pattern.search(line):
                line = re.sub(r"\([\d.:]+\) \([\d.:]+\)\)$", "(20000:20000:20000) (20000:20000:20000))", line.rstrip())
                line += "\n"
                planted += 1
            writer.write(line)
    print("plant_delay: %d arcs from %s to %s set to 20 ns" % (planted, source, destination))
    return 0 if planted else 1


if __name__ == "__main__":
    sys.exit(main())
