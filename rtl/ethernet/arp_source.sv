// ARP replies into the transmit MAC

module arp_source (
  input  logic        clk,
  input  logic        rst,

  input  eth_pkg::own_address_t own_address,
  input  logic        own_valid,

  // request handed over from the receive side
  input  logic        pending,
  input  logic [47:0] peer_mac,
  input  logic [31:0] peer_ip,
  output logic        taken,

  // MAC source
  output logic        request,
  output logic [10:0] length,
  output logic        abort,
  output logic [7:0]  frame_byte = '0,
  input  logic        start,
  input  logic        done,
  input  logic [10:0] fetch_index
);

  logic        busy = 1'b0;
  logic [10:0] fetch = '0;

  always_ff @(posedge clk)
    if (start)     busy <= 1'b1;
    else if (done) busy <= 1'b0;

  assign request = pending && own_valid && !busy && !rst;
  assign length  = 11'd42;
  assign abort   = 1'b0;
  assign taken   = done;

  logic [7:0] header [42];

  always_comb begin
    for (int i = 0; i < 6; i++) begin
      header[i]      = peer_mac[8*(5-i) +: 8];
      header[6 + i]  = own_address.mac[8*(5-i) +: 8];
      header[22 + i] = own_address.mac[8*(5-i) +: 8];
      header[32 + i] = peer_mac[8*(5-i) +: 8];
    end
    header[12] = 8'h08;
    header[13] = 8'h06;
    header[14] = 8'h00;
    header[15] = 8'h01;
    header[16] = 8'h08;
    header[17] = 8'h00;
    header[18] = 8'h06;
    header[19] = 8'h04;
    header[20] = 8'h00;
    header[21] = 8'h02;
    for (int i = 0; i < 4; i++) begin
      header[28 + i] = own_address.ip[8*(3-i) +: 8];
      header[38 + i] = peer_ip[8*(3-i) +: 8];
    end
  end

  // local index, then the byte multiplexer in two stages
  logic [7:0] header_group [6] = '{default: '0};
  logic [2:0] group_select = '0;
  logic       in_header = 1'b0;
  logic [7:0] header_byte = '0;

  always_ff @(posedge clk) begin
    fetch <= fetch_index;
    for (int group = 0; group < 6; group++)
      header_group[group] <= (8 * group + int'(fetch[2:0]) < 42) ? header[8 * group + int'(fetch[2:0])] : 8'h00;
    group_select <= fetch[5:3];
    in_header    <= fetch < 11'd42;
    header_byte  <= (in_header && group_select < 3'd6) ? header_group[group_select] : 8'h00;
    frame_byte   <= header_byte;
  end

endmodule
