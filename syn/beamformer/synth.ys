# Out-of-context synthesis of the beamformer for the LFE5U-85F

# sources are read by the Makefile, with Yosys's own ECP5 cell blackboxes

# register copies that exist only to cut fan-out
hierarchy -top beamformer
proc
select -set copies w:lane_gen*sample_load w:lane_gen*sample_hold w:weight_memory.read_address_* w:weight_memory.select_a w:weight_memory.select_b %u %u %u %u %ci1 t:$dff t:$adff t:$aldff %u %u %i
select -assert-count 103 @copies
setattr -set keep 1 @copies

synth_ecp5 -top beamformer -json ../../build/beamformer/beamformer.json
tee -o ../../build/beamformer/synth_stat.txt stat
