#!/usr/bin/env bash
# Elaborated node RTL as plain Verilog for Icarus, which cannot read our SystemVerilog
#
#   rtl_verilog.sh SOURCE_ROOT OUTPUT
#
# SOURCE_ROOT holds rtl/node.f and the files it lists (the repository or a
# planted copy). Only proc, memory_collect and a bitwise mux split (which
# write_verilog cannot print) run, so flops without a reset and unwritten
# memories still start at X.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
source_root=$(cd "$1" && pwd)
output=$2
mkdir -p "$(dirname "$output")"
cd "$source_root"

yosys -q -l "$output.log" -p "
    read_slang $(yosys-config --datdir)/ecp5/cells_bb.v --blackboxed-module DP16KD $root/sim/ecp5/DP16KD.v -f rtl/node.f --top node_top -G LOCK_STABLE_CYCLES=${LOCK_STABLE_CYCLES:-64};
    hierarchy -top node_top;
    proc;
    simplemap t:\$bwmux;
    memory_collect;
    opt_clean;
    write_verilog -noattr $output"
