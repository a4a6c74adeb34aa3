// Testbench of the digitizer port
//
// A digitizer model sends 8b/10b frames on five lanes from the forwarded
// clock, with bit slip, lane skew and faults chosen by +test. A model of the
// count and restore rules predicts every block, and a scoreboard checks the
// port output against it and against the payload that was sent.

module tb_digitizer_port;

  import node_pkg::*;
  import crc32_pkg::*;

  localparam int LANES        = DIG_LANES;
  localparam int BLOCK_CHARS  = 384;
  localparam int FRAME_CHARS  = 312;
  localparam int FRAME_BYTES  = DIG_FRAME_BYTES;
  localparam int HUNT_LIMIT   = 512;

  // idle characters ahead of every lane that move the frames onto the strobes
  localparam int SKEW_IN_FRAME = 200;
  localparam logic [11:0] BAD_SOURCE_ADDRESSES [4] = '{12'h024, 12'h022, 12'h078, 12'h07C};

  // test selection and settings
  string       test_name;
  int unsigned blocks_per_sync_value = 8;
  longint unsigned start_bsn         = 64'd1_000_000;
  int          local_offset          = 2;
  int          idle_blocks           = 16;
  int          run_blocks            = 96;
  int          slip     [LANES]      = '{0, 0, 0, 0, 0};
  int          skew     [LANES]      = '{0, 0, 0, 0, 0};
  int          dig_half_period       = 3333;
  int          link_half_period      = 6670;
  bit          strict                = 1;
  bit          send_frames           = 1;
  bit          timing_ok             = 1;

  // faults by frame number (frame 0 is the first frame sent)
  typedef enum int {
    FAULT_NONE, FAULT_CRC, FAULT_CRC_FLAGS, FAULT_DROP, FAULT_EXTRA_SYNC,
    FAULT_MISSING_SYNC, FAULT_BSN, FAULT_PORT, FAULT_CODE, FAULT_LATE_LANE, FAULT_NO_START
  } fault_t;

  fault_t faults [int];

  // one lane sends its K27.7 and the rest of a frame late
  int late_lane  = 0;
  int late_chars = 0;
  bit late_lost  = 0;

  // one lane sends D21.5 in place of its K27.7, with every frame skewed
  localparam logic [7:0] D21_5 = 8'hB5;
  localparam int NO_START_FRAME = 21;

  int start_lane = 0;
  int lane_lead  = 0;

  int failures = 0;
  int checks   = 0;

  function automatic void fail(input string message);
    failures++;
    $display("%t FAIL %s: %s", $time, test_name, message);
  endfunction

  function automatic void expect_true(input bit condition, input string message);
    checks++;
    if (!condition)
      fail(message);
  endfunction

  // clocks and resets
  logic dig_clk  = 1'b0;
  logic link_clk = 1'b0;
  logic dig_rst  = 1'b1;
  logic link_rst = 1'b1;
  logic link_node_rst = 1'b1;
  bit   dig_clock_running = 1;

  always #(dig_half_period)  if (dig_clock_running) dig_clk = ~dig_clk;
  always #(link_half_period) link_clk = ~link_clk;

  // DUT
  logic [LANES-1:0][3:0] lane_bits = '0;
  logic [LANES-1:0]      delay_loadn;
  logic [LANES-1:0]      delay_move;
  logic [LANES-1:0]      delay_direction;
  logic                  block_strobe = 1'b0;
  logic [63:0]           block_bsn = '0;
  logic                  block_sync = 1'b0;
  logic [1:0]            node_id = 2'd2;
  logic                  timing_valid = 1'b0;
  logic                  cfg_valid = 1'b0;
  logic                  cfg_write = 1'b0;
  logic [11:0]           cfg_addr = '0;
  logic [31:0]           cfg_wdata = '0;
  logic                  cfg_done;
  logic [31:0]           cfg_rdata;
  logic [7:0]            cfg_status;
  logic                  dig_block_start;
  logic [63:0]           dig_bsn;
  logic                  dig_sync;
  logic                  dig_word_valid;
  logic [6:0]            dig_word_index;
  logic [95:0]           dig_word;
  logic                  dig_block_end;
  logic                  dig_block_good;
  logic                  dig_aligned;

  digitizer_port #(.PORT(1'b1)) dut (
    .dig_clk         (dig_clk),
    .dig_rst         (dig_rst),
    .lane_bits       (lane_bits),
    .delay_loadn     (delay_loadn),
    .delay_move      (delay_move),
    .delay_direction (delay_direction),
    .delay_limit     ('0),
    .link_clk        (link_clk),
    .link_rst        (link_rst),
    .link_node_rst   (link_node_rst),
    .block_strobe    (block_strobe),
    .block_bsn       (block_bsn),
    .block_sync      (block_sync),
    .timing_valid    (timing_valid),
    .node_id         (node_id),
    .blocks_per_sync (blocks_per_sync_value),
    .cfg_valid       (cfg_valid),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_done        (cfg_done),
    .cfg_rdata       (cfg_rdata),
    .cfg_status      (cfg_status),
    .dig_block_start (dig_block_start),
    .dig_bsn         (dig_bsn),
    .dig_sync        (dig_sync),
    .dig_word_valid  (dig_word_valid),
    .dig_word_index  (dig_word_index),
    .dig_word        (dig_word),
    .dig_block_end   (dig_block_end),
    .dig_block_good  (dig_block_good),
    .dig_aligned     (dig_aligned)
  );

  // 8b/10b encoder
  // Tables in the written order abcdei and fghj, RD- forms.
  function automatic logic [5:0] six_minus(input int x);
    case (x)
      0: return 6'b100111;  1: return 6'b011101;  2: return 6'b101101;  3: return 6'b110001;
      4: return 6'b110101;  5: return 6'b101001;  6: return 6'b011001;  7: return 6'b111000;
      8: return 6'b111001;  9: return 6'b100101; 10: return 6'b010101; 11: return 6'b110100;
     12: return 6'b001101; 13: return 6'b101100; 14: return 6'b011100; 15: return 6'b010111;
     16: return 6'b011011; 17: return 6'b100011; 18: return 6'b010011; 19: return 6'b110010;
     20: return 6'b001011; 21: return 6'b101010; 22: return 6'b011010; 23: return 6'b111010;
     24: return 6'b110011; 25: return 6'b100110; 26: return 6'b010110; 27: return 6'b110110;
     28: return 6'b001110; 29: return 6'b101110; 30: return 6'b011110; default: return 6'b101011;
    endcase
  endfunction

  function automatic logic [3:0] four_minus(input int y, input bit alternate);
    if (y == 7)
      return alternate ? 4'b0111 : 4'b1110;
    case (y)
      0: return 4'b1011; 1: return 4'b1001; 2: return 4'b0101; 3: return 4'b1100;
      4: return 4'b1101; 5: return 4'b1010; default: return 4'b0110;
    endcase
  endfunction

  function automatic int ones(input logic [9:0] value, input int width);
    int count = 0;
    for (int i = 0; i < width; i++)
      count += int'(value[i]);
    return count;
  endfunction

  // returns the character in wire order, bit 0 first
  function automatic logic [9:0] encode(input logic [7:0] value, input bit control, inout bit disparity);
    int         x = int'(value[4:0]);
    int         y = int'(value[7:5]);
    logic [5:0] six;
    logic [3:0] four;
    logic [9:0] written;
    logic [9:0] wire_order;
    bit         alternate;

    if (control && x == 28) begin
      six = disparity ? 6'b110000 : 6'b001111;
    end else begin
      six = six_minus(x);
      if (disparity && (ones({4'd0, six}, 6) != 3 || six == 6'b111000))
        six = ~six;
    end
    if (ones({4'd0, six}, 6) == 4) disparity = 1;
    else if (ones({4'd0, six}, 6) == 2) disparity = 0;

    if (control && x == 28) begin
      case (y)
        0: four = 4'b0100; 1: four = 4'b1001; 2: four = 4'b0101; 3: four = 4'b0011;
        4: four = 4'b0010; 5: four = 4'b1010; 6: four = 4'b0110; default: four = 4'b1000;
      endcase
      if (six == 6'b110000)
        four = ~four;
    end else begin
      alternate = control ||
                  (!disparity && (x == 17 || x == 18 || x == 20)) ||
                  ( disparity && (x == 11 || x == 13 || x == 14));
      four = four_minus(y, alternate);
      if (disparity && (ones({6'd0, four}, 4) != 2 || four == 4'b1100))
        four = ~four;
    end
    if (ones({6'd0, four}, 4) == 3) disparity = 1;
    else if (ones({6'd0, four}, 4) == 1) disparity = 0;

    written = {six, four};
    for (int i = 0; i < 10; i++)
      wire_order[i] = written[9-i];
    return wire_order;
  endfunction

  // decoder against the encoder and the size of the code
  logic [9:0] check_code = '0;
  logic       check_disparity = 1'b0;
  logic [7:0] check_data;
  logic       check_control;
  logic       check_code_error;
  logic       check_disparity_error;
  logic       check_disparity_out;

  dig_decode_8b10b check_decoder (
    .code            (check_code),
    .disparity_in    (check_disparity),
    .data            (check_data),
    .control         (check_control),
    .code_error      (check_code_error),
    .disparity_error (check_disparity_error),
    .disparity_out   (check_disparity_out)
  );

  localparam logic [7:0] CONTROL_CHARACTERS [12] = '{
    8'h1C, 8'h3C, 8'h5C, 8'h7C, 8'h9C, 8'hBC, 8'hDC, 8'hFC, 8'hF7, 8'hFB, 8'hFD, 8'hFE};

  task automatic check_code_table();
    for (int disparity = 0; disparity < 2; disparity++) begin
      int valid = 0;
      bit seen [512];
      for (int i = 0; i < 512; i++)
        seen[i] = 0;
      for (int code = 0; code < 1024; code++) begin
        check_code      = 10'(code);
        check_disparity = disparity[0];
        #1;
        if (!check_code_error && !check_disparity_error) begin
          valid++;
          expect_true(!seen[{check_control, check_data}], $sformatf("two codes decode to %h", {check_control, check_data}));
          seen[{check_control, check_data}] = 1;
        end
      end
      expect_true(valid == 268, $sformatf("%0d valid codes at RD%s, expected 268", valid, disparity ? "+" : "-"));

      for (int value = 0; value < 268; value++) begin
        bit         control = value >= 256;
        logic [7:0] byte_value = control ? CONTROL_CHARACTERS[value - 256] : 8'(value);
        bit         running = disparity[0];
        check_code      = encode(byte_value, control, running);
        check_disparity = disparity[0];
        #1;
        expect_true(check_data == byte_value && check_control == control && !check_code_error &&
                    !check_disparity_error && check_disparity_out == running,
                    $sformatf("round trip of %s%h at RD%s", control ? "K" : "D", byte_value, disparity ? "+" : "-"));
        expect_true(ones(check_code, 10) >= 4 && ones(check_code, 10) <= 6, "unbalanced character");
      end
    end
  endtask

  // frame content
  function automatic logic [7:0] payload_byte(input longint unsigned bsn, input int word, input int index);
    if (word == 0 && index < 8)
      return bsn[8*index +: 8];
    return 8'((bsn * 131) + longint'(word * 29) + longint'(index * 7) + (bsn >> 32) + 8'h5A);
  endfunction

  function automatic logic [95:0] payload_word(input longint unsigned bsn, input int word);
    logic [95:0] value;
    for (int i = 0; i < 12; i++)
      value[8*i +: 8] = payload_byte(bsn, word, i);
    return value;
  endfunction

  function automatic bit is_sync(input longint unsigned bsn);
    return bsn % longint'(blocks_per_sync_value) == 0;
  endfunction

  function automatic logic [31:0] crc_of(input logic [7:0] bytes [FRAME_BYTES], input int count);
    logic [31:0] crc = 32'hFFFF_FFFF;
    for (int j = 0; j < count; j++) begin
      crc ^= {24'd0, bytes[j]};
      for (int k = 0; k < 8; k++)
        crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
    end
    return ~crc;
  endfunction

  // what the digitizer sent, in order
  typedef struct {
    longint unsigned bsn;
    bit              sync_flag;
    bit              true_sync;
    logic [31:0]     bsn_field;
    bit              port_ok;
    bit              frame_ok;
  } sent_t;

  sent_t sent [$];

  // lane streams, one ring of bits per lane
  // Plain arrays with indices, because queue methods inside nested loops
  // misbehave in this simulator.
  localparam int RING = 1 << 16;

  bit     lane_ring [LANES][RING];
  int     ring_write [LANES] = '{0, 0, 0, 0, 0};
  int     ring_read  [LANES] = '{0, 0, 0, 0, 0};
  bit     lane_disparity [LANES];
  int     block_number = 0;
  int     char_in_block = 0;
  int     frame_number = 0;
  logic [7:0] frame_bytes [FRAME_BYTES];
  bit     frame_this_block;
  int     code_fault_char = -1;
  int     no_start_lane = -1;
  int     lane_late [LANES] = '{0, 0, 0, 0, 0};

  // comma spacing for the hunt test
  // A lane with a comma gap of n sends K28.5 and then n data characters, over
  // and over. A quiet run sends that many data characters first.
  int     comma_gap    [LANES] = '{-1, -1, -1, -1, -1};
  int     gap_position [LANES] = '{0, 0, 0, 0, 0};
  int     quiet_run    [LANES] = '{0, 0, 0, 0, 0};
  int     filler_count [LANES] = '{0, 0, 0, 0, 0};

  task automatic push_char(input int lane, input logic [7:0] value, input bit control);
    logic [9:0] code;
    bit         disparity = lane_disparity[lane];
    code = encode(value, control, disparity);
    lane_disparity[lane] = disparity;
    for (int i = 0; i < 10; i++)
      push_bit(lane, code[i]);
  endtask

  task automatic push_filler(input int lane);
    push_char(lane, 8'(filler_count[lane] * 37 + lane * 11), 0);
    filler_count[lane]++;
  endtask

  task automatic push_bit(input int lane, input bit value);
    lane_ring[lane][ring_write[lane] % RING] = value;
    ring_write[lane]++;
  endtask

  function automatic int held_bits(input int lane);
    return ring_write[lane] - ring_read[lane];
  endfunction

  task automatic build_frame();
    longint unsigned bsn = start_bsn + longint'(frame_number);
    fault_t          fault = faults.exists(frame_number) ? faults[frame_number] : FAULT_NONE;
    sent_t           record;
    logic [31:0]     crc;

    frame_this_block = fault != FAULT_DROP;
    code_fault_char  = -1;
    no_start_lane    = fault == FAULT_NO_START ? start_lane : -1;
    lane_late        = '{0, 0, 0, 0, 0};
    if (fault == FAULT_LATE_LANE)
      lane_late[late_lane] = late_chars;

    record.bsn       = bsn;
    record.true_sync = is_sync(bsn);
    record.sync_flag = record.true_sync;
    record.bsn_field = bsn[31:0];
    record.port_ok   = 1;
    record.frame_ok  = 1;
    if (fault == FAULT_EXTRA_SYNC)   record.sync_flag = 1;
    if (fault == FAULT_MISSING_SYNC) record.sync_flag = 0;
    if (fault == FAULT_BSN)          record.bsn_field = bsn[31:0] + 32'd7;
    if (fault == FAULT_PORT)         record.port_ok   = 0;

    for (int j = 0; j < 4; j++)
      frame_bytes[j] = record.bsn_field[8*j +: 8];
    frame_bytes[4] = {7'd0, record.sync_flag};
    frame_bytes[5] = record.port_ok ? 8'd1 : 8'd0;
    for (int j = 6; j < 10; j++)
      frame_bytes[j] = 8'd0;
    for (int word = 0; word < SUBBANDS; word++)
      for (int i = 0; i < 12; i++)
        frame_bytes[10 + 12*word + i] = payload_byte(bsn, word, i);
    crc = crc_of(frame_bytes, 1546);
    for (int j = 0; j < 4; j++)
      frame_bytes[1546 + j] = crc[8*j +: 8];

    if (fault == FAULT_CRC) begin
      frame_bytes[700] ^= 8'h10;
      record.frame_ok = 0;
    end
    if (fault == FAULT_CRC_FLAGS) begin
      frame_bytes[4] ^= 8'h01;
      record.frame_ok  = 0;
      record.sync_flag = !record.sync_flag;
    end
    if (fault == FAULT_CODE) begin
      code_fault_char = 150;
      record.frame_ok = 0;
    end

    if (frame_this_block && !(fault == FAULT_LATE_LANE && late_lost) && fault != FAULT_NO_START)
      sent.push_back(record);
    frame_number++;
  endtask

  task automatic next_char_time();
    int  position = char_in_block;
    bit  sending;

    if (position == 0 && block_number >= idle_blocks && send_frames)
      build_frame();
    sending = block_number >= idle_blocks && send_frames && frame_this_block;

    for (int lane = 0; lane < LANES; lane++) begin
      int lane_position = position - lane_late[lane];
      if (quiet_run[lane] > 0) begin
        push_filler(lane);
        quiet_run[lane]--;
      end else if (comma_gap[lane] >= 0) begin
        if (gap_position[lane] == 0)
          push_char(lane, K28_5, 1);
        else
          push_filler(lane);
        gap_position[lane] = (gap_position[lane] + 1) % (comma_gap[lane] + 1);
      end else if (!sending || lane_position < 0 || lane_position >= FRAME_CHARS)
        push_char(lane, K28_5, 1);
      else if (lane_position == 0 && lane == no_start_lane)
        push_char(lane, D21_5, 0);
      else if (lane_position == 0)
        push_char(lane, K27_7, 1);
      else if (lane_position == FRAME_CHARS - 1)
        push_char(lane, K29_7, 1);
      else if (lane_position == code_fault_char && lane == 2) begin
        for (int i = 0; i < 10; i++)
          push_bit(lane, i < 5);
      end else
        push_char(lane, frame_bytes[5*(lane_position-1) + lane], 0);
    end

    char_in_block++;
    if (char_in_block == BLOCK_CHARS) begin
      char_in_block = 0;
      block_number++;
    end
  endtask

  // lanes start with their own slip in bits and skew in idle characters
  task automatic start_lanes();
    for (int lane = 0; lane < LANES; lane++) begin
      lane_disparity[lane] = 0;
      for (int i = 0; i < slip[lane]; i++)
        push_bit(lane, i % 2 == 1);
      for (int i = 0; i < skew[lane]; i++)
        push_char(lane, K28_5, 1);
    end
  endtask

  // inserts one extra bit on a lane, a slip on the wire
  task automatic slip_lane(input int lane);
    ring_read[lane]--;
    lane_ring[lane][ring_read[lane] % RING] = 1'b0;
  endtask

  always @(posedge dig_clk) begin
    bit                    short;
    logic [LANES-1:0][3:0] next_bits;
    do begin
      short = 0;
      for (int lane = 0; lane < LANES; lane++)
        if (held_bits(lane) < 4)
          short = 1;
      if (short)
        next_char_time();
    end while (short);
    for (int lane = 0; lane < LANES; lane++)
      for (int i = 0; i < 4; i++)
        next_bits[lane][i] = lane_ring[lane][(ring_read[lane] + i) % RING];
    for (int lane = 0; lane < LANES; lane++)
      ring_read[lane] += 4;
    lane_bits <= next_bits;
  end

  // local block timing
  int link_cycle = 0;

  always @(posedge link_clk) begin
    link_cycle++;
    block_strobe <= 1'b0;
    if (link_cycle == LINK_BLOCK_CYCLES) begin
      link_cycle = 0;
      block_bsn    <= block_bsn + 1;
      block_sync   <= is_sync(block_bsn + 1);
      block_strobe <= 1'b1;
    end
  end

  // model of the count and restore rules
  bit              model_aligned = 0;
  bit              model_open    = 0;
  bit              model_fresh   = 1;
  int unsigned     model_count   = 0;
  longint unsigned model_bsn     = 0;

  typedef struct {
    longint unsigned bsn;
    bit              sync;
    bit              good;
    bit              aligned;
  } expected_t;

  function automatic expected_t model_step(input sent_t frame);
    expected_t result;
    bit        match = 1;
    bit        sync_seen;
    bit        closes;
    bit        aligned_after;

    if (model_aligned) begin
      result.bsn  = model_bsn + 1;
      result.sync = model_count == blocks_per_sync_value;
      match       = frame.bsn_field == result.bsn[31:0];
    end else begin
      result.bsn  = frame.bsn - longint'(frame.bsn[31:0]) + longint'(frame.bsn_field);
      result.sync = frame.sync_flag;
    end

    sync_seen     = frame.frame_ok ? frame.sync_flag : model_aligned && result.sync;
    closes        = model_open && model_count == blocks_per_sync_value;
    aligned_after = model_aligned;
    if (sync_seen) begin
      aligned_after = (closes || (model_fresh && !model_open)) && timing_ok;
      if (timing_ok || (model_open && !closes)) model_fresh = 0;
      model_open    = 1;
      model_count   = 1;
    end else if (model_open) begin
      if (model_count == blocks_per_sync_value) begin
        aligned_after = 0;
        model_fresh   = 0;
        model_open    = 0;
      end else begin
        model_count++;
      end
    end

    if (frame.frame_ok && !match) aligned_after = 0;
    model_aligned  = aligned_after;
    model_bsn      = result.bsn;
    result.good    = frame.frame_ok && match && frame.port_ok && aligned_after;
    result.aligned = aligned_after;
    return result;
  endfunction

  // station test source
  // The samples follow the formula of the specification, written out here
  // on its own. +planted_formula shifts by 6 instead of 7, to see the checks
  // fail.
  bit          source_run      = 0;
  bit          planted_formula = 0;
  int          selected        = 0;
  logic [15:0] constant_value [PORT_INPUTS] = '{default: '0};

  function automatic logic [15:0] test_sample(input int node, input int node_input, input int subband,
                                              input longint unsigned bsn);
    logic [15:0] a;
    logic [15:0] key;
    logic [15:0] z0;
    logic [15:0] z1;
    logic [15:0] z2;
    a   = bsn[15:0] ^ bsn[31:16];
    key = 16'(node * 2048 + node_input * 128 + subband);
    z0  = a ^ (key << 3);
    z1  = z0 ^ (z0 << (planted_formula ? 6 : 7));
    z2  = z1 ^ (z1 >> 9);
    return z2 ^ (z2 << 8);
  endfunction

  // Blocks the port must hand on, in order. A decoded frame is passed when
  // it starts while the digitizer is in use, and a test block starts within
  // 16 cycles of a strobe at which a test source is selected and no decoded
  // frame is still passed.
  typedef struct {
    bit              test;
    int              source;
    longint unsigned bsn;
    bit              sync;
    logic [15:0]     constants [PORT_INPUTS];
    longint          earliest;
    longint          latest;
  } source_block_t;

  source_block_t source_expected [$];
  longint        cycle_count        = 0;
  int            reference_in_use   = 0;
  bit            reference_passing  = 0;
  int            test_blocks_made   = 0;
  int            test_blocks_seen   = 0;
  int            test_blocks_lost   = 0;
  int            test_blocks_cut    = 0;
  int            frames_passed      = 0;
  int            frames_not_passed  = 0;
  int            strobes_in_frame   = 0;
  int            switches           = 0;

  always @(posedge link_clk) begin
    cycle_count++;
    if (link_rst) begin
      foreach (source_expected[i])
        test_blocks_lost += int'(source_expected[i].test);
      reference_in_use  = 0;
      reference_passing = 0;
      source_expected.delete();
    end else if (source_run) begin
      bit            passed;
      source_block_t entry;

      passed = reference_in_use == 0 && dut.frame_start;
      if (passed) begin
        entry.test     = 0;
        entry.bsn      = dut.frame_bsn;
        entry.sync     = dut.frame_sync;
        entry.earliest = cycle_count + 1;
        entry.latest   = cycle_count + 1;
        source_expected.push_back(entry);
        frames_passed++;
      end else if (dut.frame_start) begin
        frames_not_passed++;
      end

      if (block_strobe) begin
        // a test block whose start has not come out yet is cancelled
        for (int i = source_expected.size() - 1; i >= 0; i--)
          if (source_expected[i].test) begin
            source_expected.delete(i);
            test_blocks_lost++;
          end
        if (selected != reference_in_use)
          switches++;
        if (selected != 0 && (reference_passing || passed))
          strobes_in_frame++;
        if (selected != 0 && timing_valid && !reference_passing && !passed) begin
          entry.test      = 1;
          entry.source    = selected;
          entry.bsn       = block_bsn;
          entry.sync      = block_sync;
          entry.constants = constant_value;
          entry.earliest  = cycle_count + 2;
          entry.latest    = cycle_count + 16;
          source_expected.push_back(entry);
          test_blocks_made++;
        end
        reference_in_use = selected;
      end

      if (passed)
        reference_passing = 1;
      else if (dut.frame_end)
        reference_passing = 0;
    end
  end

  // the current output block, when a test source is in the run
  source_block_t open_source;
  bit            open_is_test = 0;
  bit            strobe_in_test_block = 0;

  // scoreboard
  typedef struct {
    longint unsigned true_bsn;
    longint unsigned bsn;
    bit              sync;
    bit              good;
    bit              aligned;
    int              words;
  } reported_t;

  reported_t reported [$];
  bit        last_frame_ok = 1;

  bit              block_open = 0;
  longint unsigned open_bsn;
  bit              open_sync;
  int              open_words;
  logic [95:0]     open_data [SUBBANDS];
  longint unsigned last_good_bsn = 0;
  bit              any_good = 0;

  always @(posedge link_clk) begin
    if (dig_block_start) begin
      expect_true(!block_open, "block start inside a block");
      block_open = 1;
      open_bsn   = dig_bsn;
      open_sync  = dig_sync;
      open_words = 0;
      open_is_test = 0;
      strobe_in_test_block = 0;
      if (source_run) begin
        if (source_expected.size() == 0) begin
          fail($sformatf("block %h starts, none expected", dig_bsn));
        end else begin
          open_source = source_expected.pop_front();
          open_is_test = open_source.test;
          expect_true(cycle_count >= open_source.earliest && cycle_count <= open_source.latest,
                      $sformatf("%s block %h starts at cycle %0d, expected %0d to %0d",
                                open_source.test ? "test" : "digitizer", dig_bsn, cycle_count,
                                open_source.earliest, open_source.latest));
          expect_true(dig_bsn == open_source.bsn && dig_sync == open_source.sync,
                      $sformatf("block BSN %h sync %0d, expected %h %0d", dig_bsn, dig_sync,
                                open_source.bsn, open_source.sync));
        end
      end
    end

    if (block_strobe && block_open && open_is_test)
      strobe_in_test_block = 1;

    if (dig_word_valid) begin
      expect_true(block_open, "word outside a block");
      expect_true(int'(dig_word_index) == open_words, $sformatf("word index %0d, expected %0d", dig_word_index, open_words));
      if (open_words < SUBBANDS)
        open_data[open_words] = dig_word;
      open_words++;
    end

    if (dig_block_end) begin
      reported_t       entry;
      longint unsigned true_bsn;

      expect_true(block_open, "block end outside a block");
      block_open = 0;
      true_bsn   = 0;
      if (open_words > 0)
        true_bsn = open_data[0][63:0];

      entry.true_bsn = true_bsn;
      entry.bsn      = open_bsn;
      entry.sync     = open_sync;
      entry.good     = dig_block_good;
      entry.aligned  = 0;
      entry.words    = open_words;

      // A test block is whole, good and aligned, and every word follows the
      // formula or the constants. A strobe inside it ends it bad. It takes no
      // part in the digitizer checks.
      if (open_is_test) begin
        int wrong;
        wrong = 0;
        test_blocks_seen++;
        if (strobe_in_test_block) begin
          test_blocks_cut++;
          expect_true(!dig_block_good && open_words < SUBBANDS,
                      $sformatf("test block %h cut by a strobe ends good %0d with %0d words", open_bsn,
                                dig_block_good, open_words));
        end else begin
          expect_true(dig_block_good && dig_aligned, $sformatf("test block %h good %0d aligned %0d",
                                                               open_bsn, dig_block_good, dig_aligned));
          expect_true(open_words == SUBBANDS, $sformatf("test block %h with %0d words", open_bsn, open_words));
        end
        for (int word = 0; word < SUBBANDS && word < open_words; word++)
          for (int i = 0; i < PORT_INPUTS; i++) begin
            logic [15:0] expected;
            expected = open_source.source == 1 ? test_sample(int'(node_id), PORT_INPUTS + i, word, open_bsn)
                                               : open_source.constants[i];
            if (open_data[word][16*i +: 16] != expected) begin
              if (wrong == 0)
                fail($sformatf("test block %h source %0d word %0d input %0d is %h, expected %h", open_bsn,
                               open_source.source, word, i, open_data[word][16*i +: 16], expected));
              wrong++;
            end
          end
        entry.true_bsn = open_bsn;
        entry.aligned  = 1;
      end else

      // a good block is whole and carries the right BSN and data
      if (dig_block_good) begin
        expect_true(open_words == SUBBANDS, $sformatf("good block with %0d words", open_words));
        expect_true(open_bsn == true_bsn, $sformatf("good block BSN %h, sent %h", open_bsn, true_bsn));
        expect_true(open_sync == is_sync(true_bsn), $sformatf("good block %h sync %0d", true_bsn, open_sync));
        for (int word = 0; word < SUBBANDS && word < open_words; word++)
          if (open_data[word] != payload_word(true_bsn, word)) begin
            fail($sformatf("block %h word %0d is %h, sent %h", true_bsn, word, open_data[word], payload_word(true_bsn, word)));
            break;
          end
        expect_true(!any_good || true_bsn > last_good_bsn, $sformatf("good block %h after %h", true_bsn, last_good_bsn));
        last_good_bsn = true_bsn;
        any_good      = 1;
      end

      // strict runs follow the model frame by frame
      if (strict) begin
        if (sent.size() == 0) begin
          fail("block reported but none sent");
        end else begin
          sent_t     frame;
          expected_t model;
          frame = sent.pop_front();
          model = model_step(frame);
          last_frame_ok = frame.frame_ok;
          expect_true(open_words == SUBBANDS, $sformatf("block %h with %0d words", frame.bsn, open_words));
          expect_true(true_bsn == frame.bsn, $sformatf("block carries %h, next sent %h", true_bsn, frame.bsn));
          expect_true(open_bsn == model.bsn, $sformatf("block %h reported as %h, model %h", frame.bsn, open_bsn, model.bsn));
          expect_true(open_sync == model.sync, $sformatf("block %h sync %0d, model %0d", frame.bsn, open_sync, model.sync));
          expect_true(dig_block_good == model.good, $sformatf("block %h good %0d, model %0d", frame.bsn, dig_block_good, model.good));
          entry.aligned = model.aligned;
        end
      end
      reported.push_back(entry);
    end
  end

  // aligned output checked against the model one cycle after each block end,
  // and never gained on a frame with a CRC error
  bit block_ended    = 0;
  bit aligned_at_end = 0;
  bit aligned_before = 0;

  always @(posedge link_clk) begin
    if (strict && block_ended && reported.size() > 0) begin
      expect_true(dig_aligned == reported[$].aligned, $sformatf("aligned %0d after block %h", dig_aligned, reported[$].true_bsn));
      expect_true(aligned_at_end || !dig_aligned || last_frame_ok,
                  $sformatf("aligned on block %h, which has a CRC error", reported[$].true_bsn));
    end
    block_ended = dig_block_end;
    if (dig_block_end)
      aligned_at_end = aligned_before;
    aligned_before = dig_aligned;
  end

  // DELAYF steps seen by the I/O wrapper
  int delay_steps [LANES] = '{0, 0, 0, 0, 0};

  always @(posedge delay_move[0]) delay_steps[0] += delay_direction[0] ? -1 : 1;
  always @(posedge delay_move[1]) delay_steps[1] += delay_direction[1] ? -1 : 1;
  always @(posedge delay_move[2]) delay_steps[2] += delay_direction[2] ? -1 : 1;
  always @(posedge delay_move[3]) delay_steps[3] += delay_direction[3] ? -1 : 1;
  always @(posedge delay_move[4]) delay_steps[4] += delay_direction[4] ? -1 : 1;

  // stimulus changes 100 ps after the clock edge
  task automatic link_edge();
    @(posedge link_clk);
    #100;
  endtask

  // register access
  task automatic register_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                                 output logic [31:0] read_data, output logic [7:0] status);
    int wait_cycles = 1;
    link_edge();
    cfg_valid = 1'b1;
    cfg_write = write;
    cfg_addr  = address;
    cfg_wdata = data;
    link_edge();
    cfg_valid = 1'b0;
    while (!cfg_done) begin
      wait_cycles++;
      if (wait_cycles > 8) begin
        fail($sformatf("no answer from register %h", address));
        read_data = 'x;
        status    = 'x;
        return;
      end
      link_edge();
    end
    read_data = cfg_rdata;
    status    = cfg_status;
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] value);
    logic [7:0] status;
    register_access(0, address, 0, value, status);
    expect_true(status == STATUS_OK, $sformatf("read %h status %0d", address, status));
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] unused;
    logic [7:0]  status;
    register_access(1, address, value, unused, status);
    expect_true(status == STATUS_OK, $sformatf("write %h status %0d", address, status));
  endtask

  function automatic int count_where(input bit good, input bit check_good);
    int count = 0;
    foreach (reported[i])
      if (!check_good || reported[i].good == good)
        count++;
    return count;
  endfunction

  // test bodies
  task automatic wait_blocks(input int count);
    repeat (count * LINK_BLOCK_CYCLES) @(posedge link_clk);
  endtask

  task automatic wait_until_block(input int block);
    while (block_number < block)
      @(posedge dig_clk);
  endtask

  function automatic int frame_block(input int frame);
    return idle_blocks + frame;
  endfunction

  logic [31:0] value;

  task automatic check_status_locked();
    read_register(12'h000, value);
    expect_true(value[4:0] == 5'h1F, $sformatf("lanes locked %b", value[4:0]));
    expect_true(value[10], "dig_clk not seen running");
  endtask

  // lane lock seen in dig_status, polled for a number of blocks
  logic [LANES-1:0] seen_locked;
  logic [LANES-1:0] seen_unlocked;

  task automatic watch_locks(input int blocks);
    longint stop_time = $time + longint'(blocks) * LINK_BLOCK_CYCLES * 2 * link_half_period;
    seen_locked   = '0;
    seen_unlocked = '0;
    while ($time < stop_time) begin
      read_register(12'h000, value);
      seen_locked   |= value[LANES-1:0];
      seen_unlocked |= ~value[LANES-1:0];
    end
  endtask

  task automatic check_counter(input logic [11:0] address, input int expected, input string name);
    read_register(address, value);
    expect_true(value == expected, $sformatf("%s counter %0d, expected %0d", name, value, expected));
  endtask

  // Source writes land in the middle of a block, far from either strobe, so
  // the reference knows which strobe takes them.
  task automatic wait_mid_block();
    while (link_cycle < 100 || link_cycle > 300)
      @(posedge link_clk);
  endtask

  task automatic select_source(input int source);
    wait_mid_block();
    write_register(12'h020, source);
    selected = source;
  endtask

  task automatic set_constant(input int i, input logic [15:0] sample);
    wait_mid_block();
    write_register(12'h060 + 12'(4*i), {16'd0, sample});
    constant_value[i] = sample;
  endtask

  task automatic check_source_register(input int expected_select, input int expected_in_use);
    read_register(12'h020, value);
    expect_true(value == (expected_in_use << 8 | expected_select),
                $sformatf("test_source %h, expected selection %0d in use %0d", value, expected_select,
                          expected_in_use));
  endtask

  // blocks that the model marks good after alignment, all of them good
  task automatic check_tail_good(input int count);
    int good = 0;
    for (int i = reported.size() - count; i < reported.size(); i++)
      if (i >= 0 && reported[i].good)
        good++;
    expect_true(good == count, $sformatf("last %0d blocks have %0d good", count, good));
  endtask

  task automatic configure();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "normal";
    planted_formula = $test$plusargs("planted_formula");

    case (test_name)
      "idle": begin
        send_frames = 0;
        run_blocks  = 8;
      end
      "skew": begin
        skew  = '{0, 3, 1, 6, 2};
        slip  = '{4, 0, 7, 2, 9};
      end
      "crc_error":       faults[21] = FAULT_CRC;
      "crc_error_unaligned": faults[4] = FAULT_CRC;
      "crc_error_flags": faults[28] = FAULT_CRC_FLAGS;
      "dropped_frame":   faults[21] = FAULT_DROP;
      "extra_sync":      faults[21] = FAULT_EXTRA_SYNC;
      "missing_sync":    faults[28] = FAULT_MISSING_SYNC;
      "bsn_mismatch":    faults[21] = FAULT_BSN;
      "port_mismatch":   faults[21] = FAULT_PORT;
      "code_error":      faults[21] = FAULT_CODE;
      "bsn_wrap": begin
        start_bsn    = 64'h0000_0003_FFFF_FFC0;
        local_offset = 3;
      end
      "large_bsn": begin
        start_bsn    = 64'hFEDC_BA98_FFFF_FFD0;
        local_offset = -2;
      end
      "bsn_behind": begin
        start_bsn    = 64'h0000_0001_0000_0008;
        local_offset = 9;
      end
      "no_timing": timing_ok = 0;
      "dig_reset", "link_reset", "dig_clock_stop", "lane_slip": begin
        strict     = 0;
        run_blocks = 128;
      end
      "registers": run_blocks = 8;
      "source_registers": run_blocks = 8;
      "source_pseudo", "source_constant", "source_switch", "source_switch_in_frame", "source_reset",
      "source_grid": begin
        source_run = 1;
        strict     = 0;
        run_blocks = test_name == "source_switch" || test_name == "source_switch_in_frame" ? 64 :
                     test_name == "source_reset" ? 72 : 24;
        // the frames then straddle the local block strobes
        if (test_name == "source_switch_in_frame")
          skew = '{SKEW_IN_FRAME, SKEW_IN_FRAME, SKEW_IN_FRAME, SKEW_IN_FRAME, SKEW_IN_FRAME};
      end
      "hunt_limit": begin
        send_frames = 0;
        run_blocks  = 0;
      end
      "decoder": begin
        send_frames = 0;
        run_blocks  = 0;
      end
      default: begin
        if (test_name.substr(0, 4) == "slip_") begin
          int position = test_name.substr(5, test_name.len() - 1).atoi();
          for (int lane = 0; lane < LANES; lane++)
            slip[lane] = (position + 3 * lane) % 10;
        end else if (test_name.substr(0, 9) == "late_lane_") begin
          // A character time is 10 bits at 600 Mb/s (16.67 ns) and a link_clk
          // cycle 13.33 ns, so n characters late is 1.25 n cycles and the
          // 12-cycle limit falls at 9.6 characters. We expect 8 (10 cycles)
          // to be taken and 11 (13.75 cycles) or more to be lost. 9 and 10
          // (11.25 and 12.5 cycles) are left out, because the FIFO crossing
          // can shift the count by a cycle either way.
          late_chars = test_name.substr(10, test_name.len() - 1).atoi();
          late_lane  = (late_chars / 3) % LANES;
          late_lost  = late_chars >= 11;
          faults[21] = FAULT_LATE_LANE;
          if (late_chars < 1 || late_chars == 9 || late_chars == 10 || late_chars > 60)
            fail("lateness outside the checked range");
        end else if (test_name.substr(0, 23) == "lead_lane_missing_start_" ||
                     test_name.substr(0, 24) == "trail_lane_missing_start_") begin
          // Lane start_lane runs lane_lead characters ahead of the other four
          // (behind them for a negative lead) in every frame, inside the
          // 9.6-character window, and one frame has no K27.7 on it.
          bit leading = test_name[0] == "l";
          int characters = test_name.substr(leading ? 24 : 25, test_name.len() - 1).atoi();
          start_lane = leading ? characters % LANES : characters - 1;
          lane_lead  = leading ? characters : -characters;
          for (int lane = 0; lane < LANES; lane++)
            skew[lane] = (lane == start_lane) == leading ? 0 : characters;
          faults[NO_START_FRAME] = FAULT_NO_START;
          if (characters < 1 || characters > 4)
            fail("lead outside the checked range");
        end else if (test_name != "normal") begin
          fail("unknown test");
        end
      end
    endcase
    // whole sync intervals from the first sync
    start_bsn = start_bsn - start_bsn % blocks_per_sync_value + 4;
  endtask

  initial begin
    logic [7:0]  status;
    logic [31:0] read_back;

    configure();
    if (test_name == "decoder")
      check_code_table();
    start_lanes();
    block_bsn = start_bsn - longint'(idle_blocks) + longint'(local_offset);

    #20ns;
    dig_rst = 1'b0;
    repeat (4) link_edge();
    link_rst      = 1'b0;
    link_node_rst = 1'b0;
    link_edge();
    timing_valid = timing_ok;

    wait_until_block(idle_blocks - 1);
    check_status_locked();
    expect_true(reported.size() == 0, "block reported from idle lanes");
    check_counter(12'h00C, 0, "CRC and code error");
    expect_true(&delay_loadn, "DELAYF still loading after reset");

    case (test_name)
      "idle": ;

      "dig_reset": begin
        wait_until_block(frame_block(40));
        while (char_in_block != 100) @(posedge dig_clk);
        dig_rst = 1'b1;
        repeat (30) @(posedge dig_clk);
        dig_rst = 1'b0;
        read_register(12'h004, read_back);
        expect_true(read_back == 1, "control after dig_clk reset");
      end

      // the lane delay target and the expected port are host settings and
      // survive the reset, and the tap walks back to the target
      "link_reset": begin
        write_register(12'h040 + 4*2, 4);
        wait_until_block(frame_block(40));
        while (char_in_block != 100) @(posedge dig_clk);
        link_edge();
        link_rst = 1'b1;
        repeat (20) link_edge();
        expect_true(!dig_block_start && !dig_word_valid && !dig_block_end, "output while in reset");
        link_rst  = 1'b0;
        cfg_valid = 1'b1;
        cfg_write = 1'b0;
        cfg_addr  = 12'h004;
        link_edge();
        cfg_valid = 1'b0;
        expect_true(cfg_done, "no answer in the first cycle after link_clk reset");
        expect_true(cfg_status == STATUS_OK && cfg_rdata == 1, "access in the first cycle after link_clk reset");
        // the open block was lost with the reset
        block_open = 0;
        read_register(12'h040 + 4*2, read_back);
        expect_true(read_back[6:0] == 4, $sformatf("lane 2 delay target %0d after link_clk reset", read_back[6:0]));
        wait_blocks(1);
        read_register(12'h040 + 4*2, read_back);
        expect_true(read_back[14:8] == 4 && delay_steps[2] == 8,
                    $sformatf("lane 2 tap %0d after link_clk reset, %0d steps", read_back[14:8], delay_steps[2]));
      end

      "dig_clock_stop": begin
        wait_until_block(frame_block(40));
        while (char_in_block != 100) @(posedge dig_clk);
        dig_clock_running = 0;
        wait_blocks(3);
        read_register(12'h000, read_back);
        expect_true(!read_back[10], "dig_clk stop not seen");
        expect_true(read_back[4:0] == 0, "lanes locked while dig_clk stopped");
        expect_true(!block_open, "block left open while dig_clk stopped");
        dig_clock_running = 1;
      end

      "lane_slip": begin
        wait_until_block(frame_block(40));
        while (char_in_block != 100) @(posedge dig_clk);
        slip_lane(2);
      end

      // Each lane sees runs of exactly 511 or 512 characters without a comma,
      // and the two groups of lanes swap between the locked and the hunting
      // half, so every lane is tried on both sides of the limit.
      "hunt_limit": begin
        logic [LANES-1:0] at_limit;

        // locked lanes
        at_limit = 5'b01010;
        for (int lane = 0; lane < LANES; lane++) begin
          quiet_run[lane]    = at_limit[lane] ? HUNT_LIMIT : HUNT_LIMIT - 1;
          comma_gap[lane]    = 63;
          gap_position[lane] = 0;
        end
        watch_locks(3);
        expect_true(seen_unlocked == at_limit,
                    $sformatf("lanes that lost lock %b, expected %b", seen_unlocked, at_limit));
        comma_gap = '{-1, -1, -1, -1, -1};
        wait_blocks(1);
        check_status_locked();

        // hunting lanes
        at_limit = 5'b10101;
        for (int lane = 0; lane < LANES; lane++) begin
          comma_gap[lane]    = at_limit[lane] ? HUNT_LIMIT : HUNT_LIMIT - 1;
          gap_position[lane] = 97 * lane + 5;
        end
        dig_rst = 1'b1;
        repeat (30) @(posedge dig_clk);
        dig_rst = 1'b0;
        repeat (8) link_edge();
        watch_locks(24);
        expect_true(seen_locked == ~at_limit,
                    $sformatf("lanes that locked while hunting %b, expected %b", seen_locked, ~at_limit));
        watch_locks(4);
        expect_true(seen_locked == ~at_limit && seen_unlocked == at_limit,
                    $sformatf("lanes locked %b and unlocked %b after the hunt", seen_locked, seen_unlocked));
      end

      "registers": begin
        register_access(0, 12'h300, 0, read_back, status);
        expect_true(status == STATUS_BAD_ADDR, $sformatf("unknown address status %0d", status));
        register_access(1, 12'h010, 5, read_back, status);
        expect_true(status == STATUS_REFUSED, $sformatf("write to a counter status %0d", status));
        write_register(12'h004, 0);
        read_register(12'h004, read_back);
        expect_true(read_back == 0, "expected port write");
        write_register(12'h004, 1);
        write_register(12'h040 + 4*3, 5);
        write_register(12'h040 + 4*1, 2);
        wait_blocks(1);
        read_register(12'h040 + 4*3, read_back);
        expect_true(read_back[6:0] == 5 && read_back[14:8] == 5 && !read_back[16], $sformatf("lane 3 delay %h", read_back));
        write_register(12'h040 + 4*3, 3);
        wait_blocks(1);
        read_register(12'h040 + 4*3, read_back);
        expect_true(read_back[14:8] == 3, $sformatf("lane 3 delay back %h", read_back));
        expect_true(delay_steps[3] == 3 && delay_steps[1] == 2 && delay_steps[0] == 0,
                    $sformatf("DELAYF steps %0d %0d %0d", delay_steps[0], delay_steps[1], delay_steps[3]));
        write_register(12'h004, 3);
        read_register(12'h008, read_back);
        expect_true(read_back < 3, $sformatf("frames after clear %0d", read_back));
      end

      // both modes against the formula, with the frames of the digitizer
      // arriving all the while and never passed
      "source_pseudo": begin
        check_source_register(0, 0);
        select_source(1);
        check_source_register(1, 0);
        wait_blocks(1);
        check_source_register(1, 1);
      end

      "source_constant": begin
        set_constant(0, 16'h7F7F);
        set_constant(1, 16'h8080);
        set_constant(2, 16'h0180);
        set_constant(3, 16'h807F);
        set_constant(5, 16'h1234);
        select_source(2);
        wait_blocks(4);
        check_source_register(2, 2);
        // a constant written in mid-block reaches the next block
        set_constant(3, 16'hA55A);
        wait_blocks(3);
        select_source(1);
        wait_blocks(3);
        select_source(2);
        for (int i = 0; i < PORT_INPUTS; i++) begin
          read_register(12'h060 + 12'(4*i), value);
          expect_true(value == {16'd0, constant_value[i]}, $sformatf("test_constant %0d reads %h", i, value));
        end
      end

      // digitizer, pseudo-random, constant and back, in mid-traffic
      "source_switch", "source_switch_in_frame": begin
        set_constant(4, 16'h00FF);
        wait_until_block(frame_block(20));
        select_source(1);
        wait_blocks(6);
        select_source(2);
        wait_blocks(6);
        select_source(0);
        wait_blocks(2);
        check_source_register(0, 0);
      end

      // a link_clk reset keeps the settings and the source comes back at the
      // next strobe, a node reset clears them
      "source_reset": begin
        set_constant(2, 16'h4321);
        select_source(1);
        wait_blocks(4);
        wait_mid_block();
        link_rst = 1'b1;
        repeat (20) link_edge();
        link_rst  = 1'b0;
        cfg_valid = 1'b1;
        cfg_write = 1'b0;
        cfg_addr  = 12'h020;
        link_edge();
        cfg_valid = 1'b0;
        expect_true(cfg_done && cfg_status == STATUS_OK && cfg_rdata == 32'h001,
                    $sformatf("test_source %h status %0d in the first cycle after link_clk reset", cfg_rdata, cfg_status));
        test_blocks_lost += int'(block_open && open_is_test);
        block_open = 0;
        read_register(12'h068, value);
        expect_true(value == 32'h4321, $sformatf("test_constant 2 reads %h after link_clk reset", value));
        wait_blocks(3);
        check_source_register(1, 1);
        expect_true(test_blocks_seen >= 5, $sformatf("%0d test blocks around the link_clk reset", test_blocks_seen));

        wait_mid_block();
        link_rst      = 1'b1;
        link_node_rst = 1'b1;
        repeat (20) link_edge();
        link_node_rst = 1'b0;
        link_rst      = 1'b0;
        test_blocks_lost += int'(block_open && open_is_test);
        block_open    = 0;
        selected      = 0;
        constant_value = '{default: '0};
        link_edge();
        check_source_register(0, 0);
        read_register(12'h068, value);
        expect_true(value == 0, $sformatf("test_constant 2 reads %h after node reset", value));
      end

      // The local grid moves, as after a timing load, once while a test
      // block is sent and once before the next one has started.
      "source_grid": begin
        select_source(1);
        wait_blocks(3);
        while (link_cycle != 100)
          @(posedge link_clk);
        #100;
        link_cycle = LINK_BLOCK_CYCLES - 1;
        wait_blocks(2);
        while (link_cycle != 3)
          @(posedge link_clk);
        #100;
        link_cycle = LINK_BLOCK_CYCLES - 1;
        wait_blocks(2);
        expect_true(test_blocks_cut == 1 && test_blocks_lost == 1,
                    $sformatf("%0d test blocks cut and %0d cancelled by an early strobe", test_blocks_cut,
                              test_blocks_lost));
      end

      "source_registers": begin
        register_access(1, 12'h020, 3, read_back, status);
        expect_true(status == STATUS_REFUSED, $sformatf("source 3 written with status %0d", status));
        check_source_register(0, 0);
        write_register(12'h020, 2);
        register_access(1, 12'h020, 3, read_back, status);
        expect_true(status == STATUS_REFUSED, $sformatf("source 3 written with status %0d", status));
        read_register(12'h020, value);
        expect_true(value[1:0] == 2, $sformatf("selection %0d after a refused write", value[1:0]));
        write_register(12'h020, 0);
        for (int i = 0; i < PORT_INPUTS; i++)
          write_register(12'h060 + 12'(4*i), 32'hFFFF_0000 | 32'(i * 4369 + 1));
        for (int i = 0; i < PORT_INPUTS; i++) begin
          read_register(12'h060 + 12'(4*i), value);
          expect_true(value == 32'(i * 4369 + 1), $sformatf("test_constant %0d reads %h", i, value));
        end
        foreach (BAD_SOURCE_ADDRESSES[i]) begin
          register_access(0, BAD_SOURCE_ADDRESSES[i], 0, read_back, status);
          expect_true(status == STATUS_BAD_ADDR, $sformatf("read %h status %0d", BAD_SOURCE_ADDRESSES[i], status));
        end
      end

      default: ;
    endcase

    wait_until_block(frame_block(run_blocks));
    wait_blocks(2);

    // outcomes
    case (test_name)
      "decoder": ;

      "idle": begin
        expect_true(reported.size() == 0, "blocks from idle lanes");
        check_counter(12'h00C, 0, "CRC and code error");
        check_counter(12'h018, 0, "deskew error");
      end

      // a BSN that does not follow means a frame was lost, so the port drops
      // alignment and is aligned again after the next complete interval
      "bsn_mismatch": begin
        int aligned_drop = 0;
        foreach (reported[i])
          if (reported[i].true_bsn >= start_bsn + 12 && !reported[i].aligned) aligned_drop++;
        expect_true(aligned_drop > 0, "alignment kept after a BSN that does not follow");
        expect_true(reported.size() > 0 && reported[reported.size() - 1].aligned
                    && reported[reported.size() - 1].good, "not aligned again at the end");
        read_register(12'h010, read_back);
        expect_true(read_back[31:16] == 1, $sformatf("BSN mismatch counter %0d", read_back[31:16]));
      end

      "crc_error", "crc_error_flags", "port_mismatch", "code_error": begin
        int bad_after = 0;
        int aligned_drop = 0;
        expect_true(sent.size() <= 1, $sformatf("%0d frames sent but not reported", sent.size()));
        foreach (reported[i])
          if (reported[i].true_bsn >= start_bsn + 12) begin
            if (!reported[i].good) bad_after++;
            if (!reported[i].aligned) aligned_drop++;
          end
        expect_true(bad_after == 1, $sformatf("%0d bad blocks after alignment, expected 1", bad_after));
        expect_true(aligned_drop == 0, "alignment dropped");
        read_register(12'h010, read_back);
        expect_true(read_back[15:0] == 0, $sformatf("bad count counter %0d", read_back[15:0]));
        if (test_name == "crc_error" || test_name == "crc_error_flags") begin
          read_register(12'h00C, read_back);
          expect_true(read_back[15:0] == 1, $sformatf("CRC error counter %0d", read_back[15:0]));
        end
        if (test_name == "port_mismatch") begin
          read_register(12'h014, read_back);
          expect_true(read_back[31:16] == 1, $sformatf("port mismatch counter %0d", read_back[31:16]));
        end
        if (test_name == "code_error") begin
          read_register(12'h00C, read_back);
          expect_true(read_back[31:16] == 1, $sformatf("code error counter %0d", read_back[31:16]));
        end
      end

      // the damaged first sync frame must not align the port, the next
      // sync frame does
      "crc_error_unaligned": begin
        int good_early = 0;
        int bad_late   = 0;
        foreach (reported[i])
          if (reported[i].true_bsn < start_bsn + 12) good_early += reported[i].good;
          else if (reported[i].true_bsn < start_bsn + 64) bad_late += !reported[i].good;
        expect_true(good_early == 0, $sformatf("%0d good blocks before the second sync frame", good_early));
        expect_true(bad_late == 0, $sformatf("%0d bad blocks from the second sync frame on", bad_late));
        check_counter(12'h00C, 1, "CRC error");
      end

      "dropped_frame", "extra_sync", "missing_sync": begin
        // one interval in trial, back at the sync that closes it
        int first_bad = -1;
        int last_bad  = -1;
        foreach (reported[i])
          if (reported[i].true_bsn >= start_bsn + 12 && !reported[i].good) begin
            if (first_bad < 0) first_bad = i;
            last_bad = i;
          end
        expect_true(first_bad >= 0, "no bad block");
        expect_true(last_bad >= 0 && reported[last_bad + 1].good && reported[last_bad + 1].sync,
                    "alignment not back at a sync");
        read_register(12'h010, read_back);
        expect_true(read_back[15:0] >= 1, "no bad count");
      end

      "late_lane_8": begin
        int late_good = 0;
        foreach (reported[i])
          if (reported[i].true_bsn == start_bsn + 21 && reported[i].good && reported[i].words == SUBBANDS)
            late_good++;
        expect_true(late_good == 1, $sformatf("frame with lane %0d late by %0d characters taken %0d times",
                                              late_lane, late_chars, late_good));
        check_tail_good(run_blocks - 2 * blocks_per_sync_value);
        check_counter(12'h018, 0, "deskew error");
        check_counter(12'h00C, 0, "CRC and code error");
        check_counter(12'h010, 0, "bad count and BSN mismatch");
      end

      // Lost whole, so the next frame comes out whole but its BSN does not
      // follow, and the port is aligned again after the next complete interval.
      "late_lane_11", "late_lane_13", "late_lane_16", "late_lane_20": begin
        int late_seen = 0;
        int next_seen = -1;
        int last_bad  = -1;
        foreach (reported[i]) begin
          if (reported[i].true_bsn == start_bsn + 21)
            late_seen++;
          if (reported[i].true_bsn == start_bsn + 22 && reported[i].words == SUBBANDS && next_seen < 0)
            next_seen = i;
          if (reported[i].true_bsn >= start_bsn + 12 && !reported[i].good)
            last_bad = i;
        end
        expect_true(late_seen == 0, $sformatf("frame with lane %0d late by %0d characters reported %0d times",
                                              late_lane, late_chars, late_seen));
        expect_true(next_seen > 0 && reported[next_seen - 1].true_bsn == start_bsn + 20,
                    "frame after the late one not reported whole in its place");
        expect_true(last_bad >= 0 && last_bad + 1 < reported.size() && reported[last_bad + 1].good &&
                    reported[last_bad + 1].sync, "alignment not back at a sync");
        check_counter(12'h018, 1, "deskew error");
        check_counter(12'h00C, 0, "CRC and code error");
        read_register(12'h010, read_back);
        expect_true(read_back[31:16] == 1, $sformatf("BSN mismatch counter %0d", read_back[31:16]));
      end

      "dig_reset", "link_reset", "dig_clock_stop", "lane_slip": begin
        check_tail_good(3 * blocks_per_sync_value);
        expect_true(dig_aligned, "not aligned again");
      end

      "no_timing": begin
        expect_true(count_where(1, 1) == 0, "good block without timing");
      end

      // Lock losses and the dig_clk reset skip characters, so the decoder can
      // count code errors here.
      "hunt_limit": expect_true(reported.size() == 0, "blocks without frames");

      "registers", "source_registers": ;

      "source_pseudo", "source_constant", "source_grid": begin
        expect_true(test_blocks_seen >= run_blocks - 2, $sformatf("%0d test blocks", test_blocks_seen));
        expect_true(frames_passed == 0 && frames_not_passed >= run_blocks - 2,
                    $sformatf("%0d frames passed, %0d not", frames_passed, frames_not_passed));
      end

      "source_switch", "source_switch_in_frame": begin
        expect_true(switches == 3, $sformatf("%0d switches", switches));
        expect_true(test_blocks_seen >= 10, $sformatf("%0d test blocks", test_blocks_seen));
        expect_true(frames_not_passed >= 12, $sformatf("%0d frames not passed", frames_not_passed));
        if (test_name == "source_switch_in_frame")
          expect_true(strobes_in_frame == 1, $sformatf("%0d switch strobes with a frame passed", strobes_in_frame));
        else
          expect_true(strobes_in_frame == 0, $sformatf("%0d switch strobes with a frame passed", strobes_in_frame));
        check_tail_good(2 * blocks_per_sync_value);
      end

      "source_reset": begin
        check_tail_good(2 * blocks_per_sync_value);
        expect_true(dig_aligned, "not aligned again");
      end

      // Only the frame without K27.7 on one lane is lost. Every later frame
      // comes out whole in order, and from the close of the next complete
      // interval every block is good again.
      default: if (faults.exists(NO_START_FRAME) && faults[NO_START_FRAME] == FAULT_NO_START) begin
        longint unsigned lost_bsn;
        int lost_seen  = 0;
        int later      = 0;
        int later_good = 0;
        bit in_order   = 1;
        int last_bad   = -1;
        int sent_later;
        longint unsigned aligned_bsn;
        lost_bsn    = start_bsn + NO_START_FRAME;
        sent_later  = frame_number - (NO_START_FRAME + 1);
        aligned_bsn = lost_bsn - lost_bsn % blocks_per_sync_value + 2 * blocks_per_sync_value;
        foreach (reported[i]) begin
          if (reported[i].true_bsn == lost_bsn)
            lost_seen++;
          if (reported[i].true_bsn > lost_bsn && reported[i].words == SUBBANDS) begin
            if (reported[i].true_bsn != lost_bsn + 1 + longint'(later))
              in_order = 0;
            later++;
            later_good += reported[i].good;
          end
          if (reported[i].true_bsn >= start_bsn + 12 && !reported[i].good)
            last_bad = i;
        end
        $display("%s lane %0d lead %0d: %0d of %0d later frames taken, %0d good", test_name, start_lane,
                 lane_lead, later, sent_later, later_good);
        expect_true(lost_seen == 0, $sformatf("frame without K27.7 on lane %0d reported %0d times", start_lane,
                                              lost_seen));
        // the last frame sent can still be on its way
        expect_true(sent_later >= 10 && later >= sent_later - 1 && in_order,
                    $sformatf("%0d frames taken after the lost one, %0d sent", later, sent_later));
        expect_true(last_bad >= 0 && last_bad + 1 < reported.size() && reported[last_bad + 1].good &&
                    reported[last_bad + 1].sync && reported[last_bad + 1].true_bsn == aligned_bsn,
                    $sformatf("alignment not back at block %h", aligned_bsn));
        expect_true(later_good >= 10 && later_good == reported.size() - 1 - last_bad,
                    $sformatf("%0d good blocks after the lost frame, %0d after the last bad one", later_good,
                              reported.size() - 1 - last_bad));
        check_counter(12'h018, 1, "deskew error");
        check_counter(12'h00C, 0, "CRC and code error");

        // The lost frame is not in the count, so the sync frame that closes
        // its interval comes one frame early.
        read_register(12'h010, read_back);
        expect_true(read_back[31:16] == 1 && read_back[15:0] == 1,
                    $sformatf("BSN mismatch counter %0d, bad count counter %0d", read_back[31:16], read_back[15:0]));
      end else begin
        check_tail_good(run_blocks - 2 * blocks_per_sync_value);
        check_counter(12'h00C, 0, "CRC and code error");
        check_counter(12'h010, 0, "bad count and BSN mismatch");
      end
    endcase

    if (test_name != "idle" && test_name != "decoder" && test_name != "hunt_limit")
      expect_true(reported.size() > 0, "no block reported");
    if (strict)
      expect_true(sent.size() <= 1, $sformatf("%0d frames sent but not reported", sent.size()));
    if (source_run)
      expect_true(source_expected.size() <= 1 &&
                  test_blocks_seen == test_blocks_made - test_blocks_lost - source_expected.size(),
                  $sformatf("%0d test blocks made, %0d lost in a reset, %0d seen, %0d blocks still expected",
                            test_blocks_made, test_blocks_lost, test_blocks_seen, source_expected.size()));
    read_register(12'h014, read_back);
    expect_true(read_back[15:0] == 0, $sformatf("FIFO overflow counter %0d", read_back[15:0]));

    $display("%s: %0d checks, %0d failures, %0d blocks, %0d good", test_name, checks, failures,
             reported.size(), count_where(1, 1));
    if (failures == 0)
      $display("PASS %s", test_name);
    else
      $display("FAIL %s", test_name);
    $finish;
  end

  // time limit
  initial begin
    #50ms;
    fail("time limit");
    $display("FAIL %s", test_name);
    $finish;
  end

endmodule
