#!/bin/bash
# Verilator lint of the whole node and of every unit top in rtl/lint_tops.txt
#
# The ECP5 primitive models in sim/ecp5 only give the primitives their ports,
# so their own warnings are not counted. Any warning in rtl/ fails. Registers
# that must survive every domain reset take their power-up value from an
# initializer, so PROCASSINIT is off. Flops that drive RAM write enables take
# their domain reset synchronously while the rest of the domain takes it
# asynchronously, and every domain reset is released synchronously, so
# SYNCASYNCNET is off too.
set -uo pipefail
cd "$(dirname "$0")/.."

command -v verilator >/dev/null || { echo "verilator not found"; exit 1; }
[ -s rtl/lint_tops.txt ] || { echo "rtl/lint_tops.txt missing or empty"; exit 1; }
mkdir -p build/lint

flags=(--lint-only -Wall -Wno-fatal -Wno-UNUSEDPARAM -Wno-DECLFILENAME
       -Wno-PINCONNECTEMPTY -Wno-PINMISSING -Wno-UNUSEDSIGNAL -Wno-PROCASSINIT -Wno-SYNCASYNCNET --timescale 1ns/1ps -y sim/ecp5)

status=0
count=0
while read -r top filelist; do
  [[ -z "$top" || "$top" == \#* ]] && continue
  count=$((count + 1))
  log=build/lint/$top.log
  verilator "${flags[@]}" --top-module "$top" -f "$filelist" > "$log" 2>&1
  code=$?
  findings=$(grep -E "^%(Error|Warning)" "$log" | grep -v "^%Warning[^:]*: sim/ecp5/" || true)
  if [ $code -ne 0 ] && [ -z "$findings" ]; then
    findings="verilator exited $code"
  fi
  if [ -n "$findings" ]; then
    echo "lint $top: FAILED"
    echo "$findings" | head -40
    status=1
  else
    echo "lint $top: clean"
  fi
done < rtl/lint_tops.txt

[ "$count" -gt 0 ] || { echo "no lint top listed"; exit 1; }
exit $status
