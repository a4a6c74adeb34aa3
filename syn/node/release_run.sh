#!/usr/bin/env bash
# One release run: release_run.sh SEED GRADE, with OUT naming the release folder
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
seed=${1:?seed}
grade=${2:?grade}
run=${OUT:?release folder}/grade${grade}_seed${seed}

# A missed clock stops nextpnr without outputs, so the folder is emptied
# first to keep a stale report or bitstream from passing for this run.
rm -rf "$run"
mkdir -p "$run"
cd "$root"

# ALLOW_FAIL set and empty drops --timing-allow-fail. The trial options are
# cleared so that the run is the recorded flow.
unset PLACER ROUTER EXTRA
start=$(date +%s)
ALLOW_FAIL= bash syn/node/pnr.sh "$seed" "$grade" > "$run/pnr.out" 2>&1
status=$?

# The status is kept, not returned, so that a missed seed leaves its
# neighbours running and the record reports it.
echo "$status $(( $(date +%s) - start ))" > "$run/status.txt"
