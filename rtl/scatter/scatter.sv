// Subband select and scatter
//
// The two digitizer halves of block n are written into ring slot n mod 8 of
// two frame buffers, if n is up to 31 beyond the next BSN to emit and its
// slot is free. Blocks leave in BSN order, one emission at a time, as
// data once both halves ended good and the local BSN is past n, as a void
// once a port shows its half gone (ended bad, or a later header came first),
// and as a void at the latest when the local BSN reaches n + D - 4. An
// emission sends the local quarter and then each peer's quarter, 66 items per
// destination, through a four-stage pipeline (table lookup, table register,
// frame buffer read, word assembly) that never stalls. A link without a free data slot
// gets a void in place of the block.

module scatter
  import node_pkg::*;
(
  input  logic                  link_clk,
  input  logic                  link_rst,
  input  logic [1:0]            node_id,

  // block timing (link_clk)
  input  logic                  block_strobe,
  input  logic [63:0]           block_bsn,
  input  logic                  block_sync,
  input  logic                  timing_valid,
  input  logic [31:0]           deadline,

  // digitizer port outputs (link_clk)
  input  logic [1:0]            dig_block_start,
  input  logic [1:0][63:0]      dig_bsn,
  input  logic [1:0]            dig_word_valid,
  input  logic [1:0][6:0]       dig_word_index,
  input  logic [1:0][95:0]      dig_word,
  input  logic [1:0]            dig_block_end,
  input  logic [1:0]            dig_block_good,

  // local reorder buffer write port (link_clk)
  output logic                  loc_blk_start,
  output logic [31:0]           loc_blk_bsn,
  output logic                  loc_blk_sync,
  output logic [7:0]            loc_blk_version,
  output logic                  loc_blk_word_valid,
  output logic [5:0]            loc_blk_word_index,
  output logic [95:0]           loc_blk_word,
  output logic                  loc_blk_end,
  output logic                  loc_blk_good,
  output logic                  loc_blk_void,

  // mesh transmit inputs, link k to node (node_id + k + 1) mod 4 (link_clk)
  output logic [2:0]            tx_blk_start,
  output logic [2:0][31:0]      tx_blk_bsn,
  output logic [2:0]            tx_blk_sync,
  output logic [2:0][7:0]       tx_blk_version,
  output logic [2:0]            tx_blk_word_valid,
  output logic [2:0][5:0]       tx_blk_word_index,
  output logic [2:0][95:0]      tx_blk_word,
  output logic [2:0]            tx_blk_end,
  output logic [2:0]            tx_blk_good,
  output logic [2:0]            tx_blk_void,
  input  logic [2:0]            tx_ready,
  output logic [2:0]            tx_skipped,

  // table version by BSN for the reorder write sides (link_clk)
  output logic [7:0]            version_old,
  output logic [7:0]            version_new,
  output logic [31:0]           version_switch_bsn,

  // subband table for the training messages (link_clk)
  input  logic [2:0][7:0]       table_read_addr,
  output logic [2:0][6:0]       table_read_data,
  output logic [7:0]            table_active_version,
  output logic [7:0]            table_pending_version,
  output logic                  table_armed,
  output logic [63:0]           table_switch_bsn,

  // subband table copy from a peer (link_clk)
  output logic                  table_adoptable,
  input  logic [2:0]            copy_request,
  output logic [2:0]            copy_grant,
  output logic [2:0]            copy_withdrawn,
  input  logic [2:0]            copy_write,
  input  logic [2:0][7:0]       copy_addr,
  input  logic [2:0][6:0]       copy_data,
  input  logic [2:0]            copy_commit,
  input  logic [2:0][7:0]       copy_active_version,
  input  logic [2:0][7:0]       copy_pending_version,
  input  logic [2:0]            copy_armed,
  input  logic [2:0][63:0]      copy_switch_bsn,

  // subband table register port, region 0x04 (bus_clk)
  input  logic                  bus_clk,
  input  logic                  bus_rst,
  input  logic                  cfg_valid,
  input  logic                  cfg_write,
  input  logic [11:0]           cfg_addr,
  input  logic [31:0]           cfg_wdata,
  output logic                  cfg_done,
  output logic [31:0]           cfg_rdata,
  output logic [7:0]            cfg_status
);

  localparam logic [1:0] EMPTY   = 2'd0;
  localparam logic [1:0] FILLING = 2'd1;
  localparam logic [1:0] GOOD    = 2'd2;
  localparam logic [1:0] BAD     = 2'd3;

  localparam logic [1:0] ITEM_START = 2'd0;
  localparam logic [1:0] ITEM_WORD  = 2'd1;
  localparam logic [1:0] ITEM_END   = 2'd2;
  localparam logic [1:0] ITEM_VOID  = 2'd3;

  // local timing and sync history
  logic        bsn_valid;
  logic [31:0] local_bsn;
  logic [31:0] sync_history;

  always_ff @(posedge link_clk or posedge link_rst)
    if (link_rst) begin
      bsn_valid    <= 1'b0;
      local_bsn    <= '0;
      sync_history <= '0;
    end else if (!timing_valid) begin
      bsn_valid    <= 1'b0;
      sync_history <= '0;
    end else if (block_strobe) begin
      bsn_valid    <= 1'b1;
      local_bsn    <= block_bsn[31:0];
      sync_history[block_bsn[4:0]] <= block_sync;
    end

  // subband table
  logic       lookup_enable;
  logic [1:0] bank_old;
  logic [1:0] bank_new;
  logic [1:0] lookup_node;
  logic [4:0] lookup_entry;
  logic [6:0] lookup_subband;
  logic [1:0] emit_bank = '0;
  logic       copy_claim;
  logic       emitting  = 1'b0;

  subband_table subband_table (
    .bus_clk            (bus_clk),
    .bus_rst            (bus_rst),
    .cfg_valid          (cfg_valid),
    .cfg_write          (cfg_write),
    .cfg_addr           (cfg_addr),
    .cfg_wdata          (cfg_wdata),
    .cfg_done           (cfg_done),
    .cfg_rdata          (cfg_rdata),
    .cfg_status         (cfg_status),
    .link_clk           (link_clk),
    .link_rst           (link_rst),
    .block_bsn          (block_bsn),
    .timing_valid       (timing_valid),
    .deadline           (deadline),
    .lookup_enable      (lookup_enable),
    .lookup_bank        (emit_bank),
    .lookup_node        (lookup_node),
    .lookup_entry       (lookup_entry),
    .lookup_subband     (lookup_subband),
    .version_old        (version_old),
    .version_new        (version_new),
    .bank_old           (bank_old),
    .bank_new           (bank_new),
    .version_switch_bsn (version_switch_bsn),
    .message_addr       (table_read_addr),
    .message_data       (table_read_data),
    .active_version     (table_active_version),
    .pending_version    (table_pending_version),
    .armed              (table_armed),
    .switch_bsn         (table_switch_bsn),
    .table_adoptable    (table_adoptable),
    .copy_request       (copy_request),
    .copy_grant         (copy_grant),
    .copy_withdrawn     (copy_withdrawn),
    .copy_write         (copy_write),
    .copy_addr          (copy_addr),
    .copy_data          (copy_data),
    .copy_commit        (copy_commit),
    .copy_active_version  (copy_active_version),
    .copy_pending_version (copy_pending_version),
    .copy_armed         (copy_armed),
    .copy_switch_bsn    (copy_switch_bsn),
    .copy_claim         (copy_claim),
    .lookup_idle        (!emitting)
  );

  // emission state, next_bsn is the next BSN to emit
  logic        next_valid;
  logic [31:0] next_bsn;
  logic [31:0] emit_bsn;
  logic [2:0]  next_slot;
  logic        emit_void    = 1'b0;
  logic        emit_sync    = 1'b0;
  logic [7:0]  emit_version = '0;
  logic        emission_end;

  // Ring slot state, and bits 4:3 of the BSN the slot holds. Every slot that
  // is not empty holds a BSN from the next one to emit up to 31 beyond it.
  logic [1:0]  slot_state [2][8];
  logic [1:0]  slot_tag [2][8];
  logic [1:0]  slot_here;

  initial
    for (int p = 0; p < 2; p++)
      for (int s = 0; s < 8; s++)
        slot_tag[p][s] = '0;

  assign next_slot = next_bsn[2:0];

  // Scheduler. It decides from registered views of the next BSN, which are its
  // age and the state of its slot at both ports. A view is one cycle old, so
  // the scheduler rests in the cycle after every event that can change one
  // (a block strobe, a reload or end of emission, a header or frame end at a
  // port, a change of port evidence or void limit, and lost timing).
  logic [31:0] age;
  logic [5:0]  void_limit_next;
  logic [5:0]  void_limit = '0;
  logic [1:0]  port_ahead_next;
  logic        view_change;
  logic        settle;
  logic        age_past_now;
  logic        age_due_now;
  logic        age_lost_now;
  logic        halves_good_now;
  logic [1:0]  half_gone_now;
  logic        age_past    = 1'b0;
  logic        age_due     = 1'b0;
  logic        age_lost    = 1'b0;
  logic        halves_good = 1'b0;
  logic [1:0]  port_ahead;
  logic [1:0]  half_gone   = '0;
  logic        resync;
  logic        schedule;
  logic        start_data;
  logic        start_void;
  logic        start_emission;
  logic        use_old;

  assign age = local_bsn - next_bsn;

  // The last void limit is D - 4 with D taken as 4 to 32, and never below 1.
  always_comb
    if (deadline <= 32'd5)       void_limit_next = 6'd1;
    else if (deadline >= 32'd32) void_limit_next = 6'd28;
    else                         void_limit_next = 6'(deadline[5:0] - 6'd4);

  always_ff @(posedge link_clk)
    void_limit <= void_limit_next;

  assign age_past_now    = !age[31] && age != '0;
  assign age_due_now     = !age[31] && age >= {26'd0, void_limit};
  assign age_lost_now    = age[31] || age > 32'd31;
  assign halves_good_now = slot_state[0][next_slot] == GOOD && slot_here[0] &&
                           slot_state[1][next_slot] == GOOD && slot_here[1];

  for (genvar p = 0; p < DIG_PORTS; p++) begin : gone
    assign slot_here[p]     = slot_tag[p][next_slot] == next_bsn[4:3];
    assign half_gone_now[p] = (slot_state[p][next_slot] == BAD && slot_here[p]) ||
                              ((slot_state[p][next_slot] == EMPTY || !slot_here[p]) && port_ahead[p]);
  end

  always_ff @(posedge link_clk) begin
    age_past    <= age_past_now;
    age_due     <= age_due_now;
    age_lost    <= age_lost_now;
    halves_good <= halves_good_now;
    half_gone   <= half_gone_now;
  end

  assign view_change = block_strobe || resync || emission_end || !timing_valid ||
                       dig_block_start != '0 || dig_block_end != '0 ||
                       void_limit_next != void_limit || port_ahead_next != port_ahead;

  always_ff @(posedge link_clk or posedge link_rst)
    if (link_rst) settle <= 1'b1;
    else          settle <= view_change;

`ifndef SYNTHESIS
  // The views form a multicycle path. In every cycle the scheduler may act,
  // each view must equal the value that the current state gives.
  logic view_checked = 1'b0;

  always_ff @(posedge link_clk) begin
    view_checked <= !link_rst;
    if (view_checked && !link_rst && !settle)
      assert (age_past == age_past_now && age_due == age_due_now && age_lost == age_lost_now &&
              halves_good == halves_good_now && half_gone == half_gone_now)
        else $error("scatter: stale scheduler view for BSN %0d, registered %b%b%b%b%b%b, current %b%b%b%b%b%b",
                    next_bsn, age_past, age_due, age_lost, halves_good, half_gone[1], half_gone[0],
                    age_past_now, age_due_now, age_lost_now, halves_good_now, half_gone_now[1], half_gone_now[0]);
  end
`endif

  assign resync         = bsn_valid && !emitting && (!next_valid || (!settle && age_lost));
  assign schedule       = bsn_valid && next_valid && !emitting && !settle && !age_lost && !copy_claim;

  // A block that is complete when it is scheduled goes out as data even at
  // the limit, so D of 4 or 5 (limit n + 1) can still carry data.
  assign start_data     = schedule && age_past && halves_good;
  assign start_void     = schedule && !halves_good && ((age_past && half_gone != '0) || age_due);
  assign start_emission = start_data || start_void;
  assign use_old        = $signed(next_bsn - version_switch_bsn) < 0;

  // The next BSN moves only at a reload or at the end of an emission, and
  // neither can meet the start of one, so its enable leaves out the scheduler.
  always_ff @(posedge link_clk or posedge link_rst)
    if (link_rst) begin
      next_valid <= 1'b0;
      next_bsn   <= '0;
    end else begin
      if (!timing_valid) next_valid <= emitting && next_valid;
      else if (resync)   next_valid <= 1'b1;

      if (timing_valid && resync) next_bsn <= local_bsn;
      else if (emission_end)      next_bsn <= next_bsn + 1'b1;
    end

  // A second copy of the next BSN drives the block ports, which reach the
  // links at the right edge, so the scheduler's copy stays local. The
  // synthesis script keeps the two apart.
  always_ff @(posedge link_clk or posedge link_rst)
    if (link_rst)                    emit_bsn <= '0;
    else if (timing_valid && resync) emit_bsn <= local_bsn;
    else if (emission_end)           emit_bsn <= emit_bsn + 1'b1;

  // reset at a clock edge, because these flops steer a RAM write
  always_ff @(posedge link_clk)
    if (link_rst) begin
      emitting     <= 1'b0;
      emit_void    <= 1'b0;
      emit_sync    <= 1'b0;
      emit_version <= '0;
      emit_bank    <= '0;
    end else if (emission_end) begin
      emitting <= 1'b0;
    end else if (timing_valid && start_emission) begin
      emitting     <= 1'b1;
      emit_void    <= start_void;
      emit_sync    <= sync_history[next_bsn[4:0]];
      emit_version <= use_old ? version_old : version_new;
      emit_bank    <= use_old ? bank_old : bank_new;
    end

  // digitizer halves into the ring
  logic [1:0]       frame_active;
  logic [1:0][2:0]  frame_slot;
  logic [1:0]       frame_accept;
  logic [1:0]       word_write;
  logic [1:0][31:0] frame_ahead;

  for (genvar p = 0; p < DIG_PORTS; p++) begin : half
    assign frame_ahead[p]  = dig_bsn[p][31:0] - next_bsn;
    assign frame_accept[p] = next_valid && !resync && frame_ahead[p][31:5] == '0 &&
                             (slot_state[p][dig_bsn[p][2:0]] == EMPTY ||
                              slot_tag[p][dig_bsn[p][2:0]] == dig_bsn[p][4:3]) &&
                             !(frame_ahead[p] == '0 && (emitting || start_emission));
    assign word_write[p]   = dig_word_valid[p] && frame_active[p] &&
                             slot_state[p][frame_slot[p]] == FILLING;

    always_ff @(posedge link_clk or posedge link_rst)
      if (link_rst) begin
        frame_active[p] <= 1'b0;
        frame_slot[p]   <= '0;
      end else if (dig_block_start[p]) begin
        frame_active[p] <= frame_accept[p];
        frame_slot[p]   <= dig_bsn[p][2:0];
      end else if (dig_block_end[p]) begin
        frame_active[p] <= 1'b0;
      end
  end

  // Latest header of each port. A header later than the next BSN shows that
  // the port will not deliver its half of that BSN.
  logic [1:0]       port_seen;
  logic [1:0][31:0] port_latest;
  logic [1:0][31:0] port_lead;

  for (genvar p = 0; p < DIG_PORTS; p++) begin : evidence
    assign port_lead[p]       = port_latest[p] - next_bsn;
    assign port_ahead_next[p] = port_seen[p] && port_lead[p] != '0 && !port_lead[p][31];

    always_ff @(posedge link_clk or posedge link_rst)
      if (link_rst) begin
        port_seen[p]   <= 1'b0;
        port_latest[p] <= '0;
        port_ahead[p]  <= 1'b0;
      end else begin
        if (resync || !timing_valid) port_seen[p] <= 1'b0;
        else if (dig_block_start[p]) port_seen[p] <= 1'b1;
        if (dig_block_start[p]) port_latest[p] <= dig_bsn[p][31:0];
        port_ahead[p] <= port_ahead_next[p];
      end
  end

  // A ring slot is emptied when its block has been emitted, and the whole ring
  // when the emission pointer is reloaded. Those clears come last, so a half
  // still arriving for an emitted block cannot mark its slot again. A header
  // of a later BSN for the same slot in that cycle keeps its mark.
  always_ff @(posedge link_clk or posedge link_rst)
    if (link_rst) begin
      for (int p = 0; p < DIG_PORTS; p++)
        for (int s = 0; s < 8; s++)
          slot_state[p][s] <= EMPTY;
    end else begin
      for (int p = 0; p < DIG_PORTS; p++) begin
        if (dig_block_start[p] && frame_accept[p])
          slot_state[p][dig_bsn[p][2:0]] <= FILLING;
        else if (dig_block_end[p] && frame_active[p] && slot_state[p][frame_slot[p]] == FILLING)
          slot_state[p][frame_slot[p]] <= dig_block_good[p] ? GOOD : BAD;
      end
      if (resync || !timing_valid) begin
        for (int p = 0; p < DIG_PORTS; p++)
          for (int s = 0; s < 8; s++)
            slot_state[p][s] <= EMPTY;
      end else if (emission_end) begin
        for (int p = 0; p < DIG_PORTS; p++)
          if (slot_here[p] && !(dig_block_start[p] && frame_accept[p] && dig_bsn[p][2:0] == next_slot))
            slot_state[p][next_slot] <= EMPTY;
      end
    end

  always_ff @(posedge link_clk)
    for (int p = 0; p < DIG_PORTS; p++)
      if (dig_block_start[p] && frame_accept[p]) slot_tag[p][dig_bsn[p][2:0]] <= dig_bsn[p][4:3];

  // frame buffer write stage, no reset on address and data
  logic [1:0]       buffer_write      = '0;
  logic [1:0][9:0]  buffer_write_addr = '0;
  logic [1:0][95:0] buffer_write_data = '0;

  always_ff @(posedge link_clk)
    if (link_rst) buffer_write <= '0;
    else          buffer_write <= word_write;

  for (genvar p = 0; p < DIG_PORTS; p++) begin : write_stage
    always_ff @(posedge link_clk)
      if (word_write[p]) begin
        buffer_write_addr[p] <= {frame_slot[p], dig_word_index[p]};
        buffer_write_data[p] <= dig_word[p];
      end
  end

  // item sequencer
  logic       sequence_done = 1'b0;
  logic [1:0] sequence_dest = '0;
  logic [6:0] sequence_step = '0;
  logic       item_valid;
  logic [1:0] item_kind;
  logic [5:0] item_word;

  assign item_valid = emitting && !sequence_done;
  assign item_word  = 6'(sequence_step - 7'd1);

  always_comb
    if (emit_void)                 item_kind = ITEM_VOID;
    else if (sequence_step == '0)  item_kind = ITEM_START;
    else if (sequence_step == 7'd65) item_kind = ITEM_END;
    else                           item_kind = ITEM_WORD;

  // reset at a clock edge, because these flops steer a RAM write
  always_ff @(posedge link_clk)
    if (link_rst) begin
      sequence_done <= 1'b0;
      sequence_dest <= '0;
      sequence_step <= '0;
    end else if (start_emission) begin
      sequence_done <= 1'b0;
      sequence_dest <= '0;
      sequence_step <= '0;
    end else if (item_valid) begin
      if (item_kind == ITEM_VOID || item_kind == ITEM_END) begin
        sequence_step <= '0;
        sequence_dest <= sequence_dest + 1'b1;
        if (sequence_dest == 2'd3) sequence_done <= 1'b1;
      end else begin
        sequence_step <= sequence_step + 1'b1;
      end
    end

  // Pipeline: lookup, table register, buffer read, assembly. The table's
  // EBR output is registered before it addresses the frame buffers, which
  // may sit across the die from the table.
  logic [4:1]       stage_valid;
  logic [1:0]       stage_kind [4:1];
  logic [1:0]       stage_dest [4:1];
  logic [5:0]       stage_word [4:1];
  logic [6:0]       table_subband = '0;
  logic [95:0]      out_word      = '0;
  logic [1:0][95:0] buffer_data   = '0;

  initial
    for (int i = 1; i <= 4; i++) begin
      stage_kind[i] = '0;
      stage_dest[i] = '0;
      stage_word[i] = '0;
    end

  assign lookup_enable = item_valid;
  assign lookup_node   = 2'(node_id + sequence_dest);
  assign lookup_entry  = item_word[5:1];
  assign emission_end  = emitting && sequence_done && stage_valid == '0;

  always_ff @(posedge link_clk or posedge link_rst)
    if (link_rst) stage_valid <= '0;
    else          stage_valid <= {stage_valid[3:1], item_valid};

  always_ff @(posedge link_clk) begin
    stage_kind[1] <= item_kind;
    stage_dest[1] <= sequence_dest;
    stage_word[1] <= item_word;
    for (int i = 2; i <= 4; i++) begin
      stage_kind[i] <= stage_kind[i-1];
      stage_dest[i] <= stage_dest[i-1];
      stage_word[i] <= stage_word[i-1];
    end
  end

  always_ff @(posedge link_clk)
    table_subband <= lookup_subband;

  for (genvar p = 0; p < DIG_PORTS; p++) begin : frame_buffer
    logic [95:0] memory [1024];

    always_ff @(posedge link_clk)
      if (buffer_write[p]) memory[buffer_write_addr[p]] <= buffer_write_data[p];

    always_ff @(posedge link_clk)
      buffer_data[p] <= memory[{next_slot, table_subband}];
  end

  // Word 2k + p of the slot takes polarization p of antennas 0 to 2 from
  // port 0 and of antennas 3 to 5 from port 1.
  always_ff @(posedge link_clk)
    for (int a = 0; a < 3; a++) begin
      out_word[16*a +: 16]     <= buffer_data[0][16*(2*a + stage_word[3][0]) +: 16];
      out_word[16*(a+3) +: 16] <= buffer_data[1][16*(2*a + stage_word[3][0]) +: 16];
    end

  // local outputs
  logic [3:0] at_dest;

  for (genvar d = 0; d < 4; d++) begin : dest
    assign at_dest[d] = stage_valid[4] && stage_dest[4] == 2'(d);
  end

  assign loc_blk_start      = at_dest[0] && stage_kind[4] == ITEM_START;
  assign loc_blk_word_valid = at_dest[0] && stage_kind[4] == ITEM_WORD;
  assign loc_blk_end        = at_dest[0] && stage_kind[4] == ITEM_END;
  assign loc_blk_void       = at_dest[0] && stage_kind[4] == ITEM_VOID;
  assign loc_blk_good       = 1'b1;
  assign loc_blk_bsn        = emit_bsn;
  assign loc_blk_sync       = emit_sync;
  assign loc_blk_version    = emit_version;
  assign loc_blk_word_index = stage_word[4];
  assign loc_blk_word       = out_word;

  // Link outputs. tx_ready is looked at only with the block start: without a
  // free data slot the link gets a void, and the words and end of that block
  // are held back from it.
  logic [2:0] link_skip;

  for (genvar k = 0; k < PEERS; k++) begin : link
    logic block_start;

    assign block_start          = at_dest[k+1] && stage_kind[4] == ITEM_START;
    assign tx_skipped[k]        = block_start && !tx_ready[k];
    assign tx_blk_start[k]      = block_start && tx_ready[k];
    assign tx_blk_word_valid[k] = at_dest[k+1] && stage_kind[4] == ITEM_WORD && !link_skip[k];
    assign tx_blk_end[k]        = at_dest[k+1] && stage_kind[4] == ITEM_END && !link_skip[k];
    assign tx_blk_void[k]       = (at_dest[k+1] && stage_kind[4] == ITEM_VOID) || tx_skipped[k];
    assign tx_blk_good[k]       = 1'b1;
    assign tx_blk_bsn[k]        = emit_bsn;
    assign tx_blk_sync[k]       = emit_sync;
    assign tx_blk_version[k]    = emit_version;
    assign tx_blk_word_index[k] = stage_word[4];
    assign tx_blk_word[k]       = out_word;

    always_ff @(posedge link_clk or posedge link_rst)
      if (link_rst)         link_skip[k] <= 1'b0;
      else if (block_start) link_skip[k] <= !tx_ready[k];
  end

endmodule
