# Out-of-context synthesis of the beamformer for the LFE5U-85F

read_slang --top beamformer \
  --blackboxed-module PDPW16KD --blackboxed-module MULT18X18D \
  ../../sim/ecp5/PDPW16KD.v ../../sim/ecp5/MULT18X18D.v \
  ../../rtl/common/node_pkg.sv ../../rtl/common/bit_sync.sv \
  ../../rtl/beamformer/bf_multiplier.sv ../../rtl/beamformer/bf_ebr.sv \
  ../../rtl/beamformer/bf_lane.sv ../../rtl/beamformer/bf_adder_tree.sv \
  ../../rtl/beamformer/bf_requantizer.sv ../../rtl/beamformer/bf_weight_memory.sv \
  ../../rtl/beamformer/bf_weight_control.sv ../../rtl/beamformer/beamformer.sv

# register copies that exist only to cut fan-out
hierarchy -top beamformer
proc
select -set copies w:sample_load w:weight_memory.read_address_* w:weight_memory.select_a w:weight_memory.select_b %u %u %u %ci1 t:$dff t:$adff t:$aldff %u %u %i
select -assert-count 56 @copies
setattr -set keep 1 @copies

synth_ecp5 -top beamformer -json ../../build/beamformer/beamformer.json
tee -o ../../build/beamformer/synth_stat.txt stat
