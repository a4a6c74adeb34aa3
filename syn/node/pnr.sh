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

# Closure is not yet reached on every seed, so the run is told to finish and
# report every clock. A release run sets ALLOW_FAIL empty, which drops the
# option, so that a missed clock or a hold violation stops it.
allow=${ALLOW_FAIL---timing-allow-fail}

# The RTL puts every clock on a DCCA of its own, which the tool's promotion
# marks global and places; syn/node/globals.py then orders the buffers so
# that each gets a primary clock line.

# PLACER, ROUTER and EXTRA (further nextpnr options) are for trial runs;
# the defaults are the recorded flow.

# syn/node/macro_floorplan.py fixes the sites of the beamformer's
# multipliers and weight EBRs; without it the whole node does not route.
# syn/node/reset_globals.py puts the link_clk and bf_clk resets on globals.

# The constraints go with the run, for scripts/check_release_pins.py
cp constraints/node.lpf "$run/node.lpf"

start=$(date +%s)
nextpnr-ecp5 --85k --package CABGA381 --speed "$speed" --seed "$seed" \
    --json "$out/node.json" --lpf constraints/node.lpf \
    --placer "${PLACER:-static}" --router "${ROUTER:-router1}" $allow ${EXTRA:-} \
    --pre-pack syn/node/reset_globals.py --pre-place syn/node/macro_floorplan.py \
    --pre-route syn/node/globals.py \
    --textcfg "$run/node.config" --report "$run/report.json" \
    --write "$run/node_routed.json" --log "$run/nextpnr.log" > "$run/nextpnr.out" 2>&1
echo "$(( $(date +%s) - start ))" > "$run/seconds.txt"

# Every clock buffer must have a primary clock line (syn/node/globals.py)
python3 syn/node/check_globals.py "$run/nextpnr.log" "$run/nextpnr.out" --plan-required

python3 syn/io_test/check_placement.py "$run/node_routed.json" constraints/pins.csv
ecppack --compress "$run/node.config" "$run/node.bit"
echo "pnr: done, $run"
