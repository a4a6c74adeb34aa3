// Receive parser: frames, credit sets and training messages
//
// A unit opens with its control character on at least two of the three lanes.
// A frame ends at K29.7 on two lanes or at the length its header gives, and
// it is good only if it ended on K29.7 at that length, the CRC-32 leaves the
// residue, no character had an error or a stray control flag, and the source
// is the expected peer. Credit sets and messages are reported only when
// their CRC is good. Message table bytes are written as character triples,
// row c holding the three lanes of message character 9 + c.

module mesh_rx_parse
  import node_pkg::*;
  import crc32_pkg::CRC32_INIT;
  import crc32_pkg::CRC32_RESIDUE;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        lanes_ready,
  input  logic [1:0]  expected_peer,

  input  logic        rx_char_valid,
  input  logic [2:0]  rx_char_k,
  input  logic [2:0][7:0] rx_char_data,
  input  logic [2:0]  rx_char_error,

  // frames
  output logic        header_valid,
  output logic [31:0] header_bsn = '0,
  output logic        header_sync,
  output logic        header_void,
  output logic [7:0]  header_version = '0,
  output logic        word_valid,
  output logic [5:0]  word_index = '0,
  output logic [95:0] word = '0,
  output logic        frame_end,
  output logic        frame_good,
  output logic        frame_header_seen,

  // credit sets
  output logic        credit_valid,
  output logic [1:0]  credit_source,
  output logic [31:0] credit_limit,
  output logic [7:0]  credit_flags,

  // training messages
  output logic        message_start,
  output logic        message_end,
  output logic        message_good,
  output logic [24:0][7:0] message_header,
  output logic        header_char_valid,
  output logic [2:0]  header_char_index,
  output logic [2:0][7:0] header_char,
  output logic        table_write,
  output logic [6:0]  table_row = '0,
  output logic [20:0] table_data = '0,

  output logic        code_error_event
);

  typedef enum logic [1:0] {PARSE_IDLE, PARSE_FRAME, PARSE_CREDIT, PARSE_MESSAGE} parse_t;

  function automatic logic majority(input logic [2:0] k, input logic [2:0][7:0] data, input logic [7:0] code);
    logic [2:0] hit;
    for (int l = 0; l < 3; l++) hit[l] = k[l] && data[l] == code;
    return (hit[0] && hit[1]) || (hit[0] && hit[2]) || (hit[1] && hit[2]);
  endfunction

  // CRC-32 of crc32_pkg written as AND and XOR only, which maps to shallower
  // logic than the package's select form when three bytes go in at once
  function automatic logic [31:0] crc32_step(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] next;
    next = crc ^ {24'd0, data};
    for (int i = 0; i < 8; i++)
      next = (next >> 1) ^ ({32{next[0]}} & 32'hEDB8_8320);
    return next;
  endfunction

  function automatic logic [7:0] crc8_byte(input logic [7:0] crc, input logic [7:0] data);
    logic [7:0] next;
    next = crc ^ data;
    for (int i = 0; i < 8; i++)
      next = (next << 1) ^ ({8{next[7]}} & 8'h07);
    return next;
  endfunction

  // value >= limit for a constant limit, built from the bits so that it
  // maps to LUTs rather than to a carry chain
  function automatic logic at_least(input logic [31:0] value, input logic [31:0] limit);
    logic result;
    result = 1'b1;
    for (int i = 0; i < 32; i++)
      result = limit[i] ? value[i] && result : value[i] || result;
    return result;
  endfunction

  // Input stage. Each character is registered with its control decode, so
  // the parser's paths start at local flops and not at the front end's.
  logic            char_valid;
  logic [2:0][7:0] char_data = '0;
  logic            start_frame;
  logic            start_credit;
  logic            start_message;
  logic            end_code;
  logic            any_k;
  logic            any_error;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      char_valid    <= 1'b0;
      start_frame   <= 1'b0;
      start_credit  <= 1'b0;
      start_message <= 1'b0;
      end_code      <= 1'b0;
      any_k         <= 1'b0;
      any_error     <= 1'b0;
    end else begin
      char_valid    <= rx_char_valid && lanes_ready;
      start_frame   <= majority(rx_char_k, rx_char_data, K27_7);
      start_credit  <= majority(rx_char_k, rx_char_data, K28_1);
      start_message <= majority(rx_char_k, rx_char_data, K23_7);
      end_code      <= majority(rx_char_k, rx_char_data, K29_7);
      any_k         <= |rx_char_k;
      any_error     <= |rx_char_error;
    end

  always_ff @(posedge clk)
    char_data <= rx_char_data;

  assign code_error_event = char_valid && lanes_ready && any_error;

  parse_t      state;
  logic [8:0]  index;
  logic [8:0]  index_next;
  logic        bad;
  logic [31:0] crc = '0;
  logic [31:0] crc_next;
  logic [1:0]  source = '0;
  logic [7:0]  flags;
  logic        at_length;
  logic [79:0] assembly = '0;
  logic [5:0]  word_count = '0;
  logic [1:0]  phase;
  logic        char_bad;
  logic [31:0] credit_bytes = '0;
  logic [7:0]  credit_partial = '0;
  logic [1:0]  message_source = '0;
  logic [7:0]  message_flags = '0;
  logic [63:0] message_next_sync = '0;
  logic [7:0]  message_deadline = '0;
  logic [23:0] message_bps = '0;
  logic        message_char_load;
  logic        frame_closes;
  logic        message_closes;
  logic        credit_good;
  logic        opens_message;
  logic        unit_opens;
  logic [8:0]  position;
  logic        at_one;
  logic        at_two;
  logic        at_three;
  logic        at_void_length;
  logic        at_data_length;
  logic        at_message_length;
  logic        in_payload;
  logic        in_message_header;
  logic        in_message_table;

  // Header characters 1 to 8 of a message go out as they arrive, and only
  // the fields that the link state machine compares at the end are kept
  // here. The copy of the tables takes the others itself.
  assign header_char_valid = lanes_ready && char_valid && state == PARSE_MESSAGE && !message_closes &&
                             in_message_header;
  assign header_char_index = index[2:0];
  assign header_char       = char_data;

  assign message_header = {8'd0, message_bps, message_deadline, 64'd0, message_next_sync, 16'd0, message_flags,
                           6'd0, message_source};

  // The limit stays in place until the next credit set starts, at least two
  // character times after credit_valid.
  assign credit_limit = credit_bytes;

  assign crc_next     = crc32_step(crc32_step(crc32_step(crc, char_data[0]), char_data[1]), char_data[2]);
  assign at_length    = flags[1] ? at_void_length : at_data_length;
  assign char_bad     = any_k || any_error;

  assign header_sync  = flags[0];
  assign header_void  = flags[1];

  assign frame_closes   = end_code || start_frame || at_length;
  assign message_closes = end_code || start_frame || at_message_length;
  assign credit_good    = !bad && !any_error &&
                          crc8_byte(crc8_byte(credit_partial, char_data[0]), char_data[1]) == char_data[2];
  assign opens_message  = !start_frame && (state == PARSE_IDLE || (state == PARSE_CREDIT && any_k)) &&
                          !start_credit && start_message;
  assign unit_opens     = start_frame ||
                          ((state == PARSE_IDLE || (state == PARSE_CREDIT && any_k)) && (start_credit || start_message));

  // Character position. index_next holds index + 1, the position of the
  // character in hand, and the flags below hold its compares against
  // constants. All are loaded with index, so the wide word and assembly
  // enables start at flops and not behind an adder. Each flag is the compare
  // of the following position taken one count early on index_next (position
  // 4 is index_next 3, and index_next 511 wraps to 0), to keep the adder out
  // of the flag inputs too.
  assign position = unit_opens ? 9'd1 : index_next + 1'b1;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      index_next        <= 9'd1;
      phase             <= 2'd2;
      at_one            <= 1'b1;
      at_two            <= 1'b0;
      at_three          <= 1'b0;
      at_void_length    <= 1'b0;
      at_data_length    <= 1'b0;
      at_message_length <= 1'b0;
      in_payload        <= 1'b0;
      in_message_header <= 1'b1;
      in_message_table  <= 1'b0;
    end else if (lanes_ready && char_valid) begin
      index_next        <= position;
      phase             <= unit_opens ? 2'd2 : 2'(index_next[1:0] + 2'd2);
      at_one            <= unit_opens || index_next == 9'd0;
      at_two            <= !unit_opens && index_next == 9'd1;
      at_three          <= !unit_opens && index_next == 9'd2;
      at_void_length    <= !unit_opens && index_next == 9'd4;
      at_data_length    <= !unit_opens && index_next == 9'd260;
      at_message_length <= !unit_opens && index_next == 9'd95;
      in_payload        <= !unit_opens && at_least(32'(index_next), 3) && index_next != 9'd511;
      in_message_header <= unit_opens || !at_least(32'(index_next), 8);
      in_message_table  <= !unit_opens && at_least(32'(index_next), 8) && !at_least(32'(index_next), 94);
    end

`ifndef SYNTHESIS
  // Each position flop must equal the decode of index + 1 that it replaces,
  // in every cycle from the first reset on.
  logic       position_checked = 1'b0;
  logic [8:0] index_after;
  logic [9:0] flags_expected;
  logic [9:0] flags_held;

  assign index_after    = index + 1'b1;
  assign flags_expected = {index_after == 9'd1, index_after == 9'd2, index_after == 9'd3,
                           index_after == 9'd5, index_after == 9'd261, index_after == 9'd96,
                           at_least(32'(index_after), 4),
                           index_after != 9'd0 && !at_least(32'(index_after), 9),
                           at_least(32'(index_after), 9) && !at_least(32'(index_after), 95),
                           index_after == (flags[1] ? 9'd5 : 9'd261)};
  assign flags_held     = {at_one, at_two, at_three, at_void_length, at_data_length, at_message_length,
                           in_payload, in_message_header, in_message_table, at_length};

  // The else keeps the flop in the if-else form that Yosys needs for an
  // asynchronous load, since the proof reads this block.
  always_ff @(posedge clk or posedge rst)
    if (rst) position_checked <= 1'b1;
    else     position_checked <= position_checked;

  always_ff @(posedge clk)
    if (position_checked && !rst) begin
      assert (index_next == index_after)
        else $error("mesh_rx_parse: index_next %0d differs from index + 1 = %0d", index_next, index_after);
      assert (phase == 2'(index_after[1:0] + 2'd1))
        else $error("mesh_rx_parse: phase %0d wrong at index %0d", phase, index);
      assert (flags_held == flags_expected)
        else $error("mesh_rx_parse: position flags %b differ from %b at index %0d", flags_held, flags_expected, index);
    end
`endif

  // unit state and strobes
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state             <= PARSE_IDLE;
      index             <= '0;
      bad               <= 1'b0;
      flags             <= '0;
      header_valid      <= 1'b0;
      word_valid        <= 1'b0;
      frame_end         <= 1'b0;
      frame_good        <= 1'b0;
      frame_header_seen <= 1'b0;
      credit_valid      <= 1'b0;
      credit_source     <= '0;
      credit_flags      <= '0;
      message_start     <= 1'b0;
      message_end       <= 1'b0;
      message_good      <= 1'b0;
      table_write       <= 1'b0;
    end else begin
      header_valid  <= 1'b0;
      word_valid    <= 1'b0;
      frame_end     <= 1'b0;
      credit_valid  <= 1'b0;
      message_start <= 1'b0;
      message_end   <= 1'b0;
      table_write   <= 1'b0;

      if (!lanes_ready) begin
        if (state == PARSE_FRAME) begin
          frame_end  <= 1'b1;
          frame_good <= 1'b0;
        end
        if (state == PARSE_MESSAGE) begin
          message_end  <= 1'b1;
          message_good <= 1'b0;
        end
        state <= PARSE_IDLE;
      end else if (char_valid) begin
        index <= index_next;
        if (char_bad) bad <= 1'b1;

        case (state)
          PARSE_FRAME: begin
            if (frame_closes) begin
              frame_end         <= 1'b1;
              frame_good        <= end_code && at_length && !bad &&
                                   crc == CRC32_RESIDUE && source == expected_peer;
              frame_header_seen <= in_payload;
              state             <= PARSE_IDLE;
            end else begin
              if (at_one) flags <= char_data[1];
              if (at_three) header_valid <= 1'b1;
              if (in_payload && !flags[1] && phase == 2'd0) word_valid <= 1'b1;
            end
          end

          PARSE_CREDIT: begin
            if (any_k) begin
              state <= PARSE_IDLE;
            end else if (!at_one) begin
              state <= PARSE_IDLE;
              if (credit_good) begin
                credit_valid  <= 1'b1;
                credit_source <= char_data[1][1:0];
                credit_flags  <= char_data[1];
              end
            end
          end

          PARSE_MESSAGE: begin
            if (message_closes) begin
              message_end  <= 1'b1;
              message_good <= end_code && at_message_length && !bad && crc == CRC32_RESIDUE;
              state        <= PARSE_IDLE;
            end else if (in_message_table) begin
              table_write <= 1'b1;
            end
          end

          default: ;
        endcase

        // unit openings, also where a unit was cut short by another
        if (start_frame) begin
          state <= PARSE_FRAME;
          index <= '0;
          bad   <= 1'b0;
          flags <= '0;
        end else if (state == PARSE_IDLE || (state == PARSE_CREDIT && any_k)) begin
          if (start_credit) begin
            state <= PARSE_CREDIT;
            index <= '0;
            bad   <= 1'b0;
          end else if (start_message) begin
            state         <= PARSE_MESSAGE;
            index         <= '0;
            bad           <= 1'b0;
            message_start <= 1'b1;
          end
        end
      end
    end

  // Fields, words, CRC and table bytes. They are read only with the strobes
  // above, so they need no reset.
  always_ff @(posedge clk)
    if (lanes_ready && char_valid) begin
      crc <= crc_next;

      case (state)
        PARSE_FRAME:
          if (!frame_closes) begin
            if (at_one) begin
              source         <= char_data[0][1:0];
              header_version <= char_data[2];
            end
            if (at_two) header_bsn[15:0] <= {char_data[2], char_data[1]};
            if (at_three) begin
              header_bsn[31:16] <= {char_data[1], char_data[0]};
              assembly[7:0]     <= char_data[2];
              word_count        <= '0;
            end

            // payload words, bytes 10 and 11 of a word arrive with byte 0 of the next
            if (in_payload && !flags[1])
              case (phase)
                2'd0: begin
                  word_index    <= word_count;
                  word          <= {char_data[1], char_data[0], assembly};
                  word_count    <= word_count + 1'b1;
                  assembly[7:0] <= char_data[2];
                end
                2'd1: assembly[31:8]  <= {char_data[2], char_data[1], char_data[0]};
                2'd2: assembly[55:32] <= {char_data[2], char_data[1], char_data[0]};
                default: assembly[79:56] <= {char_data[2], char_data[1], char_data[0]};
              endcase
          end

        PARSE_CREDIT:
          if (!any_k && at_one) begin
            credit_bytes[23:0] <= {char_data[2], char_data[1], char_data[0]};
            credit_partial     <= crc8_byte(crc8_byte(crc8_byte(8'd0, char_data[0]), char_data[1]), char_data[2]);
          end else if (!any_k) begin
            credit_bytes[31:24] <= char_data[0];
          end

        PARSE_MESSAGE:
          if (!message_closes) begin
            if (in_message_table) begin
              table_row  <= 7'(index_next - 9'd9);
              table_data <= {char_data[2][6:0], char_data[1][6:0], char_data[0][6:0]};
            end
          end

        default: ;
      endcase

      if (start_frame || opens_message) crc <= CRC32_INIT;
    end

  // Message header bytes 0 and 1, 4 to 11 and 20 to 23, kept a cycle after
  // their character. The fields are compared only at the end of the message,
  // and the stage keeps the character decode off the path to the field
  // registers, which sit with their readers.
  logic [3:0]       message_char_index = '0;
  logic [2:0][7:0]  message_char = '0;

  always_ff @(posedge clk or posedge rst)
    if (rst) message_char_load <= 1'b0;
    else     message_char_load <= lanes_ready && char_valid && state == PARSE_MESSAGE && !message_closes &&
                                  !at_least(32'(index_next), 9);

  always_ff @(posedge clk) begin
    message_char_index <= index_next[3:0];
    message_char       <= char_data;

    if (message_char_load)
      case (message_char_index)
        4'd1: begin
          message_source <= message_char[0][1:0];
          message_flags  <= message_char[1];
        end
        4'd2: message_next_sync[15:0]  <= {message_char[2], message_char[1]};
        4'd3: message_next_sync[39:16] <= message_char;
        4'd4: message_next_sync[63:40] <= message_char;
        4'd7: message_deadline         <= message_char[2];
        4'd8: message_bps              <= message_char;
        default: ;
      endcase
  end

endmodule
