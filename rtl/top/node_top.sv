// Station beamformer node
//
// Two digitizer ports feed scatter, which keeps this node's quarter of the
// subbands in the local reorder buffer and hands the rest to the mesh. The
// four reorder buffers feed the beamformer, whose beamlets leave as UDP
// packets on three RGMII ports. Register requests arrive on port 0 and run
// on the control unit's bus. Each mesh link carries this node's blocks to
// one peer and writes that peer's blocks into its reorder buffer.

module node_top
  import node_pkg::*;
#(
  // A testbench may shorten the clock supervisor's wait for stable lock
  parameter int LOCK_STABLE_CYCLES = 2048,

  // Image default of the RGMII receive delay of every port, centred for a
  // PHY with its receive delay on, and port 0's revert time in bus_clk
  // cycles, which a testbench may shorten
  parameter logic [6:0] RX_DELAY_TAP           = 7'd36,
  parameter logic       RX_DELAY_PAIRING       = 1'b0,
  parameter int         RX_DELAY_REVERT_CYCLES = 50_000_000
) (
  input  logic        ref_clk,
  input  logic        pps,
  input  logic [1:0]  node_id,
  output logic [3:0]  led,

  input  logic [1:0]  dig_clk,
  input  logic [9:0]  dig_lane,

  output logic [2:0]  mesh_tx_clk,
  output logic [8:0]  mesh_tx_lane,
  input  logic [2:0]  mesh_rx_clk,
  input  logic [8:0]  mesh_rx_lane,

  output logic [2:0]  rgmii_txc,
  output logic [2:0]  rgmii_tx_ctl,
  output logic [11:0] rgmii_txd,
  input  logic [2:0]  rgmii_rxc,
  input  logic [2:0]  rgmii_rx_ctl,
  input  logic [11:0] rgmii_rxd,

  output logic        phy_mdc,
  inout  wire         phy_mdio,
  output logic [2:0]  phy_reset_n
);

  // clocks
  logic       link_clk;
  logic       bf_clk;
  logic       bus_clk;
  logic       link_eclk;
  logic       link_io_clk;
  logic       eth_tx_clk;
  logic       eth_txc_clk;
  logic [1:0] dig_eclk;
  logic [1:0] dig_sclk;
  logic       osc_clk;
  logic       ref_clk_fabric;
  logic       pll0_lock;
  logic       pll1_lock;
  logic       bus_clk_enable;
  logic [2:0] eth_rx_clk;

  // gearing domain resets
  // Control's link_io and dig resets start the gearing start-up of each
  // domain, which then gives the reset of its IDDRX2F and ODDRX2F cells and,
  // once the cells run, the fabric reset of the domain.
  logic       link_io_rst_request;
  logic [1:0] dig_rst_request;
  logic       link_io_rst;
  logic       link_gear_rst;
  logic [1:0] dig_rst;
  logic [1:0] dig_gear_rst;

  node_clocks clocks (
    .ref_clk        (ref_clk),
    .dig_clk_pad    (dig_clk),
    .bus_clk_enable (bus_clk_enable),
    .rgmii_rxc      (rgmii_rxc),
    .link_io_rst_in (link_io_rst_request),
    .dig_rst_in     (dig_rst_request),
    .link_clk       (link_clk),
    .bf_clk         (bf_clk),
    .bus_clk        (bus_clk),
    .link_eclk      (link_eclk),
    .link_io_clk    (link_io_clk),
    .eth_tx_clk     (eth_tx_clk),
    .eth_txc_clk    (eth_txc_clk),
    .eth_rx_clk     (eth_rx_clk),
    .dig_eclk       (dig_eclk),
    .dig_clk        (dig_sclk),
    .osc_clk        (osc_clk),
    .ref_clk_fabric (ref_clk_fabric),
    .pll0_lock      (pll0_lock),
    .pll1_lock      (pll1_lock),
    .link_io_rst    (link_io_rst),
    .link_gear_rst  (link_gear_rst),
    .dig_rst        (dig_rst),
    .dig_gear_rst   (dig_gear_rst)
  );

  // resets
  logic       link_rst;
  logic       bf_rst;
  logic       bus_rst;
  logic       eth_tx_rst;
  logic [2:0] eth_rx_rst;
  logic       link_node_rst;
  logic       bf_node_rst;

  // block timing
  logic        block_strobe;
  logic [63:0] block_bsn;
  logic        block_sync;
  logic        timing_valid;
  logic [5:0]  deadline;
  logic [23:0] blocks_per_sync;
  logic [63:0] next_sync_bsn;
  logic        timing_from_host;
  logic [1:0]  node_number;

  // The node number is a bus_clk register that changes only during the node
  // reset, while every domain is held. Each domain takes its own copy through
  // a synchronizer without reset, so the copy has settled when the domain's
  // reset ends.
  logic [1:0] node_number_link;
  logic [1:0] node_number_bf;

  bit_sync #(.WIDTH(2)) node_number_link_sync (
    .clk (link_clk),
    .rst (1'b0),
    .in  (node_number),
    .out (node_number_link)
  );

  bit_sync #(.WIDTH(2)) node_number_bf_sync (
    .clk (bf_clk),
    .rst (1'b0),
    .in  (node_number),
    .out (node_number_bf)
  );

  // timing takeover, the lowest link with a load wins
  logic [2:0]       peer_load;
  logic [2:0][63:0] peer_next_sync_bsn;
  logic [2:0][23:0] peer_blocks_per_sync;
  logic [2:0][5:0]  peer_deadline;
  logic             peer_timing_load;
  logic [63:0]      peer_timing_next_sync_bsn = '0;
  logic [23:0]      peer_timing_blocks_per_sync = '0;
  logic [5:0]       peer_timing_deadline = '0;
  logic [2:0]       links_running;

  // The offer is registered between the links at the right edge and the
  // timing unit in the middle; the links hold its fields until timing is
  // valid, so a cycle more is harmless.
  always_ff @(posedge link_clk or posedge link_rst)
    if (link_rst) peer_timing_load <= 1'b0;
    else          peer_timing_load <= |peer_load;

  always_ff @(posedge link_clk) begin
    peer_timing_next_sync_bsn   <= peer_next_sync_bsn[0];
    peer_timing_blocks_per_sync <= peer_blocks_per_sync[0];
    peer_timing_deadline        <= peer_deadline[0];
    for (int link = PEERS - 1; link >= 0; link--)
      if (peer_load[link]) begin
        peer_timing_next_sync_bsn   <= peer_next_sync_bsn[link];
        peer_timing_blocks_per_sync <= peer_blocks_per_sync[link];
        peer_timing_deadline        <= peer_deadline[link];
      end
  end

  // register commands
  logic        cmd_valid;
  logic        cmd_ready;
  logic        cmd_first;
  logic        cmd_last;
  logic [31:0] cmd_sequence;
  logic [47:0] cmd_reply_mac;
  logic [31:0] cmd_reply_ip;
  logic [15:0] cmd_reply_port;
  logic [7:0]  cmd_opcode;
  logic [31:0] cmd_addr;
  logic [31:0] cmd_wdata;
  logic        reply_valid;
  logic        reply_ready;
  logic        reply_first;
  logic        reply_last;
  logic [31:0] reply_sequence;
  logic [47:0] reply_mac;
  logic [31:0] reply_ip;
  logic [15:0] reply_port;
  logic [7:0]  reply_opcode;
  logic [7:0]  reply_status;
  logic [31:0] reply_addr;
  logic [31:0] reply_data;
  logic        reply_stored;

  // register ports per domain
  logic [1:0]       bus_cfg_valid;
  logic             bus_cfg_write;
  logic [11:0]      bus_cfg_addr;
  logic [31:0]      bus_cfg_wdata;
  logic [1:0]       bus_cfg_done;
  logic [1:0][31:0] bus_cfg_rdata;
  logic [1:0][7:0]  bus_cfg_status;

  logic [5:0]       link_cfg_valid;
  logic             link_cfg_write;
  logic [11:0]      link_cfg_addr;
  logic [31:0]      link_cfg_wdata;
  logic [5:0]       link_cfg_done;
  logic [5:0][31:0] link_cfg_rdata;
  logic [5:0][7:0]  link_cfg_status;

  logic [3:0]       bf_cfg_valid;
  logic             bf_cfg_write;
  logic [11:0]      bf_cfg_addr;
  logic [31:0]      bf_cfg_wdata;
  logic [3:0]       bf_cfg_done;
  logic [3:0][31:0] bf_cfg_rdata;
  logic [3:0][7:0]  bf_cfg_status;

  // Register ports staged next to their units. The bridges sit in control
  // near the middle of the die, the digitizer ports and Ethernet ports at its
  // edges. A mesh link stages its own port.
  logic [5:0]       link_unit_valid;
  logic [5:0]       link_unit_write;
  logic [5:0][11:0] link_unit_addr;
  logic [5:0][31:0] link_unit_wdata;
  logic [5:0]       link_unit_done;
  logic [5:0][31:0] link_unit_rdata;
  logic [5:0][7:0]  link_unit_status;

  logic [3:0]       bf_unit_valid;
  logic [3:0]       bf_unit_write;
  logic [3:0][11:0] bf_unit_addr;
  logic [3:0][31:0] bf_unit_wdata;
  logic [3:0]       bf_unit_done;
  logic [3:0][31:0] bf_unit_rdata;
  logic [3:0][7:0]  bf_unit_status;

  for (genvar region = 0; region < 6; region++) begin : g_link_stage
    if (region < 2 || region == 5) begin : g_stage
      cfg_stage stage (
        .clk           (link_clk),
        .rst           (link_rst),
        .bridge_valid  (link_cfg_valid[region]),
        .bridge_write  (link_cfg_write),
        .bridge_addr   (link_cfg_addr),
        .bridge_wdata  (link_cfg_wdata),
        .bridge_done   (link_cfg_done[region]),
        .bridge_rdata  (link_cfg_rdata[region]),
        .bridge_status (link_cfg_status[region]),
        .unit_valid    (link_unit_valid[region]),
        .unit_write    (link_unit_write[region]),
        .unit_addr     (link_unit_addr[region]),
        .unit_wdata    (link_unit_wdata[region]),
        .unit_done     (link_unit_done[region]),
        .unit_rdata    (link_unit_rdata[region]),
        .unit_status   (link_unit_status[region])
      );
    end else begin : g_direct
      assign link_unit_valid[region]  = link_cfg_valid[region];
      assign link_unit_write[region]  = link_cfg_write;
      assign link_unit_addr[region]   = link_cfg_addr;
      assign link_unit_wdata[region]  = link_cfg_wdata;
      assign link_cfg_done[region]    = link_unit_done[region];
      assign link_cfg_rdata[region]   = link_unit_rdata[region];
      assign link_cfg_status[region]  = link_unit_status[region];
    end
  end

  for (genvar region = 0; region < 4; region++) begin : g_bf_stage
    cfg_stage stage (
      .clk           (bf_clk),
      .rst           (bf_rst),
      .bridge_valid  (bf_cfg_valid[region]),
      .bridge_write  (bf_cfg_write),
      .bridge_addr   (bf_cfg_addr),
      .bridge_wdata  (bf_cfg_wdata),
      .bridge_done   (bf_cfg_done[region]),
      .bridge_rdata  (bf_cfg_rdata[region]),
      .bridge_status (bf_cfg_status[region]),
      .unit_valid    (bf_unit_valid[region]),
      .unit_write    (bf_unit_write[region]),
      .unit_addr     (bf_unit_addr[region]),
      .unit_wdata    (bf_unit_wdata[region]),
      .unit_done     (bf_unit_done[region]),
      .unit_rdata    (bf_unit_rdata[region]),
      .unit_status   (bf_unit_status[region])
    );
  end

  logic       mdio_out;
  logic       mdio_oe;
  logic [1:0] dig_aligned;

  // RGMII receive delay trim
  logic [2:0] rx_delay_loadn;
  logic [2:0] rx_delay_move;
  logic [2:0] rx_delay_direction;
  logic [2:0] rx_pairing;
  logic [2:0] rx_pairing_in_use;

  assign phy_mdio = mdio_oe ? mdio_out : 1'bz;

  control #(
    .MESH_REGIONS           (1'b1),
    .ETH_REGIONS            (1'b0),
    .LOCK_STABLE_CYCLES     (LOCK_STABLE_CYCLES),
    .RX_DELAY_TAP           (RX_DELAY_TAP),
    .RX_DELAY_PAIRING       (RX_DELAY_PAIRING),
    .RX_DELAY_REVERT_CYCLES (RX_DELAY_REVERT_CYCLES)
  ) control (
    .osc_clk              (osc_clk),
    .bus_clk              (bus_clk),
    .link_clk             (link_clk),
    .link_io_clk          (link_io_clk),
    .bf_clk               (bf_clk),
    .eth_tx_clk           (eth_tx_clk),
    .ref_clk              (ref_clk_fabric),
    .dig_clk              (dig_sclk),
    .eth_rx_clk           (eth_rx_clk),
    .pll0_lock            (pll0_lock),
    .pll1_lock            (pll1_lock),
    .pll2_lock            (1'b0),
    .bus_clk_enable       (bus_clk_enable),
    .bus_stopped          (),
    .link_io_rst          (link_io_rst_request),
    .link_rst             (link_rst),
    .bf_rst               (bf_rst),
    .bus_rst              (bus_rst),
    .eth_tx_rst           (eth_tx_rst),
    .dig_rst              (dig_rst_request),
    .eth_rx_rst           (eth_rx_rst),
    .bus_node_rst         (),
    .link_node_rst        (link_node_rst),
    .bf_node_rst          (bf_node_rst),
    .eth_tx_node_rst      (),
    .pps                  (pps),
    .straps               (node_id),
    .leds                 (led),
    .mdc                  (phy_mdc),
    .mdio_out             (mdio_out),
    .mdio_oe              (mdio_oe),
    .mdio_in              (phy_mdio),
    .phy_reset_n          (phy_reset_n),
    .rx_delay_loadn       (rx_delay_loadn),
    .rx_delay_move        (rx_delay_move),
    .rx_delay_direction   (rx_delay_direction),
    .rx_pairing           (rx_pairing),
    .rx_pairing_in_use    (rx_pairing_in_use),
    .cmd_valid            (cmd_valid),
    .cmd_ready            (cmd_ready),
    .cmd_first            (cmd_first),
    .cmd_last             (cmd_last),
    .cmd_sequence         (cmd_sequence),
    .cmd_reply_mac        (cmd_reply_mac),
    .cmd_reply_ip         (cmd_reply_ip),
    .cmd_reply_port       (cmd_reply_port),
    .cmd_opcode           (cmd_opcode),
    .cmd_addr             (cmd_addr),
    .cmd_wdata            (cmd_wdata),
    .reply_valid          (reply_valid),
    .reply_ready          (reply_ready),
    .reply_first          (reply_first),
    .reply_last           (reply_last),
    .reply_sequence       (reply_sequence),
    .reply_mac            (reply_mac),
    .reply_ip             (reply_ip),
    .reply_port           (reply_port),
    .reply_opcode         (reply_opcode),
    .reply_status         (reply_status),
    .reply_addr           (reply_addr),
    .reply_data           (reply_data),
    .reply_stored         (reply_stored),
    .bus_cfg_valid        (bus_cfg_valid),
    .bus_cfg_write        (bus_cfg_write),
    .bus_cfg_addr         (bus_cfg_addr),
    .bus_cfg_wdata        (bus_cfg_wdata),
    .bus_cfg_done         (bus_cfg_done),
    .bus_cfg_rdata        (bus_cfg_rdata),
    .bus_cfg_status       (bus_cfg_status),
    .link_cfg_valid       (link_cfg_valid),
    .link_cfg_write       (link_cfg_write),
    .link_cfg_addr        (link_cfg_addr),
    .link_cfg_wdata       (link_cfg_wdata),
    .link_cfg_done        (link_cfg_done),
    .link_cfg_rdata       (link_cfg_rdata),
    .link_cfg_status      (link_cfg_status),
    .bf_cfg_valid         (bf_cfg_valid),
    .bf_cfg_write         (bf_cfg_write),
    .bf_cfg_addr          (bf_cfg_addr),
    .bf_cfg_wdata         (bf_cfg_wdata),
    .bf_cfg_done          (bf_cfg_done),
    .bf_cfg_rdata         (bf_cfg_rdata),
    .bf_cfg_status        (bf_cfg_status),
    .eth_tx_cfg_valid     (),
    .eth_tx_cfg_write     (),
    .eth_tx_cfg_addr      (),
    .eth_tx_cfg_wdata     (),
    .eth_tx_cfg_done      (1'b0),
    .eth_tx_cfg_rdata     ('0),
    .eth_tx_cfg_status    ('0),
    .eth_rx_cfg_valid     (),
    .eth_rx_cfg_write     (),
    .eth_rx_cfg_addr      (),
    .eth_rx_cfg_wdata     (),
    .eth_rx_cfg_done      ('0),
    .eth_rx_cfg_rdata     ('0),
    .eth_rx_cfg_status    ('0),
    .node_id              (node_number),
    .links_running        (links_running),
    .dig_aligned          (dig_aligned),
    .peer_timing_load     (peer_timing_load),
    .peer_next_sync_bsn   (peer_timing_next_sync_bsn),
    .peer_blocks_per_sync (peer_timing_blocks_per_sync),
    .peer_deadline        (peer_timing_deadline),
    .block_strobe         (block_strobe),
    .block_bsn            (block_bsn),
    .block_sync           (block_sync),
    .timing_valid         (timing_valid),
    .deadline             (deadline),
    .blocks_per_sync      (blocks_per_sync),
    .next_sync_bsn        (next_sync_bsn),
    .timing_from_host     (timing_from_host),
    .restart_training     (),
    .bf_block_strobe      (),
    .bf_block_bsn         (),
    .bf_block_sync        (),
    .bf_timing_valid      ()
  );

  // digitizer ports
  logic [1:0]       dig_block_start;
  logic [1:0][63:0] dig_bsn;
  logic [1:0]       dig_sync;
  logic [1:0]       dig_word_valid;
  logic [1:0][6:0]  dig_word_index;
  logic [1:0][95:0] dig_word;
  logic [1:0]       dig_block_end;
  logic [1:0]       dig_block_good;

  for (genvar port = 0; port < DIG_PORTS; port++) begin : g_dig
    logic [DIG_LANES-1:0][3:0] lane_bits;
    logic [DIG_LANES-1:0]      delay_loadn;
    logic [DIG_LANES-1:0]      delay_move;
    logic [DIG_LANES-1:0]      delay_direction;
    logic [DIG_LANES-1:0]      delay_limit;

    for (genvar lane = 0; lane < DIG_LANES; lane++) begin : g_lane
      lvds_rx_x2 rx (
        .pad             (dig_lane[DIG_LANES * port + lane]),
        .eclk            (dig_eclk[port]),
        .sclk            (dig_sclk[port]),
        .reset           (dig_gear_rst[port]),
        .delay_loadn     (delay_loadn[lane]),
        .delay_move      (delay_move[lane]),
        .delay_direction (delay_direction[lane]),
        .delay_limit     (delay_limit[lane]),
        .alignwd         (1'b0),
        .q               (lane_bits[lane])
      );
    end

    logic        port_block_strobe;
    logic [63:0] port_block_bsn;
    logic        port_block_sync;
    logic        port_timing_valid;
    logic [23:0] port_blocks_per_sync;

    timing_copy port_timing (
      .clk                    (link_clk),
      .rst                    (link_rst),
      .source_strobe          (block_strobe),
      .source_bsn             (block_bsn),
      .source_sync            (block_sync),
      .source_valid           (timing_valid),
      .source_deadline        (deadline),
      .source_blocks_per_sync (blocks_per_sync),
      .source_next_sync_bsn   (next_sync_bsn),
      .source_from_host       (timing_from_host),
      .block_strobe           (port_block_strobe),
      .block_bsn              (port_block_bsn),
      .block_sync             (port_block_sync),
      .timing_valid           (port_timing_valid),
      .deadline               (),
      .blocks_per_sync        (port_blocks_per_sync),
      .next_sync_bsn          (),
      .timing_from_host       ()
    );

    digitizer_port #(
      .PORT (1'(port))
    ) port_unit (
      .dig_clk         (dig_sclk[port]),
      .dig_rst         (dig_rst[port]),
      .lane_bits       (lane_bits),
      .delay_loadn     (delay_loadn),
      .delay_move      (delay_move),
      .delay_direction (delay_direction),
      .delay_limit     (delay_limit),
      .link_clk        (link_clk),
      .link_rst        (link_rst),
      .link_node_rst   (link_node_rst),
      .block_strobe    (port_block_strobe),
      .block_bsn       (port_block_bsn),
      .block_sync      (port_block_sync),
      .timing_valid    (port_timing_valid),
      .node_id         (node_number_link),
      .blocks_per_sync ({8'd0, port_blocks_per_sync}),
      .cfg_valid       (link_unit_valid[port]),
      .cfg_write       (link_unit_write[port]),
      .cfg_addr        (link_unit_addr[port]),
      .cfg_wdata       (link_unit_wdata[port]),
      .cfg_done        (link_unit_done[port]),
      .cfg_rdata       (link_unit_rdata[port]),
      .cfg_status      (link_unit_status[port]),
      .dig_block_start (dig_block_start[port]),
      .dig_bsn         (dig_bsn[port]),
      .dig_sync        (dig_sync[port]),
      .dig_word_valid  (dig_word_valid[port]),
      .dig_word_index  (dig_word_index[port]),
      .dig_word        (dig_word[port]),
      .dig_block_end   (dig_block_end[port]),
      .dig_block_good  (dig_block_good[port]),
      .dig_aligned     (dig_aligned[port])
    );
  end

  // scatter and subband table
  logic [3:0]       source_blk_start;
  logic [3:0][31:0] source_blk_bsn;
  logic             local_blk_sync;
  logic [3:0][7:0]  source_blk_version;
  logic [3:0]       source_blk_word_valid;
  logic [3:0][5:0]  source_blk_word_index;
  logic [3:0][95:0] source_blk_word;
  logic [3:0]       source_blk_end;
  logic [3:0]       source_blk_good;
  logic [3:0]       source_blk_void;

  // Every block write port passes one register stage on its way into the
  // reorder buffers. The port has no back pressure, so the stage only delays
  // each source by one cycle, and the mesh receivers near the right edge no
  // longer drive the window checks in the middle of the die directly.
  logic [3:0]       blk_start;
  logic [3:0][31:0] blk_bsn = '0;
  logic [3:0][7:0]  blk_version = '0;
  logic [3:0]       blk_word_valid;
  logic [3:0][5:0]  blk_word_index = '0;
  logic [3:0][95:0] blk_word = '0;
  logic [3:0]       blk_end;
  logic [3:0]       blk_good = '0;
  logic [3:0]       blk_void;

  always_ff @(posedge link_clk or posedge link_rst)
    if (link_rst) begin
      blk_start      <= '0;
      blk_word_valid <= '0;
      blk_end        <= '0;
      blk_void       <= '0;
    end else begin
      blk_start      <= source_blk_start;
      blk_word_valid <= source_blk_word_valid;
      blk_end        <= source_blk_end;
      blk_void       <= source_blk_void;
    end

  always_ff @(posedge link_clk) begin
    blk_bsn        <= source_blk_bsn;
    blk_version    <= source_blk_version;
    blk_word_index <= source_blk_word_index;
    blk_word       <= source_blk_word;
    blk_good       <= source_blk_good;
  end
  logic [7:0]       version_old;
  logic [7:0]       version_new;
  logic [31:0]      version_switch_bsn;
  logic [3:0]       source_aligned;
  logic [3:0]       alignment_drop;

  // mesh transmit side of scatter and the table ports of the links
  logic [2:0]       tx_blk_start;
  logic [2:0][31:0] tx_blk_bsn;
  logic [2:0]       tx_blk_sync;
  logic [2:0][7:0]  tx_blk_version;
  logic [2:0]       tx_blk_word_valid;
  logic [2:0][5:0]  tx_blk_word_index;
  logic [2:0][95:0] tx_blk_word;
  logic [2:0]       tx_blk_end;
  logic [2:0]       tx_blk_good;
  logic [2:0]       tx_blk_void;
  logic [2:0]       tx_ready;
  logic [2:0][7:0]  table_read_addr;
  logic [2:0][6:0]  table_read_data;
  logic [7:0]       table_active_version;
  logic [7:0]       table_pending_version;
  logic             table_armed;
  logic [63:0]      table_switch_bsn;
  logic [2:0]       copy_request;
  logic [2:0]       copy_grant;
  logic [2:0]       copy_withdrawn;
  logic [2:0]       tx_skipped;
  logic [2:0]       copy_write;
  logic [2:0][7:0]  copy_addr;
  logic [2:0][6:0]  copy_data;
  logic [2:0]       copy_commit;
  logic [2:0][7:0]  copy_active_version;
  logic [2:0][7:0]  copy_pending_version;
  logic [2:0]       copy_armed;
  logic [2:0][63:0] copy_switch_bsn;

  // Every consumer of the block timing takes it through its own register
  // stage, one link_clk cycle behind control, so the wide BSN compares in
  // each unit start from a flop placed beside it. The synthesis script keeps
  // the copies apart.
  logic        scatter_block_strobe;
  logic [63:0] scatter_block_bsn;
  logic        scatter_block_sync;
  logic        scatter_timing_valid;
  logic [5:0]  scatter_deadline;

  timing_copy scatter_timing (
    .clk                    (link_clk),
    .rst                    (link_rst),
    .source_strobe          (block_strobe),
    .source_bsn             (block_bsn),
    .source_sync            (block_sync),
    .source_valid           (timing_valid),
    .source_deadline        (deadline),
    .source_blocks_per_sync (blocks_per_sync),
    .source_next_sync_bsn   (next_sync_bsn),
    .source_from_host       (timing_from_host),
    .block_strobe           (scatter_block_strobe),
    .block_bsn              (scatter_block_bsn),
    .block_sync             (scatter_block_sync),
    .timing_valid           (scatter_timing_valid),
    .deadline               (scatter_deadline),
    .blocks_per_sync        (),
    .next_sync_bsn          (),
    .timing_from_host       ()
  );

  scatter scatter (
    .link_clk           (link_clk),
    .link_rst           (link_rst),
    .node_id            (node_number_link),
    .block_strobe       (scatter_block_strobe),
    .block_bsn          (scatter_block_bsn),
    .block_sync         (scatter_block_sync),
    .timing_valid       (scatter_timing_valid),
    .deadline           ({26'd0, scatter_deadline}),
    .dig_block_start    (dig_block_start),
    .dig_bsn            (dig_bsn),
    .dig_word_valid     (dig_word_valid),
    .dig_word_index     (dig_word_index),
    .dig_word           (dig_word),
    .dig_block_end      (dig_block_end),
    .dig_block_good     (dig_block_good),
    .loc_blk_start      (source_blk_start[0]),
    .loc_blk_bsn        (source_blk_bsn[0]),
    .loc_blk_sync       (local_blk_sync),
    .loc_blk_version    (source_blk_version[0]),
    .loc_blk_word_valid (source_blk_word_valid[0]),
    .loc_blk_word_index (source_blk_word_index[0]),
    .loc_blk_word       (source_blk_word[0]),
    .loc_blk_end        (source_blk_end[0]),
    .loc_blk_good       (source_blk_good[0]),
    .loc_blk_void       (source_blk_void[0]),
    .tx_blk_start       (tx_blk_start),
    .tx_blk_bsn         (tx_blk_bsn),
    .tx_blk_sync        (tx_blk_sync),
    .tx_blk_version     (tx_blk_version),
    .tx_blk_word_valid  (tx_blk_word_valid),
    .tx_blk_word_index  (tx_blk_word_index),
    .tx_blk_word        (tx_blk_word),
    .tx_blk_end         (tx_blk_end),
    .tx_blk_good        (tx_blk_good),
    .tx_blk_void        (tx_blk_void),
    .tx_ready           (tx_ready),
    .tx_skipped         (tx_skipped),
    .version_old        (version_old),
    .version_new        (version_new),
    .version_switch_bsn (version_switch_bsn),
    .table_read_addr       (table_read_addr),
    .table_read_data       (table_read_data),
    .table_active_version  (table_active_version),
    .table_pending_version (table_pending_version),
    .table_armed           (table_armed),
    .table_switch_bsn      (table_switch_bsn),
    .table_adoptable       (),
    .copy_request          (copy_request),
    .copy_grant            (copy_grant),
    .copy_withdrawn        (copy_withdrawn),
    .copy_write            (copy_write),
    .copy_addr             (copy_addr),
    .copy_data             (copy_data),
    .copy_commit           (copy_commit),
    .copy_active_version   (copy_active_version),
    .copy_pending_version  (copy_pending_version),
    .copy_armed            (copy_armed),
    .copy_switch_bsn       (copy_switch_bsn),
    .bus_clk            (bus_clk),
    .bus_rst            (bus_rst),
    .cfg_valid          (bus_cfg_valid[0]),
    .cfg_write          (bus_cfg_write),
    .cfg_addr           (bus_cfg_addr),
    .cfg_wdata          (bus_cfg_wdata),
    .cfg_done           (bus_cfg_done[0]),
    .cfg_rdata          (bus_cfg_rdata[0]),
    .cfg_status         (bus_cfg_status[0])
  );

  // reorder buffers
  logic                        in_block_start;
  logic [63:0]                 in_bsn;
  logic                        in_sync;
  logic [3:0]                  in_missing;
  logic                        in_word_valid;
  logic [5:0]                  in_word_index;
  logic [NODES*WORD_BITS-1:0]  in_word;

  logic        reorder_block_strobe;
  logic [63:0] reorder_block_bsn;
  logic        reorder_block_sync;
  logic        reorder_timing_valid;
  logic [5:0]  reorder_deadline;
  logic [23:0] reorder_blocks_per_sync;

  // Table versions staged at the reorder buffers like their block timing.
  // The stage makes an arm or a copy take effect there one cycle later, and
  // an arm is always at least a block ahead of its switch BSN.
  logic [7:0]  reorder_version_old = '0;
  logic [7:0]  reorder_version_new = '0;
  logic [31:0] reorder_version_switch_bsn = '0;

  always_ff @(posedge link_clk) begin
    reorder_version_old        <= version_old;
    reorder_version_new        <= version_new;
    reorder_version_switch_bsn <= version_switch_bsn;
  end

  timing_copy reorder_timing (
    .clk                    (link_clk),
    .rst                    (link_rst),
    .source_strobe          (block_strobe),
    .source_bsn             (block_bsn),
    .source_sync            (block_sync),
    .source_valid           (timing_valid),
    .source_deadline        (deadline),
    .source_blocks_per_sync (blocks_per_sync),
    .source_next_sync_bsn   (next_sync_bsn),
    .source_from_host       (timing_from_host),
    .block_strobe           (reorder_block_strobe),
    .block_bsn              (reorder_block_bsn),
    .block_sync             (reorder_block_sync),
    .timing_valid           (reorder_timing_valid),
    .deadline               (reorder_deadline),
    .blocks_per_sync        (reorder_blocks_per_sync),
    .next_sync_bsn          (),
    .timing_from_host       ()
  );

  reorder reorder (
    .link_clk           (link_clk),
    .link_rst           (link_rst),
    .bf_clk             (bf_clk),
    .bf_rst             (bf_rst),
    .node_id            (node_number_link),
    .block_strobe       (reorder_block_strobe),
    .block_bsn          (reorder_block_bsn),
    .block_sync         (reorder_block_sync),
    .timing_valid       (reorder_timing_valid),
    .deadline           ({26'd0, reorder_deadline}),
    .blocks_per_sync    (reorder_blocks_per_sync),
    .version_old        (reorder_version_old),
    .version_new        (reorder_version_new),
    .version_switch_bsn (reorder_version_switch_bsn),
    .blk_start          (blk_start),
    .blk_bsn            (blk_bsn),
    .blk_version        (blk_version),
    .blk_word_valid     (blk_word_valid),
    .blk_word_index     (blk_word_index),
    .blk_word           (blk_word),
    .blk_end            (blk_end),
    .blk_good           (blk_good),
    .blk_void           (blk_void),
    .source_aligned     (source_aligned),
    .alignment_drop     (alignment_drop),
    .cfg_valid          (link_unit_valid[5]),
    .cfg_write          (link_unit_write[5]),
    .cfg_addr           (link_unit_addr[5]),
    .cfg_wdata          (link_unit_wdata[5]),
    .cfg_done           (link_unit_done[5]),
    .cfg_rdata          (link_unit_rdata[5]),
    .cfg_status         (link_unit_status[5]),
    .in_block_start     (in_block_start),
    .in_bsn             (in_bsn),
    .in_sync            (in_sync),
    .in_missing         (in_missing),
    .in_word_valid      (in_word_valid),
    .in_word_index      (in_word_index),
    .in_word            (in_word)
  );

  // beamformer
  logic        out_block_start;
  logic [63:0] out_bsn;
  logic        out_sync;
  logic [3:0]  out_missing;
  logic        out_valid;
  logic [5:0]  out_word_index;
  logic [3:0]  out_beam;
  logic [15:0] out_sample;
  logic        out_block_end;

  beamformer beamformer (
    .bf_clk          (bf_clk),
    .bf_rst          (bf_rst),
    .bf_node_rst     (bf_node_rst),
    .bus_clk         (bus_clk),
    .bus_rst         (bus_rst),
    .in_block_start  (in_block_start),
    .in_bsn          (in_bsn),
    .in_sync         (in_sync),
    .in_missing      (in_missing),
    .in_word_valid   (in_word_valid),
    .in_word_index   (in_word_index),
    .in_word         (in_word),
    .out_block_start (out_block_start),
    .out_bsn         (out_bsn),
    .out_sync        (out_sync),
    .out_missing     (out_missing),
    .out_valid       (out_valid),
    .out_word_index  (out_word_index),
    .out_beam        (out_beam),
    .out_sample      (out_sample),
    .out_block_end   (out_block_end),
    .bf_cfg_valid    (bf_unit_valid[3]),
    .bf_cfg_write    (bf_unit_write[3]),
    .bf_cfg_addr     (bf_unit_addr[3]),
    .bf_cfg_wdata    (bf_unit_wdata[3]),
    .bf_cfg_done     (bf_unit_done[3]),
    .bf_cfg_rdata    (bf_unit_rdata[3]),
    .bf_cfg_status   (bf_unit_status[3]),
    .bus_cfg_valid   (bus_cfg_valid[1]),
    .bus_cfg_write   (bus_cfg_write),
    .bus_cfg_addr    (bus_cfg_addr),
    .bus_cfg_wdata   (bus_cfg_wdata),
    .bus_cfg_done    (bus_cfg_done[1]),
    .bus_cfg_rdata   (bus_cfg_rdata[1]),
    .bus_cfg_status  (bus_cfg_status[1])
  );

  // packetizers, MACs and RGMII
  logic [2:0][3:0] txd_rise;
  logic [2:0][3:0] txd_fall;
  logic [2:0]      tx_ctl_rise;
  logic [2:0]      tx_ctl_fall;
  logic [2:0][3:0] rxd_rise;
  logic [2:0][3:0] rxd_fall;
  logic [2:0]      rx_ctl_rise;
  logic [2:0]      rx_ctl_fall;

  for (genvar port = 0; port < ETH_PORTS; port++) begin : g_rgmii
    rgmii_rx_io #(
      .DELAY_VALUE (int'(RX_DELAY_TAP))
    ) rx (
      .rxc             (eth_rx_clk[port]),
      .reset           (eth_rx_rst[port]),
      .rxd             (rgmii_rxd[4 * port +: 4]),
      .rx_ctl          (rgmii_rx_ctl[port]),
      .delay_loadn     (rx_delay_loadn[port]),
      .delay_move      (rx_delay_move[port]),
      .delay_direction (rx_delay_direction[port]),
      .pairing         (rx_pairing[port]),
      .pairing_in_use  (rx_pairing_in_use[port]),
      .rxd_rise        (rxd_rise[port]),
      .rxd_fall        (rxd_fall[port]),
      .rx_ctl_rise     (rx_ctl_rise[port]),
      .rx_ctl_fall     (rx_ctl_fall[port])
    );

    // The MAC finishes a frame in flight with a bad FCS when its domain is
    // reset, so the output cells are never reset and cut it short.
    rgmii_tx_io tx (
      .tx_clk      (eth_tx_clk),
      .txc_clk     (eth_txc_clk),
      .reset       (1'b0),
      .txd_rise    (txd_rise[port]),
      .txd_fall    (txd_fall[port]),
      .tx_ctl_rise (tx_ctl_rise[port]),
      .tx_ctl_fall (tx_ctl_fall[port]),
      .txc         (rgmii_txc[port]),
      .txd         (rgmii_txd[4 * port +: 4]),
      .tx_ctl      (rgmii_tx_ctl[port])
    );
  end

  eth_ports ethernet (
    .bf_clk          (bf_clk),
    .bf_rst          (bf_rst),
    .bf_node_rst     (bf_node_rst),
    .node_id         (node_number_bf),
    .out_block_start (out_block_start),
    .out_bsn         (out_bsn),
    .out_sync        (out_sync),
    .out_missing     (out_missing),
    .out_valid       (out_valid),
    .out_word_index  (out_word_index),
    .out_beam        (out_beam),
    .out_sample      (out_sample),
    .out_block_end   (out_block_end),
    .cfg_valid       (bf_unit_valid[2:0]),
    .cfg_write       (bf_unit_write[2:0]),
    .cfg_addr        (bf_unit_addr[2:0]),
    .cfg_wdata       (bf_unit_wdata[2:0]),
    .cfg_done        (bf_unit_done[2:0]),
    .cfg_rdata       (bf_unit_rdata[2:0]),
    .cfg_status      (bf_unit_status[2:0]),
    .eth_tx_clk      (eth_tx_clk),
    .eth_tx_rst      (eth_tx_rst),
    .txd_rise        (txd_rise),
    .txd_fall        (txd_fall),
    .tx_ctl_rise     (tx_ctl_rise),
    .tx_ctl_fall     (tx_ctl_fall),
    .eth_rx_clk      (eth_rx_clk),
    .eth_rx_rst      (eth_rx_rst),
    .rxd_rise        (rxd_rise),
    .rxd_fall        (rxd_fall),
    .rx_ctl_rise     (rx_ctl_rise),
    .rx_ctl_fall     (rx_ctl_fall),
    .bus_clk         (bus_clk),
    .bus_rst         (bus_rst),
    .cmd_valid       (cmd_valid),
    .cmd_ready       (cmd_ready),
    .cmd_first       (cmd_first),
    .cmd_last        (cmd_last),
    .cmd_sequence    (cmd_sequence),
    .cmd_reply_mac   (cmd_reply_mac),
    .cmd_reply_ip    (cmd_reply_ip),
    .cmd_reply_port  (cmd_reply_port),
    .cmd_opcode      (cmd_opcode),
    .cmd_addr        (cmd_addr),
    .cmd_wdata       (cmd_wdata),
    .reply_valid     (reply_valid),
    .reply_ready     (reply_ready),
    .reply_first     (reply_first),
    .reply_last      (reply_last),
    .reply_sequence  (reply_sequence),
    .reply_mac       (reply_mac),
    .reply_ip        (reply_ip),
    .reply_port      (reply_port),
    .reply_opcode    (reply_opcode),
    .reply_status    (reply_status),
    .reply_addr      (reply_addr),
    .reply_data      (reply_data),
    .reply_stored    (reply_stored)
  );

  // local source alignment, both digitizer ports
  logic local_aligned_seen;

  always_ff @(posedge link_clk or posedge link_rst)
    if (link_rst) local_aligned_seen <= 1'b0;
    else          local_aligned_seen <= &dig_aligned;

  assign source_aligned[0] = &dig_aligned;
  assign alignment_drop[0] = local_aligned_seen && !(&dig_aligned);

  // mesh links, link k writing reorder port k + 1
  for (genvar link = 0; link < PEERS; link++) begin : g_mesh
    logic        link_block_strobe;
    logic [63:0] link_block_bsn;
    logic        link_block_sync;
    logic        link_timing_valid;
    logic [5:0]  link_deadline;
    logic [23:0] link_blocks_per_sync;
    logic [63:0] link_next_sync_bsn;
    logic        link_timing_from_host;

    timing_copy link_timing (
      .clk                    (link_clk),
      .rst                    (link_rst),
      .source_strobe          (block_strobe),
      .source_bsn             (block_bsn),
      .source_sync            (block_sync),
      .source_valid           (timing_valid),
      .source_deadline        (deadline),
      .source_blocks_per_sync (blocks_per_sync),
      .source_next_sync_bsn   (next_sync_bsn),
      .source_from_host       (timing_from_host),
      .block_strobe           (link_block_strobe),
      .block_bsn              (link_block_bsn),
      .block_sync             (link_block_sync),
      .timing_valid           (link_timing_valid),
      .deadline               (link_deadline),
      .blocks_per_sync        (link_blocks_per_sync),
      .next_sync_bsn          (link_next_sync_bsn),
      .timing_from_host       (link_timing_from_host)
    );

    mesh_link #(
      .LINK (link)
    ) link_unit (
      .link_eclk             (link_eclk),
      .link_io_clk           (link_io_clk),
      .link_io_rst           (link_io_rst),
      .gear_rst              (link_gear_rst),
      .link_clk              (link_clk),
      .link_rst              (link_rst),
      .node_id               (node_number_link),
      .rx_clk_pad            (mesh_rx_clk[link]),
      .rx_lane_pad           (mesh_rx_lane[3 * link +: 3]),
      .tx_clk_pad            (mesh_tx_clk[link]),
      .tx_lane_pad           (mesh_tx_lane[3 * link +: 3]),
      .block_strobe          (link_block_strobe),
      .block_bsn             (link_block_bsn),
      .block_sync            (link_block_sync),
      .timing_valid          (link_timing_valid),
      .deadline              (link_deadline),
      .blocks_per_sync       (link_blocks_per_sync),
      .next_sync_bsn         (link_next_sync_bsn),
      .timing_from_host      (link_timing_from_host),
      .peer_load             (peer_load[link]),
      .peer_next_sync_bsn    (peer_next_sync_bsn[link]),
      .peer_blocks_per_sync  (peer_blocks_per_sync[link]),
      .peer_deadline         (peer_deadline[link]),
      .tx_blk_start          (tx_blk_start[link]),
      .tx_blk_bsn            (tx_blk_bsn[link]),
      .tx_blk_sync           (tx_blk_sync[link]),
      .tx_blk_version        (tx_blk_version[link]),
      .tx_blk_word_valid     (tx_blk_word_valid[link]),
      .tx_blk_word_index     (tx_blk_word_index[link]),
      .tx_blk_word           (tx_blk_word[link]),
      .tx_blk_end            (tx_blk_end[link]),
      .tx_blk_good           (tx_blk_good[link]),
      .tx_blk_void           (tx_blk_void[link]),
      .tx_ready              (tx_ready[link]),
      .tx_skipped            (tx_skipped[link]),
      .rx_blk_start          (source_blk_start[link + 1]),
      .rx_blk_bsn            (source_blk_bsn[link + 1]),
      .rx_blk_version        (source_blk_version[link + 1]),
      .rx_blk_word_valid     (source_blk_word_valid[link + 1]),
      .rx_blk_word_index     (source_blk_word_index[link + 1]),
      .rx_blk_word           (source_blk_word[link + 1]),
      .rx_blk_end            (source_blk_end[link + 1]),
      .rx_blk_good           (source_blk_good[link + 1]),
      .rx_blk_void           (source_blk_void[link + 1]),
      .source_aligned        (source_aligned[link + 1]),
      .alignment_drop        (alignment_drop[link + 1]),
      .running               (links_running[link]),
      .table_active_version  (table_active_version),
      .table_pending_version (table_pending_version),
      .table_armed           (table_armed),
      .table_switch_bsn      (table_switch_bsn),
      .table_read_addr       (table_read_addr[link]),
      .table_read_data       (table_read_data[link]),
      .copy_request          (copy_request[link]),
      .copy_grant            (copy_grant[link]),
      .copy_withdrawn        (copy_withdrawn[link]),
      .copy_write            (copy_write[link]),
      .copy_addr             (copy_addr[link]),
      .copy_data             (copy_data[link]),
      .copy_commit           (copy_commit[link]),
      .copy_active_version   (copy_active_version[link]),
      .copy_pending_version  (copy_pending_version[link]),
      .copy_armed            (copy_armed[link]),
      .copy_switch_bsn       (copy_switch_bsn[link]),
      .cfg_valid             (link_unit_valid[link + 2]),
      .cfg_write             (link_unit_write[link + 2]),
      .cfg_addr              (link_unit_addr[link + 2]),
      .cfg_wdata             (link_unit_wdata[link + 2]),
      .cfg_done              (link_unit_done[link + 2]),
      .cfg_rdata             (link_unit_rdata[link + 2]),
      .cfg_status            (link_unit_status[link + 2])
    );
  end

endmodule
