// Character scheduler and framer of the link transmitter
//
// At every character-time boundary we pick the next unit: a credit set when a
// frame or message has just ended or the idle has run long, else the queue
// head as a block or void frame while running, else a training message while
// not running, else idle. The character after the one presented is built in
// the cycle of tx_take. Block payload and the message tables are read from the
// store a word ahead, and the CRC-32 is computed over the bytes as they leave.

module mesh_tx_frame
  import node_pkg::*;
  import crc32_pkg::CRC32_INIT;
#(
  parameter int IDLE_CREDIT = 60,
  parameter int MESSAGE_GAP = 40
) (
  input  logic        clk,
  input  logic        rst,
  input  logic [1:0]  node_id,

  // front end
  input  logic        tx_take,
  output logic [2:0]  tx_char_k,
  output logic [2:0][7:0] tx_char_data,

  input  logic        enable,
  input  logic        running,

  // credit set and message fields
  input  logic        timing_valid,
  input  logic [31:0] local_bsn,
  input  logic        own_ready,
  input  logic        own_ack,
  input  logic        message_allowed,
  input  logic [63:0] next_sync_bsn,
  input  logic [5:0]  deadline,
  input  logic [23:0] blocks_per_sync,

  // table snapshot, its versions, armed flag and switch BSN in word 22
  input  logic        snapshot_valid,
  input  logic        snapshot_buffer,
  output logic [1:0]  buffer_in_use,

  // queue head
  input  logic        head_valid,
  input  logic        head_void,
  input  logic [31:0] head_bsn,
  input  logic        head_sync,
  input  logic [7:0]  head_version,
  input  logic        head_slot,
  output logic        head_taken,
  output logic        block_done,

  // store read port, data one cycle after the enable
  output logic        read_enable,
  output logic [6:0]  read_addr = '0,
  input  logic [95:0] read_data,

  output logic        frame_event,
  output logic        void_event
);

  typedef enum logic [2:0] {
    UNIT_IDLE, UNIT_CREDIT, UNIT_BLOCK, UNIT_VOID, UNIT_MESSAGE
  } unit_t;

  // value >= limit for a constant limit, built from the bits so that it
  // maps to LUTs rather than to a carry chain
  function automatic logic at_least(input logic [31:0] value, input logic [31:0] limit);
    logic result;
    result = 1'b1;
    for (int i = 0; i < 32; i++)
      result = limit[i] ? value[i] && result : value[i] || result;
    return result;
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

  unit_t       unit;
  logic [8:0]  index;
  logic [31:0] crc = '0;
  logic [95:0] word = '0;
  logic [6:0]  word_count = 7'd1;

  // latched unit fields
  logic [31:0] frame_bsn = '0;
  logic        frame_sync = 1'b0;
  logic [7:0]  frame_version = '0;
  logic        frame_slot = 1'b0;
  logic [47:0] credit_bytes = '0;
  logic        message_buffer = 1'b0;
  logic [7:0]  message_active_version;
  logic [7:0]  message_pending_version;
  logic        message_armed;
  logic [63:0] message_switch_bsn;

  // The EBR output without its register is too slow for the character path
  // on grade 7, so its low three bytes, which go out at the take that loads
  // a word, pass a fabric register first. Whole words and the snapshot
  // fields are loaded straight from the store output, which holds between
  // reads. A read issued at a take is therefore usable at the third take.
  logic [23:0] fetched = '0;

  always_ff @(posedge clk)
    fetched <= read_data[23:0];

  // Versions, armed flag and switch BSN of the newest snapshot (word 22),
  // read while no unit uses the store, and good for a message only while
  // the newest snapshot has not changed since.
  logic        meta_read;
  logic [1:0]  meta_due;
  logic [1:0]  meta_tag = '0;
  logic [80:0] meta = '0;
  logic        meta_buffer;
  logic        meta_ok;
  logic        last_buffer;

  assign {message_active_version, message_pending_version, message_armed, message_switch_bsn} = meta;

  logic        need_credit;
  logic [6:0]  idle_count;
  logic [6:0]  message_gap;

  assign buffer_in_use[0] = unit == UNIT_MESSAGE && !message_buffer;
  assign buffer_in_use[1] = unit == UNIT_MESSAGE && message_buffer;

  // unit boundary and the next unit
  logic  at_end;
  unit_t unit_next;
  logic  choose;

  always_comb
    case (unit)
      UNIT_CREDIT:  at_end = index == 9'd2;
      UNIT_BLOCK:   at_end = index == 9'd261;
      UNIT_VOID:    at_end = index == 9'd5;
      UNIT_MESSAGE: at_end = index == 9'd96;
      default:      at_end = 1'b1;
    endcase

  assign choose = tx_take && at_end && enable;

  // A credit set follows every frame and message, so one sits in every gap.
  always_comb
    if (need_credit || unit == UNIT_BLOCK || unit == UNIT_VOID || unit == UNIT_MESSAGE ||
        at_least(32'(idle_count), IDLE_CREDIT))
      unit_next = UNIT_CREDIT;
    else if (running && head_valid)
      unit_next = head_void ? UNIT_VOID : UNIT_BLOCK;
    else if (!running && snapshot_valid && meta_ok && meta_buffer == snapshot_buffer && message_allowed &&
             at_least(32'(message_gap), MESSAGE_GAP))
      unit_next = UNIT_MESSAGE;
    else
      unit_next = UNIT_IDLE;

  assign head_taken  = choose && (unit_next == UNIT_BLOCK || unit_next == UNIT_VOID);
  assign frame_event = choose && unit_next == UNIT_BLOCK;
  assign void_event  = choose && unit_next == UNIT_VOID;
  assign block_done  = unit == UNIT_BLOCK && (choose || !enable);
  assign meta_read   = enable && (unit == UNIT_IDLE || unit == UNIT_CREDIT) &&
                       !(choose && (unit_next == UNIT_BLOCK || unit_next == UNIT_MESSAGE));

  // credit set contents
  logic [31:0] credit_limit;
  logic [7:0]  credit_flags;
  logic [7:0]  credit_crc;

  assign credit_limit = timing_valid ? local_bsn - 1'b1 : 32'd0;
  assign credit_flags = {2'b00, timing_valid, timing_valid, own_ack, own_ready, node_id};

  always_comb begin
    credit_crc = '0;
    for (int b = 0; b < 4; b++) credit_crc = crc8_byte(credit_crc, credit_limit[8*b +: 8]);
    credit_crc = crc8_byte(credit_crc, credit_flags);
  end

  // message header, bytes 0 to 23
  logic [23:0][7:0] message_header;

  always_comb begin
    message_header[0] = {6'd0, node_id};
    message_header[1] = {4'd0, own_ack, message_armed, own_ready, timing_valid};
    message_header[2] = message_active_version;
    message_header[3] = message_pending_version;
    for (int b = 0; b < 8; b++) begin
      message_header[4 + b]  = next_sync_bsn[8*b +: 8];
      message_header[12 + b] = message_switch_bsn[8*b +: 8];
    end
    message_header[20] = {2'd0, deadline};
    for (int b = 0; b < 3; b++) message_header[21 + b] = blocks_per_sync[8*b +: 8];
  end

  // Next character. Positions are decoded from the index of the character
  // presented now. Three bytes step the reflected CRC-32 as one XOR into the
  // low 24 bits of the state and 24 shifts, so crc holds the state before
  // the presented character with that character's bytes already added, and
  // the shifts run on crc alone.
  logic [8:0]       index_next;
  logic [2:0]       k_next;
  logic [2:0][7:0]  data_next;
  logic             counts_next;
  logic             counts;
  logic [2:0][7:0]  lanes;
  logic             load_word;
  logic [31:0]      crc_ahead;
  logic [31:0]      crc_final;
  logic [7:0]       head_byte0;
  logic [7:0]       head_byte1;
  logic             crc_head;
  logic             crc_tail;
  logic             end_code;
  logic [11:0][7:0] word_bytes;
  logic [2:0][7:0]  read_bytes;
  logic [7:0]       frame_flags;

  assign index_next  = at_end ? 9'd0 : index + 1'b1;
  assign word_bytes  = word;
  assign read_bytes  = fetched;
  assign frame_flags = {6'd0, unit == UNIT_VOID, frame_sync};

  // data bytes of the character after index, before the CRC goes in
  always_comb begin
    lanes     = '0;
    load_word = 1'b0;
    case (unit)
      UNIT_CREDIT:
        lanes = index == 9'd0 ? credit_bytes[23:0] : credit_bytes[47:24];

      UNIT_BLOCK, UNIT_VOID:
        if (index == 9'd0)
          lanes = {frame_version, frame_flags, {6'd0, node_id}};
        else if (index == 9'd1)
          lanes = {frame_bsn[15:8], frame_bsn[7:0], 8'd0};
        else if (index == 9'd2) begin
          lanes     = {read_bytes[0], frame_bsn[31:16]};
          load_word = unit == UNIT_BLOCK;
        end else
          case (index[1:0])
            2'd2: begin
              lanes     = {read_bytes[0], word_bytes[11], word_bytes[10]};
              load_word = 1'b1;
            end
            2'd3:    lanes = {word_bytes[3], word_bytes[2], word_bytes[1]};
            2'd0:    lanes = {word_bytes[6], word_bytes[5], word_bytes[4]};
            default: lanes = {word_bytes[9], word_bytes[8], word_bytes[7]};
          endcase

      UNIT_MESSAGE:
        if (index[8:3] == '0) begin
          for (int c = 1; c <= 8; c++)
            if (index[2:0] == 3'(c - 1))
              lanes = {message_header[3*c - 1], message_header[3*c - 2], message_header[3*c - 3]};
        end else
          case (index[1:0])
            2'd0: begin
              lanes     = fetched[23:0];
              load_word = 1'b1;
            end
            2'd1:    lanes = {word_bytes[5], word_bytes[4], word_bytes[3]};
            2'd2:    lanes = {word_bytes[8], word_bytes[7], word_bytes[6]};
            default: lanes = {word_bytes[11], word_bytes[10], word_bytes[9]};
          endcase

      default: ;
    endcase
  end

  // CRC byte 0 goes in lane 2, then bytes 1 to 3, then K29.7
  assign crc_head = (unit == UNIT_BLOCK && index == 9'd258) || (unit == UNIT_VOID && index == 9'd2) ||
                    (unit == UNIT_MESSAGE && index == 9'd93);
  assign crc_tail = (unit == UNIT_BLOCK && index == 9'd259) || (unit == UNIT_VOID && index == 9'd3) ||
                    (unit == UNIT_MESSAGE && index == 9'd94);
  assign end_code = (unit == UNIT_BLOCK && index == 9'd260) || (unit == UNIT_VOID && index == 9'd4) ||
                    (unit == UNIT_MESSAGE && index == 9'd95);

  always_comb
    case (unit)
      UNIT_VOID:  {head_byte1, head_byte0} = frame_bsn[31:16];
      UNIT_BLOCK: {head_byte1, head_byte0} = {word_bytes[11], word_bytes[10]};
      default:    {head_byte1, head_byte0} = {word_bytes[4], word_bytes[3]};
    endcase

  assign crc_ahead = counts ? crc32_step(crc32_step(crc32_step(crc, 8'd0), 8'd0), 8'd0) : crc;

  // CRC byte 0 also covers the two bytes that share its character, added
  // apart from the state part because the CRC is linear. Only its low byte
  // is built. That character is counted into crc, and a state S stepped over
  // its own inverted low byte becomes (S >> 8) ^ CRC_TAIL, so the other three
  // CRC bytes come out of crc_ahead at the next character with a constant
  // flip.
  localparam logic [31:0] CRC_TAIL = crc32_step(32'd0, 8'hFF);

  logic [31:0] crc_state_part;
  logic [31:0] crc_byte_part;

  assign crc_state_part = crc32_step(crc32_step(crc32_step(crc32_step(crc32_step(crc, 8'd0), 8'd0), 8'd0), 8'd0),
                                     8'd0);
  assign crc_byte_part  = crc32_step(crc32_step(32'd0, head_byte0), head_byte1);
  assign crc_final      = crc_state_part ^ crc_byte_part;

  always_comb begin
    k_next      = '0;
    data_next   = lanes;
    counts_next = 1'b0;
    if (at_end) begin
      k_next = 3'b111;
      case (unit_next)
        UNIT_CREDIT:           data_next = {3{K28_1}};
        UNIT_BLOCK, UNIT_VOID: data_next = {3{K27_7}};
        UNIT_MESSAGE:          data_next = {3{K23_7}};
        default:               data_next = {3{K28_5}};
      endcase
    end else if (unit == UNIT_IDLE) begin
      k_next    = 3'b111;
      data_next = {3{K28_5}};
    end else if (end_code) begin
      k_next    = 3'b111;
      data_next = {3{K29_7}};
    end else if (crc_tail) begin
      data_next = ~(crc_ahead[23:0] ^ CRC_TAIL[23:0]);
    end else if (crc_head) begin
      data_next   = {~crc_final[7:0], head_byte1, head_byte0};
      counts_next = 1'b1;
    end else begin
      counts_next = unit != UNIT_CREDIT;
    end
  end

  // state
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      unit         <= UNIT_IDLE;
      index        <= '0;
      counts       <= 1'b0;
      tx_char_k    <= 3'b111;
      tx_char_data <= {3{K28_5}};
      need_credit  <= 1'b1;
      idle_count   <= '0;
      message_gap  <= '0;
      read_enable  <= 1'b0;
    end else if (!enable) begin
      // The front end sends idle while the link is disabled, so we wait at a
      // unit boundary and start clean when it is enabled again.
      unit         <= UNIT_IDLE;
      index        <= '0;
      tx_char_k    <= 3'b111;
      tx_char_data <= {3{K28_5}};
      need_credit  <= 1'b1;
      read_enable  <= 1'b0;
    end else begin
      read_enable <= meta_read;

      if (tx_take) begin
        index        <= index_next;
        counts       <= counts_next;
        tx_char_k    <= k_next;
        tx_char_data <= data_next;

        if (at_end) begin
          unit <= unit_next;

          need_credit <= 1'b0;

          if (unit_next == UNIT_IDLE && unit == UNIT_IDLE)
            idle_count <= (idle_count == 7'd127) ? idle_count : idle_count + 1'b1;
          else
            idle_count <= '0;

          if (unit_next == UNIT_MESSAGE)
            message_gap <= '0;
          else if (message_gap != 7'd127)
            message_gap <= message_gap + 1'b1;

          if (unit_next == UNIT_BLOCK || unit_next == UNIT_MESSAGE) read_enable <= 1'b1;
        end else if (load_word && word_count != 7'd64) begin
          read_enable <= 1'b1;
        end
      end
    end

  // CRC state and store addressing, set before every use
  always_ff @(posedge clk)
    if (enable) begin
      if (meta_read) read_addr <= {snapshot_buffer, 6'd22};

      if (tx_take) begin
        crc <= at_end ? CRC32_INIT : crc_ahead ^ (counts_next ? {8'd0, data_next} : 32'd0);

        // first word of a block or of the table snapshot
        if (at_end) begin
          if (unit_next == UNIT_BLOCK)        read_addr <= {head_slot, 6'd0};
          else if (unit_next == UNIT_MESSAGE) read_addr <= {snapshot_buffer, 6'd0};
        end else if (load_word && word_count != 7'd64) begin
          read_addr <= {unit == UNIT_MESSAGE ? message_buffer : frame_slot, word_count[5:0]};
        end
      end
    end

  // A block or message always follows a credit set or idle, so the word
  // count restarts there, from the unit register alone.
  always_ff @(posedge clk)
    if (unit == UNIT_IDLE || unit == UNIT_CREDIT)
      word_count <= 7'd1;
    else if (enable && tx_take && !at_end && load_word && word_count != 7'd64)
      word_count <= word_count + 1'b1;

  always_ff @(posedge clk)
    if (tx_take && load_word) word <= read_data;

  always_ff @(posedge clk)
    if (choose) begin
      if (unit_next == UNIT_BLOCK || unit_next == UNIT_VOID) begin
        frame_bsn     <= head_bsn;
        frame_sync    <= head_sync;
        frame_version <= head_version;
        frame_slot    <= head_slot;
      end
      if (unit_next == UNIT_CREDIT)
        credit_bytes <= {credit_crc, credit_flags, credit_limit};
      if (unit_next == UNIT_MESSAGE) begin
        message_buffer <= snapshot_buffer;
      end
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      meta_due    <= '0;
      meta_buffer <= 1'b0;
      meta_ok     <= 1'b0;
      last_buffer <= 1'b0;
    end else begin
      // A read issued before the snapshot turned valid can meet the write
      // of word 22 in the same cycle and return no defined word, so it is
      // dropped.
      meta_due    <= {meta_due[0], meta_read && snapshot_valid && snapshot_buffer == last_buffer};
      last_buffer <= snapshot_buffer;
      // Reads that land during a message are dropped, so meta holds the
      // message's fields. They were issued for the message's own snapshot,
      // which does not change while it is the newest.
      if (meta_due[1] && unit != UNIT_MESSAGE) begin
        meta_buffer <= meta_tag[1];
        meta_ok     <= 1'b1;
      end
      if (snapshot_buffer != last_buffer || !snapshot_valid) meta_ok <= 1'b0;
    end

  always_ff @(posedge clk) begin
    meta_tag <= {meta_tag[0], snapshot_buffer};
    if (meta_due[1] && unit != UNIT_MESSAGE) meta <= read_data[80:0];
  end

endmodule
