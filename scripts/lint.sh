#!/bin/bash
# Verilator lint of every RTL top in rtl/lint_tops.txt
set -euo pipefail
cd "$(dirname "$0")/.."

command -v verilator >/dev/null || { echo "verilator not found"; exit 1; }
[ -s rtl/lint_tops.txt ] || { echo "rtl/lint_tops.txt missing or empty"; exit 1; }

status=0
count=0
while read -r top filelist; do
  [[ -z "$top" || "$top" == \#* ]] && continue
  count=$((count + 1))
  if verilator --lint-only -Wall -Wno-UNUSEDPARAM -Wno-DECLFILENAME \
       --top-module "$top" -f "$filelist" 2>&1; then
    echo "lint $top: clean"
  else
    echo "lint $top: FAILED"
    status=1
  fi
done < rtl/lint_tops.txt

[ "$count" -gt 0 ] || { echo "no lint top listed"; exit 1; }
exit $status
