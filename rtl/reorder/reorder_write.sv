// Reorder write side of one buffer
//
// Each block is checked once at blk_start against the BSN window and the table
// version expected for its own BSN, and every word and the final commit are
// checked again against the window as it stands in that cycle. A slot carries a
// tag (the BSN that last marked it) in LUT RAM and a valid bit in flops, and
// the read side asks at each block whether a slot holds a given BSN committed.

module reorder_write (
  input  logic              clk,
  input  logic              rst,

  // local BSN window
  input  logic              window_valid,
  input  logic [31:0]       local_bsn,
  input  logic [5:0]        window_limit,

  // expected table version
  input  logic [7:0]        version_old,
  input  logic [7:0]        version_new,
  input  logic [31:0]       version_switch_bsn,

  // block write port
  input  logic              blk_start,
  input  logic [31:0]       blk_bsn,
  input  logic [7:0]        blk_version,
  input  logic              blk_word_valid,
  input  logic [5:0]        blk_word_index,
  input  logic [95:0]       blk_word,
  input  logic              blk_end,
  input  logic              blk_good,
  input  logic              blk_void,

  // slot check at read time
  input  logic              check,
  input  logic [31:0]       check_bsn,
  output logic              check_present = 1'b0,

  // slot memory write
  output logic              mem_write = 1'b0,
  output logic [10:0]       mem_addr  = '0,
  output logic [95:0]       mem_data  = '0,

  // counters: committed, void, out of window, version mismatch, bad CRC, late commit
  output logic [5:0][31:0]  counts
);

  localparam int COMMITTED   = 0;
  localparam int VOIDED      = 1;
  localparam int OUT_WINDOW  = 2;
  localparam int MISMATCH    = 3;
  localparam int BAD_CRC     = 4;
  localparam int LATE_COMMIT = 5;

  // Block n is open while 1 <= L - n <= limit, where the limit is D - 1 reduced
  // to the blocks seen since the timing started.
  function automatic logic window_open(input logic [31:0] bsn);
    logic [31:0] age;
    age = local_bsn - bsn;
    return window_valid && age != '0 && age <= {26'd0, window_limit};
  endfunction

  // current block
  logic        active;
  logic        cancelled;
  logic [31:0] active_bsn;
  logic        start_open;
  logic        active_open;
  logic        version_ok;
  logic [7:0]  version_expected;

  assign start_open       = window_open(blk_bsn);
  assign active_open      = window_open(active_bsn);
  assign version_expected = ($signed(blk_bsn - version_switch_bsn) < 0) ? version_old : version_new;
  assign version_ok       = blk_version == version_expected;

  // slot marking
  logic        mark;
  logic [31:0] mark_bsn;
  logic        mark_valid;
  logic [5:0]  increment;

  always_comb begin
    mark       = 1'b0;
    mark_bsn   = blk_bsn;
    mark_valid = 1'b0;
    increment  = '0;

    if (blk_void) begin
      increment[VOIDED] = 1'b1;
      if (start_open) mark = 1'b1;
      else            increment[OUT_WINDOW] = 1'b1;
    end else if (blk_start) begin
      if (!start_open) begin
        increment[OUT_WINDOW] = 1'b1;
      end else begin
        mark = 1'b1;
        if (!version_ok) increment[MISMATCH] = 1'b1;
      end
    end else if (blk_end && cancelled) begin
      if (!blk_good) increment[BAD_CRC]     = 1'b1;
      else           increment[LATE_COMMIT] = 1'b1;
    end else if (blk_end && active) begin
      mark_bsn = active_bsn;
      if (!blk_good) begin
        increment[BAD_CRC] = 1'b1;
        mark = active_open;
      end else if (active_open) begin
        increment[COMMITTED] = 1'b1;
        mark       = 1'b1;
        mark_valid = 1'b1;
      end else begin
        increment[LATE_COMMIT] = 1'b1;
      end
    end
  end

  // A word that arrives after the window closed cancels the frame for good,
  // so a window that opens again (after a timing reload) never commits a
  // frame with a refused word in it.
  logic word_refused;

  assign word_refused = blk_word_valid && !blk_void && !blk_start && active && !active_open;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      active     <= 1'b0;
      cancelled  <= 1'b0;
      active_bsn <= '0;
    end else if (blk_start && !blk_void) begin
      active     <= start_open && version_ok;
      cancelled  <= 1'b0;
      active_bsn <= blk_bsn;
    end else if (blk_end && !blk_void) begin
      active    <= 1'b0;
      cancelled <= 1'b0;
    end else if (word_refused) begin
      active    <= 1'b0;
      cancelled <= 1'b1;
    end

  // Write stage registers for the RAMs. The enables are cleared synchronously
  // and address and data have no reset, so a reset arriving during a write
  // cannot change the entry being written.
  logic        tag_write = 1'b0;
  logic [4:0]  tag_slot  = '0;
  logic [31:0] tag_bsn   = '0;
  logic        tag_valid = 1'b0;

  always_ff @(posedge clk)
    if (rst) tag_write <= 1'b0;
    else     tag_write <= mark;

  // The fields load every cycle and count only with their write strobe,
  // which keeps the window checks off the enables of the wide registers.
  always_ff @(posedge clk) begin
    tag_slot  <= mark_bsn[4:0];
    tag_bsn   <= mark_bsn;
    tag_valid <= mark_valid;
  end

  logic word_accept;

  assign word_accept = blk_word_valid && !blk_void && !blk_start && active && active_open;

  always_ff @(posedge clk)
    if (rst) mem_write <= 1'b0;
    else     mem_write <= word_accept;

  always_ff @(posedge clk) begin
    mem_addr <= {active_bsn[4:0], blk_word_index};
    mem_data <= blk_word;
  end

  // slot tags and valid bits
  logic [31:0] tags [32];
  logic [31:0] slot_valid;

  always_ff @(posedge clk)
    if (tag_write) tags[tag_slot] <= tag_bsn;

  // The clear for the slot just checked comes last, so it wins if a mark for
  // the same slot lands in the same cycle (possible only across a change of D).
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      slot_valid <= '0;
    end else begin
      if (tag_write) slot_valid[tag_slot] <= tag_valid;
      if (check)     slot_valid[check_bsn[4:0]] <= 1'b0;
    end

  // The check result is registered next to the tags and reaches the read
  // side a cycle after the check. The clear of the slot in the same edge does
  // not affect it.
  always_ff @(posedge clk)
    if (check) check_present <= slot_valid[check_bsn[4:0]] && tags[check_bsn[4:0]] == check_bsn;

  // counters
  // The counter enables pass a flop first, so the window compares no longer
  // drive the enables of 192 counter flops, and a counter steps a cycle after
  // its event. The counts equal those of the unregistered enables one cycle
  // earlier, checked below.
  logic [5:0] increment_held;

  always_ff @(posedge clk or posedge rst)
    if (rst) increment_held <= '0;
    else     increment_held <= increment;

  always_ff @(posedge clk or posedge rst)
    if (rst) counts <= '0;
    else
      for (int i = 0; i < 6; i++)
        if (increment_held[i]) counts[i] <= counts[i] + 1'b1;

`ifndef SYNTHESIS
  logic [5:0][31:0] counts_direct;
  logic [5:0][31:0] counts_direct_before;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      counts_direct        <= '0;
      counts_direct_before <= '0;
    end else begin
      for (int i = 0; i < 6; i++)
        if (increment[i]) counts_direct[i] <= counts_direct[i] + 1'b1;
      counts_direct_before <= counts_direct;
    end

  always_ff @(posedge clk)
    if (!rst)
      assert (counts == counts_direct_before)
        else $error("reorder_write: counters differ from the direct count of the cycle before");
`endif

endmodule
