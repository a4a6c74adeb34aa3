// One mesh link: the front end with its I/O cells and the link layer
//
// LINK k of node m faces node (m + k + 1) mod 4, where it arrives on that
// node's link 2 - k. Everything the rest of the node sees is in link_clk.

module mesh_link
  import node_pkg::*;
#(
  parameter int LINK = 0
) (
  input  logic        link_eclk,
  input  logic        link_io_clk,
  input  logic        link_io_rst,
  input  logic        gear_rst,
  input  logic        link_clk,
  input  logic        link_rst,
  input  logic [1:0]  node_id,

  // pins
  input  logic        rx_clk_pad,
  input  logic [2:0]  rx_lane_pad,
  output logic        tx_clk_pad,
  output logic [2:0]  tx_lane_pad,

  // block timing
  input  logic        block_strobe,
  input  logic [63:0] block_bsn,
  input  logic        block_sync,
  input  logic        timing_valid,
  input  logic [5:0]  deadline,
  input  logic [23:0] blocks_per_sync,
  input  logic [63:0] next_sync_bsn,
  input  logic        timing_from_host,

  // timing takeover
  output logic        peer_load,
  output logic [63:0] peer_next_sync_bsn,
  output logic [23:0] peer_blocks_per_sync,
  output logic [5:0]  peer_deadline,

  // scatter
  input  logic        tx_blk_start,
  input  logic [31:0] tx_blk_bsn,
  input  logic        tx_blk_sync,
  input  logic [7:0]  tx_blk_version,
  input  logic        tx_blk_word_valid,
  input  logic [5:0]  tx_blk_word_index,
  input  logic [95:0] tx_blk_word,
  input  logic        tx_blk_end,
  input  logic        tx_blk_good,
  input  logic        tx_blk_void,
  output logic        tx_ready,
  input  logic        tx_skipped,

  // reorder buffer of the peer
  output logic        rx_blk_start,
  output logic [31:0] rx_blk_bsn,
  output logic [7:0]  rx_blk_version,
  output logic        rx_blk_word_valid,
  output logic [5:0]  rx_blk_word_index,
  output logic [95:0] rx_blk_word,
  output logic        rx_blk_end,
  output logic        rx_blk_good,
  output logic        rx_blk_void,
  output logic        source_aligned,
  output logic        alignment_drop,
  output logic        running,

  // subband table
  input  logic [7:0]  table_active_version,
  input  logic [7:0]  table_pending_version,
  input  logic        table_armed,
  input  logic [63:0] table_switch_bsn,
  output logic [7:0]  table_read_addr,
  input  logic [6:0]  table_read_data,
  output logic        copy_request,
  input  logic        copy_grant,
  input  logic        copy_withdrawn,
  output logic        copy_write,
  output logic [7:0]  copy_addr,
  output logic [6:0]  copy_data,
  output logic        copy_commit,
  output logic [7:0]  copy_active_version,
  output logic [7:0]  copy_pending_version,
  output logic        copy_armed,
  output logic [63:0] copy_switch_bsn,

  // registers, region 0x05 + LINK
  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_done,
  output logic [31:0] cfg_rdata = '0,
  output logic [7:0]  cfg_status = '0
);

  logic            rx_char_valid;
  logic [2:0]      rx_char_k;
  logic [2:0][7:0] rx_char_data;
  logic [2:0]      rx_char_error;
  logic            rx_clock_seen;
  logic            rx_lanes_ready;
  logic            track_limit;
  logic [3:0][6:0] lane_taps;
  logic            train_start;
  logic            tracking_enable;
  logic            tx_take;
  logic [2:0]      tx_char_k;
  logic [2:0][7:0] tx_char_data;
  logic            tx_enable;

  // Register port, one flop stage each way. The bridge sits in control near
  // the middle of the die, and without the stages its address decode and the
  // read multiplexer of the counters made the longest link_clk path of the
  // node. The bridge waits up to 16 cycles for an answer, and this adds two.
  logic        access_valid;
  logic        access_write = 1'b0;
  logic [11:0] access_addr = '0;
  logic [31:0] access_wdata = '0;
  logic        answer_done;
  logic [31:0] answer_rdata;
  logic [7:0]  answer_status;

  always_ff @(posedge link_clk or posedge link_rst)
    if (link_rst) begin
      access_valid <= 1'b0;
      cfg_done     <= 1'b0;
    end else begin
      access_valid <= cfg_valid;
      cfg_done     <= answer_done;
    end

  // The request fields load only with the strobe, so the three links' stages
  // differ and synthesis cannot merge them into one.
  always_ff @(posedge link_clk)
    if (cfg_valid) begin
      access_write <= cfg_write;
      access_addr  <= cfg_addr;
      access_wdata <= cfg_wdata;
    end

  always_ff @(posedge link_clk) begin
    cfg_rdata  <= answer_rdata;
    cfg_status <= answer_status;
  end

  mesh_front front (
    .link_eclk       (link_eclk),
    .link_io_clk     (link_io_clk),
    .link_io_rst     (link_io_rst),
    .gear_rst        (gear_rst),
    .link_clk        (link_clk),
    .link_rst        (link_rst),
    .rx_clk_pad      (rx_clk_pad),
    .rx_lane_pad     (rx_lane_pad),
    .tx_clk_pad      (tx_clk_pad),
    .tx_lane_pad     (tx_lane_pad),
    .rx_char_valid   (rx_char_valid),
    .rx_char_k       (rx_char_k),
    .rx_char_data    (rx_char_data),
    .rx_char_error   (rx_char_error),
    .rx_clock_seen   (rx_clock_seen),
    .rx_lanes_ready  (rx_lanes_ready),
    .track_limit     (track_limit),
    .lane_taps       (lane_taps),
    .train_start     (train_start),
    .tracking_enable (tracking_enable),
    .tx_take         (tx_take),
    .tx_char_k       (tx_char_k),
    .tx_char_data    (tx_char_data),
    .tx_enable       (tx_enable)
  );

  // Table state staged at the link, because the subband table sits next to
  // scatter and the snapshot compares these fields in the cycle they arrive.
  // Snapshots only check that the fields stayed the same, so a cycle of
  // delay is harmless.
  logic [7:0]  table_active_stage = '0;
  logic [7:0]  table_pending_stage = '0;
  logic        table_armed_stage = 1'b0;
  logic [63:0] table_switch_stage = '0;

  always_ff @(posedge link_clk) begin
    table_active_stage  <= table_active_version;
    table_pending_stage <= table_pending_version;
    table_armed_stage   <= table_armed;
    table_switch_stage  <= table_switch_bsn;
  end

  mesh_core #(
    .LINK (LINK)
  ) core (
    .link_clk             (link_clk),
    .link_rst             (link_rst),
    .node_id              (node_id),
    .rx_char_valid        (rx_char_valid),
    .rx_char_k            (rx_char_k),
    .rx_char_data         (rx_char_data),
    .rx_char_error        (rx_char_error),
    .rx_clock_seen        (rx_clock_seen),
    .rx_lanes_ready       (rx_lanes_ready),
    .track_limit          (track_limit),
    .lane_taps            (lane_taps),
    .train_start          (train_start),
    .tracking_enable      (tracking_enable),
    .tx_take              (tx_take),
    .tx_char_k            (tx_char_k),
    .tx_char_data         (tx_char_data),
    .tx_enable            (tx_enable),
    .block_strobe         (block_strobe),
    .block_bsn            (block_bsn),
    .block_sync           (block_sync),
    .timing_valid         (timing_valid),
    .deadline             (deadline),
    .blocks_per_sync      (blocks_per_sync),
    .next_sync_bsn        (next_sync_bsn),
    .timing_from_host     (timing_from_host),
    .peer_load            (peer_load),
    .peer_next_sync_bsn   (peer_next_sync_bsn),
    .peer_blocks_per_sync (peer_blocks_per_sync),
    .peer_deadline        (peer_deadline),
    .tx_blk_start         (tx_blk_start),
    .tx_blk_bsn           (tx_blk_bsn),
    .tx_blk_sync          (tx_blk_sync),
    .tx_blk_version       (tx_blk_version),
    .tx_blk_word_valid    (tx_blk_word_valid),
    .tx_blk_word_index    (tx_blk_word_index),
    .tx_blk_word          (tx_blk_word),
    .tx_blk_end           (tx_blk_end),
    .tx_blk_good          (tx_blk_good),
    .tx_blk_void          (tx_blk_void),
    .tx_ready             (tx_ready),
    .tx_skipped           (tx_skipped),
    .rx_blk_start         (rx_blk_start),
    .rx_blk_bsn           (rx_blk_bsn),
    .rx_blk_version       (rx_blk_version),
    .rx_blk_word_valid    (rx_blk_word_valid),
    .rx_blk_word_index    (rx_blk_word_index),
    .rx_blk_word          (rx_blk_word),
    .rx_blk_end           (rx_blk_end),
    .rx_blk_good          (rx_blk_good),
    .rx_blk_void          (rx_blk_void),
    .source_aligned       (source_aligned),
    .alignment_drop       (alignment_drop),
    .running              (running),
    .table_active_version (table_active_stage),
    .table_pending_version (table_pending_stage),
    .table_armed          (table_armed_stage),
    .table_switch_bsn     (table_switch_stage),
    .table_read_addr      (table_read_addr),
    .table_read_data      (table_read_data),
    .copy_request         (copy_request),
    .copy_grant           (copy_grant),
    .copy_withdrawn       (copy_withdrawn),
    .copy_write           (copy_write),
    .copy_addr            (copy_addr),
    .copy_data            (copy_data),
    .copy_commit          (copy_commit),
    .copy_active_version  (copy_active_version),
    .copy_pending_version (copy_pending_version),
    .copy_armed           (copy_armed),
    .copy_switch_bsn      (copy_switch_bsn),
    .cfg_valid            (access_valid),
    .cfg_write            (access_write),
    .cfg_addr             (access_addr),
    .cfg_wdata            (access_wdata),
    .cfg_done             (answer_done),
    .cfg_rdata            (answer_rdata),
    .cfg_status           (answer_status)
  );

endmodule
