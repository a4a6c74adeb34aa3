// Beamlet frame builder of one port
//
// When a block for this port starts while the port is enabled and a buffer
// slot is free, the samples are written into the slot at the payload address
// of their beamlet. After the block ends, the 29 header halfwords are written
// in an order that puts the IPv4 header words first, so the header checksum
// is ready when its own word is written, and the slot is committed to the MAC.
// Each datapath field has a select bit that takes the register value instead.
// The unit also owns the port's registers and counters, and answers an access
// on the third cycle.

module beamlet_packetizer #(
  parameter int PORT = 0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        node_rst,
  input  logic [1:0]  node_id,

  // routed beamlet stream
  input  logic        route_start,
  input  logic        route_own,
  input  logic [63:0] route_bsn,
  input  logic        route_sync,
  input  logic [3:0]  route_missing,
  input  logic        route_valid,
  input  logic [5:0]  route_word_index,
  input  logic [3:0]  route_beam,
  input  logic [15:0] route_sample,
  input  logic        route_block_end,

  // register port
  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_done,
  output logic [31:0] cfg_rdata,
  output logic [7:0]  cfg_status,

  // receive counters and own address
  input  eth_pkg::rx_counters_t rx_counters,
  output eth_pkg::own_address_t own_address,

  // packet buffer write side
  input  logic        buffer_reset,
  input  logic        buffer_free,
  input  logic        buffer_slot,
  output logic        buffer_write_enable = 1'b0,
  output logic [10:0] buffer_write_address = '0,
  output logic [15:0] buffer_write_data = '0,
  output logic        buffer_commit
);

  import eth_pkg::*;

  // registers
  // The node number is not known at configuration, so the registers that
  // depend on it come up with the node 0 defaults until the node reset.
  logic [47:0] eth_dst_mac        = {40'h02_00_00_01_00, 8'(PORT)};
  logic [47:0] eth_src_mac        = {40'h02_00_00_00_00, 8'(PORT)};
  logic [15:0] eth_type           = 16'h0800;
  logic [7:0]  ip_version_ihl     = 8'h45;
  logic [7:0]  ip_tos             = 8'h00;
  logic [15:0] ip_total_length    = BEAMLET_IP_LENGTH;
  logic [15:0] ip_identification  = 16'h0000;
  logic [15:0] ip_flags_fragment  = 16'h4000;
  logic [7:0]  ip_ttl             = 8'd64;
  logic [7:0]  ip_protocol        = 8'd17;
  logic [15:0] ip_header_checksum = 16'h0000;
  logic [31:0] ip_src_addr        = {8'd10, 8'd0, 8'(PORT), 8'd1};
  logic [31:0] ip_dst_addr        = {8'd10, 8'd0, 8'(PORT), 8'd2};
  logic [15:0] udp_src_port       = 16'(4001 + PORT);
  logic [15:0] udp_dst_port       = 16'd4100;
  logic [15:0] udp_length         = BEAMLET_UDP_LENGTH;
  logic [15:0] udp_checksum       = 16'h0000;
  logic [7:0]  app_marker         = 8'h62;
  logic [7:0]  app_version        = 8'h01;
  logic [15:0] app_station_id     = 16'h0000;
  logic [7:0]  app_node           = 8'h00;
  logic [7:0]  app_flags          = 8'h00;
  logic [7:0]  app_missing        = 8'h00;
  logic [7:0]  app_spare          = 8'h00;
  logic [63:0] app_bsn            = 64'd0;
  logic [7:0]  field_select       = 8'h00;
  logic        packet_enable      = 1'b0;

  logic [31:0] packets_sent;
  logic [31:0] packets_dropped;

  // register access: the address is decoded into one flag per register
  // as the access is taken, so the write enables and the read multiplexer
  // work from flops
  typedef enum int {
    R_DST_MAC_LOW,
    R_DST_MAC_HIGH,
    R_SRC_MAC_LOW,
    R_SRC_MAC_HIGH,
    R_ETH_TYPE,
    R_IP_VERSION_IHL,
    R_IP_TOS,
    R_IP_TOTAL_LENGTH,
    R_IP_IDENTIFICATION,
    R_IP_FLAGS_FRAGMENT,
    R_IP_TTL,
    R_IP_PROTOCOL,
    R_IP_HEADER_CHECKSUM,
    R_IP_SRC_ADDR,
    R_IP_DST_ADDR,
    R_UDP_SRC_PORT,
    R_UDP_DST_PORT,
    R_UDP_LENGTH,
    R_UDP_CHECKSUM,
    R_APP_MARKER,
    R_APP_VERSION,
    R_APP_STATION_ID,
    R_APP_NODE,
    R_APP_FLAGS,
    R_APP_MISSING,
    R_APP_SPARE,
    R_APP_BSN_LOW,
    R_APP_BSN_HIGH,
    R_FIELD_SELECT,
    R_PACKET_ENABLE,
    R_PACKETS_SENT,
    R_PACKETS_DROPPED,
    R_RX_FRAMES,
    R_RX_FCS_ERRORS,
    R_RX_DROPPED,
    R_REQUEST_MALFORMED,
    R_REQUEST_DROPPED,
    REGISTERS
  } register_t;

  localparam logic [11:0] REGISTER_ADDRESS [REGISTERS] = '{
    12'h000,
    12'h004,
    12'h008,
    12'h00C,
    12'h010,
    12'h014,
    12'h018,
    12'h01C,
    12'h020,
    12'h024,
    12'h028,
    12'h02C,
    12'h030,
    12'h034,
    12'h038,
    12'h03C,
    12'h040,
    12'h044,
    12'h048,
    12'h04C,
    12'h050,
    12'h054,
    12'h058,
    12'h05C,
    12'h060,
    12'h064,
    12'h068,
    12'h06C,
    12'h080,
    12'h084,
    12'h100,
    12'h104,
    12'h108,
    12'h10C,
    12'h110,
    12'h114,
    12'h118
  };

  localparam int FIRST_READ_ONLY = R_PACKETS_SENT;

  logic                 access_valid = 1'b0;
  logic                 access_write = 1'b0;
  logic [31:0]          access_wdata = '0;
  logic [REGISTERS-1:0] access_select = '0;

  // The register file below has no domain reset, so the access that feeds its
  // write enables is cleared at a clock edge. An asynchronous clear arriving
  // just before an edge could tear a write.
  always_ff @(posedge clk)
    if (rst) begin
      access_valid  <= 1'b0;
      access_write  <= 1'b0;
      access_wdata  <= '0;
      access_select <= '0;
    end else begin
      access_valid <= cfg_valid;
      if (cfg_valid) begin
        access_write <= cfg_write;
        access_wdata <= cfg_wdata;
        for (int i = 0; i < REGISTERS; i++)
          access_select[i] <= cfg_addr == REGISTER_ADDRESS[i];
      end
    end

  logic [REGISTERS-1:0] write_select;

  assign write_select = (access_valid && access_write) ? access_select : '0;

  // The header fields, field_select and packet_enable are host settings, so
  // only the node reset clears them and they come through a bf_clk reset. The
  // defaults depend on the node number, so the reset is synchronous. The node
  // reset is released through a synchronizer, which guarantees clock edges
  // while it is still asserted.
  always_ff @(posedge clk)
    if (node_rst) begin
      eth_dst_mac        <= {40'h02_00_00_01_00, 8'(PORT)} | {32'd0, 6'd0, node_id, 8'd0};
      eth_src_mac        <= {40'h02_00_00_00_00, 8'(PORT)} | {32'd0, 6'd0, node_id, 8'd0};
      eth_type           <= 16'h0800;
      ip_version_ihl     <= 8'h45;
      ip_tos             <= 8'h00;
      ip_total_length    <= BEAMLET_IP_LENGTH;
      ip_identification  <= 16'h0000;
      ip_flags_fragment  <= 16'h4000;
      ip_ttl             <= 8'd64;
      ip_protocol        <= 8'd17;
      ip_header_checksum <= 16'h0000;
      ip_src_addr        <= {8'd10, 6'd0, node_id, 8'(PORT), 8'd1};
      ip_dst_addr        <= {8'd10, 6'd0, node_id, 8'(PORT), 8'd2};
      udp_src_port       <= 16'(4001 + PORT);
      udp_dst_port       <= 16'd4100;
      udp_length         <= BEAMLET_UDP_LENGTH;
      udp_checksum       <= 16'h0000;
      app_marker         <= 8'h62;
      app_version        <= 8'h01;
      app_station_id     <= 16'h0000;
      app_node           <= {6'd0, node_id};
      app_flags          <= 8'h00;
      app_missing        <= 8'h00;
      app_spare          <= 8'h00;
      app_bsn            <= 64'd0;
      field_select       <= 8'h00;
      packet_enable      <= 1'b0;
    end else begin
      if (write_select[R_DST_MAC_LOW]) eth_dst_mac[31:0]  <= access_wdata;
      if (write_select[R_DST_MAC_HIGH]) eth_dst_mac[47:32] <= access_wdata[15:0];
      if (write_select[R_SRC_MAC_LOW]) eth_src_mac[31:0]  <= access_wdata;
      if (write_select[R_SRC_MAC_HIGH]) eth_src_mac[47:32] <= access_wdata[15:0];
      if (write_select[R_ETH_TYPE]) eth_type           <= access_wdata[15:0];
      if (write_select[R_IP_VERSION_IHL]) ip_version_ihl     <= access_wdata[7:0];
      if (write_select[R_IP_TOS]) ip_tos             <= access_wdata[7:0];
      if (write_select[R_IP_TOTAL_LENGTH]) ip_total_length    <= access_wdata[15:0];
      if (write_select[R_IP_IDENTIFICATION]) ip_identification  <= access_wdata[15:0];
      if (write_select[R_IP_FLAGS_FRAGMENT]) ip_flags_fragment  <= access_wdata[15:0];
      if (write_select[R_IP_TTL]) ip_ttl             <= access_wdata[7:0];
      if (write_select[R_IP_PROTOCOL]) ip_protocol        <= access_wdata[7:0];
      if (write_select[R_IP_HEADER_CHECKSUM]) ip_header_checksum <= access_wdata[15:0];
      if (write_select[R_IP_SRC_ADDR]) ip_src_addr        <= access_wdata;
      if (write_select[R_IP_DST_ADDR]) ip_dst_addr        <= access_wdata;
      if (write_select[R_UDP_SRC_PORT]) udp_src_port       <= access_wdata[15:0];
      if (write_select[R_UDP_DST_PORT]) udp_dst_port       <= access_wdata[15:0];
      if (write_select[R_UDP_LENGTH]) udp_length         <= access_wdata[15:0];
      if (write_select[R_UDP_CHECKSUM]) udp_checksum       <= access_wdata[15:0];
      if (write_select[R_APP_MARKER]) app_marker         <= access_wdata[7:0];
      if (write_select[R_APP_VERSION]) app_version        <= access_wdata[7:0];
      if (write_select[R_APP_STATION_ID]) app_station_id     <= access_wdata[15:0];
      if (write_select[R_APP_NODE]) app_node           <= access_wdata[7:0];
      if (write_select[R_APP_FLAGS]) app_flags          <= access_wdata[7:0];
      if (write_select[R_APP_MISSING]) app_missing        <= access_wdata[7:0];
      if (write_select[R_APP_SPARE]) app_spare          <= access_wdata[7:0];
      if (write_select[R_APP_BSN_LOW]) app_bsn[31:0]      <= access_wdata;
      if (write_select[R_APP_BSN_HIGH]) app_bsn[63:32]     <= access_wdata;
      if (write_select[R_FIELD_SELECT]) field_select       <= access_wdata[7:0];
      if (write_select[R_PACKET_ENABLE]) packet_enable      <= access_wdata[0];
    end

  // register reads
  logic [31:0] register_value [REGISTERS];
  logic [31:0] read_value;
  logic        cfg_readable;
  logic        cfg_writable;

  always_comb begin
    register_value[R_DST_MAC_LOW] = eth_dst_mac[31:0];
    register_value[R_DST_MAC_HIGH] = {16'd0, eth_dst_mac[47:32]};
    register_value[R_SRC_MAC_LOW] = eth_src_mac[31:0];
    register_value[R_SRC_MAC_HIGH] = {16'd0, eth_src_mac[47:32]};
    register_value[R_ETH_TYPE] = {16'd0, eth_type};
    register_value[R_IP_VERSION_IHL] = {24'd0, ip_version_ihl};
    register_value[R_IP_TOS] = {24'd0, ip_tos};
    register_value[R_IP_TOTAL_LENGTH] = {16'd0, ip_total_length};
    register_value[R_IP_IDENTIFICATION] = {16'd0, ip_identification};
    register_value[R_IP_FLAGS_FRAGMENT] = {16'd0, ip_flags_fragment};
    register_value[R_IP_TTL] = {24'd0, ip_ttl};
    register_value[R_IP_PROTOCOL] = {24'd0, ip_protocol};
    register_value[R_IP_HEADER_CHECKSUM] = {16'd0, ip_header_checksum};
    register_value[R_IP_SRC_ADDR] = ip_src_addr;
    register_value[R_IP_DST_ADDR] = ip_dst_addr;
    register_value[R_UDP_SRC_PORT] = {16'd0, udp_src_port};
    register_value[R_UDP_DST_PORT] = {16'd0, udp_dst_port};
    register_value[R_UDP_LENGTH] = {16'd0, udp_length};
    register_value[R_UDP_CHECKSUM] = {16'd0, udp_checksum};
    register_value[R_APP_MARKER] = {24'd0, app_marker};
    register_value[R_APP_VERSION] = {24'd0, app_version};
    register_value[R_APP_STATION_ID] = {16'd0, app_station_id};
    register_value[R_APP_NODE] = {24'd0, app_node};
    register_value[R_APP_FLAGS] = {24'd0, app_flags};
    register_value[R_APP_MISSING] = {24'd0, app_missing};
    register_value[R_APP_SPARE] = {24'd0, app_spare};
    register_value[R_APP_BSN_LOW] = app_bsn[31:0];
    register_value[R_APP_BSN_HIGH] = app_bsn[63:32];
    register_value[R_FIELD_SELECT] = {24'd0, field_select};
    register_value[R_PACKET_ENABLE] = {31'd0, packet_enable};
    register_value[R_PACKETS_SENT] = packets_sent;
    register_value[R_PACKETS_DROPPED] = packets_dropped;
    register_value[R_RX_FRAMES] = rx_counters.frames;
    register_value[R_RX_FCS_ERRORS] = rx_counters.fcs_errors;
    register_value[R_RX_DROPPED] = rx_counters.dropped;
    register_value[R_REQUEST_MALFORMED] = rx_counters.request_malformed;
    register_value[R_REQUEST_DROPPED] = rx_counters.request_dropped;
    cfg_readable = |access_select;
    cfg_writable = |access_select[FIRST_READ_ONLY-1:0];
  end

  // The read multiplexer is split in two registered levels, because the
  // registers it selects from are spread over the port. The answer comes a
  // cycle later, on the third cycle after the access.
  localparam int READ_GROUP  = 8;
  localparam int READ_GROUPS = (REGISTERS + READ_GROUP - 1) / READ_GROUP;

  logic [31:0] read_part [READ_GROUPS] = '{default: '0};
  logic        answer_valid;
  logic        answer_write = 1'b0;
  logic [31:0] answer_wdata = '0;
  logic        answer_readable = 1'b0;
  logic        answer_writable = 1'b0;

  always_ff @(posedge clk) begin
    for (int g = 0; g < READ_GROUPS; g++) begin
      logic [31:0] part;
      part = '0;
      for (int i = g * READ_GROUP; i < (g + 1) * READ_GROUP && i < REGISTERS; i++)
        if (access_select[i]) part = part | register_value[i];
      read_part[g] <= part;
    end
    answer_write    <= access_write;
    answer_wdata    <= access_wdata;
    answer_readable <= cfg_readable;
    answer_writable <= cfg_writable;
  end

  always_comb begin
    read_value = '0;
    for (int g = 0; g < READ_GROUPS; g++)
      read_value = read_value | read_part[g];
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      answer_valid <= 1'b0;
      cfg_done     <= 1'b0;
      cfg_rdata    <= '0;
      cfg_status   <= node_pkg::STATUS_OK;
    end else begin
      answer_valid <= access_valid;
      cfg_done     <= answer_valid;
      if (answer_valid) begin
        cfg_rdata  <= answer_write ? answer_wdata : read_value;
        cfg_status <= !answer_readable                  ? node_pkg::STATUS_BAD_ADDR :
                      (answer_write && !answer_writable) ? node_pkg::STATUS_REFUSED  :
                                                          node_pkg::STATUS_OK;
      end
    end

  assign own_address.mac = eth_src_mac;
  assign own_address.ip  = ip_src_addr;

  // frame state
  typedef enum logic [1:0] {IDLE, FILL, HEADER} state_t;

  state_t      state;
  logic        slot;
  logic [63:0] bsn;
  logic        sync;
  logic [3:0]  missing;
  logic [5:0]  step;

  logic start_own;
  logic abandon;
  logic claim;
  logic refuse;

  // A block that starts while the port is disabled is not seen at all, so it
  // neither claims a slot nor counts as dropped.
  assign start_own = route_start && route_own && packet_enable;
  assign abandon   = route_start && (state == FILL);
  assign claim     = start_own && (state != HEADER) && buffer_free;
  assign refuse    = start_own && !claim;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state <= IDLE;
      slot  <= 1'b0;
      step  <= '0;
    end else begin
      case (state)
        IDLE, FILL:
          if (claim) begin
            state <= FILL;
            slot  <= buffer_slot;
          end else if (route_start) begin
            state <= IDLE;
          end else if (state == FILL && route_block_end) begin
            state <= HEADER;
            step  <= '0;
          end
        HEADER:
          if (step == 6'd37)
            state <= IDLE;
          else
            step <= step + 1'b1;
        default: state <= IDLE;
      endcase
      if (buffer_reset)
        state <= IDLE;
    end

  // The block fields are taken at every start outside the header pass, so
  // their wide enable does not wait for the slot check.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      bsn     <= '0;
      sync    <= 1'b0;
      missing <= '0;
    end else if (route_start && state != HEADER) begin
      bsn     <= route_bsn;
      sync    <= route_sync;
      missing <= route_missing;
    end

  // drops are counted a cycle late, to keep the adder off the slot check
  logic [1:0] drops;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      packets_sent    <= '0;
      packets_dropped <= '0;
      drops           <= '0;
    end else begin
      if (buffer_commit)
        packets_sent <= packets_sent + 1'b1;
      drops           <= {refuse && abandon, refuse ^ abandon};
      packets_dropped <= packets_dropped + 32'(drops);
    end

  // Header halfword order: the IPv4 words summed first, four bubbles while
  // the sum settles, then the checksum word and the rest. 63 marks a step
  // without a write.
  function automatic logic [5:0] header_word(input logic [5:0] index);
    case (index)
      6'd0: return 6'd7;
      6'd1: return 6'd8;
      6'd2: return 6'd9;
      6'd3: return 6'd10;
      6'd4: return 6'd11;
      6'd5: return 6'd13;
      6'd6: return 6'd14;
      6'd7: return 6'd15;
      6'd8: return 6'd16;
      6'd13: return 6'd12;
      6'd14: return 6'd0;
      6'd15: return 6'd1;
      6'd16: return 6'd2;
      6'd17: return 6'd3;
      6'd18: return 6'd4;
      6'd19: return 6'd5;
      6'd20: return 6'd6;
      6'd21: return 6'd17;
      6'd22: return 6'd18;
      6'd23: return 6'd19;
      6'd24: return 6'd20;
      6'd25: return 6'd21;
      6'd26: return 6'd22;
      6'd27: return 6'd23;
      6'd28: return 6'd24;
      6'd29: return 6'd25;
      6'd30: return 6'd26;
      6'd31: return 6'd27;
      6'd32: return 6'd28;
      default: return 6'd63;
    endcase
  endfunction

  logic [15:0] value_total_length = '0;
  logic [15:0] value_identification = '0;
  logic [15:0] value_udp_length = '0;
  logic [7:0]  value_node = '0;
  logic [7:0]  value_flags = '0;
  logic [7:0]  value_missing = '0;
  logic [63:0] value_bsn = '0;
  logic [15:0] value_checksum = '0;
  logic [15:0] checksum;

  // field values registered, the sources are still for many cycles
  always_ff @(posedge clk) begin
    value_total_length   <= field_select[SELECT_IP_TOTAL_LENGTH] ? ip_total_length    : BEAMLET_IP_LENGTH;
    value_identification <= field_select[SELECT_IP_ID]           ? ip_identification  : packets_sent[15:0];
    value_checksum       <= field_select[SELECT_IP_CHECKSUM]     ? ip_header_checksum : checksum;
    value_udp_length     <= field_select[SELECT_UDP_LENGTH]      ? udp_length         : BEAMLET_UDP_LENGTH;
    value_node           <= field_select[SELECT_APP_NODE]        ? app_node           : {6'd0, node_id};
    value_flags          <= field_select[SELECT_APP_FLAGS]       ? app_flags          : {7'd0, sync};
    value_missing        <= field_select[SELECT_APP_MISSING]     ? app_missing        : {4'd0, missing};
    value_bsn            <= field_select[SELECT_APP_BSN]         ? app_bsn            : bsn;
  end

  logic [5:0]  word_index;

  always_ff @(posedge clk or posedge rst)
    if (rst)                   word_index <= 6'd63;
    else if (state == HEADER)  word_index <= header_word(step);
    else                       word_index <= 6'd63;

  function automatic logic [15:0] word_value(input logic [4:0] index);
    case (index)
      5'd0:  return eth_dst_mac[47:32];
      5'd1:  return eth_dst_mac[31:16];
      5'd2:  return eth_dst_mac[15:0];
      5'd3:  return eth_src_mac[47:32];
      5'd4:  return eth_src_mac[31:16];
      5'd5:  return eth_src_mac[15:0];
      5'd6:  return eth_type;
      5'd7:  return {ip_version_ihl, ip_tos};
      5'd8:  return value_total_length;
      5'd9:  return value_identification;
      5'd10: return ip_flags_fragment;
      5'd11: return {ip_ttl, ip_protocol};
      5'd12: return value_checksum;
      5'd13: return ip_src_addr[31:16];
      5'd14: return ip_src_addr[15:0];
      5'd15: return ip_dst_addr[31:16];
      5'd16: return ip_dst_addr[15:0];
      5'd17: return udp_src_port;
      5'd18: return udp_dst_port;
      5'd19: return value_udp_length;
      5'd20: return udp_checksum;
      5'd21: return {app_marker, app_version};
      5'd22: return app_station_id;
      5'd23: return {value_node, value_flags};
      5'd24: return {value_missing, app_spare};
      5'd25: return value_bsn[63:48];
      5'd26: return value_bsn[47:32];
      5'd27: return value_bsn[31:16];
      5'd28: return value_bsn[15:0];
      default: return '0;
    endcase
  endfunction

  // header pipeline and checksum, the word multiplexer split in two stages
  logic [15:0] group_value [8];
  logic [2:0]  group_select;
  logic [5:0]  group_index;
  logic [2:0]  summed;
  logic        header_write;
  logic [5:0]  header_index;
  logic [15:0] header_value;
  logic [19:0] sum;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      group_value  <= '{default: '0};
      group_select <= '0;
      group_index  <= 6'd63;
      summed       <= '0;
      header_write <= 1'b0;
      header_index <= '0;
      header_value <= '0;
      sum          <= '0;
      checksum     <= '0;
    end else begin
      for (int group = 0; group < 8; group++)
        group_value[group] <= word_value({3'(group), word_index[1:0]});
      group_select <= word_index[4:2];
      group_index  <= word_index;
      header_value <= group_value[group_select];
      header_index <= group_index;
      header_write <= group_index != 6'd63;
      summed       <= {summed[1:0], (state == HEADER) && (step <= 6'd8)};
      if (state != HEADER)
        sum <= '0;
      else if (summed[2])
        sum <= sum + {4'd0, header_value};
      checksum <= ~fold_sum(sum);
    end

  // RAM write port, no asynchronous reset
  always_ff @(posedge clk) begin
    buffer_write_enable <= 1'b0;
    if (!rst && !buffer_reset) begin
      if (state == FILL && route_valid && route_beam < 4'(node_pkg::BEAMS)) begin
        buffer_write_enable  <= 1'b1;
        buffer_write_address <= {slot, 10'(HEADER_WORDS) + {route_beam, 6'd0} + 10'(route_word_index)};
        buffer_write_data    <= route_sample;
      end else if (header_write) begin
        buffer_write_enable  <= 1'b1;
        buffer_write_address <= {slot, 4'd0, header_index};
        buffer_write_data    <= {header_value[7:0], header_value[15:8]};
      end
    end
  end

  assign buffer_commit = (state == HEADER) && (step == 6'd37);

endmodule
