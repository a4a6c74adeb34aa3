// Link layer of one mesh link, all in link_clk
//
// The transmitter stores blocks from scatter, sends them by BSN under the
// peer's credit limit or as void frames, and fills the gaps with credit sets,
// training messages and idle. The receiver parses what the front end
// delivers, keeps the peer's source aligned and writes its blocks into the
// peer's reorder buffer. The state machine joins the two through the ready and
// ack flags, and the registers of region 0x05 + LINK sit on top.

module mesh_core
  import node_pkg::*;
#(
  parameter int LINK = 0
) (
  input  logic        link_clk,
  input  logic        link_rst,
  input  logic [1:0]  node_id,

  // front end
  input  logic        rx_char_valid,
  input  logic [2:0]  rx_char_k,
  input  logic [2:0][7:0] rx_char_data,
  input  logic [2:0]  rx_char_error,
  input  logic        rx_clock_seen,
  input  logic        rx_lanes_ready,
  input  logic        track_limit,
  input  logic [3:0][6:0] lane_taps,
  output logic        train_start,
  output logic        tracking_enable,
  input  logic        tx_take,
  output logic [2:0]  tx_char_k,
  output logic [2:0][7:0] tx_char_data,
  output logic        tx_enable,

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

  // registers
  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_done,
  output logic [31:0] cfg_rdata,
  output logic [7:0]  cfg_status
);

  // value >= limit for a constant limit, built from the bits so that it
  // maps to LUTs rather than to a carry chain
  function automatic logic at_least(input logic [31:0] value, input logic [31:0] limit);
    logic result;
    result = 1'b1;
    for (int i = 0; i < 32; i++)
      result = limit[i] ? value[i] && result : value[i] || result;
    return result;
  endfunction

  logic [1:0] expected_peer;

  assign expected_peer = 2'(node_id + 2'(LINK) + 2'd1);

  // registers
  logic        enable;
  logic        retrain;
  logic [1:0]  state;
  logic        own_ready;
  logic        peer_ready;
  logic        peer_ack;
  logic [1:0]  peer_node_seen;
  logic        link_down_event;
  logic        mismatch_event;
  logic        tx_frame_event;
  logic        tx_void_event;
  logic        no_credit_event;
  logic        skipped_event;
  logic        withdrawn_event;
  logic        header_error_event;
  logic        code_error_event;
  logic [31:0] credit_limit;
  logic        credit_limit_valid;

  assign tx_enable = enable;
  assign running   = state == 2'd3;

  // receiver
  logic        header_valid;
  logic [31:0] header_bsn;
  logic        header_sync;
  logic        header_void;
  logic [7:0]  header_version;
  logic        word_valid;
  logic [5:0]  word_index;
  logic [95:0] word;
  logic        frame_end;
  logic        frame_good;
  logic        frame_header_seen;
  logic        credit_valid;
  logic [1:0]  credit_source;
  logic [31:0] credit_value;
  logic [7:0]  credit_flags;
  logic        message_start;
  logic        message_end;
  logic        message_good;
  logic [24:0][7:0] message_header;
  logic        header_char_valid;
  logic [2:0]  header_char_index;
  logic [2:0][7:0] header_char;
  logic        table_write;
  logic [6:0]  table_row;
  logic [20:0] table_data;

  mesh_rx_parse parse (
    .clk               (link_clk),
    .rst               (link_rst),
    .lanes_ready       (rx_lanes_ready && state != 2'd0),
    .expected_peer     (expected_peer),
    .rx_char_valid     (rx_char_valid),
    .rx_char_k         (rx_char_k),
    .rx_char_data      (rx_char_data),
    .rx_char_error     (rx_char_error),
    .header_valid      (header_valid),
    .header_bsn        (header_bsn),
    .header_sync       (header_sync),
    .header_void       (header_void),
    .header_version    (header_version),
    .word_valid        (word_valid),
    .word_index        (word_index),
    .word              (word),
    .frame_end         (frame_end),
    .frame_good        (frame_good),
    .frame_header_seen (frame_header_seen),
    .credit_valid      (credit_valid),
    .credit_source     (credit_source),
    .credit_limit      (credit_value),
    .credit_flags      (credit_flags),
    .message_start     (message_start),
    .message_end       (message_end),
    .message_good      (message_good),
    .message_header    (message_header),
    .header_char_valid (header_char_valid),
    .header_char_index (header_char_index),
    .header_char       (header_char),
    .table_write       (table_write),
    .table_row         (table_row),
    .table_data        (table_data),
    .code_error_event  (code_error_event)
  );

  mesh_rx_align align (
    .clk                (link_clk),
    .rst                (link_rst),
    .active             (state[1]),
    .timing_valid       (timing_valid),
    .local_bsn          (block_bsn[31:0]),
    .deadline           (deadline),
    .blocks_per_sync    (blocks_per_sync),
    .header_valid       (header_valid),
    .header_bsn         (header_bsn),
    .header_sync        (header_sync),
    .header_void        (header_void),
    .header_version     (header_version),
    .word_valid         (word_valid),
    .word_index         (word_index),
    .word               (word),
    .frame_end          (frame_end),
    .frame_good         (frame_good),
    .frame_header_seen  (frame_header_seen),
    .rx_blk_start       (rx_blk_start),
    .rx_blk_bsn         (rx_blk_bsn),
    .rx_blk_version     (rx_blk_version),
    .rx_blk_word_valid  (rx_blk_word_valid),
    .rx_blk_word_index  (rx_blk_word_index),
    .rx_blk_word        (rx_blk_word),
    .rx_blk_end         (rx_blk_end),
    .rx_blk_good        (rx_blk_good),
    .rx_blk_void        (rx_blk_void),
    .source_aligned     (source_aligned),
    .alignment_drop     (alignment_drop),
    .header_error_event (header_error_event)
  );

  // latest good credit set of the peer
  logic credit_fresh;

  always_ff @(posedge link_clk or posedge link_rst)
    if (link_rst) begin
      credit_limit       <= '0;
      credit_limit_valid <= 1'b0;
      credit_fresh       <= 1'b0;
    end else begin
      credit_fresh <= 1'b0;
      if (state == 2'd0) begin
        credit_limit_valid <= 1'b0;
      end else if (credit_valid && credit_source == expected_peer) begin
        credit_limit       <= credit_value;
        credit_limit_valid <= credit_flags[4];
        credit_fresh       <= credit_flags[4];
      end
    end

  // link state
  logic takeover_message;

  mesh_train train (
    .clk                  (link_clk),
    .rst                  (link_rst),
    .enable               (enable),
    .retrain              (retrain),
    .expected_peer        (expected_peer),
    .tx_take              (tx_take),
    .rx_char_valid        (rx_char_valid),
    .rx_clock_seen        (rx_clock_seen),
    .rx_lanes_ready       (rx_lanes_ready),
    .track_limit          (track_limit),
    .code_error_event     (code_error_event),
    .train_start          (train_start),
    .tracking_enable      (tracking_enable),
    .credit_valid         (credit_valid),
    .credit_source        (credit_source),
    .credit_flags         (credit_flags),
    .message_end          (message_end),
    .message_good         (message_good),
    .message_header       (message_header),
    .timing_valid         (timing_valid),
    .timing_from_host     (timing_from_host),
    .next_sync_bsn        (next_sync_bsn),
    .deadline             (deadline),
    .blocks_per_sync      (blocks_per_sync),
    .state                (state),
    .own_ready            (own_ready),
    .peer_ready           (peer_ready),
    .peer_ack             (peer_ack),
    .peer_node_seen       (peer_node_seen),
    .link_down_event      (link_down_event),
    .mismatch_event       (mismatch_event),
    .takeover_message     (takeover_message),
    .peer_load            (peer_load),
    .peer_next_sync_bsn   (peer_next_sync_bsn),
    .peer_blocks_per_sync (peer_blocks_per_sync),
    .peer_deadline        (peer_deadline)
  );

  mesh_train_copy copy (
    .clk                  (link_clk),
    .rst                  (link_rst),
    .timing_valid         (timing_valid),
    .link_up              (state != 2'd0),
    .message_start        (message_start),
    .message_end          (message_end),
    .takeover_message     (takeover_message),
    .header_char_valid    (header_char_valid),
    .header_char_index    (header_char_index),
    .header_char          (header_char),
    .table_write          (table_write),
    .table_row            (table_row),
    .table_data           (table_data),
    .copy_request         (copy_request),
    .copy_grant           (copy_grant),
    .copy_write           (copy_write),
    .copy_addr            (copy_addr),
    .copy_data            (copy_data),
    .copy_commit          (copy_commit),
    .copy_active_version  (copy_active_version),
    .copy_pending_version (copy_pending_version),
    .copy_armed           (copy_armed),
    .copy_switch_bsn      (copy_switch_bsn)
  );

  // Training messages start only from the second block of an interval to the
  // third block before its end while our timing is valid, so the next sync
  // BSN they carry is taken before the PPS that would make it stale.
  logic [31:0] blocks_to_sync = '0;
  logic        message_allowed;

  always_ff @(posedge link_clk)
    blocks_to_sync <= next_sync_bsn[31:0] - block_bsn[31:0];

  always_ff @(posedge link_clk or posedge link_rst)
    if (link_rst) begin
      message_allowed <= 1'b0;
    end else begin
      message_allowed <= !timing_valid ||
                         (at_least(blocks_to_sync, 3) && blocks_to_sync[31:24] == '0 && blocks_to_sync[23:0] < blocks_per_sync);
    end

  // transmitter
  logic        head_valid;
  logic        head_void;
  logic [31:0] head_bsn;
  logic        head_sync;
  logic [7:0]  head_version;
  logic        head_slot;
  logic        head_taken;
  logic        block_done;
  logic        sending;
  logic [1:0]  buffer_in_use;
  logic        queue_load;
  logic        queue_write;
  logic [6:0]  queue_write_addr;
  logic        snapshot_shift;
  logic [7:0]  snapshot_byte;
  logic        snapshot_write;
  logic [6:0]  snapshot_write_addr;
  logic        read_enable;
  logic [6:0]  read_addr;
  logic [95:0] read_data;
  logic        snapshot_valid;
  logic        snapshot_buffer;

  mesh_tx_queue queue (
    .clk               (link_clk),
    .rst               (link_rst),
    .running           (running),
    .local_bsn         (block_bsn[31:0]),
    .deadline          (deadline),
    .credit_valid      (credit_limit_valid),
    .credit_limit      (credit_limit),
    .credit_fresh      (credit_fresh),
    .tx_blk_start      (tx_blk_start),
    .tx_blk_bsn        (tx_blk_bsn),
    .tx_blk_sync       (tx_blk_sync),
    .tx_blk_version    (tx_blk_version),
    .tx_blk_word_valid (tx_blk_word_valid),
    .tx_blk_word_index (tx_blk_word_index),
    .tx_blk_end        (tx_blk_end),
    .tx_blk_good       (tx_blk_good),
    .tx_blk_void       (tx_blk_void),
    .tx_ready          (tx_ready),
    .slot_reserved     (buffer_in_use),
    .store_load        (queue_load),
    .store_write       (queue_write),
    .store_write_addr  (queue_write_addr),
    .head_valid        (head_valid),
    .head_void         (head_void),
    .head_bsn          (head_bsn),
    .head_sync         (head_sync),
    .head_version      (head_version),
    .head_slot         (head_slot),
    .head_taken        (head_taken),
    .block_done        (block_done),
    .sending           (sending),
    .no_credit_event   (no_credit_event)
  );

  // scatter's skip and withdrawal pulses, registered as they come from afar
  always_ff @(posedge link_clk or posedge link_rst)
    if (link_rst) begin
      skipped_event   <= 1'b0;
      withdrawn_event <= 1'b0;
    end else begin
      skipped_event   <= tx_skipped;
      withdrawn_event <= copy_withdrawn;
    end

  mesh_tx_snapshot snapshot (
    .clk                      (link_clk),
    .rst                      (link_rst),
    .enable                   (!running && !sending),
    .buffer_in_use            (buffer_in_use),
    .table_read_addr          (table_read_addr),
    .table_read_data          (table_read_data),
    .table_active_version     (table_active_version),
    .table_pending_version    (table_pending_version),
    .table_armed              (table_armed),
    .table_switch_bsn         (table_switch_bsn),
    .store_shift              (snapshot_shift),
    .store_byte               (snapshot_byte),
    .store_write              (snapshot_write),
    .store_write_addr         (snapshot_write_addr),
    .snapshot_valid           (snapshot_valid),
    .snapshot_buffer          (snapshot_buffer)
  );

  mesh_tx_store store (
    .clk          (link_clk),
    .load         (queue_load),
    .load_data    (tx_blk_word),
    .shift        (snapshot_shift),
    .shift_byte   (snapshot_byte),
    .write_enable (queue_write || snapshot_write),
    .write_addr   (queue_write ? queue_write_addr : snapshot_write_addr),
    .read_enable  (read_enable),
    .read_addr    (read_addr),
    .read_data    (read_data)
  );

  mesh_tx_frame frame (
    .clk                      (link_clk),
    .rst                      (link_rst),
    .node_id                  (node_id),
    .tx_take                  (tx_take),
    .tx_char_k                (tx_char_k),
    .tx_char_data             (tx_char_data),
    .enable                   (enable),
    .running                  (running),
    .timing_valid             (timing_valid),
    .local_bsn                (block_bsn[31:0]),
    .own_ready                (own_ready),
    .own_ack                  (peer_ready),
    .message_allowed          (message_allowed),
    .next_sync_bsn            (next_sync_bsn),
    .deadline                 (deadline),
    .blocks_per_sync          (blocks_per_sync),
    .snapshot_valid           (snapshot_valid),
    .snapshot_buffer          (snapshot_buffer),
    .buffer_in_use            (buffer_in_use),
    .head_valid               (head_valid),
    .head_void                (head_void),
    .head_bsn                 (head_bsn),
    .head_sync                (head_sync),
    .head_version             (head_version),
    .head_slot                (head_slot),
    .head_taken               (head_taken),
    .block_done               (block_done),
    .read_enable              (read_enable),
    .read_addr                (read_addr),
    .read_data                (read_data),
    .frame_event              (tx_frame_event),
    .void_event               (tx_void_event)
  );

  // registers
  mesh_regs regs (
    .clk                  (link_clk),
    .rst                  (link_rst),
    .cfg_valid            (cfg_valid),
    .cfg_write            (cfg_write),
    .cfg_addr             (cfg_addr),
    .cfg_wdata            (cfg_wdata),
    .cfg_done             (cfg_done),
    .cfg_rdata            (cfg_rdata),
    .cfg_status           (cfg_status),
    .enable               (enable),
    .retrain              (retrain),
    .link_status          ({rx_clock_seen, rx_lanes_ready, peer_node_seen, source_aligned, own_ready,
                            peer_ack, peer_ready, 1'b0, 1'b0, state}),
    .credit_limit         (credit_limit),
    .lane_taps            (lane_taps),
    .link_down_event      (link_down_event),
    .tx_frame_event       (tx_frame_event),
    .tx_void_event        (tx_void_event),
    .tx_no_credit_event   (no_credit_event),
    .rx_frame_event       (frame_end),
    .rx_crc_error_event   (frame_end && !frame_good),
    .rx_code_error_event  (code_error_event),
    .mismatch_event       (mismatch_event),
    .header_error_event   (header_error_event),
    .alignment_drop_event (alignment_drop),
    .tx_skipped_event     (skipped_event),
    .withdrawn_event      (withdrawn_event)
  );

endmodule
