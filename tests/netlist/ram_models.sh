#!/usr/bin/env bash
# DP16KD model against RTL memories that synth_ecp5 maps onto it
#
#   ram_models.sh           every read must match the RTL
#   ram_models.sh planted   the netlist is synthesized with one initial word
#                           changed, and the comparison must find it
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
mode=${1:-clean}
out=${OUT:-$root/build/netlist}/rams_$mode
mkdir -p "$out"
define=
[ "$mode" = planted ] && define=-DPLANT

verdict() {
  echo "rams $mode: $1"
  [ "$1" = pass ]
  exit $?
}

# Exactly three DP16KD, at 9, 18 and 36 bits, or the check tests less than it claims
yosys -q -l "$out/synth.log" -p "
    read_verilog -sv $define $root/tests/cases/netlist_rams.sv;
    synth_ecp5 -top netlist_rams;
    select -assert-count 3 t:DP16KD;
    select -assert-count 1 t:DP16KD r:DATA_WIDTH_A=9 %i;
    select -assert-count 1 t:DP16KD r:DATA_WIDTH_A=18 %i;
    select -assert-count 1 t:DP16KD r:DATA_WIDTH_A=36 %i;
    rename netlist_rams netlist_rams_netlist;
    write_verilog -noattr $out/rams_netlist.v" > "$out/synth.out" 2>&1 || verdict "FAIL (synthesis, see $out/synth.log)"

iverilog -g2012 -I"$(yosys-config --datdir)/ecp5" -s tb_rams -o "$out/tb_rams.vvp" \
  "$root/tests/cases/netlist_rams.sv" "$out/rams_netlist.v" "$root/tests/netlist/ecp5_cells.v" \
  "$root/sim/ecp5/DP16KD.v" "$root/tests/netlist/tb_rams.sv" > "$out/iverilog.log" 2>&1 \
  || verdict "FAIL (Icarus build, see $out/iverilog.log)"
timeout 300 vvp -n "$out/tb_rams.vvp" > "$out/run.log" 2>&1
grep "reads compared" "$out/run.log" || verdict "FAIL (no summary, see $out/run.log)"

if [ "$mode" = planted ]; then
  grep -q "^FAIL narrow" "$out/run.log" && grep -q "^FAIL rams" "$out/run.log" \
    && verdict pass || verdict "FAIL (the changed initial word was not found)"
fi
grep -q "^PASS rams" "$out/run.log" && ! grep -q "^FAIL" "$out/run.log" && verdict pass
verdict "FAIL (see $out/run.log)"
