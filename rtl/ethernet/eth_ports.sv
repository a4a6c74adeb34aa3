// The three beamlet ports of the node

module eth_ports (
  // bf_clk
  input  logic              bf_clk,
  input  logic              bf_rst,
  input  logic              bf_node_rst,
  input  logic [1:0]        node_id,

  input  logic              out_block_start,
  input  logic [63:0]       out_bsn,
  input  logic              out_sync,
  input  logic [3:0]        out_missing,
  input  logic              out_valid,
  input  logic [5:0]        out_word_index,
  input  logic [3:0]        out_beam,
  input  logic [15:0]       out_sample,
  input  logic              out_block_end,

  // register ports of regions 0x0B to 0x0D
  input  logic [2:0]        cfg_valid,
  input  logic [2:0]        cfg_write,
  input  logic [2:0][11:0]  cfg_addr,
  input  logic [2:0][31:0]  cfg_wdata,
  output logic [2:0]        cfg_done,
  output logic [2:0][31:0]  cfg_rdata,
  output logic [2:0][7:0]   cfg_status,

  // eth_tx_clk
  input  logic              eth_tx_clk,
  input  logic              eth_tx_rst,
  output logic [2:0][3:0]   txd_rise,
  output logic [2:0][3:0]   txd_fall,
  output logic [2:0]        tx_ctl_rise,
  output logic [2:0]        tx_ctl_fall,

  // eth_rx_clk[k]
  input  logic [2:0]        eth_rx_clk,
  input  logic [2:0]        eth_rx_rst,
  input  logic [2:0][3:0]   rxd_rise,
  input  logic [2:0][3:0]   rxd_fall,
  input  logic [2:0]        rx_ctl_rise,
  input  logic [2:0]        rx_ctl_fall,

  // bus_clk
  input  logic              bus_clk,
  input  logic              bus_rst,
  output logic              cmd_valid,
  input  logic              cmd_ready,
  output logic              cmd_first,
  output logic              cmd_last,
  output logic [31:0]       cmd_sequence,
  output logic [47:0]       cmd_reply_mac,
  output logic [31:0]       cmd_reply_ip,
  output logic [15:0]       cmd_reply_port,
  output logic [7:0]        cmd_opcode,
  output logic [31:0]       cmd_addr,
  output logic [31:0]       cmd_wdata,
  input  logic              reply_valid,
  output logic              reply_ready,
  input  logic              reply_first,
  input  logic              reply_last,
  input  logic [31:0]       reply_sequence,
  input  logic [47:0]       reply_mac,
  input  logic [31:0]       reply_ip,
  input  logic [15:0]       reply_port,
  input  logic [7:0]        reply_opcode,
  input  logic [7:0]        reply_status,
  input  logic [31:0]       reply_addr,
  input  logic [31:0]       reply_data,
  input  logic              reply_stored
);

  logic        route_start;
  logic [2:0]  route_port;
  logic [63:0] route_bsn;
  logic        route_sync;
  logic [3:0]  route_missing;
  logic        route_valid;
  logic [5:0]  route_word_index;
  logic [3:0]  route_beam;
  logic [15:0] route_sample;
  logic        route_block_end;

  beamlet_router router (
    .clk              (bf_clk),
    .rst              (bf_rst),
    .out_block_start  (out_block_start),
    .out_bsn          (out_bsn),
    .out_sync         (out_sync),
    .out_missing      (out_missing),
    .out_valid        (out_valid),
    .out_word_index   (out_word_index),
    .out_beam         (out_beam),
    .out_sample       (out_sample),
    .out_block_end    (out_block_end),
    .route_start      (route_start),
    .route_port       (route_port),
    .route_bsn        (route_bsn),
    .route_sync       (route_sync),
    .route_missing    (route_missing),
    .route_valid      (route_valid),
    .route_word_index (route_word_index),
    .route_beam       (route_beam),
    .route_sample     (route_sample),
    .route_block_end  (route_block_end)
  );

  logic [2:0]        port_cmd_valid;
  logic [2:0]        port_cmd_first;
  logic [2:0]        port_cmd_last;
  logic [2:0][31:0]  port_cmd_sequence;
  logic [2:0][47:0]  port_cmd_reply_mac;
  logic [2:0][31:0]  port_cmd_reply_ip;
  logic [2:0][15:0]  port_cmd_reply_port;
  logic [2:0][7:0]   port_cmd_opcode;
  logic [2:0][31:0]  port_cmd_addr;
  logic [2:0][31:0]  port_cmd_wdata;
  logic [2:0]        port_reply_ready;

  // Each port takes its own copy of the eth_tx_clk reset. The keep stops
  // synthesis from merging the copies and the identical reset logic behind
  // them, which otherwise joins the three ports into one net across the die.
  logic [2:0] port_tx_rst;

  (* keep *)
  always_ff @(posedge eth_tx_clk or posedge eth_tx_rst)
    if (eth_tx_rst) port_tx_rst <= '1;
    else            port_tx_rst <= '0;

  // Last stage of the stream delay, once per port, so that each packetizer
  // takes the stream from flops beside it. The synthesis script keeps the
  // copies apart. The port choice and the block fields are already held.
  logic [2:0]        stage_start;
  logic [2:0]        stage_valid;
  logic [2:0]        stage_block_end;
  logic [2:0][5:0]   stage_word_index = '0;
  logic [2:0][3:0]   stage_beam = '0;
  logic [2:0][15:0]  stage_sample = '0;

  always_ff @(posedge bf_clk or posedge bf_rst)
    if (bf_rst) begin
      stage_start     <= '0;
      stage_valid     <= '0;
      stage_block_end <= '0;
    end else begin
      stage_start     <= {3{route_start}};
      stage_valid     <= {3{route_valid}};
      stage_block_end <= {3{route_block_end}};
    end

  always_ff @(posedge bf_clk) begin
    stage_word_index <= {3{route_word_index}};
    stage_beam       <= {3{route_beam}};
    stage_sample     <= {3{route_sample}};
  end

  for (genvar port = 0; port < 3; port++) begin : g_port
    eth_port #(.PORT(port)) eth (
      .bf_clk           (bf_clk),
      .bf_rst           (bf_rst),
      .bf_node_rst      (bf_node_rst),
      .node_id          (node_id),
      .route_start      (stage_start[port]),
      .route_own        (route_port[port]),
      .route_bsn        (route_bsn),
      .route_sync       (route_sync),
      .route_missing    (route_missing),
      .route_valid      (stage_valid[port]),
      .route_word_index (stage_word_index[port]),
      .route_beam       (stage_beam[port]),
      .route_sample     (stage_sample[port]),
      .route_block_end  (stage_block_end[port]),
      .cfg_valid        (cfg_valid[port]),
      .cfg_write        (cfg_write[port]),
      .cfg_addr         (cfg_addr[port]),
      .cfg_wdata        (cfg_wdata[port]),
      .cfg_done         (cfg_done[port]),
      .cfg_rdata        (cfg_rdata[port]),
      .cfg_status       (cfg_status[port]),
      .eth_tx_clk       (eth_tx_clk),
      .eth_tx_rst       (port_tx_rst[port]),
      .txd_rise         (txd_rise[port]),
      .txd_fall         (txd_fall[port]),
      .tx_ctl_rise      (tx_ctl_rise[port]),
      .tx_ctl_fall      (tx_ctl_fall[port]),
      .eth_rx_clk       (eth_rx_clk[port]),
      .eth_rx_rst       (eth_rx_rst[port]),
      .rxd_rise         (rxd_rise[port]),
      .rxd_fall         (rxd_fall[port]),
      .rx_ctl_rise      (rx_ctl_rise[port]),
      .rx_ctl_fall      (rx_ctl_fall[port]),
      .bus_clk          (bus_clk),
      .bus_rst          (bus_rst),
      .cmd_valid        (port_cmd_valid[port]),
      .cmd_ready        (port == 0 ? cmd_ready : 1'b0),
      .cmd_first        (port_cmd_first[port]),
      .cmd_last         (port_cmd_last[port]),
      .cmd_sequence     (port_cmd_sequence[port]),
      .cmd_reply_mac    (port_cmd_reply_mac[port]),
      .cmd_reply_ip     (port_cmd_reply_ip[port]),
      .cmd_reply_port   (port_cmd_reply_port[port]),
      .cmd_opcode       (port_cmd_opcode[port]),
      .cmd_addr         (port_cmd_addr[port]),
      .cmd_wdata        (port_cmd_wdata[port]),
      .reply_valid      (port == 0 ? reply_valid : 1'b0),
      .reply_ready      (port_reply_ready[port]),
      .reply_first      (reply_first),
      .reply_last       (reply_last),
      .reply_sequence   (reply_sequence),
      .reply_mac        (reply_mac),
      .reply_ip         (reply_ip),
      .reply_port       (reply_port),
      .reply_opcode     (reply_opcode),
      .reply_status     (reply_status),
      .reply_addr       (reply_addr),
      .reply_data       (reply_data),
      .reply_stored     (reply_stored)
    );
  end

  assign cmd_valid      = port_cmd_valid[0];
  assign cmd_first      = port_cmd_first[0];
  assign cmd_last       = port_cmd_last[0];
  assign cmd_sequence   = port_cmd_sequence[0];
  assign cmd_reply_mac  = port_cmd_reply_mac[0];
  assign cmd_reply_ip   = port_cmd_reply_ip[0];
  assign cmd_reply_port = port_cmd_reply_port[0];
  assign cmd_opcode     = port_cmd_opcode[0];
  assign cmd_addr       = port_cmd_addr[0];
  assign cmd_wdata      = port_cmd_wdata[0];
  assign reply_ready    = port_reply_ready[0];

endmodule
