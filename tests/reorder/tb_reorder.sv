// Reorder buffer testbench with a reference model of the slot rules

`timescale 1ps/1ps

module tb_reorder;
  import node_pkg::*;

  localparam int LINK_HALF    = 6667;
  localparam int BF_HALF      = 4167;
  localparam int BLOCK_CYCLES = LINK_BLOCK_CYCLES;
  localparam logic [1:0] NODE = 2'd1;

  // clocks and resets
  logic link_clk = 1'b0;
  logic bf_clk   = 1'b0;
  logic link_rst = 1'b1;
  logic bf_rst   = 1'b1;

  always #LINK_HALF link_clk = ~link_clk;
  always #BF_HALF   bf_clk   = ~bf_clk;

  // block timing
  logic        block_strobe = 1'b0;
  logic [63:0] block_bsn    = '0;
  logic        block_sync   = 1'b0;
  logic        timing_valid = 1'b0;
  logic [31:0] deadline     = 32'd32;
  logic [23:0] blocks_per_sync = 24'd16;

  logic [7:0]  version_old        = 8'd0;
  logic [7:0]  version_new        = 8'd0;
  logic [31:0] version_switch_bsn = '0;

  // block write ports
  logic [3:0]       blk_start      = '0;
  logic [3:0][31:0] blk_bsn        = '0;
  logic [3:0][7:0]  blk_version    = '0;
  logic [3:0]       blk_word_valid = '0;
  logic [3:0][5:0]  blk_word_index = '0;
  logic [3:0][95:0] blk_word       = '0;
  logic [3:0]       blk_end        = '0;
  logic [3:0]       blk_good       = '0;
  logic [3:0]       blk_void       = '0;
  logic [3:0]       source_aligned = '0;
  logic [3:0]       alignment_drop = '0;

  // register port
  logic        cfg_valid = 1'b0;
  logic        cfg_write = 1'b0;
  logic [11:0] cfg_addr  = '0;
  logic [31:0] cfg_wdata = '0;
  logic        cfg_done;
  logic [31:0] cfg_rdata;
  logic [7:0]  cfg_status;

  // beamformer input
  logic         in_block_start;
  logic [63:0]  in_bsn;
  logic         in_sync;
  logic [3:0]   in_missing;
  logic         in_word_valid;
  logic [5:0]   in_word_index;
  logic [383:0] in_word;

  reorder dut (
    .link_clk, .link_rst, .bf_clk, .bf_rst, .node_id(NODE),
    .block_strobe, .block_bsn, .block_sync, .timing_valid, .deadline, .blocks_per_sync,
    .version_old, .version_new, .version_switch_bsn,
    .blk_start, .blk_bsn, .blk_version, .blk_word_valid, .blk_word_index, .blk_word,
    .blk_end, .blk_good, .blk_void, .source_aligned, .alignment_drop,
    .cfg_valid, .cfg_write, .cfg_addr, .cfg_wdata, .cfg_done, .cfg_rdata, .cfg_status,
    .in_block_start, .in_bsn, .in_sync, .in_missing, .in_word_valid, .in_word_index, .in_word
  );

  // test bookkeeping
  string     test_name = "setup";
  string     test_order [$];
  int        test_errors [string];
  int        test_checks [string];
  string     owner [4][longint];

  function automatic void start_test(string name);
    $display("%0t start %s at BSN %0d", $time, name, model_bsn);
    test_name = name;
    test_order.push_back(name);
    test_errors[name] = 0;
    test_checks[name] = 0;
  endfunction

  function automatic void fail(string name, string message);
    if (!test_errors.exists(name)) begin
      test_order.push_back(name);
      test_errors[name] = 0;
      test_checks[name] = 0;
    end
    test_errors[name]++;
    if (test_errors[name] <= 5) $display("%0t ERROR [%s] %s", $time, name, message);
  endfunction

  function automatic void passed_check(string name);
    if (test_checks.exists(name)) test_checks[name]++;
  endfunction

  // sources and data
  function automatic int port_of(int source);
    return (source - NODE) & 3;
  endfunction

  function automatic logic [95:0] word_data(int port, longint bsn, int word);
    return {8'(port), 8'(word), 32'(bsn), 16'(bsn * 7 + word), 32'(32'h9E37_79B9 * (bsn + 64 * word + 4096 * port))};
  endfunction

  // reference model of the link side
  longint unsigned model_bsn;
  bit              model_valid;
  int              model_seen;
  int              model_limit;
  int              model_deadline = 32;
  longint unsigned model_start_bsn;
  bit              model_start_sync;
  bit              model_sync [longint];

  bit [31:0]       model_tag   [4][32];
  bit              model_slot  [4][32];
  bit              model_active [4];
  longint          model_current [4];
  int              model_count [4][6];

  typedef struct {
    longint n;
    bit     sync;
    bit [3:0] missing;
    string  test;
  } expected_t;

  expected_t expected [$];
  bit        grace;

  function automatic bit model_open(longint n);
    bit [31:0] age;
    age = 32'(model_bsn) - 32'(n);
    return model_valid && age != 0 && age <= 32'(model_limit);
  endfunction

  function automatic bit [7:0] model_version(longint n);
    return ($signed(32'(n) - version_switch_bsn) < 0) ? version_old : version_new;
  endfunction

  function automatic void model_mark(int q, longint n, bit valid);
    model_tag[q][n & 31]  = 32'(n);
    model_slot[q][n & 31] = valid;
  endfunction

  function automatic void model_reset_link();
    model_valid = 0;
    model_seen  = 0;
    model_limit = 0;
    for (int q = 0; q < 4; q++) begin
      model_active[q] = 0;
      for (int s = 0; s < 32; s++) model_slot[q][s] = 0;
      for (int c = 0; c < 6; c++) model_count[q][c] = 0;
    end
  endfunction

  // timing generator and its mirror; the mirror updates at the edge that
  // samples the strobe, so drivers after the edge see the DUT's window
  longint unsigned next_bsn;
  bit              timing_on;
  int              block_cycle;

  initial forever begin
    @(posedge link_clk);
    #1;
    block_strobe = 1'b0;
    if (timing_on) begin
      if (block_cycle == BLOCK_CYCLES - 1) begin
        block_cycle  = 0;
        block_strobe = 1'b1;
        block_bsn    = next_bsn;
        block_sync   = (next_bsn % 16) == 0;
        next_bsn++;
      end else begin
        block_cycle++;
      end
    end
  end

  bit link_reset_seen;

  always @(posedge link_clk) begin
    if (link_rst) begin
      model_reset_link();
      link_reset_seen = 1;
    end else if (!timing_valid) begin
      model_valid = 0;
      model_seen  = 0;
      model_limit = 0;
    end else if (block_strobe) begin
      if (!model_valid) begin
        model_limit     = 0;
        model_start_bsn  = block_bsn;
        model_start_sync = block_sync;
      end else begin
        if (model_seen != 31) model_seen++;
        model_limit = (model_seen < model_deadline - 2) ? model_seen : model_deadline - 2;
      end
      model_valid = 1;
      model_bsn   = block_bsn;
      model_sync[block_bsn] = block_sync;
      fork snapshot(block_bsn); join_none
    end
  end

  // The DUT checks slots two cycles after the strobe. Events in those two
  // cycles belong to the new BSN and cannot touch the slot being checked.
  task automatic snapshot(longint unsigned local_bsn);
    expected_t entry;
    longint n;
    @(posedge link_clk);
    @(posedge link_clk);
    #2;
    if (!model_valid) return;
    n = local_bsn - model_deadline;
    entry.n    = n;
    // Blocks before the start take their flag from the numbering loaded at
    // the start, which only a start on a sync block defines.
    if (n >= longint'(model_start_bsn))
      entry.sync = model_sync.exists(n) ? model_sync[n] : 1'b0;
    else
      entry.sync = model_start_sync && (longint'(model_start_bsn) - n) % longint'(blocks_per_sync) == 0;
    entry.test = "";
    for (int m = 0; m < 4; m++) begin
      int q = port_of(m);
      entry.missing[m] = !(model_slot[q][n & 31] && model_tag[q][n & 31] == 32'(n));
      model_slot[q][n & 31] = 0;
      if (owner[q].exists(n) && entry.test == "") entry.test = owner[q][n];
    end
    expected.push_back(entry);
  endtask

  // port drivers, one event per cycle
  task automatic port_idle(int q);
    @(posedge link_clk);
    #1;
    blk_start[q]      = 1'b0;
    blk_word_valid[q] = 1'b0;
    blk_end[q]        = 1'b0;
    blk_void[q]       = 1'b0;
  endtask

  task automatic drive_start(int q, longint n, logic [7:0] version);
    port_idle(q);
    blk_start[q]   = 1'b1;
    blk_bsn[q]     = 32'(n);
    blk_version[q] = version;
    owner[q][n]    = test_name;
    if (!model_open(n)) begin
      model_count[q][2]++;
      model_active[q] = 0;
    end else begin
      model_mark(q, n, 0);
      if (version != model_version(n)) begin
        model_count[q][3]++;
        model_active[q] = 0;
      end else begin
        model_active[q]  = 1;
        model_current[q] = n;
      end
    end
  endtask

  task automatic drive_word(int q, longint n, int w);
    port_idle(q);
    blk_word_valid[q] = 1'b1;
    blk_word_index[q] = 6'(w);
    blk_word[q]       = word_data(q, n, w);
  endtask

  task automatic drive_end(int q, bit good);
    port_idle(q);
    blk_end[q]  = 1'b1;
    blk_good[q] = good;
    if (model_active[q]) begin
      longint n = model_current[q];
      if (!good) begin
        model_count[q][4]++;
        if (model_open(n)) model_mark(q, n, 0);
      end else if (model_open(n)) begin
        model_count[q][0]++;
        model_mark(q, n, 1);
      end else begin
        model_count[q][5]++;
      end
    end
    model_active[q] = 0;
  endtask

  task automatic drive_void(int q, longint n);
    port_idle(q);
    blk_void[q] = 1'b1;
    blk_bsn[q]  = 32'(n);
    owner[q][n] = test_name;
    model_count[q][1]++;
    if (model_open(n)) model_mark(q, n, 0);
    else               model_count[q][2]++;
  endtask

  task automatic send_block(int q, longint n, logic [7:0] version, bit good = 1,
                            int stall_word = -1, int stall_cycles = 0);
    drive_start(q, n, version);
    for (int w = 0; w < 64; w++) begin
      if (w == stall_word)
        repeat (stall_cycles) port_idle(q);
      drive_word(q, n, w);
    end
    drive_end(q, good);
    port_idle(q);
  endtask

  // wait until the DUT's BSN is L and the block is at least offset cycles old
  task automatic wait_bsn(longint unsigned target, int offset = 4);
    while (!(model_valid && model_bsn == target)) @(posedge link_clk);
    while (block_cycle < offset) @(posedge link_clk);
  endtask

  // beamformer-side checker
  bit [3:0] seen_missing [longint];

  // explicit outcome of one source's block, independent of the model
  task automatic expect_missing(string name, longint n, int q, bit missing);
    int m = (q + NODE) & 3;
    if (!seen_missing.exists(n))
      fail(name, $sformatf("block %0d was not read", n));
    else if (seen_missing[n][m] != missing)
      fail(name, $sformatf("block %0d port %0d missing %b, expected %b", n, q, seen_missing[n][m], missing));
    else
      passed_check(name);
  endtask

  longint  read_n;
  bit      read_active;
  int      read_words;
  string   read_test;
  bit [3:0] read_missing;
  int      blocks_checked;
  int      last_word_time;
  int      bf_cycle;

  always @(posedge bf_clk) bf_cycle++;

  always @(posedge bf_clk) begin
    #1;
    if (bf_rst) read_active = 0;
    if (!bf_rst && in_block_start) begin
      expected_t entry;
      bit found = 0;
      if (read_active && read_words != 64 && !grace)
        fail(read_test, $sformatf("block %0d ended after %0d words", read_n, read_words));
      while (expected.size() != 0 && expected[0].n < longint'(in_bsn)) begin
        if (!grace) fail(expected[0].test == "" ? "background" : expected[0].test,
                         $sformatf("block %0d was never read", expected[0].n));
        void'(expected.pop_front());
      end
      if (expected.size() != 0 && expected[0].n == longint'(in_bsn)) begin
        entry = expected.pop_front();
        found = 1;
      end
      read_test = found && entry.test != "" ? entry.test : "background";
      if (!found) begin
        if (!grace) fail(read_test, $sformatf("unexpected read of block %0d", in_bsn));
        read_missing = 4'hF;
      end else begin
        if (in_missing != entry.missing)
          fail(read_test, $sformatf("block %0d missing %b, expected %b", entry.n, in_missing, entry.missing));
        else
          passed_check(read_test);
        if (in_sync != entry.sync)
          fail(read_test, $sformatf("block %0d sync %b, expected %b", entry.n, in_sync, entry.sync));
        read_missing = entry.missing;
      end
      seen_missing[longint'(in_bsn)] = in_missing;
      read_active = 1;
      read_words  = 0;
      read_n      = in_bsn;
      blocks_checked++;
    end
    if (!bf_rst && in_word_valid && read_active) begin
      if (read_words != 0 && bf_cycle - last_word_time != 10)
        fail(read_test, $sformatf("word spacing %0d", bf_cycle - last_word_time));
      last_word_time = bf_cycle;
      if (in_word_index != 6'(read_words))
        fail(read_test, $sformatf("word index %0d, expected %0d", in_word_index, read_words));
      for (int m = 0; m < 4; m++) begin
        logic [95:0] want;
        want = read_missing[m] ? 96'd0 : word_data(port_of(m), read_n, read_words);
        if (in_word[96*m +: 96] !== want)
          fail(read_test, $sformatf("block %0d word %0d source %0d data %h, expected %h",
                                    read_n, read_words, m, in_word[96*m +: 96], want));
        else if (read_missing[m])
          passed_check("missing_zero_fill");
      end
      read_words++;
    end
  end

  // No slot may be written from its check until the reader has taken its
  // last address.
  bit        slot_busy;
  bit        busy_seen;
  bit [4:0]  busy_slot;
  int        slot_violations;

  // Sampled half a cycle before the edge that acts on them.
  always @(negedge link_clk) begin
    for (int q = 0; q < 4; q++)
      if (slot_busy && dut.mem_write[q] && dut.mem_addr[q][10:6] == busy_slot) begin
        slot_violations++;
        fail(test_name, $sformatf("slot %0d written by port %0d while being read", busy_slot, q));
      end
    if (dut.check) begin
      slot_busy   = 1;
      busy_slot   = dut.read_bsn[4:0];
      busy_seen   = 0;
    end
  end

  always @(negedge bf_clk) begin
    if (dut.reading) busy_seen = 1;
    if (slot_busy && (busy_seen || bf_rst) && !dut.reading && !dut.read_enable) slot_busy = 0;
  end

  // register access, answer within 8 cycles
  task automatic cfg_access(bit write, logic [11:0] addr, logic [31:0] wdata,
                            output logic [31:0] rdata, output logic [7:0] status,
                            input bit at_once = 0);
    int wait_cycles;
    if (!at_once) begin
      @(posedge link_clk);
      #1;
    end
    cfg_valid = 1;
    cfg_write = write;
    cfg_addr  = addr;
    cfg_wdata = wdata;
    @(posedge link_clk);
    #1;
    cfg_valid = 0;
    wait_cycles = 1;
    while (!cfg_done && wait_cycles < 8) begin
      @(posedge link_clk);
      #1;
      wait_cycles++;
    end
    if (!cfg_done) begin
      fail(test_name, $sformatf("no answer at 0x%03x", addr));
      status = 8'hFF;
      rdata  = '0;
    end else begin
      status = cfg_status;
      rdata  = cfg_rdata;
    end
  endtask

  task automatic check_counters(string name);
    logic [31:0] value;
    logic [7:0]  status;
    int offset [6] = '{4, 8, 12, 20, 16, 28};
    for (int m = 0; m < 4; m++)
      for (int c = 0; c < 6; c++) begin
        cfg_access(0, 12'(32 * m + offset[c]), 0, value, status);
        if (status != 0 || value != 32'(model_count[port_of(m)][c]))
          fail(name, $sformatf("source %0d counter %0d is %0d status %0d, expected %0d",
                               m, c, value, status, model_count[port_of(m)][c]));
        else
          passed_check(name);
      end
  endtask

  // timing control
  // Timing stays invalid for two blocks, so the read in progress ends first.
  task automatic start_timing(longint unsigned first_bsn);
    timing_valid = 0;
    repeat (2 * BLOCK_CYCLES) @(posedge link_clk);
    #1;
    next_bsn     = first_bsn;
    block_cycle  = BLOCK_CYCLES - 2;
    timing_on    = 1;
    timing_valid = 1;
  endtask

  task automatic drain(int blocks = 34);
    repeat (blocks * BLOCK_CYCLES) @(posedge link_clk);
  endtask

  // replay helpers
  bit model_lost [4];

  // A word refused while its frame is admitted ends that admission for good.
  // The second copy of a block carries inverted data, so it is told apart
  // from the first in the data check.
  task automatic replay_word(int q, longint n, int w, bit second = 0);
    drive_word(q, n, w);
    if (second) blk_word[q] = ~word_data(q, n, w);
    if (model_active[q] && !model_open(model_current[q])) begin
      model_active[q] = 0;
      model_lost[q]   = 1;
    end
  endtask

  task automatic replay_words(int q, longint n, int first, int last, bit second = 0);
    for (int w = first; w <= last; w++) replay_word(q, n, w, second);
  endtask

  // A frame that lost its admission is counted like a commit after the close.
  task automatic replay_end(int q, bit good);
    if (model_lost[q]) model_count[q][good ? 5 : 4]++;
    model_lost[q] = 0;
    drive_end(q, good);
    port_idle(q);
  endtask

  // Strobes last one cycle, so the port is released before a stall.
  task automatic replay_stall(int q, longint unsigned target, int offset);
    port_idle(q);
    wait_bsn(target, offset);
  endtask

  task automatic expect_reading(string name, longint n);
    if (!(read_active && read_n == n && read_words < 64))
      fail(name, $sformatf("block %0d is not being read at this point", n));
  endtask

  // read length against the block strobe, in bf_clk edges
  int strobe_edge [longint];
  int last_word_edge [longint];

  always @(posedge link_clk)
    if (timing_valid && block_strobe) strobe_edge[block_bsn] = bf_cycle;

  always @(posedge bf_clk) begin
    #1;
    if (!bf_rst && in_word_valid && in_word_index == 6'd63) last_word_edge[longint'(in_bsn)] = bf_cycle;
  end

  // The last word must leave within the block that starts the read, since
  // the slot reopens for writes at the next link-side strobe.
  task automatic expect_read_within_block(string name, longint n);
    longint local_bsn = n + model_deadline;
    int     length;
    if (!strobe_edge.exists(local_bsn) || !last_word_edge.exists(n)) begin
      fail(name, $sformatf("block %0d: no strobe at %0d or no last word", n, local_bsn));
      return;
    end
    length = last_word_edge[n] - strobe_edge[local_bsn];
    $display("%0t [%s] block %0d: last word %0d bf_clk cycles after the strobe", $time, name, n, length);
    if (length > BF_BLOCK_CYCLES - 1)
      fail(name, $sformatf("block %0d: last word %0d bf_clk cycles after the strobe, limit %0d",
                           n, length, BF_BLOCK_CYCLES - 1));
    else
      passed_check(name);
  endtask

  // case files written from the slot pipeline model
  `include "replay.svh"

  // tests
  initial begin
    logic [31:0] value;
    logic [7:0]  status;
    longint base;

    model_reset_link();
    repeat (10) @(posedge link_clk);
    #1;
    link_rst = 0;
    bf_rst   = 0;
    repeat (10) @(posedge link_clk);

    // every source on time, plus the window filling after the start
    start_test("missing_zero_fill");
    start_timing(64'd1000);
    start_test("basic");
    wait_bsn(1001);
    for (longint n = 1000; n < 1006; n++) begin
      wait_bsn(n + 1, 20);
      fork
        send_block(0, n, 0);
        send_block(1, n, 0);
        send_block(2, n, 0);
        send_block(3, n, 0);
      join
    end

    // window edges: n + 1 and n + D - 2 accepted, n and n + D - 1 refused
    start_test("window_edges");
    base = 1010;
    wait_bsn(base, 20);
    send_block(1, base, 0);
    wait_bsn(base + 1, 20);
    send_block(2, base, 0);
    send_block(1, base + 1, 0);
    wait_bsn(base + 2, 20);
    send_block(2, base + 1, 0);
    wait_bsn(base + 30, 20);
    send_block(3, base, 0);
    wait_bsn(base + 31, 20);
    send_block(3, base + 1, 0);
    send_block(0, base, 0);

    // late commit: the last words arrive in time, the end after the close
    start_test("late_commit");
    base = 1050;
    wait_bsn(base + 30, BLOCK_CYCLES - 100);
    send_block(1, base, 0, 1, 63, 120);

    // stalled frame across the close, words on both sides of the strobe
    start_test("stall_across_close");
    wait_bsn(base + 31, BLOCK_CYCLES - 60);
    send_block(2, base + 1, 0, 1, 20, 200);
    wait_bsn(base + 32, 40);
    send_block(3, base + 2, 0);

    // void and bad CRC
    start_test("void_and_bad");
    base = 1090;
    wait_bsn(base + 1, 20);
    drive_void(0, base);
    port_idle(0);
    send_block(1, base, 0, 0);
    send_block(2, base, 0, 1);
    drain(36);

    expect_missing("window_edges", 1010, 0, 1);
    expect_missing("window_edges", 1010, 1, 1);
    expect_missing("window_edges", 1010, 2, 0);
    expect_missing("window_edges", 1010, 3, 0);
    expect_missing("window_edges", 1011, 1, 1);
    expect_missing("window_edges", 1011, 2, 0);
    expect_missing("window_edges", 1011, 3, 0);
    expect_missing("late_commit", 1050, 1, 1);
    expect_missing("stall_across_close", 1051, 2, 1);
    expect_missing("stall_across_close", 1052, 3, 0);
    expect_missing("void_and_bad", 1090, 0, 1);
    expect_missing("void_and_bad", 1090, 1, 1);
    expect_missing("void_and_bad", 1090, 2, 0);
    if (model_count[1][5] != 1 || model_count[2][5] != 1)
      fail("late_commit", "late commits not as planned");

    start_test("counters");
    check_counters("counters");
    cfg_access(0, 12'h0D0, 0, value, status);
    if (status != STATUS_BAD_ADDR) fail("counters", $sformatf("unmapped read status %0d", status));
    cfg_access(0, 12'h080, 0, value, status);
    if (status != 0 || value[5:0] != 6'd32) fail("counters", $sformatf("deadline reads %0d", value[5:0]));
    cfg_access(1, 12'h004, 5, value, status);
    if (status != STATUS_REFUSED) fail("counters", $sformatf("counter write status %0d", status));

    // source status and alignment drops follow the port of each source
    @(posedge link_clk);
    #1;
    source_aligned = 4'b0101;
    for (int i = 0; i < 3; i++) begin
      alignment_drop = 4'b0010;
      @(posedge link_clk);
      #1;
      alignment_drop = 4'b0000;
      @(posedge link_clk);
      #1;
    end
    for (int m = 0; m < 4; m++) begin
      cfg_access(0, 12'(32 * m), 0, value, status);
      if (status != 0 || value != 32'(source_aligned[port_of(m)]))
        fail("counters", $sformatf("source_status of %0d reads %0d status %0d", m, value, status));
      cfg_access(0, 12'(32 * m + 24), 0, value, status);
      if (status != 0 || value != (port_of(m) == 1 ? 32'd3 : 32'd0))
        fail("counters", $sformatf("alignment_drops of %0d reads %0d status %0d", m, value, status));
    end
    source_aligned = 4'b0000;

    // version by BSN across a switch, source 1 running 23 blocks behind
    start_test("version_switch");
    base = model_bsn + 2;
    version_old        = 8'd3;
    version_new        = 8'd4;
    version_switch_bsn = 32'(base + 30);
    for (longint n = base; n < base + 60; n++) begin
      wait_bsn(n + 1, 20);
      fork
        send_block(0, n, n < base + 30 ? 8'd3 : 8'd4);
        if (n >= base + 23) send_block(1, n - 23, n - 23 < base + 30 ? 8'd3 : 8'd4);
        if (n == base + 29) send_block(2, n, 8'd4);
        if (n == base + 30) send_block(3, n, 8'd3);
      join
    end
    drain(34);
    for (longint n = base; n < base + 37; n++) expect_missing("version_switch", n, 1, 0);
    expect_missing("version_switch", base + 29, 2, 1);
    expect_missing("version_switch", base + 30, 3, 1);
    expect_missing("version_switch", base + 29, 0, 0);
    expect_missing("version_switch", base + 30, 0, 0);
    version_old = version_new;
    if (model_count[port_of(0)][0] == 0) fail("version_switch", "nothing committed");

    // 32-bit wrap of the BSN
    start_test("bsn_wrap");
    timing_on = 0;
    start_timing(64'h0000_0001_FFFF_FFF0);
    for (longint n = 64'h0000_0001_FFFF_FFF0; n < 64'h0000_0002_0000_0004; n++) begin
      wait_bsn(n + 2, 20);
      fork
        send_block(0, n, 4);
        send_block(2, n, 4);
      join
    end
    drain(34);

    // reset of link_clk alone in mid-traffic, access in its first cycle
    start_test("link_reset");
    base = model_bsn + 1;
    for (longint n = base; n < base + 4; n++) begin
      wait_bsn(n + 1, 20);
      fork
        send_block(0, n, 4);
        send_block(3, n, 4);
      join
    end
    wait_bsn(base + 4, 100);
    grace = 1;
    fork
      send_block(1, base + 3, 4);
      begin
        repeat (30) @(posedge link_clk);
        #1;
        link_rst = 1;
        repeat (20) @(posedge link_clk);
        #1;
        link_rst = 0;
        cfg_access(0, 12'h004, 0, value, status, 1);
        if (status != 0 || value != 0)
          fail("link_reset", $sformatf("first access after reset: status %0d value %0d", status, value));
      end
    join
    port_idle(1);
    drain(2);
    grace = 0;
    base = model_bsn;
    for (longint n = base; n < base + 4; n++) begin
      wait_bsn(n + 1, 20);
      fork
        send_block(0, n, 4);
        send_block(3, n, 4);
      join
    end
    drain(34);

    // reset of bf_clk alone in mid-read
    start_test("bf_reset");
    base = model_bsn + 1;
    for (longint n = base; n < base + 6; n++) begin
      wait_bsn(n + 1, 20);
      send_block(2, n, 4);
    end
    wait_bsn(base + 31 + 2, 300);
    grace = 1;
    @(posedge bf_clk);
    #1;
    bf_rst = 1;
    repeat (5) @(posedge bf_clk);
    #1;
    bf_rst = 0;
    wait_bsn(base + 31 + 4, 300);
    grace = 0;
    drain(6);
    if (blocks_checked == 0) fail("bf_reset", "no blocks read");

    // model cases, one test each
    replay_cases();

    drain(2);
    start_test("final_counters");
    check_counters("final_counters");
    if (slot_violations != 0) fail("slot_read_assertion", $sformatf("%0d violations", slot_violations));
    else begin
      start_test("slot_read_assertion");
      passed_check("slot_read_assertion");
    end
    finish_report();
  end

  task automatic finish_report();
    int passed = 0;
    int failed = 0;
    foreach (test_order[i]) begin
      string name = test_order[i];
      if (test_errors[name] == 0 && test_checks[name] > 0) begin
        passed++;
        $display("PASS %s (%0d checks)", name, test_checks[name]);
      end else begin
        failed++;
        $display("FAIL %s (%0d errors, %0d checks)", name, test_errors[name], test_checks[name]);
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  endtask

  initial begin
    #20_000_000_000;
    $display("ERROR time-out");
    $display("0 passed, 1 failed");
    $finish;
  end

endmodule
