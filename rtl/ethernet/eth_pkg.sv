// Ethernet, IPv4 and UDP constants of the beamlet ports

package eth_pkg;

  // beamlet frame
  localparam int HEADER_BYTES  = 58;
  localparam int HEADER_WORDS  = HEADER_BYTES / 2;
  localparam int FRAME_BYTES   = HEADER_BYTES + node_pkg::PAYLOAD_BYTES;
  localparam logic [15:0] BEAMLET_IP_LENGTH  = 16'(FRAME_BYTES - 14);
  localparam logic [15:0] BEAMLET_UDP_LENGTH = 16'(FRAME_BYTES - 34);

  // register transport
  localparam logic [15:0] REQUEST_UDP_PORT = 16'd4000;
  localparam int MAX_COMMANDS    = 64;
  localparam int REPLY_HEADER_BYTES = 42;

  // the MAC pads shorter frames to the Ethernet minimum before the FCS
  localparam int MIN_FRAME_BYTES = 60;

  // packetizer field select bits
  localparam int SELECT_IP_TOTAL_LENGTH = 0;
  localparam int SELECT_IP_ID           = 1;
  localparam int SELECT_IP_CHECKSUM     = 2;
  localparam int SELECT_UDP_LENGTH      = 3;
  localparam int SELECT_APP_NODE        = 4;
  localparam int SELECT_APP_FLAGS       = 5;
  localparam int SELECT_APP_MISSING     = 6;
  localparam int SELECT_APP_BSN         = 7;

  // counters read through the packetizer registers
  typedef struct packed {
    logic [31:0] frames;
    logic [31:0] fcs_errors;
    logic [31:0] dropped;
    logic [31:0] request_malformed;
    logic [31:0] request_dropped;
  } rx_counters_t;

  // own addresses, carried from the packetizer registers to the MAC domains
  typedef struct packed {
    logic [47:0] mac;
    logic [31:0] ip;
  } own_address_t;

  // ones' complement sum folded to 16 bits
  function automatic logic [15:0] fold_sum(input logic [19:0] sum);
    logic [16:0] once;
    once = {1'b0, sum[15:0]} + {13'd0, sum[19:16]};
    return once[15:0] + {15'd0, once[16]};
  endfunction

endpackage
