#!/usr/bin/env bash
# Place, route and pack the whole node: pnr.sh SEED [SPEED]
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
seed=${1:?seed}
speed=${2:-8}
out=${OUT:-$root/build/node}
run=$out/grade${speed}_seed${seed}
mkdir -p "$run"
cd "$root"

# Closure is not yet reached, so the run is told to finish and report every
# clock; a release run drops --timing-allow-fail.
allow=${ALLOW_FAIL:---timing-allow-fail}

# FLOORPLAN=1 places each unit in its region of syn/node/floorplan.py
floorplan=${FLOORPLAN:+--pre-place syn/node/floorplan.py}

start=$(date +%s)
nextpnr-ecp5 --85k --package CABGA381 --speed "$speed" --seed "$seed" \
    --json "$out/node.json" --lpf constraints/node.lpf \
    --placer static $allow $floorplan \
    --textcfg "$run/node.config" --report "$run/report.json" \
    --write "$run/node_routed.json" --log "$run/nextpnr.log"
echo "$(( $(date +%s) - start ))" > "$run/seconds.txt"

python3 syn/io_test/check_placement.py "$run/node_routed.json" constraints/pins.csv
ecppack --compress "$run/node.config" "$run/node.bit"
echo "pnr: done, $run"
