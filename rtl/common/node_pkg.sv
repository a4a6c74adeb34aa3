// Node-wide sizes and formats

package node_pkg;

  // station and block
  localparam int NODES            = 4;
  localparam int PEERS            = 3;
  localparam int DIG_PORTS        = 2;
  localparam int PORT_INPUTS      = 6;
  localparam int SUBBANDS         = 128;
  localparam int NODE_SUBBANDS    = 32;
  localparam int POLS             = 2;
  localparam int BEAMS            = 10;
  localparam int NODE_ANTENNAS    = 6;
  localparam int STATION_ANTENNAS = NODES * NODE_ANTENNAS;

  // link_clk 75 MHz and bf_clk 120 MHz cycles per 6.4 us block
  localparam int LINK_BLOCK_CYCLES = 480;
  localparam int BF_BLOCK_CYCLES   = 768;

  // reorder buffer
  localparam int SLOTS          = 32;
  localparam int SLOT_WORDS     = NODE_SUBBANDS * POLS;
  localparam int SAMPLE_BITS    = 16;
  localparam int WORD_BITS      = NODE_ANTENNAS * SAMPLE_BITS;
  localparam int DEADLINE_RESET = 32;

  // beamformer
  localparam int WEIGHT_BITS     = 32;
  localparam int WEIGHT_ROW_BITS = STATION_ANTENNAS * WEIGHT_BITS;
  localparam int BANK_ROWS       = NODE_SUBBANDS * POLS * BEAMS;
  localparam int SUM_BITS        = 30;

  // digitizer frame
  localparam int DIG_HEADER_BYTES  = 10;
  localparam int DIG_PAYLOAD_BYTES = SUBBANDS * PORT_INPUTS * 2;
  localparam int DIG_FRAME_BYTES   = DIG_HEADER_BYTES + DIG_PAYLOAD_BYTES + 4;
  localparam int DIG_LANES         = 5;

  // beamlet packet
  localparam int PAYLOAD_BYTES    = BEAMS * NODE_SUBBANDS * POLS * 2;
  localparam int APP_HEADER_BYTES = 16;
  localparam int ETH_PORTS        = 3;

  // 8b/10b control characters (8-bit values with the K flag)
  localparam logic [7:0] K28_5 = 8'hBC;
  localparam logic [7:0] K27_7 = 8'hFB;
  localparam logic [7:0] K29_7 = 8'hFD;
  localparam logic [7:0] K28_1 = 8'h3C;
  localparam logic [7:0] K23_7 = 8'hF7;

  // register access status
  typedef enum logic [7:0] {
    STATUS_OK       = 8'h00,
    STATUS_IN_RESET = 8'h01,
    STATUS_TIMEOUT  = 8'h02,
    STATUS_BAD_ADDR = 8'h03,
    STATUS_REFUSED  = 8'h04,
    STATUS_NO_CLOCK = 8'h05
  } reg_status_t;

endpackage
