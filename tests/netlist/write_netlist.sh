#!/usr/bin/env bash
# Verilog netlist of the synthesized node, with the file list for simulation
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
node=${NODE:-$root/build/node}
out=${OUT:-$root/build/netlist}
mkdir -p "$out"

test -s "$node/node.json" || { echo "netlist: $node/node.json missing, run make synth"; exit 1; }

yosys -q -l "$out/write_netlist.log" -p "
    read_json $node/node.json;
    hierarchy -top node_top;
    write_verilog -noattr $out/node_netlist.v"

# The cell models come from the Yosys installation in use, never a copy.
printf '%s\n' "$out/node_netlist.v" "$root/tests/netlist/ecp5_cells.v" > "$out/netlist.f"
echo "-I$(yosys-config --datdir)/ecp5" > "$out/cells.flags"
echo "netlist: $out/node_netlist.v"
