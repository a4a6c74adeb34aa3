// Source alignment of the peer at this receiver
//
// Not aligned, every frame is counted from the last sync frame, and a good
// sync frame whose BSN lies in [L - D + 1, L] aligns the source if the
// interval it closes held exactly blocks_per_sync frames, or if no interval
// has been seen since the last timeout. Aligned, a header is passed on only
// with the BSN expected at its place, a bad frame is counted there with the
// expected sync flag, and a good frame with another BSN or sync flag drops
// alignment until the next complete interval. Four block times without a
// frame drop alignment and forget the count.

module mesh_rx_align
  import node_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        active,

  // local timing
  input  logic        timing_valid,
  input  logic [31:0] local_bsn,
  input  logic [5:0]  deadline,
  input  logic [23:0] blocks_per_sync,

  // parsed frames
  input  logic        header_valid,
  input  logic [31:0] header_bsn,
  input  logic        header_sync,
  input  logic        header_void,
  input  logic [7:0]  header_version,
  input  logic        word_valid,
  input  logic [5:0]  word_index,
  input  logic [95:0] word,
  input  logic        frame_end,
  input  logic        frame_good,
  input  logic        frame_header_seen,

  // reorder write port
  output logic        rx_blk_start,
  output logic [31:0] rx_blk_bsn = '0,
  output logic [7:0]  rx_blk_version = '0,
  output logic        rx_blk_word_valid,
  output logic [5:0]  rx_blk_word_index = '0,
  output logic [95:0] rx_blk_word = '0,
  output logic        rx_blk_end,
  output logic        rx_blk_good,
  output logic        rx_blk_void,

  output logic        source_aligned,
  output logic        alignment_drop,
  output logic        header_error_event
);

  localparam int TIMEOUT_CYCLES = 4 * LINK_BLOCK_CYCLES;

  logic        have_sync;
  logic        need_interval;
  logic [23:0] count;
  logic [31:0] expected_bsn = '0;
  logic        start_passed;
  logic        frame_match = 1'b0;
  logic        frame_sync;
  logic        frame_void;
  logic [10:0] silence;

  logic        expected_sync;
  logic        may_align;
  logic        header_in_range;
  logic        frame_in_range;
  logic        follows;
  logic [23:0] count_next;

  function automatic logic in_range(input logic [31:0] bsn);
    logic [31:0] behind;
    behind = local_bsn - bsn;
    return timing_valid && behind[31:6] == '0 && behind[5:0] < deadline;
  endfunction

  // The interval compare is taken a cycle late into a flop, because
  // blocks_per_sync comes from the link's timing copy across the die and the
  // compare fed every frame-end decision. The count changes only at a frame
  // end, a timeout or while inactive, and no header or frame end follows any
  // of these in the next cycle, so the flop equals the compare wherever it is
  // used, checked below.
  logic count_at_sync = 1'b0;

  always_ff @(posedge clk)
    count_at_sync <= count == blocks_per_sync;

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!rst && active && (header_valid || frame_end))
      assert (count_at_sync == (count == blocks_per_sync))
        else $error("mesh_rx_align: interval flag %b with count %0d of %0d", count_at_sync, count,
                    blocks_per_sync);
