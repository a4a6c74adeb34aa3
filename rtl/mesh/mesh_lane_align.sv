// Character alignment and decoding of one mesh data lane in link_clk
//
// Eight bits arrive per word and enter a 24-bit history, oldest bit lowest.
// Each word is searched for the comma (the first seven bits of K28.5, also in
// K28.1) at all eight new bit positions, and the next character is cut at
// history index cut. The cut starts at 8 and emits only from positions 7 to
// 14, since it steps back by 8 only from 15 or more. A comma off the cut
// gives the bit distance to it, and the cut jumps by that distance at the
// next word: at once while hunting or while the eye scan runs, and after four
// such commas in a row when locked. Results of a search that started before
// the last jump are dropped, since their distance was measured from the old
// cut.

module mesh_lane_align #(
  parameter int LOCK_COMMAS    = 4,
  parameter int LOSE_COMMAS    = 4,
  parameter int GAP_CHARACTERS = 1023
) (
  input  logic       clk,
  input  logic       rst,
  input  logic       restart,
  input  logic       hunt,
  input  logic       word_valid,
  input  logic [7:0] word,

  output logic       char_valid = 1'b0,
  output logic [7:0] char_data = '0,
  output logic       char_control = 1'b0,
  output logic       char_error = 1'b0,
  output logic       locked,
  output logic       disturbed
);

  logic [23:0] history = '0;
  logic        fresh;

  always_ff @(posedge clk)
    if (word_valid)
      history <= {word, history[23:8]};

  always_ff @(posedge clk or posedge rst)
    if (rst) fresh <= 1'b0;
    else     fresh <= word_valid;

  // comma search
  logic [7:0] comma_at;
  logic [2:0] comma_position;

  // The comma is two equal bits, then five equal bits of the other value, so
  // the search looks at where neighbouring bits are equal.
  logic [18:6] same;

  always_comb begin
    for (int j = 6; j < 19; j++)
      same[j] = history[j] == history[j + 1];
    for (int i = 0; i < 8; i++)
      comma_at[i] = same[6 + i] && !same[7 + i] && &same[8 + i +: 4];
    comma_position = 3'd0;
    for (int i = 7; i >= 0; i--)
      if (comma_at[i])
        comma_position = 3'(i);
  end

  // cut and jump
  logic [4:0] cut;
  logic       emit;
  logic       jump_pending;
  logic [3:0] jump = '0;
  logic       epoch;

  assign emit = cut <= 5'd14;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      cut   <= 5'd8;
      epoch <= 1'b0;
    end else if (fresh) begin
      cut <= cut + (emit ? 5'd2 : -5'd8) + (jump_pending ? 5'(jump) : 5'd0);
      if (jump_pending)
        epoch <= !epoch;
    end

  // The cut is picked in two steps. An odd cut first shifts the history by
  // one towards the older bits, and one of four even positions is then taken.
  // Two steps of 2:1 and 4:1 take fewer LUTs than one 8:1 multiplexer per bit.
  logic [23:8] paired;
  logic [1:0]  position;
  logic [9:0]  code = '0;
  logic        code_valid;

  assign paired   = cut[0] ? history[22:7] : history[23:8];
  assign position = cut[2:1] + 2'(cut[0]);

  always_ff @(posedge clk)
    if (fresh && emit)
      case (position)
        2'd0: code <= paired[17:8];
        2'd1: code <= paired[19:10];
        2'd2: code <= paired[21:12];
        2'd3: code <= paired[23:14];
      endcase

  always_ff @(posedge clk or posedge rst)
    if (rst) code_valid <= 1'b0;
    else     code_valid <= fresh && emit;

  // distance from the cut to the comma, in bits modulo 10
  logic       found;
  logic [2:0] found_position = '0;
  logic [4:0] found_cut = '0;
  logic       found_epoch = 1'b0;
  logic [4:0] distance_raw;
  logic [3:0] distance;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      found <= 1'b0;
    else
      found <= fresh && |comma_at;

  always_ff @(posedge clk) begin
    found_position <= comma_position;
    found_cut      <= cut;
    found_epoch    <= epoch;
  end

  // 6 + position - cut + 20 lies in 1 to 26
  assign distance_raw = 5'd26 + 5'(found_position) - found_cut;
  assign distance     = distance_raw >= 5'd20 ? 4'(distance_raw - 5'd20) :
                        distance_raw >= 5'd10 ? 4'(distance_raw - 5'd10) : 4'(distance_raw);

  // lock
  logic                                       judged;
  logic                                       at_cut;
  logic [$clog2(LOCK_COMMAS + 1)-1:0]         good_commas;
  logic [$clog2(LOSE_COMMAS + 1)-1:0]         stray_commas;
  logic [$clog2(GAP_CHARACTERS + 1)-1:0]      gap;
  logic                                       gap_limit;
  logic                                       disparity_known = 1'b0;

  assign judged = found && found_epoch == epoch && !jump_pending;
  assign at_cut = distance == 4'd0;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      locked       <= 1'b0;
      good_commas  <= '0;
      stray_commas <= '0;
      jump_pending <= 1'b0;
      disturbed    <= 1'b0;
      gap          <= '0;
      gap_limit    <= 1'b0;
    end else begin
      disturbed <= 1'b0;
      if (fresh && jump_pending)
        jump_pending <= 1'b0;

      if (restart) begin
        locked       <= 1'b0;
        good_commas  <= '0;
        stray_commas <= '0;
        jump_pending <= 1'b0;
        gap          <= '0;
        gap_limit    <= 1'b0;
      end else if (judged && at_cut) begin
        stray_commas <= '0;
        gap          <= '0;
        gap_limit    <= 1'b0;
        if (!locked) begin
          good_commas <= good_commas + 1'b1;
          if (good_commas == $bits(good_commas)'(LOCK_COMMAS - 1))
            locked <= 1'b1;
        end
      end else if (judged) begin
        disturbed <= 1'b1;
        if (!locked || hunt || stray_commas == $bits(stray_commas)'(LOSE_COMMAS - 1)) begin
          locked       <= 1'b0;
          good_commas  <= '0;
          stray_commas <= '0;
          jump_pending <= 1'b1;
        end else begin
          stray_commas <= stray_commas + 1'b1;
        end
      end else if (code_valid) begin
        if (gap_limit) begin
          locked      <= 1'b0;
          good_commas <= '0;
          gap         <= '0;
          gap_limit   <= 1'b0;
        end else begin
          gap       <= gap + 1'b1;
          gap_limit <= gap == $bits(gap)'(GAP_CHARACTERS - 1);
        end
      end
    end

  // read only while jump_pending, which blocks a new judgement
  always_ff @(posedge clk)
    if (judged)
      jump <= distance;

  // decode
  // The first character after a restart or a jump sets the disparity
  // without a check.
  logic [7:0] decoded_data;
  logic       decoded_control;
  logic       decoded_code_error;
  logic       decoded_disparity_error;
  logic       disparity = 1'b0;
  logic       disparity_next;

  dig_decode_8b10b decoder (
    .code            (code),
    .disparity_in    (disparity),
    .data            (decoded_data),
    .control         (decoded_control),
    .code_error      (decoded_code_error),
    .disparity_error (decoded_disparity_error),
    .disparity_out   (disparity_next)
  );

  // reset at a clock edge, because these flops steer a RAM write
  always_ff @(posedge clk)
    if (rst) begin
      disparity       <= 1'b0;
      disparity_known <= 1'b0;
      char_valid      <= 1'b0;
      char_control    <= 1'b0;
      char_error      <= 1'b0;
    end else begin
      char_valid <= code_valid;
      if (restart || (fresh && jump_pending))
        disparity_known <= 1'b0;
      else if (code_valid)
        disparity_known <= 1'b1;
      if (code_valid) begin
        disparity    <= disparity_next;
        char_control <= decoded_control;
        char_error   <= decoded_code_error || (decoded_disparity_error && disparity_known);
      end
    end

  always_ff @(posedge clk)
    if (code_valid)
      char_data <= decoded_data;

endmodule
