# Synthesis of the three beamlet ports for out-of-context place and route
read_slang -D SYNTHESIS ../../rtl/common/node_pkg.sv ../../rtl/common/crc32_pkg.sv ../../rtl/ethernet/eth_pkg.sv ../../rtl/common/bit_sync.sv ../../rtl/common/reset_sync.sv ../../rtl/ethernet/slot_buffer.sv ../../rtl/ethernet/held_crossing.sv ../../rtl/ethernet/handoff_crossing.sv ../../rtl/ethernet/beamlet_router.sv ../../rtl/ethernet/beamlet_packetizer.sv ../../rtl/ethernet/beamlet_source.sv ../../rtl/ethernet/arp_source.sv ../../rtl/ethernet/reply_source.sv ../../rtl/ethernet/reply_writer.sv ../../rtl/ethernet/command_fifo.sv ../../rtl/ethernet/eth_tx_mac.sv ../../rtl/ethernet/eth_rx_mac.sv ../../rtl/ethernet/eth_rx_parser.sv ../../rtl/ethernet/eth_port.sv ../../rtl/ethernet/eth_ports.sv --top eth_ports
synth_ecp5 -top eth_ports -json ../../build/ethernet/eth_ports.json
tee -o ../../build/ethernet/synth_stat.txt stat
