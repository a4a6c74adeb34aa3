    // ------------------------------------------------------------------
    // 8b/10b tables
    // Encoder tables in the written order abcdei and fghj, RD- forms.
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

    // decode table by running disparity: bit 10 valid, 9 disparity after, 8 control, 7:0 byte
    logic [10:0] decode_table [2][1024];

    initial begin
        for (int rd = 0; rd < 2; rd++) begin
            for (int code = 0; code < 1024; code++) decode_table[rd][code] = '0;
            for (int value = 0; value < 256; value++) begin
                automatic bit disparity = rd[0];
                automatic logic [9:0] code = encode(8'(value), 1'b0, disparity);
                decode_table[rd][code] = {1'b1, disparity, 1'b0, 8'(value)};
            end
            foreach (CONTROL_CODES[i]) begin
                automatic bit disparity = rd[0];
                automatic logic [9:0] code = encode(CONTROL_CODES[i], 1'b1, disparity);
                decode_table[rd][code] = {1'b1, disparity, 1'b1, CONTROL_CODES[i]};
            end
        end
    end

    localparam logic [7:0] CONTROL_CODES [12] = '{8'h1C, 8'h3C, 8'h5C, 8'h7C, 8'h9C, 8'hBC, 8'hDC, 8'hFC,
                                                 8'hF7, 8'hFB, 8'hFD, 8'hFE};

    function automatic bit code_valid(input logic [9:0] code);
        return decode_table[0][code][10] || decode_table[1][code][10];
    endfunction

    function automatic logic [7:0] crc8(input logic [7:0] bytes [6], input int count);
        logic [7:0] crc = 8'd0;
        for (int i = 0; i < count; i++) begin
            crc = crc ^ bytes[i];
            for (int b = 0; b < 8; b++)
                crc = crc[7] ? ((crc << 1) ^ 8'h07) : (crc << 1);
        end
        return crc;
    endfunction

    // ------------------------------------------------------------------
    // line of each direction: retiming, decoding, injection, cut, delays
    //
    // Direction d carries what node d sends to node 1 - d. Pad 0 is the
    // forwarded clock and pads 1 to 3 are lanes 0 to 2. Every bit is sampled
    // at the sender's edge-clock edges and put back on the line nine edges
    // later, so a character is decoded in full just as its first bit goes
    // out, and it can still be replaced.
    typedef enum int {UNIT_IDLE, UNIT_FRAME, UNIT_CREDIT, UNIT_TRAINING} unit_t;

    logic       line_out [2][4];
    bit         cut [2];
    bit         data_broken [2];   // data pairs held low, clock pair running
    bit         lose_credit [2];
    bit         lose_training [2];
    hit_t       hit_by_bsn [2][int unsigned];
    hit_t       hit_by_frame [2][int];

    // counts of what went onto each line
    int         frames_sent [2];
    int         data_frames [2];
    int         void_frames [2];
    int         no_credit_voids [2];
    int         credit_sets [2];
    int         credit_sets_lost [2];
    int         training_messages [2];
    int         training_lost [2];
    int         characters_hit [2];
    int         planned_invalid [2];
    int         reset_code_errors [2];
    int         line_invalid [2];
    logic [31:0] credit_limit_seen [2];
    logic [31:0] first_frame_bsn [2];
    bit         credit_limit_valid [2];

    for (genvar d = 0; d < 2; d++) begin : line
        logic [19:0] history [4];
        logic [9:0]  line_history [3];
        bit          line_checked = 1'b0;
        bit          cut_seen = 1'b0;
        logic [9:0]  flip [3];
        bit          locked = 1'b0;
        int          bit_phase = 0;
        bit          disparity [3];

        // unit being decoded
        unit_t       unit = UNIT_IDLE;
        int          unit_time = 0;
        int          unit_length = 0;
        logic [7:0]  unit_bytes [780];
        bit          unit_hit = 1'b0;
        longint unsigned unit_block_bsn;
        bit          unit_sender_valid;
        bit          sender_reset_seen = 1'b0;
        real         sender_reset_time = 0.0;
        int          unit_sender_falls;
        int          idle_run = 0;
        bit          credit_since_frame = 1'b1;
        bit          frame_seen = 1'b0;
        bit          idle_hit_pending = 1'b0;
        bit          credit_hit_pending = 1'b0;
        bit          last_frame_valid = 1'b0;
        bit          first_frame_valid = 1'b0;
        logic [31:0] last_frame_bsn;
        int          last_frame_falls = 0;

        initial begin
            for (int p = 0; p < 4; p++) begin
                history[p] = '0;
                line_out[d][p] = 1'b0;
            end
            for (int l = 0; l < 3; l++) begin
                flip[l] = '0;
                disparity[l] = 1'b0;
            end
        end

        // pairs with their delays
        link_wire clock_pair (.a(line_out[d][0]), .delay_ps(delay_ps[d] + skew_ps[d][0]), .z(rx_clk_pad[1-d]));
        for (genvar l = 0; l < 3; l++) begin : lane_pair
            link_wire pair (.a(line_out[d][l+1]), .delay_ps(delay_ps[d] + skew_ps[d][l+1]), .z(rx_lane_pad[1-d][l]));
        end

        // The sender's edge clock stops while its I/O domain leaves reset, so
        // the character boundary is searched again afterwards.
        always @(posedge link_io_rst[d] or posedge gear_rst[d]) begin
            abandon_unit();
            locked = 1'b0;
            line_checked = 1'b0;
            sender_reset_time = $realtime;
        end

        always @(posedge eclk[d] or negedge eclk[d]) begin
            logic [3:0] sample;
            logic [9:0] code [3];
            logic [9:0] replacement [3];
            logic [7:0] value [3];
            bit         control [3];
            bit         code_error [3];
            bit         disparity_before [3];

            sample = {tx_lane_pad[d], tx_clk_pad[d]};
            for (int p = 0; p < 4; p++) history[p] = {history[p][18:0], sample[p] === 1'b1};
            for (int l = 0; l < 3; l++) line_history[l] = {line_history[l][8:0], line_out[d][l+1]};
            cut_seen = cut_seen || cut[d] || data_broken[d];

            if (link_rst[d] || link_io_rst[d] || gear_rst[d]) sender_reset_time = $realtime;
            if (link_rst[d]) begin
                // the sender's counters restart with its link_clk domain
                data_frames[d] = 0;
                void_frames[d] = 0;
                no_credit_voids[d] = 0;
                sender_reset_seen = 1'b1;
            end
            if (link_io_rst[d] || gear_rst[d]) begin
                abandon_unit();
                locked = 1'b0;
                line_checked = 1'b0;
            end else if (!locked) begin
                // comma on lane 0 sets the character boundary
                if (history[1][9:0] == reverse_code(encode_comma(1'b0)) ||
                    history[1][9:0] == reverse_code(encode_comma(1'b1))) begin
                    locked = 1'b1;
                    if (verbose) note($sformatf("line %0d character boundary found", d));
                    bit_phase = 0;
                    for (int l = 0; l < 3; l++)
                        disparity[l] = history[l+1][9:0] == reverse_code(encode_comma(1'b1));
                    decode_character(code, value, control, code_error, disparity_before, 1'b1);
                end
            end else begin
                bit_phase++;
                if (bit_phase == 10) begin
                    bit_phase = 0;

                    // what went onto the line in the last character time
                    if (line_checked && !cut_seen)
                        for (int l = 0; l < 3; l++)
                            line_invalid[d] += int'(!code_valid(reverse_code(line_history[l])));
                    line_checked = 1'b1;
                    cut_seen = cut[d] || data_broken[d];

                    decode_character(code, value, control, code_error, disparity_before, 1'b0);
                    for (int l = 0; l < 3; l++) replacement[l] = code[l];
                    parse_character(code, value, control, code_error, disparity_before, replacement);
                    // a unit on the line during a cut is lost with it
                    if (cut[d] || data_broken[d] || cut_seen) unit_hit = 1'b1;

                    // The receiver may end a damaged frame before the sender
                    // has finished it, so the damage is recorded at once.
                    if (unit == UNIT_FRAME && unit_hit && unit_time >= 3)
                        wire_bad[d][{unit_bytes[7], unit_bytes[6], unit_bytes[5], unit_bytes[4]}] = 1'b1;
                    for (int l = 0; l < 3; l++) begin
                        flip[l] = code[l] ^ replacement[l];
                        planned_invalid[d] += int'(replacement[l] != code[l] && !code_valid(replacement[l]));
                    end
                end
            end

            // line outputs: sample of nine edges ago, with the planned flips
            line_out[d][0] <= cut[d] ? 1'b0 : history[0][9];
            for (int l = 0; l < 3; l++) begin
                line_out[d][l+1] <= cut[d] || data_broken[d] ? 1'b0 : history[l+1][9] ^ flip[l][0];
                flip[l] = flip[l] >> 1;
            end
        end

        function automatic logic [9:0] encode_comma(input bit rd);
            bit disparity_now = rd;
            return encode(8'hBC, 1'b1, disparity_now);
        endfunction

        // history holds the newest bit at the bottom, the code has bit a at the bottom
        function automatic logic [9:0] reverse_code(input logic [9:0] code);
            logic [9:0] result;
            for (int i = 0; i < 10; i++) result[i] = code[9-i];
            return result;
        endfunction

        function automatic void decode_character(output logic [9:0] code [3], output logic [7:0] value [3],
                                                 output bit control [3], output bit code_error [3],
                                                 output bit disparity_before [3], input bit first);
            for (int l = 0; l < 3; l++) begin
                logic [10:0] entry;
                code[l] = reverse_code(history[l+1][9:0]);
                disparity_before[l] = disparity[l];
                entry = decode_table[disparity[l]][code[l]];
                if (!entry[10]) begin
                    entry = decode_table[!disparity[l]][code[l]];
                    code_error[l] = 1'b1;
                    if (entry[10]) disparity[l] = entry[9];
                end else begin
                    code_error[l] = 1'b0;
                    disparity[l] = entry[9];
                end
                value[l] = entry[7:0];
                control[l] = entry[8];
            end
        endfunction

        // another code for the same character, invalid, or valid with the
        // same running disparity afterwards
        function automatic logic [9:0] invalid_code(input logic [9:0] code);
            for (int b = 0; b < 10; b++)
                if (!code_valid(code ^ (10'd1 << b))) return code ^ (10'd1 << b);
            for (int b = 1; b < 10; b++)
                if (!code_valid(code ^ 10'd1 ^ (10'd1 << b))) return code ^ 10'd1 ^ (10'd1 << b);
            return ~code;
        endfunction

        function automatic logic [9:0] value_code(input logic [7:0] wanted, input logic [9:0] code,
                                                  input bit disparity_in);
            bit disparity_out = disparity_in;
            bit disparity_new = disparity_in;
            logic [9:0] original = encode(decode_table[disparity_in][code][7:0], 1'b0, disparity_out);
            logic [9:0] result = encode(wanted, 1'b0, disparity_new);
            if (disparity_new == disparity_out) return result;
            return '0;
        endfunction

        function automatic logic [9:0] other_value(input logic [9:0] code, input bit disparity_in);
            logic [7:0] old_value = decode_table[disparity_in][code][7:0];
            for (int x = 1; x < 256; x++) begin
                logic [9:0] result = value_code(old_value ^ 8'(x), code, disparity_in);
                if (result != '0) return result;
            end
            return invalid_code(code);
        endfunction

        function automatic void parse_character(input logic [9:0] code [3], input logic [7:0] value [3],
                                                input bit control [3], input bit code_error [3],
                                                input bit disparity_before [3], inout logic [9:0] replacement [3]);
            int   starts = 0;
            int   ends = 0;
            int   credits = 0;
            int   trainings = 0;
            int   idles = 0;
            int   sender = d;

            // Within 2 us of a reset of one of its domains a sender may send
            // bad characters; they are counted, not failed.
            for (int l = 0; l < 3; l++) begin
                if (code_error[l] && $realtime - sender_reset_time > 2000.0)
                    fail($sformatf("node %0d sent an invalid character on lane %0d", sender, l));
                else if (code_error[l]) begin
                    reset_code_errors[d]++;
                    if (verbose)
                        note($sformatf("node %0d sent an invalid character on lane %0d just after a reset", sender, l));
                end
                starts    += int'(control[l] && value[l] == K27_7);
                ends      += int'(control[l] && value[l] == K29_7);
                credits   += int'(control[l] && value[l] == K28_1);
                trainings += int'(control[l] && value[l] == K23_7);
                idles     += int'(control[l] && value[l] == K28_5);
            end

            // A unit ends by its length, and a control character inside it is
            // an error, unless the sender was reset while sending it.
            if (unit != UNIT_IDLE && sender_reset_seen && unit_time + 1 < unit_length - 1 &&
                (control[0] || control[1] || control[2]))
                abandon_unit();
            if (unit != UNIT_IDLE) begin
                unit_time++;
                if (unit_time < unit_length - ((unit == UNIT_CREDIT) ? 0 : 1)) begin
                    for (int l = 0; l < 3; l++) begin
                        if (control[l])
                            fail($sformatf("node %0d sent a control character inside a unit at %0d", sender, unit_time));
                        unit_bytes[3 * (unit_time - 1) + l] = value[l];
                    end
                    if (unit == UNIT_FRAME && unit_time == 1)
                        unit_length = value[1][1] ? 6 : 262;
                    plan_unit_hit(code, value, disparity_before, replacement);
                    if (unit == UNIT_CREDIT && unit_time == unit_length - 1) finish_credit();
                end else begin
                    if (ends != 3)
                        fail($sformatf("node %0d closed a unit without K29.7 on every lane", sender));
                    plan_unit_hit(code, value, disparity_before, replacement);
                    if (unit == UNIT_FRAME) finish_frame();
                    else finish_training();
                end
                return;
            end

            if (starts > 0 || credits > 0 || trainings > 0) begin
                if (starts + credits + trainings != 3 || (starts != 0 && starts != 3) ||
                    (credits != 0 && credits != 3))
                    fail($sformatf("node %0d opened a unit without the same control character on every lane", sender));
                unit_time = 0;
                unit_hit = 1'b0;
                sender_reset_seen = 1'b0;
                unit_sender_valid = timing_valid[sender];
                // a frame the sender began just before it left running
                // reaches the pins a little later
                unit_sender_falls = running_falls[sender] - (($realtime - fall_time[sender] < 1000.0) ? 1 : 0);
                unit_block_bsn = block_bsn[sender];
                idle_run = 0;
                if (starts > 0) begin
                    unit = UNIT_FRAME;
                    unit_length = 262;
                    if (frame_seen && !credit_since_frame)
                        fail($sformatf("node %0d sent two frames without a credit set between them", sender));
                    credit_since_frame = 1'b0;
                    frame_seen = 1'b1;
                end else if (credits > 0) begin
                    unit = UNIT_CREDIT;
                    unit_length = 3;
                    credit_since_frame = 1'b1;
                    if (credit_hit_pending) begin
                        if (verbose) note($sformatf("line %0d credit set hit", d));
                        replacement[1] = invalid_code(code[1]);
                        unit_hit = 1'b1;
                        credit_hit_pending = 1'b0;
                        characters_hit[d]++;
                    end
                end else begin
                    unit = UNIT_TRAINING;
                    unit_length = 97;
                    check_training_place();
                end
                plan_unit_hit(code, value, disparity_before, replacement);
                return;
            end

            if (idles == 3) begin
                idle_run++;
                if (idle_run > 64 && running[sender] === 1'b1 && !(link_rst[sender]))
                    fail($sformatf("node %0d sent %0d idle character times without a credit set", sender, idle_run));
                if (idle_hit_pending) begin
                    if (verbose) note($sformatf("line %0d idle character hit", d));
                    replacement[0] = invalid_code(code[0]);
                    idle_hit_pending = 1'b0;
                    characters_hit[d]++;
                end
            end else if ($realtime - sender_reset_time > 2000.0) begin
                fail($sformatf("node %0d sent stray characters %h %h %h outside a unit", sender, value[0], value[1], value[2]));
            end else begin
                reset_code_errors[d]++;
            end
        endfunction

        // the hits that a scenario asked for in this unit
        function automatic void plan_unit_hit(input logic [9:0] code [3], input logic [7:0] value [3],
                                              input bit disparity_before [3], inout logic [9:0] replacement [3]);
            hit_t hit;
            bit   found = 1'b0;
            logic [31:0] bsn;

            if (unit == UNIT_CREDIT && lose_credit[d] && unit_time == 2) begin
                replacement[2] = other_value(code[2], disparity_before[2]);
                unit_hit = 1'b1;
            end
            if (unit == UNIT_TRAINING && lose_training[d] && unit_time == 50) begin
                replacement[0] = other_value(code[0], disparity_before[0]);
                unit_hit = 1'b1;
            end
            if (unit != UNIT_FRAME) return;

            // the header BSN is known from character time 3; before that the
            // next in line is assumed
            bsn = (unit_time >= 4) ? {unit_bytes[7], unit_bytes[6], unit_bytes[5], unit_bytes[4]} : last_frame_bsn + 1;
            if (hit_by_frame[d].exists(frames_sent[d])) begin
                hit = hit_by_frame[d][frames_sent[d]];
                found = 1'b1;
            end else if ((last_frame_valid || unit_time >= 4) && hit_by_bsn[d].exists(bsn)) begin
                hit = hit_by_bsn[d][bsn];
                found = 1'b1;
            end
            if (!found) return;

            case (hit.kind)
                HIT_CODE: if (unit_time == hit.char_time) begin
                    replacement[hit.lane] = invalid_code(code[hit.lane]);
                    unit_hit = 1'b1;
                end
                HIT_VALUE: if (unit_time == hit.char_time) begin
                    replacement[hit.lane] = other_value(code[hit.lane], disparity_before[hit.lane]);
                    unit_hit = 1'b1;
                end
                HIT_START: if (unit_time == 0) begin
                    replacement[0] = invalid_code(code[0]);
                    replacement[1] = invalid_code(code[1]);
                    unit_hit = 1'b1;
                end
                HIT_BSN: if (unit_time == 2) begin
                    // the lowest BSN byte becomes that of an earlier block
                    for (int delta = hit.delta; delta < hit.delta + 8 && replacement[1] == code[1]; delta++) begin
                        logic [9:0] result = value_code(value[1] - 8'(delta), code[1], disparity_before[1]);
                        if (delta != 0 && result != '0) begin
                            replacement[1] = result;
                            note($sformatf("header of frame %0d on line %0d now reads BSN %0d", bsn, d,
                                           bsn - 32'(delta)));
                        end
                    end
                    if (replacement[1] == code[1])
                        fail("no header replacement with the same running disparity");
                    unit_hit = 1'b1;
                end
                HIT_IDLE_AFTER: if (unit_time == 0) idle_hit_pending = 1'b1;
                HIT_CREDIT_AFTER: if (unit_time == 0) credit_hit_pending = 1'b1;
                default: ;
            endcase
        endfunction

        // A unit cut short by the sender's reset is lost; a frame among them
        // may be flagged by the receiver.
        function automatic void abandon_unit();
            if (unit == UNIT_FRAME && unit_time >= 3) begin
                logic [31:0] bsn = {unit_bytes[7], unit_bytes[6], unit_bytes[5], unit_bytes[4]};
                wire_bad[d][bsn] = 1'b1;
                note($sformatf("line %0d frame %0d cut short by a reset of node %0d", d, bsn, d));
            end
            unit = UNIT_IDLE;
        endfunction

        function automatic void finish_frame();
            logic [31:0] crc = CRC32_INIT;
            logic [31:0] bsn = {unit_bytes[7], unit_bytes[6], unit_bytes[5], unit_bytes[4]};
            int          length = (unit_length == 6) ? 12 : 780;
            bit          is_void = unit_bytes[1][1];
            bit          is_sync = unit_bytes[1][0];
            int          sender = d;
            int          wrong_words = 0;

            for (int i = 0; i < length; i++) crc = crc32_byte(crc, unit_bytes[i]);
            if (verbose)
                note($sformatf("line %0d frame %0d %s%s header %h %h %h %h", d, bsn, is_void ? "void" : "data",
                               is_sync ? " sync" : "", unit_bytes[0], unit_bytes[1], unit_bytes[2], unit_bytes[3]));
            expect_true(crc == CRC32_RESIDUE, $sformatf("node %0d sent frame %0d with a wrong CRC", sender, bsn));
            expect_true(unit_bytes[0] == 8'(sender) && unit_bytes[3] == 0 && unit_bytes[1][7:2] == 0,
                        $sformatf("node %0d sent frame %0d with a wrong source, flags or spare byte", sender, bsn));
            if (!source_kind[sender].exists(bsn)) begin
                fail($sformatf("node %0d sent frame %0d, which its source never handed over", sender, bsn));
            end else begin
                expect_true(is_sync == source_sync[sender][bsn],
                            $sformatf("node %0d sent frame %0d with sync flag %0d", sender, bsn, is_sync));
                if (!is_void) begin
                    expect_true(source_kind[sender][bsn] == KIND_DATA,
                                $sformatf("node %0d sent data for BSN %0d, which its source handed as void", sender, bsn));
                    expect_true(unit_bytes[2] == source_version[sender][bsn],
                                $sformatf("node %0d sent frame %0d with version %0d", sender, bsn, unit_bytes[2]));
                    for (int w = 0; w < 64; w++) begin
                        logic [95:0] word;
                        for (int b = 0; b < 12; b++) word[8*b +: 8] = unit_bytes[8 + 12*w + b];
                        wrong_words += int'(word != payload(sender, bsn, w));
                    end
                    expect_true(wrong_words == 0,
                                $sformatf("node %0d sent frame %0d with %0d wrong words", sender, bsn, wrong_words));
                end else if (source_kind[sender][bsn] == KIND_DATA) begin
                    no_credit_voids[d]++;
                end
            end

            // every BSN once and in order; a fresh start is a sync block
            if (wire_kind[d].exists(bsn))
                fail($sformatf("node %0d sent BSN %0d twice", sender, bsn));
            if (last_frame_valid && !after(bsn, last_frame_bsn))
                fail($sformatf("node %0d sent BSN %0d after %0d", sender, bsn, last_frame_bsn));
            if (last_frame_valid && unit_sender_falls == last_frame_falls && bsn != last_frame_bsn + 1)
                fail($sformatf("node %0d sent BSN %0d after %0d while running", sender, bsn, last_frame_bsn));
            if ((!last_frame_valid || unit_sender_falls != last_frame_falls) && !is_sync)
                fail($sformatf("node %0d started sending with BSN %0d, not a sync block", sender, bsn));

            // only with credit from the receiver
            if (!is_void && !(credit_limit_valid[1-d] && !after(bsn, credit_limit_seen[1-d])))
                fail($sformatf("node %0d sent block %0d without credit (limit %0d, valid %0d)", sender, bsn,
                               credit_limit_seen[1-d], credit_limit_valid[1-d]));

            wire_kind[d][bsn] = is_void ? KIND_VOID : KIND_DATA;
            if (unit_hit) wire_bad[d][bsn] = 1'b1;
            frames_sent[d]++;
            if (is_void) void_frames[d]++;
            else data_frames[d]++;
            if (!first_frame_valid) first_frame_bsn[d] = bsn;
            first_frame_valid = 1'b1;
            last_frame_valid = 1'b1;
            last_frame_bsn = bsn;
            last_frame_falls = unit_sender_falls;
            unit = UNIT_IDLE;
        endfunction

        function automatic void finish_credit();
            logic [7:0]  bytes [6];
            logic [31:0] limit;
            int          sender = d;
            logic [31:0] local_bsn = 32'(block_bsn[sender]);
            for (int i = 0; i < 6; i++) bytes[i] = unit_bytes[i];
            limit = {bytes[3], bytes[2], bytes[1], bytes[0]};
            expect_true(crc8(bytes, 5) == bytes[5], $sformatf("node %0d sent a credit set with a wrong CRC-8", sender));
            expect_true(bytes[4][1:0] == 2'(sender) && bytes[4][7:6] == 0,
                        $sformatf("node %0d sent a credit set with flags %h", sender, bytes[4]));
            // the set was built some cycles before it reached the pins
            if ($realtime - timing_change_time[sender] > 2000.0)
                expect_true(bytes[4][5] == timing_valid[sender],
                            $sformatf("node %0d credit set timing flag differs from its timing", sender));
            if (bytes[4][4]) begin
                expect_true(timing_valid[sender] || $realtime - timing_change_time[sender] < 2000.0,
                            $sformatf("node %0d sent a valid limit without valid timing", sender));
                expect_true(limit == local_bsn - 1 || limit == local_bsn - 2,
                            $sformatf("node %0d sent credit limit %0d at local BSN %0d", sender, limit, local_bsn));
            end
            if (verbose)
                note($sformatf("line %0d credit limit %0d flags %h%s", d, limit, bytes[4], unit_hit ? " lost" : ""));
            credit_sets[d]++;
            if (unit_hit) begin
                credit_sets_lost[d]++;
            end else if (bytes[4][4]) begin
                credit_limit_seen[d] = limit;
                credit_limit_valid[d] = 1'b1;
            end
            unit = UNIT_IDLE;
        endfunction

        // Training messages with valid timing go out only from the second
        // block of an interval up to three blocks before its end.
        function automatic void check_training_place();
            int sender = d;
            if (timing_valid[sender]) begin
                // The choice was made in link_clk, up to a few hundred ns before
                // the pins, so just after a strobe the block before counts too.
                int index = int'(block_bsn[sender] % 64'(blocks_per_sync[sender]));
                int last = int'(blocks_per_sync[sender]) - 3;
                bit recent = $realtime - strobe_time[sender] < 1000.0;
                expect_true((index >= 1 && index <= last) || (recent && index - 1 >= 1 && index - 1 <= last),
                            $sformatf("node %0d started a training message in block %0d of its interval", sender,
                                      index));
            end
        endfunction

        function automatic void finish_training();
            logic [31:0] crc = CRC32_INIT;
            int          sender = d;
            int          wrong_entries = 0;
            logic [7:0]  flags = unit_bytes[1];
            longint unsigned next_sync = 0;
            longint unsigned switch_bsn = 0;

            for (int i = 0; i < 285; i++) crc = crc32_byte(crc, unit_bytes[i]);
            for (int i = 0; i < 8; i++) begin
                next_sync[8*i +: 8] = unit_bytes[4 + i];
                switch_bsn[8*i +: 8] = unit_bytes[12 + i];
            end
            expect_true(crc == CRC32_RESIDUE, $sformatf("node %0d sent a training message with a wrong CRC", sender));
            expect_true(unit_bytes[0] == 8'(sender), $sformatf("node %0d training message source %0d", sender,
                                                               unit_bytes[0]));
            expect_true(flags[0] == unit_sender_valid || flags[0] == timing_valid[sender],
                        $sformatf("node %0d training message timing flag differs from its timing", sender));
            if (flags[0]) begin
                expect_true(next_sync == next_sync_bsn[sender] && unit_bytes[20] == 8'(deadline[sender]) &&
                            {unit_bytes[23], unit_bytes[22], unit_bytes[21]} == blocks_per_sync[sender],
                            $sformatf("node %0d training message timing %0d/%0d/%0d, own %0d/%0d/%0d", sender,
                                      next_sync, unit_bytes[20], {unit_bytes[23], unit_bytes[22], unit_bytes[21]},
                                      next_sync_bsn[sender], deadline[sender], blocks_per_sync[sender]));
            end
            // Tables count only in a message with valid timing, because only
            // such a message can be taken over.
            if (flags[0]) begin
            expect_true(unit_bytes[2] == table_active_version[sender] && flags[2] == table_armed[sender],
                        $sformatf("node %0d training message active version %0d flags %h, table version %0d armed %0d",
                                  sender, unit_bytes[2], flags, table_active_version[sender], table_armed[sender]));
            if (flags[2])
                expect_true(unit_bytes[3] == table_pending_version[sender] && switch_bsn == table_switch_bsn[sender],
                            $sformatf("node %0d training message pending version or switch BSN", sender));
            else
                expect_true(unit_bytes[3] == 0 && switch_bsn == 0,
                            $sformatf("node %0d training message pending fields not zero", sender));
            for (int a = 0; a < 256; a++) begin
                logic [7:0] wanted = (a >= 128 && !flags[2]) ? 8'd0 : {1'b0, table_entry[sender][a]};
                wrong_entries += int'(unit_bytes[25 + a] != wanted);
            end
            expect_true(wrong_entries == 0,
                        $sformatf("node %0d training message with %0d wrong table entries", sender, wrong_entries));
            end
            if (verbose)
                note($sformatf("line %0d training flags %h next sync %0d", d, flags, next_sync));
            training_messages[d]++;
            if (unit_hit) training_lost[d]++;
            // counted for the receiver, which may request a copy only after one
            if (crc == CRC32_RESIDUE && flags[0] && timing_valid[1 - d] !== 1'b1) takeover_offers[1 - d]++;
            unit = UNIT_IDLE;
        endfunction
    end
