// Frame check, block count and BSN restore of one digitizer port
//
// We take the deskewed character times of a frame, check its CRC and
// trailer, and pass the payload on as 128 subband words while it is still
// arriving. The block is announced once the header is in, with the BSN
// restored against the local BSN at a sync and counted on by one between
// syncs, and its end carries the verdict. Frames are counted per sync
// interval, and alignment is only granted at a sync that closes an interval
// of exactly blocks_per_sync frames.

module dig_frame
  import node_pkg::*;
  import crc32_pkg::*;
#(
  parameter int LANES = DIG_LANES
) (
  input  logic                  clk,
  input  logic                  rst,

  input  logic                  char_valid,
  input  logic [8:0]            char_index,
  input  logic [LANES-1:0][7:0] char_data,
  input  logic [LANES-1:0]      char_control,
  input  logic [LANES-1:0]      char_error,
  input  logic                  frame_abort,

  input  logic [63:0]           block_bsn,
  input  logic                  timing_valid,
  input  logic [31:0]           blocks_per_sync,
  input  logic                  expected_port,

  output logic                  dig_block_start,
  output logic [63:0]           dig_bsn,
  output logic                  dig_sync,
  output logic                  dig_word_valid,
  output logic [6:0]            dig_word_index,
  output logic [95:0]           dig_word = '0,
  output logic                  dig_block_end,
  output logic                  dig_block_good,
  output logic                  dig_aligned,

  output logic                  frame_event,
  output logic                  crc_error_event,
  output logic                  bad_count_event,
  output logic                  bsn_mismatch_event,
  output logic                  port_mismatch_event
);

  localparam int LAST_INDEX   = 311;
  localparam int HEADER_INDEX = 1;
  localparam int PORT_INDEX   = 2;

  logic header_step;
  logic port_step;
  logic payload_step;
  logic data_step;
  logic last_step;

  // The deskew never gives an index above LAST_INDEX, so data (1 to 310)
  // and payload (3 to 310) are found by the indices they leave out, with no
  // magnitude compare.
  assign header_step  = char_valid && char_index == 9'(HEADER_INDEX);
  assign port_step    = char_valid && char_index == 9'(PORT_INDEX);
  assign data_step    = char_valid && char_index != 9'd0 && char_index != 9'(LAST_INDEX);
  assign payload_step = data_step && char_index != 9'(HEADER_INDEX) && char_index != 9'(PORT_INDEX);
  assign last_step    = char_valid && char_index == 9'(LAST_INDEX);

  // CRC over bytes 0 to 1549
  // The five-byte step is linear, so we write it as one XOR per result bit,
  // which maps into shallow trees. The first four bytes of a step fall onto
  // the state bits, so they are added to the state before the trees, and
  // only the fifth byte has trees of its own. The bytes are registered one
  // cycle ahead of the step.
  localparam int DATA_BITS = 8 * LANES;
  localparam int TAIL_BITS = DATA_BITS - 32;

  typedef logic [31:0]          state_mask_t;
  typedef logic [TAIL_BITS-1:0] tail_mask_t;

  function automatic logic [31:0] crc32_step(input logic [31:0] state, input logic [DATA_BITS-1:0] bytes);
    for (int lane = 0; lane < LANES; lane++)
      state = crc32_byte(state, bytes[8*lane +: 8]);
    return state;
  endfunction

  function automatic state_mask_t [31:0] state_masks();
    for (int source = 0; source < 32; source++) begin
      logic [31:0] column;
      column = crc32_step(32'd1 << source, '0);
      for (int result = 0; result < 32; result++)
        state_masks[result][source] = column[result];
    end
  endfunction

  function automatic tail_mask_t [31:0] tail_masks();
    for (int source = 0; source < TAIL_BITS; source++) begin
      logic [31:0] column;
      column = crc32_step(32'd0, DATA_BITS'(1) << (32 + source));
      for (int result = 0; result < 32; result++)
        tail_masks[result][source] = column[result];
    end
  endfunction

  // the head bytes must act exactly as state bits
  function automatic bit head_is_state();
    for (int source = 0; source < 32; source++)
      if (crc32_step(32'd0, DATA_BITS'(1) << source) != crc32_step(32'd1 << source, '0))
        return 1'b0;
    return 1'b1;
  endfunction

  if (!head_is_state()) begin : head_check
    $error("CRC head bytes do not line up with the state");
  end

  localparam state_mask_t [31:0] STATE_MASKS = state_masks();
  localparam tail_mask_t  [31:0] TAIL_MASKS  = tail_masks();

  logic [31:0]          crc      = '0;
  logic [DATA_BITS-1:0] crc_data = '0;
  logic [31:0]          crc_mixed;
  logic [31:0]          crc_next;
  logic                 crc_data_valid;

  assign crc_mixed = crc ^ crc_data[31:0];

  always_comb
    for (int result = 0; result < 32; result++)
      crc_next[result] = ^(crc_mixed & STATE_MASKS[result]) ^ ^(crc_data[DATA_BITS-1:32] & TAIL_MASKS[result]);

  always_ff @(posedge clk or posedge rst)
    if (rst)
      crc_data_valid <= 1'b0;
    else
      crc_data_valid <= data_step;

  always_ff @(posedge clk) begin
    crc_data <= char_data;
    if (char_valid && char_index == 9'd0)
      crc <= CRC32_INIT;
    else if (crc_data_valid)
      crc <= crc_next;
  end

  // character errors and trailer
  logic frame_damaged;
  logic trailer_ok;

  always_comb begin
    trailer_ok = 1'b1;
    for (int lane = 0; lane < LANES; lane++)
      if (!char_control[lane] || char_data[lane] != K29_7 || char_error[lane])
        trailer_ok = 1'b0;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst)
      frame_damaged <= 1'b0;
    else if (char_valid && char_index == 9'd0)
      frame_damaged <= 1'b0;
    else if (data_step && |(char_control | char_error))
      frame_damaged <= 1'b1;

  // header fields and BSN
  // While aligned the BSN counts on by one. Otherwise it is restored as the
  // local BSN plus the signed low-word difference, whose low word is the
  // frame's own field and whose high word is the local one moved by at most
  // one. The difference is taken at the header and the sum a character time
  // later, to keep both off one path.
  logic [31:0] field_bsn  = '0;
  logic        field_sync = 1'b0;
  logic        field_port = 1'b0;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [32:0] header_difference;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [31:0] local_bsn_high = '0;
  logic        frame_behind   = 1'b0;
  logic        low_wrapped    = 1'b0;
  logic        high_down;
  logic        high_up;

  assign header_difference = {1'b0, char_data[3], char_data[2], char_data[1], char_data[0]} - {1'b0, block_bsn[31:0]};

  always_ff @(posedge clk) begin
    if (header_step) begin
      field_bsn      <= {char_data[3], char_data[2], char_data[1], char_data[0]};
      field_sync     <= char_data[4][0];
      frame_behind   <= header_difference[31];
      low_wrapped    <= header_difference[32];
      local_bsn_high <= block_bsn[63:32];
    end
    if (port_step)
      field_port <= char_data[0] == 8'(expected_port);
  end

  assign high_down = frame_behind && !low_wrapped;
  assign high_up   = !frame_behind && low_wrapped;

  // word assembly
  // Five payload bytes enter the top of a byte shift register per
  // character time. Once 12 or more are held, the oldest 12 form a word,
  // which lies at one of five byte offsets.
  logic [15:5][7:0] byte_shift = '0;
  logic [15:0][7:0] shift_next;
  logic [4:0]       bytes_held;
  logic [4:0]       bytes_after;
  logic             word_complete;
  logic [6:0]       word_count = '0;

  assign shift_next    = {char_data, byte_shift[15:LANES]};
  assign bytes_after   = bytes_held + 5'd5;
  assign word_complete = payload_step && bytes_after >= 5'd12;

  always_ff @(posedge clk)
    if (payload_step)
      byte_shift <= shift_next[15:5];

  always_ff @(posedge clk or posedge rst)
    if (rst)
      bytes_held <= '0;
    else if (port_step)
      bytes_held <= '0;
    else if (payload_step)
      bytes_held <= word_complete ? bytes_after - 5'd12 : bytes_after;

  // block state
  logic        in_block;
  logic        aligned;
  logic        interval_open;
  logic [23:0] interval_count = 24'd1;
  logic        bsn_match;
  logic        frame_ok;
  logic        block_done;
  logic        sync_seen;
  logic        closes_interval;
  logic        aligned_after;
  logic        fresh;

  // the verdict waits one cycle for the last CRC update
  logic last_seen;
  logic trailer_seen;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      last_seen    <= 1'b0;
      trailer_seen <= 1'b0;
    end else begin
      last_seen    <= last_step;
      trailer_seen <= trailer_ok;
    end

  assign block_done = in_block && (last_seen || frame_abort);
  assign frame_ok   = last_seen && !frame_damaged && trailer_seen && crc == CRC32_RESIDUE;

  // A damaged frame's flag cannot be trusted. An aligned port keeps the sync
  // it predicted from the count, and a port that is not aligned takes the
  // frame as one without a sync, so it never aligns on a damaged header.
  assign sync_seen       = frame_ok ? field_sync : aligned && dig_sync;
  assign closes_interval = interval_open && 32'(interval_count) == blocks_per_sync;

  // After reset the first sync aligns the port, because there is no earlier
  // interval to judge. After a bad count only a complete interval does.
  always_comb begin
    aligned_after = aligned;
    if (sync_seen)
      aligned_after = (closes_interval || (fresh && !interval_open)) && timing_valid;
    else if (interval_open && 32'(interval_count) == blocks_per_sync)
      aligned_after = 1'b0;

    // a frame lost whole shows as a BSN that does not follow
    if (frame_ok && !bsn_match)
      aligned_after = 1'b0;
  end

  assign dig_aligned = aligned;

  // one adder for the count and the restore
  logic [63:0] bsn_base;
  logic [63:0] bsn_step;
  logic [63:0] bsn_sum;

  assign bsn_base = aligned ? dig_bsn : {local_bsn_high, field_bsn};
  assign bsn_step = aligned ? 64'd1 : {{31{high_down}}, high_down || high_up, 32'd0};
  assign bsn_sum  = bsn_base + bsn_step;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      in_block            <= 1'b0;
      aligned             <= 1'b0;
      fresh               <= 1'b1;
      interval_open       <= 1'b0;
      bsn_match           <= 1'b0;
      dig_block_start     <= 1'b0;
      dig_bsn             <= '0;
      dig_sync            <= 1'b0;
      dig_block_end       <= 1'b0;
      dig_block_good      <= 1'b0;
      frame_event         <= 1'b0;
      crc_error_event     <= 1'b0;
      bad_count_event     <= 1'b0;
      bsn_mismatch_event  <= 1'b0;
      port_mismatch_event <= 1'b0;
    end else begin
      dig_block_start     <= 1'b0;
      dig_block_end       <= 1'b0;
      frame_event         <= 1'b0;
      crc_error_event     <= 1'b0;
      bad_count_event     <= 1'b0;
      bsn_mismatch_event  <= 1'b0;
      port_mismatch_event <= 1'b0;

      // announce once the header is in
      if (port_step) begin
        in_block        <= 1'b1;
        dig_block_start <= 1'b1;
        if (aligned) begin
          dig_bsn   <= bsn_sum;
          dig_sync  <= 32'(interval_count) == blocks_per_sync;
          bsn_match <= field_bsn == bsn_sum[31:0];
        end else begin
          dig_bsn   <= bsn_sum;
          dig_sync  <= field_sync;
          bsn_match <= 1'b1;
        end
      end

      // verdict and count
      if (block_done) begin
        in_block            <= 1'b0;
        dig_block_end       <= 1'b1;
        dig_block_good      <= frame_ok && bsn_match && field_port && aligned_after;
        frame_event         <= 1'b1;
        crc_error_event     <= last_seen && crc != CRC32_RESIDUE;
        bsn_mismatch_event  <= frame_ok && !bsn_match;
        port_mismatch_event <= frame_ok && !field_port;
        aligned             <= aligned_after;

        if (sync_seen ? timing_valid || (interval_open && !closes_interval)
                      : interval_open && 32'(interval_count) == blocks_per_sync)
          fresh <= 1'b0;

        if (sync_seen) begin
          bad_count_event <= interval_open && !closes_interval;
          interval_open   <= 1'b1;
        end else if (interval_open && 32'(interval_count) == blocks_per_sync) begin
          bad_count_event <= 1'b1;
          interval_open   <= 1'b0;
        end
      end
    end

  // The count is read only while an interval is open, so it needs no reset
  // of its own. It takes the reset together with its load of one, which fits
  // the flip-flops' own set and reset inputs.
  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge clk)
    if (rst || (block_done && sync_seen))
      interval_count <= 24'd1;
    else if (block_done && interval_open && 32'(interval_count) != blocks_per_sync)
      interval_count <= interval_count + 1'b1;
  /* verilator lint_on SYNCASYNCNET */

  // words out
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      dig_word_valid <= 1'b0;
      dig_word_index <= '0;
    end else begin
      dig_word_valid <= word_complete;
      if (word_complete)
        dig_word_index <= word_count;
    end

  // word_count reaches the port only through dig_word_index, which is held
  // in reset, so the count can take the reset with its clear
  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge clk)
    if (rst || port_step)
      word_count <= '0;
    else if (word_complete)
      word_count <= word_count + 1'b1;
  /* verilator lint_on SYNCASYNCNET */

  // AND-OR selection maps into fewer LUTs than a binary-coded mux
  logic [95:0] word_next;

  always_comb begin
    word_next = '0;
    for (int offset = 0; offset < 5; offset++)
      if (bytes_held == 5'(11 - offset))
        word_next |= shift_next[offset +: 12];
  end

  always_ff @(posedge clk)
    if (word_complete)
      dig_word <= word_next;

endmodule
