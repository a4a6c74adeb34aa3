// Self-checking unit testbench for the beamformer

`timescale 1ps / 1ps

module tb_beamformer;
  import node_pkg::*;

  localparam int  BF_HALF         = 4167;
  localparam int  BUS_HALF        = 10000;
  localparam int  LATENCY         = 22;
  localparam int  BLOCK_CYCLES    = 768;
  localparam int  BLOCKS_PER_SYNC = 4;
  localparam int  RING            = 8;
  localparam int  ROWS            = BANK_ROWS;
  localparam int  LANES           = STATION_ANTENNAS;
  localparam longint unsigned BSN_BASE = 64'h0000_0001_FFFF_FFE2;

  // clocks and resets
  logic bf_clk  = 1'b0;
  logic bus_clk = 1'b0;
  logic bf_rst  = 1'b1;
  logic bus_rst = 1'b1;
  logic bf_node_rst = 1'b1;
  longint bf_cycle = 0;

  always #BF_HALF bf_clk = !bf_clk;

  initial begin
    #3100;
    forever #BUS_HALF bus_clk = !bus_clk;
  end

  always @(posedge bf_clk)
    bf_cycle <= bf_cycle + 1;

  // unit under test
  logic         in_block_start = 1'b0;
  logic [63:0]  in_bsn = '0;
  logic         in_sync = 1'b0;
  logic [3:0]   in_missing = '0;
  logic         in_word_valid = 1'b0;
  logic [5:0]   in_word_index = '0;
  logic [383:0] in_word = '0;
  logic         out_block_start;
  logic [63:0]  out_bsn;
  logic         out_sync;
  logic [3:0]   out_missing;
  logic         out_valid;
  logic [5:0]   out_word_index;
  logic [3:0]   out_beam;
  logic [15:0]  out_sample;
  logic         out_block_end;
  logic         bf_cfg_valid = 1'b0;
  logic         bf_cfg_write = 1'b0;
  logic [11:0]  bf_cfg_addr = '0;
  logic [31:0]  bf_cfg_wdata = '0;
  logic         bf_cfg_done;
  logic [31:0]  bf_cfg_rdata;
  logic [7:0]   bf_cfg_status;
  logic         bus_cfg_valid = 1'b0;
  logic         bus_cfg_write = 1'b0;
  logic [11:0]  bus_cfg_addr = '0;
  logic [31:0]  bus_cfg_wdata = '0;
  logic         bus_cfg_done;
  logic [31:0]  bus_cfg_rdata;
  logic [7:0]   bus_cfg_status;

  beamformer dut (.*);

  // checks
  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL at %0t: %s", $time, what);
    end
  endtask

  // xorshift random numbers, the same in every simulator
  int unsigned random_state = 32'h2545_F491;

  function automatic int unsigned random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  // reference model of the weight memory and the switch
  int  model_real [2][ROWS][LANES];
  int  model_imag [2][ROWS][LANES];
  int  model_active = 0;
  int  model_requested = 0;
  bit  model_done = 1'b0;
  longint unsigned model_switch_bsn = 0;
  time arm_time = 0;
  int  model_shift = 16;

  initial
    for (int bank = 0; bank < 2; bank++)
      for (int row = 0; row < ROWS; row++)
        for (int lane = 0; lane < LANES; lane++) begin
          model_real[bank][row][lane] = 0;
          model_imag[bank][row][lane] = 0;
        end

  // cases seen among the expected beamlets
  int cover_half_up = 0;
  int cover_half_down = 0;
  int cover_half_odd = 0;
  int cover_saturated_up = 0;
  int cover_saturated_down = 0;
  int cover_full_scale = 0;
  int cover_missing = 0;

  task automatic cover_sum(input longint sum, input int shift);
    longint magnitude;
    longint quotient;
    magnitude = (sum < 0) ? -sum : sum;
    quotient = magnitude >>> shift;
    if (shift > 0 && quotient < 127 && (magnitude & ((longint'(1) << shift) - 1)) == (longint'(1) << (shift - 1))) begin
      if (sum > 0)
        cover_half_up++;
      else
        cover_half_down++;
      if (quotient % 2 == 0)
        cover_half_odd++;
    end
    if (quotient > 127 && sum > 0)
      cover_saturated_up++;
    if (quotient > 127 && sum < 0)
      cover_saturated_down++;
  endtask

  // Round half away from zero on the magnitude, an independent form of the
  // requantizer arithmetic.
  function automatic int requantize(input longint sum, input int shift);
    longint magnitude;
    longint result;
    magnitude = (sum < 0) ? -sum : sum;
    result = (shift == 0) ? magnitude : (magnitude + (longint'(1) << (shift - 1))) >>> shift;
    if (result > 127)
      result = 127;
    return int'((sum < 0) ? -result : result);
  endfunction

  function automatic bit clipped(input longint sum, input int shift);
    longint magnitude;
    magnitude = (sum < 0) ? -sum : sum;
    if (shift > 0)
      magnitude = (magnitude + (longint'(1) << (shift - 1))) >>> shift;
    return magnitude > 127;
  endfunction

  // row patterns
  //
  // Words 0, 8, 16 and so on weight one lane with listed values, which gives
  // exact halves at small shifts. Words 1 to 3 of every eight use small
  // weights, the rest full-scale weights, and rows 50 to 53 put one extreme
  // weight on every lane.
  int directed [64] = '{8, -8, 24, -24, 40, -40, 56, -56, 7, -7, 9, -9, 1, -1, 2, -2,
                        3, -3, 4, -4, 5, -5, 6, -6, 12, -12, 20, -20, 28, -28, 36, -36,
                        16, -16, 48, -48, 80, -80, 112, -112, 32767, -32768, 0, 100, -100,
                        255, -255, 127, -127, 128, -128, 64, -64, 192, -192, 320, -320,
                        448, -448, 2040, -2040, 4088, -4088, 1};
  int row_real [LANES];
  int row_imag [LANES];

  function automatic int extreme_weight();
    int pick;
    pick = random_range(0, 9);
    if (pick == 0) return -32768;
    if (pick == 1) return 32767;
    return random_range(-32768, 32767);
  endfunction

  task automatic make_row(input int row);
    int word;
    int beam;
    word = row / BEAMS;
    beam = row % BEAMS;
    for (int lane = 0; lane < LANES; lane++) begin
      if (word % 8 == 0) begin
        row_real[lane] = (lane == 0) ? directed[(2 * (word / 8 * BEAMS + beam)) % 64] : 0;
        row_imag[lane] = (lane == 0) ? directed[(2 * (word / 8 * BEAMS + beam) + 1) % 64] : 0;
      end else if (word % 8 <= 3) begin
        row_real[lane] = random_range(-3, 3);
        row_imag[lane] = random_range(-3, 3);
      end else if (word == 5 && beam < 4) begin
        row_real[lane] = beam[1] ? 32767 : -32768;
        row_imag[lane] = beam[0] ? 32767 : -32768;
      end else begin
        row_real[lane] = extreme_weight();
        row_imag[lane] = extreme_weight();
      end
    end
  endtask

  // register port, bus_clk side
  task automatic bus_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic [7:0] status);
    int wait_cycles;
    if (bus_clk)
      @(negedge bus_clk);
    bus_cfg_valid = 1'b1;
    bus_cfg_write = write;
    bus_cfg_addr  = addr;
    bus_cfg_wdata = wdata;
    @(negedge bus_clk);
    bus_cfg_valid = 1'b0;
    wait_cycles = 1;
    while (!bus_cfg_done && wait_cycles < 20) begin
      @(negedge bus_clk);
      wait_cycles++;
    end
    check(wait_cycles <= 8, $sformatf("bus access 0x%03x answered within 8 cycles", addr));
    rdata  = bus_cfg_rdata;
    status = bus_cfg_status;
  endtask

  task automatic bus_write(input logic [11:0] addr, input logic [31:0] wdata, input logic [7:0] expected_status,
                           input string what);
    logic [31:0] rdata;
    logic [7:0]  status;
    bus_access(1'b1, addr, wdata, rdata, status);
    check(status == expected_status, $sformatf("%s: status %0d, expected %0d", what, status, expected_status));
  endtask

  task automatic bus_read(input logic [11:0] addr, output logic [31:0] rdata);
    logic [7:0] status;
    bus_access(1'b0, addr, '0, rdata, status);
    check(status == STATUS_OK, $sformatf("read 0x%03x status %0d", addr, status));
  endtask

  // stage a row and write it into the shadow bank
  task automatic write_row(input int row, input bit expect_refusal);
    int bank;
    make_row(row);
    for (int lane = 0; lane < LANES; lane++)
      bus_write(12'(4 * lane), {row_imag[lane][15:0], row_real[lane][15:0]}, STATUS_OK, "staging write");
    bus_write(12'h080, 32'(row), expect_refusal ? STATUS_REFUSED : STATUS_OK, $sformatf("row %0d write", row));
    if (!expect_refusal) begin
      bank = 1 - model_active;
      for (int lane = 0; lane < LANES; lane++) begin
        model_real[bank][row][lane] = row_real[lane];
        model_imag[bank][row][lane] = row_imag[lane];
      end
    end
  endtask

  task automatic check_control(input bit armed, input bit done, input string what);
    logic [31:0] rdata;
    bus_read(12'h084, rdata);
    check(rdata == {29'd0, 1'(model_active), done, armed},
          $sformatf("%s: control 0x%0x, expected armed %0d done %0d bank %0d", what, rdata, armed, done, model_active));
  endtask

  task automatic check_switch_bsn(input string what);
    logic [31:0] low;
    logic [31:0] high;
    bus_read(12'h088, low);
    bus_read(12'h08C, high);
    check({high, low} == model_switch_bsn, $sformatf("%s: switch BSN 0x%0x, expected 0x%0x", what, {high, low}, model_switch_bsn));
  endtask

  // read a row of the active or the shadow bank back through the staging
  // registers, with a staging write refused while the read is under way
  task automatic read_row_check(input int row, input bit active);
    logic [31:0] rdata;
    int          bank;
    int          polls;
    int          wrong;
    bank = active ? model_active : 1 - model_active;
    bus_write(12'h090, {15'd0, active, 6'd0, 10'(row)}, STATUS_OK, $sformatf("row %0d read", row));
    bus_write(12'h000, 32'h1234_5678, STATUS_REFUSED, "staging write during a row read");
    polls = 0;
    do begin
      bus_read(12'h090, rdata);
      polls++;
    end while (rdata[31] && polls < 1000);
    check(rdata == {15'd0, active, 6'd0, 10'(row)},
          $sformatf("row read register 0x%08x after %0d polls, row %0d bank select %0d", rdata, polls, row, active));
    wrong = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      bus_read(12'(4 * lane), rdata);
      if (rdata != {model_imag[bank][row][lane][15:0], model_real[bank][row][lane][15:0]})
        wrong++;
    end
    check(wrong == 0, $sformatf("row %0d of bank %0d read back with %0d wrong weights", row, bank, wrong));
  endtask

  task automatic arm(input string what);
    bus_write(12'h084, 32'd1, STATUS_OK, what);
    model_requested = 1 - model_active;
    model_done = 1'b0;
    arm_time = $time;
  endtask

  // register port, bf_clk side
  bit bf_port_busy = 1'b0;

  task automatic bf_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                           output logic [31:0] rdata, output logic [7:0] status);
    int wait_cycles;
    while (bf_port_busy)
      @(negedge bf_clk);
    bf_port_busy = 1'b1;
    if (bf_clk)
      @(negedge bf_clk);
    bf_cfg_valid = 1'b1;
    bf_cfg_write = write;
    bf_cfg_addr  = addr;
    bf_cfg_wdata = wdata;
    @(negedge bf_clk);
    bf_cfg_valid = 1'b0;
    wait_cycles = 1;
    while (!bf_cfg_done && wait_cycles < 20) begin
      @(negedge bf_clk);
      wait_cycles++;
    end
    check(wait_cycles <= 8, $sformatf("bf access 0x%03x answered within 8 cycles", addr));
    rdata  = bf_cfg_rdata;
    status = bf_cfg_status;
    bf_port_busy = 1'b0;
  endtask

  task automatic set_shift(input int shift);
    logic [31:0] rdata;
    logic [7:0]  status;
    bf_access(1'b1, 12'h000, 32'(shift), rdata, status);
    check(status == ((shift > 23) ? STATUS_REFUSED : STATUS_OK), $sformatf("shift %0d write status %0d", shift, status));
    if (shift <= 23)
      model_shift = shift;
  endtask

  // expected blocks, pushed by the generator and popped by the monitor
  logic [15:0]     expected_sample [RING][SLOT_WORDS][BEAMS];
  longint unsigned expected_bsn [RING];
  bit              expected_sync [RING];
  logic [3:0]      expected_missing [RING];
  longint          word_cycle [RING][SLOT_WORDS];
  int              ring_head = 0;
  int              ring_tail = 0;
  int              blocks_checked = 0;
  int              blocks_since_reset = 0;
  int              saturations_since_reset = 0;
  int              missing_since_reset [NODES] = '{0, 0, 0, 0};
  bit              expected_saturated [RING][SLOT_WORDS][BEAMS];
  int              expected_input_errors = 0;

  // monitor
  bit     monitor_open = 1'b0;
  int     monitor_slot;
  int     monitor_word;
  int     monitor_beam;
  int     monitor_errors;
  int     monitor_count;
  logic [63:0] monitor_bsn;

  always @(negedge bf_clk) begin
    if (out_block_start) begin
      check(!monitor_open, "block start inside a block");
      if (ring_head == ring_tail) begin
        check(1'b0, "block start with no block expected");
      end else begin
        monitor_slot = ring_head % RING;
        check(out_bsn == expected_bsn[monitor_slot] && out_sync == expected_sync[monitor_slot]
              && out_missing == expected_missing[monitor_slot],
              $sformatf("block header bsn 0x%0x sync %0d missing %b", out_bsn, out_sync, out_missing));
        monitor_open   = 1'b1;
        monitor_word   = 0;
        monitor_beam   = 0;
        monitor_errors = 0;
        monitor_count  = 0;
        monitor_bsn    = out_bsn;
      end
    end

    if (out_valid) begin
      if (!monitor_open) begin
        check(1'b0, "beamlet outside a block");
      end else begin
        if (out_word_index != monitor_word || out_beam != monitor_beam || out_bsn != monitor_bsn) begin
          monitor_errors++;
          if (monitor_errors < 4)
            $display("order: word %0d beam %0d, expected word %0d beam %0d", out_word_index, out_beam, monitor_word, monitor_beam);
        end else if (out_sample != expected_sample[monitor_slot][monitor_word][monitor_beam]) begin
          monitor_errors++;
          if (monitor_errors < 4)
            $display("bsn 0x%0x word %0d beam %0d: got (%0d, %0d), expected (%0d, %0d)", monitor_bsn, monitor_word, monitor_beam,
                     $signed(out_sample[7:0]), $signed(out_sample[15:8]),
                     $signed(expected_sample[monitor_slot][monitor_word][monitor_beam][7:0]),
                     $signed(expected_sample[monitor_slot][monitor_word][monitor_beam][15:8]));
        end
        if (monitor_beam == 0 && bf_cycle - word_cycle[monitor_slot][monitor_word] != LATENCY) begin
          monitor_errors++;
          $display("latency %0d", bf_cycle - word_cycle[monitor_slot][monitor_word]);
        end
        if (expected_saturated[monitor_slot][monitor_word][monitor_beam])
          saturations_since_reset++;
        monitor_count++;
        monitor_beam++;
        if (monitor_beam == BEAMS) begin
          monitor_beam = 0;
          monitor_word++;
        end
      end
    end

    if (out_block_end) begin
      check(monitor_open && monitor_count == SLOT_WORDS * BEAMS, "block end after 640 beamlets");
      check(monitor_errors == 0, $sformatf("block bsn 0x%0x: %0d beamlet errors", monitor_bsn, monitor_errors));
      monitor_open = 1'b0;
      ring_head++;
      blocks_checked++;
      blocks_since_reset++;
      for (int m = 0; m < NODES; m++)
        missing_since_reset[m] += out_missing[m];
    end
  end

  // No control output may be unknown once reset is released, which only a
  // four-state simulator can see. The checks use a reduction XOR, because
  // $isunknown of a concatenation reports known values as unknown in
  // Icarus 13.
  int unknown_outputs = 0;

  always @(negedge bf_clk)
    if (!bf_rst && ((^{out_block_start, out_valid, out_block_end, bf_cfg_done, bf_cfg_status}) === 1'bx
                    || (out_valid && (^{out_word_index, out_beam, out_sample, out_bsn}) === 1'bx)))
      unknown_outputs++;

  always @(negedge bus_clk)
    if (!bus_rst && (^{bus_cfg_done, bus_cfg_status}) === 1'bx)
      unknown_outputs++;

  // block generator
  int              block_number = 0;
  longint unsigned hold_bsn = '1;
  bit              hold_reached = 1'b0;
  bit              hold_released = 1'b0;
  longint          release_cycle = 0;
  longint          aborted_word_cycle [SLOT_WORDS];
  longint unsigned reset_bsn = '1;
  longint unsigned short_bsn = '1;
  int              schedule_shift [14] = '{16, 1, 4, 2, 23, 0, 8, 3, 12, 5, 20, 1, 16, 2};
  event            block_started;
  longint unsigned started_bsn;
  bit              started_sync;
  bit              generator_stop = 1'b0;
  logic [15:0]     block_samples [SLOT_WORDS][LANES];

  task automatic bf_reset_in_block();
    logic [31:0] rdata;
    logic [7:0]  status;
    // a shift other than the reset value, which the block in progress no
    // longer uses, must come through the reset
    set_shift(model_shift == 7 ? 9 : 7);
    #2100;
    bf_rst = 1'b1;
    ring_head = ring_tail;
    monitor_open = 1'b0;
    repeat (12) @(negedge bf_clk);

    // release with an access in the first cycle after it
    bf_rst = 1'b0;
    release_cycle = bf_cycle;
    blocks_since_reset = 0;
    saturations_since_reset = 0;
    missing_since_reset = '{0, 0, 0, 0};
    expected_input_errors = 0;
    bf_access(1'b0, 12'h004, '0, rdata, status);
    check(status == STATUS_OK && rdata[0] == 1'(model_active), "bf status in the first cycle after reset");
    bf_access(1'b0, 12'h000, '0, rdata, status);
    check(rdata == 32'(model_shift), $sformatf("requant_shift %0d after bf_clk reset, host wrote %0d", rdata, model_shift));
  endtask

  task automatic run_block();
    longint unsigned bsn;
    bit   sync;
    bit   aborted;
    int   slot;
    int   shift;
    int   bank;
    int   cycles;
    int   missing;
    bit   full_scale;
    longint sum_real;
    longint sum_imag;
    int   xr;
    int   xi;

    bsn  = BSN_BASE + longint'(block_number);
    sync = (bsn % BLOCKS_PER_SYNC) == 0;
    slot = ring_tail % RING;

    // settings for this block, in the gap before it
    shift = schedule_shift[block_number % 14];
    set_shift(shift);
    if (block_number == 9)
      set_shift(24);

    if (bsn == hold_bsn) begin
      hold_reached = 1'b1;
      wait (hold_released);
      repeat (6) @(negedge bf_clk);
    end

    // bank in force for this block
    if (sync && model_requested != model_active) begin
      check($time - arm_time > 40000, "arm settled before the sync block");
      model_active = model_requested;
      model_switch_bsn = bsn;
      model_done = 1'b1;
    end
    bank = model_active;

    // samples
    missing = 0;
    if (block_number % 5 == 3)
      missing = 1 << (block_number / 5 % 4);
    if (block_number % 37 == 20)
      missing = 4'b1111;
    full_scale = (block_number % 7 == 2) || (block_number % 14 == 4) || (block_number % 14 == 10);
    if (missing != 0)
      cover_missing++;

    for (int word = 0; word < SLOT_WORDS; word++)
      for (int lane = 0; lane < LANES; lane++) begin
        if (word % 8 == 0 && lane == 0)
          block_samples[word][lane] = {8'd0, (random32() % 2) ? 8'sd1 : -8'sd1};
        else if (word == 5 && full_scale)
          block_samples[word][lane] = 16'h8080;
        else if (word % 8 <= 3 && random_range(0, 9) != 0)
          block_samples[word][lane] = {8'(random_range(-20, 20)), 8'(random_range(-20, 20))};
        else if (random_range(0, 4) == 0)
          block_samples[word][lane] = {(random32() % 2) ? 8'h80 : 8'h7F, (random32() % 2) ? 8'h80 : 8'h7F};
        else
          block_samples[word][lane] = 16'(random32());
      end

    // expected beamlets
    for (int word = 0; word < SLOT_WORDS; word++)
      for (int beam = 0; beam < BEAMS; beam++) begin
        sum_real = 0;
        sum_imag = 0;
        for (int lane = 0; lane < LANES; lane++) begin
          if (missing[lane / NODE_ANTENNAS])
            continue;
          xr = $signed(block_samples[word][lane][7:0]);
          xi = $signed(block_samples[word][lane][15:8]);
          sum_real += longint'(xr) * model_real[bank][BEAMS * word + beam][lane]
                    - longint'(xi) * model_imag[bank][BEAMS * word + beam][lane];
          sum_imag += longint'(xr) * model_imag[bank][BEAMS * word + beam][lane]
                    + longint'(xi) * model_real[bank][BEAMS * word + beam][lane];
        end
        expected_sample[slot][word][beam] = {8'(requantize(sum_imag, model_shift)), 8'(requantize(sum_real, model_shift))};
        expected_saturated[slot][word][beam] = clipped(sum_real, model_shift) || clipped(sum_imag, model_shift);
        cover_sum(sum_real, model_shift);
        cover_sum(sum_imag, model_shift);
        if (full_scale && word == 5 && beam == 0 && missing == 0 && sum_imag == 64'sd201326592 && sum_real == 0)
          cover_full_scale++;
      end
    expected_bsn[slot]     = bsn;
    expected_sync[slot]    = sync;
    expected_missing[slot] = 4'(missing);
    ring_tail++;

    // block start, then a word every ten cycles
    in_block_start = 1'b1;
    in_bsn         = bsn;
    in_sync        = sync;
    in_missing     = 4'(missing);
    started_bsn  = bsn;
    started_sync = sync;
    -> block_started;
    @(negedge bf_clk);
    in_block_start = 1'b0;
    cycles = 1;
    if (block_number % 2 == 1) begin
      @(negedge bf_clk);
      cycles++;
    end

    aborted = 1'b0;
    for (int word = 0; word < SLOT_WORDS; word++) begin
      in_word_valid = 1'b1;
      in_word_index = 6'(word);
      for (int lane = 0; lane < LANES; lane++)
        in_word[16 * lane +: 16] = block_samples[word][lane];
      if (!aborted)
        word_cycle[slot][word] = bf_cycle;
      else
        aborted_word_cycle[word] = bf_cycle;
      @(negedge bf_clk);
      in_word_valid = 1'b0;
      in_word       = {12{random32()}};
      repeat (9) @(negedge bf_clk);
      cycles += 10;

      if (bsn == reset_bsn && word == 30) begin
        aborted = 1'b1;
        fork
          bf_reset_in_block();
        join_none
      end
    end

    // words of a block cut by a reset are dropped after the reset
    if (aborted)
      for (int word = 31; word < SLOT_WORDS; word++)
        if (aborted_word_cycle[word] >= release_cycle)
          expected_input_errors++;

    // The short block ends 11 cycles after its last word, the least the
    // input port allows.
    while (cycles < ((bsn == short_bsn) ? 2 + 630 + 11 : BLOCK_CYCLES)) begin
      @(negedge bf_clk);
      cycles++;
    end
    block_number++;
  endtask

  // Hold the next sync block until the test has armed a switch.
  task automatic hold_for_sync();
    @(block_started);
    while ((started_bsn + 1) % BLOCKS_PER_SYNC != 0)
      @(block_started);
    hold_bsn = started_bsn + 1;
    hold_reached = 1'b0;
    hold_released = 1'b0;
    wait (hold_reached);
  endtask

  // power-up case, run from random initial values
  //
  // The probe has no initializer on purpose. The runner compares it across
  // seeds to tell that the model really started from random values.
  localparam int POWER_UP_ROW = 5;

  logic [31:0] random_probe;

  task automatic power_up_case();
    logic [31:0] rdata;
    logic [7:0]  status;
    logic [31:0] low;
    logic [31:0] high;
    $display("random probe 0x%08x", random_probe);

    bus_read(12'h084, rdata);
    check(rdata == 32'd0, $sformatf("weight_control before any weight write: 0x%0x, expected 0", rdata));
    bus_read(12'h088, low);
    bus_read(12'h08C, high);
    check({high, low} == 64'd0, $sformatf("weight switch BSN before any switch: 0x%0x, expected 0", {high, low}));
    bf_access(1'b0, 12'h004, '0, rdata, status);
    check(status == STATUS_OK && rdata[2:0] == 3'b000,
          $sformatf("bf_status before any block: 0x%0x, expected no switch requested and bank 0", rdata));

    write_row(POWER_UP_ROW, 1'b0);
    bus_read(12'h080, rdata);
    check(rdata[9:0] == 10'(POWER_UP_ROW), $sformatf("weight_row_write reads row %0d, expected %0d", rdata[9:0], POWER_UP_ROW));
    check_control(1'b0, 1'b0, "weight_control after the row write");
    read_row_check(POWER_UP_ROW, 1'b0);
  endtask

  // test sequence
  int          edge_rows [10] = '{0, 127, 128, 255, 256, 383, 384, 511, 512, 639};
  logic [31:0] rdata;
  logic [7:0]  status;
  bit          quick;
  int          missing_total;

  initial begin
    quick = $test$plusargs("quick");
    repeat (10) @(negedge bus_clk);
    bus_rst = 1'b0;
    @(negedge bf_clk);
    bf_node_rst = 1'b0;
    bf_rst = 1'b0;

    if ($test$plusargs("power_up")) begin
      power_up_case();
      $display("%0d passed, %0d failed", passed, failed);
      $finish;
    end

    // registers after reset
    bf_access(1'b0, 12'h000, '0, rdata, status);
    check(rdata == 32'd16 && status == STATUS_OK, "requant_shift resets to 16");
    bf_access(1'b0, 12'h030, '0, rdata, status);
    check(status == STATUS_BAD_ADDR, "bf port unknown address");
    bf_access(1'b1, 12'h010, 32'd5, rdata, status);
    check(status == STATUS_REFUSED, "saturations write refused");
    bf_access(1'b1, 12'h02C, 32'd5, rdata, status);
    check(status == STATUS_REFUSED, "missing_blocks write refused");
    bf_access(1'b1, 12'h008, 32'd5, rdata, status);
    check(status == STATUS_REFUSED, "bf port read-only write refused");
    check_control(1'b0, 1'b0, "control after reset");
    check_switch_bsn("switch BSN after reset");
    bus_access(1'b0, 12'h094, '0, rdata, status);
    check(status == STATUS_BAD_ADDR, "bus port unknown address");
    bus_access(1'b0, 12'h002, '0, rdata, status);
    check(status == STATUS_BAD_ADDR, "bus port unaligned address");
    bus_write(12'h05C, 32'hDEAD_BEEF, STATUS_OK, "last staging word");
    bus_read(12'h05C, rdata);
    check(rdata == 32'hDEAD_BEEF, "staging read back");
    bus_write(12'h080, 32'd640, STATUS_REFUSED, "row 640 refused");
    bus_write(12'h088, 32'd0, STATUS_REFUSED, "switch BSN is read only");

    fork
      while (!generator_stop)
        run_block();
    join_none

    // Bank 1 is filled while bank 0 (all zero) is in use. Row 260 of the
    // shadow bank is row 900 of the memory, and a bus_clk reset is asserted
    // while its write is under way.
    for (int row = 0; row < ROWS; row++) begin
      if (quick && row % 16 != 0 && row / BEAMS != 5 && row != 260 && row != 639)
        continue;
      if (row == 260) begin
        make_row(row);
        for (int lane = 0; lane < LANES; lane++)
          bus_write(12'(4 * lane), {row_imag[lane][15:0], row_real[lane][15:0]}, STATUS_OK, "staging write");
        bus_cfg_valid = 1'b1;
        bus_cfg_write = 1'b1;
        bus_cfg_addr  = 12'h080;
        bus_cfg_wdata = 32'd260;
        @(negedge bus_clk);
        bus_cfg_valid = 1'b0;
        #5000;
        bus_rst = 1'b1;
        for (int lane = 0; lane < LANES; lane++) begin
          model_real[1][row][lane] = row_real[lane];
          model_imag[1][row][lane] = row_imag[lane];
        end
        repeat (4) @(negedge bus_clk);
        bus_rst = 1'b0;
        bus_access(1'b0, 12'h084, '0, rdata, status);
        check(status == STATUS_OK && rdata == 32'd0, "control read in the first cycle after bus_clk reset");
        continue;
      end
      write_row(row, 1'b0);
    end
    check_control(1'b0, 1'b0, "bank 1 loaded");

    // arm just before a sync block, which the generator starts six bf_clk
    // cycles after the arm
    hold_for_sync();
    arm("arm before sync");
    hold_released = 1'b1;
    @(block_started);
    check(started_bsn == hold_bsn && model_active == 1, "switch at the held sync block");
    repeat (10) @(negedge bus_clk);
    check_control(1'b0, 1'b1, "after first switch");
    check_switch_bsn("first switch");
    bf_access(1'b0, 12'h004, '0, rdata, status);
    check(rdata[1:0] == 2'b01, "bf status shows bank 1 active, nothing armed");

    // row reads while blocks are formed
    foreach (edge_rows[i])
      read_row_check(edge_rows[i], 1'b1);
    read_row_check(260, 1'b1);
    read_row_check(639, 1'b0);
    bus_write(12'h090, 32'd640, STATUS_REFUSED, "row read of row 640 refused");

    // Bank 0 is now the shadow. A few rows are written at once, the rest
    // after them.
    for (int row = 0; row < ROWS; row++) begin
      if (quick && row % 16 != 0 && row / BEAMS != 5 && row != 639)
        continue;
      write_row(row, 1'b0);
    end

    // arm just after a sync block started, so the switch waits a whole
    // interval; writes and a second arm in between are refused, and a
    // bf_clk reset and a bus_clk reset in between keep the request
    @(block_started);
    while (!started_sync)
      @(block_started);
    arm("arm after sync");
    reset_bsn = started_bsn + 2;
    check_control(1'b1, 1'b0, "armed");
    write_row(0, 1'b1);
    write_row(333, 1'b1);
    write_row(639, 1'b1);
    bus_write(12'h084, 32'd1, STATUS_REFUSED, "second arm refused");
    bus_write(12'h090, 32'd3, STATUS_REFUSED, "row read refused while armed");
    bf_access(1'b0, 12'h004, '0, rdata, status);
    check(rdata[1:0] == 2'b11, "bf status shows the arm");
    #20000;
    bus_rst = 1'b1;
    repeat (3) @(negedge bus_clk);
    bus_rst = 1'b0;
    check_control(1'b1, 1'b0, "still armed after bus_clk reset");
    while (model_active != 0)
      @(block_started);
    check(started_bsn == reset_bsn + 2, "second switch a whole interval after the arm");
    repeat (10) @(negedge bus_clk);
    check_control(1'b0, 1'b1, "after second switch");
    check_switch_bsn("second switch");

    // writes straight after the switch land in the new shadow bank (1)
    foreach (edge_rows[i])
      write_row(edge_rows[i], 1'b0);
    hold_for_sync();
    arm("third arm");
    hold_released = 1'b1;
    @(block_started);
    check(model_active == 1, "third switch");
    short_bsn = started_bsn + 1;

    // run a few more blocks, then stop and read the counters
    repeat (6) @(block_started);
    generator_stop = 1'b1;
    repeat (BLOCK_CYCLES * 3) @(negedge bf_clk);
    check(ring_head == ring_tail, "every expected block came out");
    bf_access(1'b0, 12'h008, '0, rdata, status);
    check(rdata == 32'(blocks_since_reset), $sformatf("blocks_formed %0d, expected %0d", rdata, blocks_since_reset));
    bf_access(1'b0, 12'h00C, '0, rdata, status);
    check(rdata == 32'(expected_input_errors), $sformatf("input_errors %0d, expected %0d", rdata, expected_input_errors));
    bf_access(1'b0, 12'h010, '0, rdata, status);
    check(rdata == 32'(saturations_since_reset) && saturations_since_reset > 0,
          $sformatf("saturations %0d, expected %0d", rdata, saturations_since_reset));
    missing_total = 0;
    for (int m = 0; m < NODES; m++) begin
      bf_access(1'b0, 12'(12'h020 + 4 * m), '0, rdata, status);
      check(rdata == 32'(missing_since_reset[m]),
            $sformatf("missing_blocks of source %0d: %0d, expected %0d", m, rdata, missing_since_reset[m]));
      missing_total += missing_since_reset[m];
    end
    check(missing_total > 0, "blocks with missing sources since the bf_clk reset");

    $display("%0d blocks checked", blocks_checked);
    $display("seen: %0d halves up, %0d halves down, %0d halves with an even quotient, %0d and %0d saturated up and down,",
             cover_half_up, cover_half_down, cover_half_odd, cover_saturated_up, cover_saturated_down);
    $display("      %0d full-scale sums, %0d blocks with missing sources", cover_full_scale, cover_missing);
    check(cover_half_up > 0 && cover_half_down > 0 && cover_half_odd > 0, "exact halves were exercised");
    check(cover_saturated_up > 0 && cover_saturated_down > 0, "saturation was exercised");
    check(cover_full_scale > 0 && cover_missing > 0, "full scale and missing sources were exercised");
    check(unknown_outputs == 0, $sformatf("%0d cycles with unknown control outputs", unknown_outputs));
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // watchdog
  initial begin
    #6ms;
    $display("FAIL: watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
