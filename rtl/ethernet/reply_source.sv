// Register reply frames from the reply buffer into the transmit MAC of port 0
//
// When a reply slot is committed, its reply address and entry count are
// copied from the bus side, where they stay still until the slot is
// released, and the lengths and the IPv4 header checksum take four cycles. The
// frame is then offered to the MAC: the 42 header bytes come from a byte
// multiplexer and the UDP payload straight from the slot, big-endian.

module reply_source (
  input  logic        clk,
  input  logic        rst,

  input  eth_pkg::own_address_t own_address,
  input  logic        own_valid,

  // reply buffer read side
  input  logic        read_reset,
  input  logic        read_available,
  input  logic        read_slot,
  output logic [8:0]  read_address,
  input  logic [31:0] read_data,
  output logic        read_release,
  input  logic [47:0] slot_mac [2],
  input  logic [31:0] slot_ip [2],
  input  logic [15:0] slot_port [2],
  input  logic [6:0]  slot_count [2],

  // MAC source
  output logic        request,
  output logic [10:0] length,
  output logic        abort,
  output logic [7:0]  frame_byte = '0,
  input  logic        start,
  input  logic        done,
  input  logic [10:0] fetch_index
);

  import eth_pkg::*;

  typedef enum logic [2:0] {IDLE, LENGTHS, SUM0, SUM1, SUM2, READY, SEND} state_t;

  state_t      state;
  logic [47:0] peer_mac;
  logic [31:0] peer_ip;
  logic [15:0] peer_port;
  logic [15:0] entries_bytes;
  logic [15:0] identification;
  logic [19:0] partial [3];
  logic [19:0] total;
  logic [15:0] checksum;
  logic        intact;

  logic [15:0] ip_length;
  logic [15:0] udp_length;
  logic [10:0] frame_length;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state          <= IDLE;
      peer_mac       <= '0;
      peer_ip        <= '0;
      peer_port      <= '0;
      entries_bytes  <= '0;
      ip_length      <= '0;
      udp_length     <= '0;
      frame_length   <= '0;
      identification <= '0;
      partial        <= '{default: '0};
      total          <= '0;
      checksum       <= '0;
      intact         <= 1'b0;
    end else begin
      case (state)
        IDLE:
          if (read_available && own_valid) begin
            peer_mac      <= slot_mac[read_slot];
            peer_ip       <= slot_ip[read_slot];
            peer_port     <= slot_port[read_slot];
            entries_bytes <= 16'({slot_count[read_slot], 3'd0}) + 16'({slot_count[read_slot], 2'd0});
            state         <= LENGTHS;
          end
        LENGTHS: begin
          ip_length    <= entries_bytes + 16'd32;
          udp_length   <= entries_bytes + 16'd12;
          frame_length <= 11'(entries_bytes) + 11'(REPLY_HEADER_BYTES + 4);
          state        <= SUM0;
        end
        SUM0: begin
          partial[0] <= 20'h04500 + 20'h04000 + 20'h04011 + {4'd0, ip_length};
          partial[1] <= {4'd0, identification} + {4'd0, own_address.ip[31:16]} + {4'd0, own_address.ip[15:0]};
          partial[2] <= {4'd0, peer_ip[31:16]} + {4'd0, peer_ip[15:0]};
          state      <= SUM1;
        end
        SUM1: begin
          total <= partial[0] + partial[1] + partial[2];
          state <= SUM2;
        end
        SUM2: begin
          checksum <= ~fold_sum(total);
          state    <= READY;
        end
        READY:
          if (start) begin
            intact <= 1'b1;
            state  <= SEND;
          end
        SEND:
          if (done) begin
            identification <= identification + 1'b1;
            state          <= IDLE;
          end
        default: state <= IDLE;
      endcase

      if (read_reset) begin
        intact <= 1'b0;
        if (state != SEND)
          state <= IDLE;
      end
    end

  assign request      = (state == READY) && !read_reset;
  assign length       = frame_length;
  assign abort        = read_reset || (state == SEND && !intact);
  assign read_release = done && intact && !read_reset;

  // header bytes
  logic [7:0]  header [REPLY_HEADER_BYTES];
  logic [10:0] fetch = '0;
  logic [10:0] payload_index;

  always_comb begin
    for (int i = 0; i < 6; i++) begin
      header[i]     = peer_mac[8*(5-i) +: 8];
      header[6 + i] = own_address.mac[8*(5-i) +: 8];
    end
    header[12] = 8'h08;
    header[13] = 8'h00;
    header[14] = 8'h45;
    header[15] = 8'h00;
    header[16] = ip_length[15:8];
    header[17] = ip_length[7:0];
    header[18] = identification[15:8];
    header[19] = identification[7:0];
    header[20] = 8'h40;
    header[21] = 8'h00;
    header[22] = 8'd64;
    header[23] = 8'd17;
    header[24] = checksum[15:8];
    header[25] = checksum[7:0];
    for (int i = 0; i < 4; i++) begin
      header[26 + i] = own_address.ip[8*(3-i) +: 8];
      header[30 + i] = peer_ip[8*(3-i) +: 8];
    end
    header[34] = REQUEST_UDP_PORT[15:8];
    header[35] = REQUEST_UDP_PORT[7:0];
    header[36] = peer_port[15:8];
    header[37] = peer_port[7:0];
    header[38] = udp_length[15:8];
    header[39] = udp_length[7:0];
    header[40] = 8'h00;
    header[41] = 8'h00;
  end

  assign payload_index = fetch - 11'(REPLY_HEADER_BYTES);
  assign read_address  = {read_slot, payload_index[9:2]};

  // Local index, then the header multiplexer in two stages alongside the RAM
  // and its output register, then the lane.
  logic [1:0]  in_header = '0;
  logic [1:0]  lane [2] = '{default: '0};
  logic [7:0]  header_group [6] = '{default: '0};
  logic [2:0]  group_select = '0;
  logic [7:0]  header_byte = '0;
  logic [31:0] read_word = '0;

  always_ff @(posedge clk) begin
    fetch        <= fetch_index;
    in_header    <= {in_header[0], fetch < 11'(REPLY_HEADER_BYTES)};
    lane[0]      <= payload_index[1:0];
    lane[1]      <= lane[0];
    for (int group = 0; group < 6; group++)
      header_group[group] <= (8 * group + int'(fetch[2:0]) < REPLY_HEADER_BYTES)
                             ? header[8 * group + int'(fetch[2:0])] : 8'h00;
    group_select <= fetch[5:3];
    header_byte  <= (group_select < 3'd6) ? header_group[group_select] : 8'h00;
    read_word    <= read_data;
    frame_byte   <= in_header[1] ? header_byte : read_word[8*(3 - int'(lane[1])) +: 8];
  end

endmodule
