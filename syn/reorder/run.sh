#!/bin/sh
# Out-of-context synthesis and place and route of the reorder buffers and scatter.
# Usage: syn/reorder/run.sh [speed grade, 8 or 7]
set -eu

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
RTL=$ROOT/rtl
SYN=$ROOT/syn/reorder
SPEED=${1:-8}
OUT=$ROOT/build/reorder/pnr_$SPEED
export TMPDIR=${TMPDIR:-/tmp}
mkdir -p "$OUT"

COMMON="$RTL/common/node_pkg.sv $RTL/common/bit_sync.sv $RTL/common/reset_sync.sv"

yosys -q -l "$OUT/reorder_synth.log" -p "read_slang --blackboxed-module DP16KD \
  $ROOT/sim/ecp5/DP16KD.v $COMMON $RTL/common/pulse_sync.sv \
  $RTL/reorder/reorder_write.sv $RTL/reorder/reorder_store.sv $RTL/reorder/reorder.sv --top reorder; \
  synth_ecp5 -top reorder -json $OUT/reorder.json"
python3 "$ROOT/scripts/check_abc.py" "$OUT/reorder_synth.log" --remove "$OUT/reorder.json"

yosys -q -l "$OUT/scatter_synth.log" -p "read_slang $COMMON \
  $RTL/scatter/subband_table.sv $RTL/scatter/scatter.sv --top scatter; \
  synth_ecp5 -top scatter -json $OUT/scatter.json"
python3 "$ROOT/scripts/check_abc.py" "$OUT/scatter_synth.log" --remove "$OUT/scatter.json"

status=0

nextpnr-ecp5 --85k --package CABGA381 --speed "$SPEED" --out-of-context --threads 1 --seed 1 \
  --json "$OUT/reorder.json" --pre-pack "$SYN/reorder_clocks.py" \
  --report "$OUT/reorder_report.json" --log "$OUT/reorder_pnr.log" || status=1

nextpnr-ecp5 --85k --package CABGA381 --speed "$SPEED" --out-of-context --threads 1 --seed 1 \
  --json "$OUT/scatter.json" --pre-pack "$SYN/scatter_clocks.py" \
  --report "$OUT/scatter_report.json" --log "$OUT/scatter_pnr.log" || status=1

python3 "$SYN/summary.py" "$OUT/reorder_report.json" "$OUT/scatter_report.json"
exit $status
