// Ethernet CRC-32, reflected, one byte per step

package crc32_pkg;

  localparam logic [31:0] CRC32_INIT    = 32'hFFFF_FFFF;
  localparam logic [31:0] CRC32_RESIDUE = 32'hDEBB_20E3;

  function automatic logic [31:0] crc32_byte(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] next;
    next = crc ^ {24'd0, data};
    for (int i = 0; i < 8; i++)
      next = next[0] ? ((next >> 1) ^ 32'hEDB8_8320) : (next >> 1);
    return next;
  endfunction

endpackage
