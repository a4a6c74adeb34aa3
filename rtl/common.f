rtl/common/node_pkg.sv
rtl/common/crc32_pkg.sv
rtl/common/bit_sync.sv
rtl/common/reset_sync.sv
rtl/common/pulse_sync.sv
rtl/common/async_fifo.sv
