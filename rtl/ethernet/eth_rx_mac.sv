// Receive MAC of one port: RGMII halves to a checked byte stream
//
// The preamble is skipped up to the SFD, then every byte is passed on with
// its index and run through the CRC. When RX_DV falls the frame ends, and it
// is good when the CRC register holds the residue and RX_ER was never seen.
// The CRC works on the registered byte stream, so the end of the frame is
// reported a cycle after the last byte has been checked.

module eth_rx_mac (
  input  logic        clk,
  input  logic        rst,

  input  logic [3:0]  rxd_rise,
  input  logic [3:0]  rxd_fall,
  input  logic        rx_ctl_rise,
  input  logic        rx_ctl_fall,

  output logic        frame_start,
  output logic        byte_valid,
  output logic [7:0]  byte_data,
  output logic [10:0] byte_index,
  output logic        frame_end,
  output logic        frame_good
);

  import crc32_pkg::*;

  logic [7:0] rx_byte;
  logic       rx_valid;
  logic       rx_error;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      rx_byte  <= '0;
      rx_valid <= 1'b0;
      rx_error <= 1'b0;
    end else begin
      rx_byte  <= {rxd_fall, rxd_rise};
      rx_valid <= rx_ctl_rise;
      rx_error <= rx_ctl_rise ^ rx_ctl_fall;
    end

  typedef enum logic [1:0] {IDLE, PREAMBLE, DATA, DISCARD} state_t;

  state_t      state;
  logic        errored;
  logic [10:0] count;
  logic        ending;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state       <= IDLE;
      errored     <= 1'b0;
      count       <= '0;
      ending      <= 1'b0;
      frame_start <= 1'b0;
      byte_valid  <= 1'b0;
      byte_data   <= '0;
      byte_index  <= '0;
    end else begin
      frame_start <= 1'b0;
      byte_valid  <= 1'b0;
      ending      <= 1'b0;
      case (state)
        IDLE, PREAMBLE:
          if (!rx_valid)
            state <= IDLE;
          else if (rx_byte == 8'hD5) begin
            state       <= DATA;
            errored     <= rx_error;
            count       <= '0;
            frame_start <= 1'b1;
          end else if (rx_byte == 8'h55 && !rx_error)
            state <= PREAMBLE;
          else
            state <= DISCARD;
        DATA:
          if (rx_valid) begin
            byte_valid <= 1'b1;
            byte_data  <= rx_byte;
            byte_index <= count;
            if (rx_error || count == 11'h7FF)
              errored <= 1'b1;
            if (count != 11'h7FF)
              count <= count + 1'b1;
          end else begin
            state  <= IDLE;
            ending <= 1'b1;
          end
        DISCARD:
          if (!rx_valid)
            state <= IDLE;
        default: state <= IDLE;
      endcase
    end

  // CRC of the byte stream and the frame outcome
  logic [31:0] crc;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      crc        <= CRC32_INIT;
      frame_end  <= 1'b0;
      frame_good <= 1'b0;
    end else begin
      if (frame_start)
        crc <= CRC32_INIT;
      else if (byte_valid)
        crc <= crc32_byte(crc, byte_data);
      frame_end <= ending;
      if (ending)
        frame_good <= !errored && (crc == CRC32_RESIDUE);
    end

endmodule
