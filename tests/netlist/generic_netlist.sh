#!/usr/bin/env bash
# Generic gate netlist of node_top for the four-state run in Icarus
#
#   generic_netlist.sh SOURCE_ROOT OUTPUT
#
# SOURCE_ROOT holds rtl/node.f and the files it lists (the repository or a
# planted copy). Registers stay whole words, whose only start value is the
# RTL's own initial value, written as a reg initializer, and the logic becomes
# Yosys gates. Memories stay arrays with no initial block unless the RTL gives
# one. The RAM primitives that the RTL instantiates keep the sim/ecp5 models,
# which start from their INITVAL contents (zero unless set) as the device
# loads them at configuration.
#
# Enables and synchronous resets turn into multiplexers ahead of plain flops,
# so that an unknown enable makes the flop unknown instead of holding it, as
# an `if` would. The hierarchy is kept, so that a traced signal names its
# module, and word registers keep the simulation to one process per register
# rather than one per bit.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
source_root=$(cd "$1" && pwd)
mkdir -p "$(dirname "$2")"
output=$(cd "$(dirname "$2")" && pwd)/$(basename "$2")
cd "$source_root"

yosys -q -l "$output.log" -p "
    read_slang $(yosys-config --datdir)/ecp5/cells_bb.v --blackboxed-module DP16KD $root/sim/ecp5/DP16KD.v -f rtl/node.f --top node_top --keep-hierarchy -G LOCK_STABLE_CYCLES=${LOCK_STABLE_CYCLES:-64};
    hierarchy -top node_top;
    synth -top node_top -nofsm -run begin:fine;
    opt -fast -full;
    dffunmap;
    opt -fast -nodffe -nosdff;
    techmap t:\$dff t:\$adff t:\$aldff t:\$dffsr t:\$dlatch t:\$adlatch t:\$mem_v2 %u %u %u %u %u %u %n;
    techmap t:\$dff t:\$adff t:\$aldff t:\$dffsr t:\$dlatch t:\$adlatch t:\$mem_v2 %u %u %u %u %u %u %n;
    select -assert-none t:\$* t:\$_* %d t:\$dff t:\$adff t:\$aldff t:\$dffsr t:\$dlatch t:\$adlatch t:\$mem_v2 %u %u %u %u %u %u %d;
    opt -fast -nodffe -nosdff;
    abc;
    opt -fast -nodffe -nosdff;
    opt_clean;
    tee -q -o $output.stat stat;
    write_verilog -noattr $output"
