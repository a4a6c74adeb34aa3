// Receive frame parser of one port
//
// Fields are checked byte by byte as the frame arrives. An ARP request for
// the port's own address is handed to the transmit side when the frame ends
// with a good FCS. On the register port, the commands of a UDP request to the
// own address and port 4000 are written into the command FIFO as they arrive,
// and the request is committed at the end only if it is well formed, its FCS
// is good and every entry found space. Otherwise it is dropped whole. A
// first stage decodes the byte index into field flags and picks the own
// address byte to compare, so the checks work from flops.

module eth_rx_parser #(
  parameter bit REQUESTS = 1'b1
) (
  input  logic        clk,
  input  logic        rst,

  input  eth_pkg::own_address_t own_address,
  input  logic        own_valid,

  // checked byte stream
  input  logic        frame_start,
  input  logic        byte_valid,
  input  logic [7:0]  byte_data,
  input  logic [10:0] byte_index,
  input  logic        frame_end,
  input  logic        frame_good,

  // ARP request to the transmit side
  output logic        arp_send,
  output logic [79:0] arp_data,
  input  logic        arp_ready,

  // command FIFO write side
  output logic        request_begin,
  output logic        entry_write,
  output logic [6:0]  entry_offset,
  output logic [71:0] entry_data,
  output logic        request_end,
  output logic        request_ok,
  output logic [6:0]  request_entries,
  input  logic        request_accepted,
  input  logic        request_refused,

  output eth_pkg::rx_counters_t counters
);

  import eth_pkg::*;

  // field decode
  logic        start;
  logic        valid;
  logic [7:0]  data;
  logic        finish;
  logic        good;
  logic [7:0]  own_mac_byte;
  logic [7:0]  own_ip_byte;
  logic [7:0]  arp_expected;
  logic        at_destination;
  logic        at_source;
  logic        at_type_high;
  logic        at_type_low;
  logic        at_arp_fixed;
  logic        at_arp_sender_mac;
  logic        at_arp_sender_ip;
  logic        at_arp_target_ip;
  logic        at_arp_target_end;
  logic        at_ip_version;
  logic        at_ip_length;
  logic        at_fragment_high;
  logic        at_fragment_low;
  logic        at_protocol;
  logic        at_header_pair;
  logic        at_ip_source;
  logic        at_ip_destination;
  logic        at_checksum_done;
  logic        at_udp_source;
  logic        at_port_high;
  logic        at_port_low;
  logic        at_udp_length;
  logic        at_lengths_done;
  logic        at_sequence;
  logic        at_payload_start;
  logic        at_descriptor;
  logic        at_payload_last;
  logic        at_frame_last;
  logic [16:0] payload_last;
  logic [16:0] frame_last;

  // Field flags of the first 64 byte indices, a table so that no compare
  // needs a carry chain. Indices from 64 up only count as past the lengths.
  localparam int F_DESTINATION = 0;
  localparam int F_SOURCE = 1;
  localparam int F_TYPE_HIGH = 2;
  localparam int F_TYPE_LOW = 3;
  localparam int F_ARP_FIXED = 4;
  localparam int F_ARP_SENDER_MAC = 5;
  localparam int F_ARP_SENDER_IP = 6;
  localparam int F_ARP_TARGET_IP = 7;
  localparam int F_IP_VERSION = 8;
  localparam int F_IP_LENGTH = 9;
  localparam int F_FRAGMENT_HIGH = 10;
  localparam int F_FRAGMENT_LOW = 11;
  localparam int F_PROTOCOL = 12;
  localparam int F_HEADER_PAIR = 13;
  localparam int F_IP_SOURCE = 14;
  localparam int F_IP_DESTINATION = 15;
  localparam int F_CHECKSUM_DONE = 16;
  localparam int F_UDP_SOURCE = 17;
  localparam int F_PORT_HIGH = 18;
  localparam int F_PORT_LOW = 19;
  localparam int F_UDP_LENGTH = 20;
  localparam int F_LENGTHS_DONE = 21;
  localparam int F_SEQUENCE = 22;
  localparam int F_PAYLOAD_START = 23;
  localparam int F_DESCRIPTOR = 24;
  localparam int F_PAST_LENGTHS = 25;
  localparam int F_ARP_TARGET_END = 26;
  localparam int FIELDS = 27;

  function automatic logic [FIELDS-1:0] field_flags(input int index);
    logic [FIELDS-1:0] flags;
    flags = '0;
    flags[F_DESTINATION]    = index <= 5;
    flags[F_SOURCE]         = index >= 6 && index <= 11;
    flags[F_TYPE_HIGH]      = index == 12;
    flags[F_TYPE_LOW]       = index == 13;
    flags[F_ARP_FIXED]      = index >= 14 && index <= 21;
    flags[F_ARP_SENDER_MAC] = index >= 22 && index <= 27;
    flags[F_ARP_SENDER_IP]  = index >= 28 && index <= 31;
    flags[F_ARP_TARGET_IP]  = index >= 38 && index <= 41;
    flags[F_IP_VERSION]     = index == 14;
    flags[F_IP_LENGTH]      = index == 16 || index == 17;
    flags[F_FRAGMENT_HIGH]  = index == 20;
    flags[F_FRAGMENT_LOW]   = index == 21;
    flags[F_PROTOCOL]       = index == 23;
    flags[F_HEADER_PAIR]    = index >= 15 && index <= 33 && index % 2 == 1;
    flags[F_IP_SOURCE]      = index >= 26 && index <= 29;
    flags[F_IP_DESTINATION] = index >= 30 && index <= 33;
    flags[F_CHECKSUM_DONE]  = index == 34;
    flags[F_UDP_SOURCE]     = index == 34 || index == 35;
    flags[F_PORT_HIGH]      = index == 36;
    flags[F_PORT_LOW]       = index == 37;
    flags[F_UDP_LENGTH]     = index == 38 || index == 39;
    flags[F_LENGTHS_DONE]   = index == 40;
    flags[F_SEQUENCE]       = index >= 42 && index <= 45;
    flags[F_PAYLOAD_START]  = index == 45;
    flags[F_DESCRIPTOR]     = index == 46;
    flags[F_PAST_LENGTHS]   = index >= 41;
    flags[F_ARP_TARGET_END] = index == 41;
    return flags;
  endfunction

  typedef logic [FIELDS-1:0] field_table_t [64];

  function automatic field_table_t build_field_table();
    field_table_t table_entries;
    for (int index = 0; index < 64; index++)
      table_entries[index] = field_flags(index);
    return table_entries;
  endfunction

  localparam field_table_t FIELD_TABLE = build_field_table();

  logic              low_index;
  logic [FIELDS-1:0] flags;

  assign low_index = byte_index[10:6] == 5'd0;
  assign flags     = low_index ? FIELD_TABLE[byte_index[5:0]] : FIELDS'(1) << F_PAST_LENGTHS;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      start             <= 1'b0;
      valid             <= 1'b0;
      data              <= '0;
      finish            <= 1'b0;
      good              <= 1'b0;
      own_mac_byte      <= '0;
      own_ip_byte       <= '0;
      arp_expected      <= '0;
      at_destination    <= 1'b0;
      at_source         <= 1'b0;
      at_type_high      <= 1'b0;
      at_type_low       <= 1'b0;
      at_arp_fixed      <= 1'b0;
      at_arp_sender_mac <= 1'b0;
      at_arp_sender_ip  <= 1'b0;
      at_arp_target_ip  <= 1'b0;
      at_arp_target_end <= 1'b0;
      at_ip_version     <= 1'b0;
      at_ip_length      <= 1'b0;
      at_fragment_high  <= 1'b0;
      at_fragment_low   <= 1'b0;
      at_protocol       <= 1'b0;
      at_header_pair    <= 1'b0;
      at_ip_source      <= 1'b0;
      at_ip_destination <= 1'b0;
      at_checksum_done  <= 1'b0;
      at_udp_source     <= 1'b0;
      at_port_high      <= 1'b0;
      at_port_low       <= 1'b0;
      at_udp_length     <= 1'b0;
      at_lengths_done   <= 1'b0;
      at_sequence       <= 1'b0;
      at_payload_start  <= 1'b0;
      at_descriptor     <= 1'b0;
      at_payload_last   <= 1'b0;
      at_frame_last     <= 1'b0;
    end else begin
      start  <= frame_start;
      valid  <= byte_valid;
      data   <= byte_data;
      finish <= frame_end;
      good   <= frame_good;

      own_mac_byte <= own_address.mac[47:40];
      for (int i = 1; i < 6; i++)
        if (byte_index[2:0] == 3'(i)) own_mac_byte <= own_address.mac[8*(5-i) +: 8];

      // the address fields start at bytes 30 and 38, both 2 modulo 4
      case (byte_index[1:0])
        2'd2:    own_ip_byte <= own_address.ip[31:24];
        2'd3:    own_ip_byte <= own_address.ip[23:16];
        2'd0:    own_ip_byte <= own_address.ip[15:8];
        default: own_ip_byte <= own_address.ip[7:0];
      endcase

      // hardware type, protocol type, sizes and operation of an ARP request
      case (byte_index[2:0])
        3'd6:    arp_expected <= 8'h00;
        3'd7:    arp_expected <= 8'h01;
        3'd0:    arp_expected <= 8'h08;
        3'd1:    arp_expected <= 8'h00;
        3'd2:    arp_expected <= 8'h06;
        3'd3:    arp_expected <= 8'h04;
        3'd4:    arp_expected <= 8'h00;
        default: arp_expected <= 8'h01;
      endcase

      at_destination    <= flags[F_DESTINATION];
      at_source         <= flags[F_SOURCE];
      at_type_high      <= flags[F_TYPE_HIGH];
      at_type_low       <= flags[F_TYPE_LOW];
      at_arp_fixed      <= flags[F_ARP_FIXED];
      at_arp_sender_mac <= flags[F_ARP_SENDER_MAC];
      at_arp_sender_ip  <= flags[F_ARP_SENDER_IP];
      at_arp_target_ip  <= flags[F_ARP_TARGET_IP];
      at_arp_target_end <= flags[F_ARP_TARGET_END];
      at_ip_version     <= flags[F_IP_VERSION];
      at_ip_length      <= flags[F_IP_LENGTH];
      at_fragment_high  <= flags[F_FRAGMENT_HIGH];
      at_fragment_low   <= flags[F_FRAGMENT_LOW];
      at_protocol       <= flags[F_PROTOCOL];
      at_header_pair    <= flags[F_HEADER_PAIR];
      at_ip_source      <= flags[F_IP_SOURCE];
      at_ip_destination <= flags[F_IP_DESTINATION];
      at_checksum_done  <= flags[F_CHECKSUM_DONE];
      at_udp_source     <= flags[F_UDP_SOURCE];
      at_port_high      <= flags[F_PORT_HIGH];
      at_port_low       <= flags[F_PORT_LOW];
      at_udp_length     <= flags[F_UDP_LENGTH];
      at_lengths_done   <= flags[F_LENGTHS_DONE];
      at_sequence       <= flags[F_SEQUENCE];
      at_payload_start  <= flags[F_PAYLOAD_START];
      at_descriptor     <= flags[F_DESCRIPTOR];
      at_payload_last   <= {6'd0, byte_index} == payload_last;
      at_frame_last     <= flags[F_PAST_LENGTHS] && {6'd0, byte_index} == frame_last;
    end

  // frame fields
  logic        unicast;
  logic        broadcast;
  logic [7:0]  type_high;
  logic        is_arp;
  logic        is_ip;
  logic        arp_ok;
  logic        target_match;
  logic        target_seen;
  logic        ip_ok;
  logic        is_udp;
  logic        address_match;
  logic        port_match;
  logic [47:0] peer_mac;
  logic [31:0] peer_ip;
  logic [15:0] peer_port;
  logic [15:0] ip_length;
  logic [15:0] udp_length;
  logic        payload_active;
  logic        checksum_ok;
  logic        lengths_ok;
  logic        long_enough;
  logic [31:0] sequence_number;
  logic [7:0]  previous_byte;
  logic [19:0] header_sum;

  // commands
  logic [95:0] command;
  logic [3:0]  phase;
  logic [6:0]  command_count;
  logic        too_many;

  logic [95:0] command_next;
  logic        in_range;
  logic        candidate;
  logic        command_complete;
  logic        commands_full;

  assign command_next = {command[87:0], data};
  assign in_range     = payload_active;
  // candidate trails the field flags by a cycle, which is early enough for
  // the first descriptor at byte 46 and for the end of the frame
  always_ff @(posedge clk or posedge rst)
    if (rst) candidate <= 1'b0;
    else     candidate <= REQUESTS && own_valid && unicast && is_ip && is_udp && address_match && port_match;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      unicast         <= 1'b0;
      broadcast       <= 1'b0;
      type_high       <= '0;
      is_arp          <= 1'b0;
      is_ip           <= 1'b0;
      arp_ok          <= 1'b0;
      target_match    <= 1'b0;
      target_seen     <= 1'b0;
      ip_ok           <= 1'b0;
      is_udp          <= 1'b0;
      address_match   <= 1'b0;
      port_match      <= 1'b0;
      peer_mac        <= '0;
      peer_ip         <= '0;
      peer_port       <= '0;
      ip_length       <= '0;
      udp_length      <= '0;
      payload_last    <= '0;
      frame_last      <= '0;
      payload_active  <= 1'b0;
      checksum_ok     <= 1'b0;
      lengths_ok      <= 1'b0;
      long_enough     <= 1'b0;
      sequence_number <= '0;
      previous_byte   <= '0;
      header_sum      <= '0;
      command         <= '0;
      phase           <= '0;
      command_count   <= '0;
      command_complete <= 1'b0;
      commands_full   <= 1'b0;
      too_many        <= 1'b0;
    end else if (start) begin
      unicast       <= 1'b1;
      broadcast     <= 1'b1;
      is_arp        <= 1'b0;
      is_ip         <= 1'b0;
      arp_ok        <= 1'b1;
      target_match  <= 1'b1;
      target_seen   <= 1'b0;
      ip_ok         <= 1'b1;
      is_udp        <= 1'b1;
      address_match <= 1'b1;
      port_match    <= 1'b1;
      payload_active <= 1'b0;
      payload_last  <= '1;
      frame_last    <= '1;
      long_enough   <= 1'b0;
      header_sum    <= '0;
      phase         <= '0;
      command_count <= '0;
      command_complete <= 1'b0;
      commands_full <= 1'b0;
      too_many      <= 1'b0;
    end else if (valid) begin
      previous_byte <= data;

      if (at_destination) begin
        unicast   <= unicast && (data == own_mac_byte);
        broadcast <= broadcast && (data == 8'hFF);
      end
      if (at_source || (is_arp && at_arp_sender_mac))
        peer_mac <= {peer_mac[39:0], data};
      if (at_type_high)
        type_high <= data;
      if (at_type_low) begin
        is_arp <= {type_high, data} == 16'h0806;
        is_ip  <= {type_high, data} == 16'h0800;
      end

      // ARP
      if (at_arp_fixed && data != arp_expected)
        arp_ok <= 1'b0;
      if (is_arp && at_arp_sender_ip)
        peer_ip <= {peer_ip[23:0], data};
      if (at_arp_target_ip && data != own_ip_byte)
        target_match <= 1'b0;
      if (at_arp_target_end)
        target_seen <= 1'b1;

      // IPv4 and UDP
      if (at_ip_version && data != 8'h45)
        ip_ok <= 1'b0;
      if (at_ip_length)
        ip_length <= {ip_length[7:0], data};
      if ((at_fragment_high && data[5:0] != 6'd0) || (at_fragment_low && data != 8'h00))
        ip_ok <= 1'b0;
      if (at_protocol && data != 8'd17)
        is_udp <= 1'b0;
      if (at_header_pair)
        header_sum <= header_sum + {4'd0, previous_byte, data};
      if (!is_arp && at_ip_source)
        peer_ip <= {peer_ip[23:0], data};
      if (at_ip_destination && data != own_ip_byte)
        address_match <= 1'b0;
      if (at_udp_source)
        peer_port <= {peer_port[7:0], data};
      if ((at_port_high && data != REQUEST_UDP_PORT[15:8]) ||
          (at_port_low && data != REQUEST_UDP_PORT[7:0]))
        port_match <= 1'b0;
      if (at_udp_length)
        udp_length <= {udp_length[7:0], data};
      if (at_sequence)
        sequence_number <= {sequence_number[23:0], data};

      // payload bytes run from 46 to 33 + udp_length, then padding and FCS
      if (at_checksum_done)
        checksum_ok <= fold_sum(header_sum) == 16'hFFFF;
      if (at_lengths_done) begin
        payload_last <= {1'b0, udp_length} + 17'd33;
        frame_last   <= {1'b0, udp_length} + 17'd37;
        lengths_ok   <= (ip_length == udp_length + 16'd20) && (udp_length >= 16'd24);
      end
      if (at_payload_start)
        payload_active <= 1'b1;
      else if (at_payload_last)
        payload_active <= 1'b0;
      if (at_frame_last)
        long_enough <= 1'b1;

      // commands
      if (in_range) begin
        command          <= command_next;
        command_complete <= phase == 4'd10;
        if (command_complete) begin
          phase <= '0;
          if (commands_full)
            too_many <= 1'b1;
          else begin
            command_count <= command_count + 1'b1;
            commands_full <= command_count == 7'(MAX_COMMANDS - 1);
          end
        end else begin
          phase <= phase + 1'b1;
        end
      end
    end

  // The outcome of a frame is taken a cycle after its end, from flags that
  // are registered once more.
  logic arp_request;
  logic well_formed;
  logic concluded;
  logic concluded_good;
  logic finishing;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      arp_request    <= 1'b0;
      well_formed    <= 1'b0;
      concluded      <= 1'b0;
      concluded_good <= 1'b0;
    end else begin
      arp_request    <= own_valid && is_arp && arp_ok && target_match && target_seen && (unicast || broadcast);
      well_formed    <= ip_ok && checksum_ok && lengths_ok && long_enough && (phase == 4'd0) && !too_many;
      concluded      <= finish;
      concluded_good <= good;
    end

  // command FIFO writes
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      request_begin   <= 1'b0;
      entry_write     <= 1'b0;
      entry_offset    <= '0;
      entry_data      <= '0;
      request_end     <= 1'b0;
      request_ok      <= 1'b0;
      request_entries <= '0;
      finishing       <= 1'b0;
    end else begin
      request_begin <= start;
      request_end   <= 1'b0;

      // The entry is loaded every cycle and only the write strobe carries the
      // conditions, which keeps the wide register free of an enable.
      if (concluded) begin
        entry_offset <= 7'd0;
        entry_data   <= {1'b0, command_count, peer_port, peer_mac};
      end else if (at_descriptor) begin
        entry_offset <= 7'd1;
        entry_data   <= {8'd0, sequence_number, peer_ip};
      end else begin
        entry_offset <= command_count + 7'd2;
        entry_data   <= {command_next[95:88], command_next[63:0]};
      end
      entry_write <= (concluded && concluded_good && candidate && well_formed)
                     || (valid && candidate && at_descriptor)
                     || (valid && candidate && in_range && command_complete && !commands_full);
      finishing   <= concluded && concluded_good && candidate && well_formed;

      if (finishing) begin
        request_end     <= 1'b1;
        request_ok      <= 1'b1;
        request_entries <= command_count + 7'd2;
      end
    end

  // ARP handoff and counters
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      arp_send <= 1'b0;
      arp_data <= '0;
      counters <= '0;
    end else begin
      arp_send <= 1'b0;
      if (concluded) begin
        if (!concluded_good)
          counters.fcs_errors <= counters.fcs_errors + 1'b1;
        else begin
          counters.frames <= counters.frames + 1'b1;
          if (arp_request) begin
            if (arp_ready) begin
              arp_send <= 1'b1;
              arp_data <= {peer_mac, peer_ip};
            end else begin
              counters.dropped <= counters.dropped + 1'b1;
            end
          end
          if (candidate && !well_formed)
            counters.request_malformed <= counters.request_malformed + 1'b1;
        end
      end
      if (request_refused) begin
        counters.dropped         <= counters.dropped + 1'b1;
        counters.request_dropped <= counters.request_dropped + 1'b1;
      end
    end

endmodule
