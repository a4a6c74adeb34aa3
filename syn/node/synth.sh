#!/usr/bin/env bash
# Synthesis of the whole node for the LFE5U-85F
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${OUT:-$root/build/node}
mkdir -p "$out"
export TMPDIR=${TMPDIR:-/tmp}
cd "$root"

# The ECP5 cell library goes to slang as a source so that primitive
# parameters are known. It lacks DP16KD, which Yosys keeps for its own RAM
# mapping, so our model stands in for it as a black box.
# The weight memory keeps one copy of its read addresses and column selects
# per column pair, and the lanes one sample-load strobe and one sample hold
# each, to cut fan-out.
# Every consumer of the block timing has its own register stage (the timing
# unit keeps a second interval length for its own counting), each link
# its own copy of the table state, and scatter a second copy of its next BSN
# for the block ports. Yosys would merge the identical flops, so they are
# marked keep, and the count is checked so a rename cannot drop the mark
# silently. Keep holds only for separate cells, because the bits of one
# register vector with a common input were merged all the same, so the
# lane copies are separate registers and their flops are counted again after
# synthesis.
copies='w:beamformer.lane_gen*sample_load w:beamformer.lane_gen*sample_hold %u w:beamformer.weight_memory.read_address_* %u
    w:beamformer.weight_memory.select_a %u w:beamformer.weight_memory.select_b %u
    w:scatter.emit_bsn %u
    w:*port_timing.block_bsn %u w:*port_timing.timing_valid %u w:*port_timing.blocks_per_sync %u
    w:scatter_timing.block_strobe %u w:scatter_timing.block_bsn %u w:scatter_timing.block_sync %u
    w:scatter_timing.timing_valid %u w:scatter_timing.deadline %u
    w:reorder_timing.block_strobe %u w:reorder_timing.block_bsn %u w:reorder_timing.block_sync %u
    w:reorder_timing.timing_valid %u w:reorder_timing.deadline %u
    w:*link_timing.* %u w:*link_unit.table_*_stage %u w:control.timing.interval_blocks %u
    w:ethernet.stage_* %u
    w:beamformer.requant_*.shift_stage %u
    %ci1 t:\$dff t:\$adff t:\$aldff %u %u %i'

yosys -q -l "$out/synth.log" -p "
    read_slang $(yosys-config --datdir)/ecp5/cells_bb.v --blackboxed-module DP16KD sim/ecp5/DP16KD.v -f rtl/node.f --top node_top;
    hierarchy -top node_top;
    proc;
    select -set copies $(echo $copies);
    select -assert-count 171 @copies;
    setattr -set keep 1 @copies;
    synth_ecp5 -top node_top ${SYNTH_OPTIONS:-} -json $out/node.json;
    select -assert-count 48 w:beamformer.lane_gen*sample_load w:beamformer.lane_gen*sample_hold %u %ci1 t:TRELLIS_FF %i;
    tee -q -o $out/utilization.txt stat"

# Yosys goes on with an unoptimized netlist when ABC crashes
python3 scripts/check_abc.py "$out/synth.log" --remove "$out/node.json"

echo "synthesis: done, $out/node.json"