`endif

  assign expected_sync   = count_at_sync;
  assign may_align       = have_sync ? count_at_sync : !need_interval;
  assign header_in_range = in_range(header_bsn);
  assign follows         = frame_header_seen && frame_match && frame_sync == expected_sync;
  assign count_next      = expected_sync ? 24'd1 : count + 1'b1;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      source_aligned     <= 1'b0;
      alignment_drop     <= 1'b0;
      header_error_event <= 1'b0;
      have_sync          <= 1'b0;
      need_interval      <= 1'b0;
      count              <= '0;
      start_passed       <= 1'b0;
      frame_in_range     <= 1'b0;
      frame_sync         <= 1'b0;
      frame_void         <= 1'b0;
      silence            <= '0;
      rx_blk_start       <= 1'b0;
      rx_blk_word_valid  <= 1'b0;
      rx_blk_end         <= 1'b0;
      rx_blk_good        <= 1'b0;
      rx_blk_void        <= 1'b0;
    end else begin
      rx_blk_start       <= 1'b0;
      rx_blk_word_valid  <= 1'b0;
      rx_blk_end         <= 1'b0;
      rx_blk_void        <= 1'b0;
      alignment_drop     <= 1'b0;
      header_error_event <= 1'b0;

      if (!active) begin
        if (source_aligned) alignment_drop <= 1'b1;
        if (start_passed) begin
          rx_blk_end  <= 1'b1;
          rx_blk_good <= 1'b0;
        end
        source_aligned <= 1'b0;
        have_sync      <= 1'b0;
        need_interval  <= 1'b0;
        count          <= '0;
        start_passed   <= 1'b0;
        silence        <= '0;
      end else begin
        if (frame_end) silence <= '0;
        else if (silence != 11'(TIMEOUT_CYCLES)) silence <= silence + 1'b1;

        // header
        if (header_valid) begin
          frame_in_range <= header_in_range;
          frame_sync     <= header_sync;
          frame_void <= header_void;
          if (source_aligned) begin
            start_passed       <= !header_void && header_bsn == expected_bsn;
            rx_blk_start       <= !header_void && header_bsn == expected_bsn;
            header_error_event <= header_bsn != expected_bsn;
          end else begin
            start_passed <= !header_void && header_sync && may_align && header_in_range;
            rx_blk_start <= !header_void && header_sync && may_align && header_in_range;
          end
        end

        if (word_valid && start_passed) rx_blk_word_valid <= 1'b1;

        // end of frame
        if (frame_end) begin
          start_passed <= 1'b0;
          if (source_aligned) begin
            if (frame_good && !follows) begin
              // good frame out of place
              source_aligned <= 1'b0;
              alignment_drop <= 1'b1;
              need_interval  <= 1'b1;
              have_sync      <= frame_sync;
              count          <= 24'd1;
              if (start_passed) begin
                rx_blk_end  <= 1'b1;
                rx_blk_good <= 1'b0;
              end
            end else begin
              // in place, or a bad frame counted at its place
              count        <= count_next;
              if (start_passed) begin
                rx_blk_end  <= 1'b1;
                rx_blk_good <= frame_good;
              end else begin
                rx_blk_void <= 1'b1;
              end
            end
          end else if (start_passed && frame_good) begin
            source_aligned <= 1'b1;
            need_interval  <= 1'b0;
            have_sync      <= 1'b1;
            count          <= 24'd1;
            rx_blk_end     <= 1'b1;
            rx_blk_good    <= 1'b1;
          end else if (frame_good && frame_sync && frame_header_seen) begin
            if (may_align && frame_in_range && frame_void) begin
              source_aligned <= 1'b1;
              rx_blk_void    <= 1'b1;
            end
            need_interval <= 1'b0;
            have_sync     <= 1'b1;
            count         <= 24'd1;
          end else begin
            if (start_passed) begin
              rx_blk_end  <= 1'b1;
              rx_blk_good <= 1'b0;
            end
            if (have_sync && count != '1) count <= count + 1'b1;
          end
        end

        if (!frame_end && silence == 11'(TIMEOUT_CYCLES - 1)) begin
          if (source_aligned) alignment_drop <= 1'b1;
          source_aligned <= 1'b0;
          have_sync      <= 1'b0;
          need_interval  <= 1'b0;
          count          <= '0;
        end
      end
    end

  // The parser holds a word and its index until the next word, at least
  // four cycles later, so a copy taken every cycle is still the word when
  // the delayed valid flag is seen. The copy lets the parser's word register
  // stay by the parser while the copy sits with the buffers that read it.
  always_ff @(posedge clk) begin
    rx_blk_word       <= word;
    rx_blk_word_index <= word_index;
  end

  // Header fields and the expected BSN, data read only with the strobes or
  // while the source is aligned. rx_blk_bsn keeps the header BSN until the
  // frame's end and stands for the frame's BSN there, and expected_bsn
  // changes only at frame ends, so its compare at the header still holds at
  // the end.
  always_ff @(posedge clk) begin
    if (active && header_valid) begin
      frame_match    <= header_bsn == expected_bsn;
      rx_blk_bsn     <= header_bsn;
      rx_blk_version <= header_version;
    end
    if (active && frame_end) begin
      if (source_aligned) begin
        if (!(frame_good && !follows)) begin
          rx_blk_bsn   <= expected_bsn;
          expected_bsn <= expected_bsn + 1'b1;
        end
      end else if ((start_passed && frame_good) ||
                   (frame_good && frame_sync && frame_header_seen && may_align && frame_in_range && frame_void)) begin
        expected_bsn <= rx_blk_bsn + 1'b1;
      end
    end
  end

endmodule
