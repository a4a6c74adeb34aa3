// Transmit slots, BSN queue and credit check
//
// Blocks from scatter are written whole into one of two store slots and then
// queued by BSN, together with voids, up to four entries in order. The head
// is offered to the framer as a block frame once its BSN is within the last
// credit limit, or as a void frame when it is a void or when the entry behind
// it is complete and it still has no credit. Nothing is taken while the link
// is not running, and after the link enters running at local BSN L nothing
// is taken before the first sync block or void of BSN L or later, so a block
// that was complete before a retrain is never sent twice.

module mesh_tx_queue (
  input  logic        clk,
  input  logic        rst,

  input  logic        running,
  input  logic [31:0] local_bsn,
  input  logic [5:0]  deadline,

  // latest good credit set
  input  logic        credit_valid,
  input  logic [31:0] credit_limit,
  input  logic        credit_fresh,

  // scatter
  input  logic        tx_blk_start,
  input  logic [31:0] tx_blk_bsn,
  input  logic        tx_blk_sync,
  input  logic [7:0]  tx_blk_version,
  input  logic        tx_blk_word_valid,
  input  logic [5:0]  tx_blk_word_index,
  input  logic        tx_blk_end,
  input  logic        tx_blk_good,
  input  logic        tx_blk_void,
  output logic        tx_ready,

  // slots held by a training message in flight
  input  logic [1:0]  slot_reserved,

  // store write port, data through the store's staging register
  output logic        store_load,
  output logic        store_write = 1'b0,
  output logic [6:0]  store_write_addr = '0,

  // queue head for the framer
  output logic        head_valid,
  output logic        head_void,
  output logic [31:0] head_bsn,
  output logic        head_sync,
  output logic [7:0]  head_version,
  output logic        head_slot,
  input  logic        head_taken,
  input  logic        block_done,
  output logic        sending,

  output logic        no_credit_event
);

  // value >= limit for a constant limit, built from the bits so that it
  // maps to LUTs rather than to a carry chain
  function automatic logic at_least(input logic [31:0] value, input logic [31:0] limit);
    logic result;
    result = 1'b1;
    for (int i = 0; i < 32; i++)
      result = limit[i] ? value[i] && result : value[i] || result;
    return result;
  endfunction

  localparam int DEPTH = 4;

  // credit, forgotten once its limit is more than D blocks behind
  logic        credit_forgotten;
  logic        credit_usable;
  logic [31:0] credit_behind;

  assign credit_behind = local_bsn - credit_limit;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      credit_forgotten <= 1'b0;
    else if (credit_fresh)
      credit_forgotten <= 1'b0;
    else if (credit_valid && !credit_behind[31] && (credit_behind[30:6] != '0 || credit_behind[5:0] > deadline))
      credit_forgotten <= 1'b1;

  assign credit_usable = credit_valid && !credit_forgotten;

  // Queue entries in LUT RAM: BSN, sync flag, version, void flag and slot.
  // The write goes through registers without an asynchronous reset and
  // lands a cycle after the push, so an entry counts for the head only
  // from then on.
  (* ram_style = "distributed" *) logic [42:0] entries [DEPTH];
  logic [42:0] write_entry = '0;
  logic [1:0]  write_address = '0;
  logic        write_due = 1'b0;
  logic        head_is_void;
  logic [1:0]  read_pointer;
  logic [1:0]  write_pointer;
  logic [2:0]  count;

  // slots
  logic [1:0]  slot_busy;
  logic        filling;
  logic        fill_dropped;
  logic        fill_slot;
  logic [31:0] fill_bsn = '0;
  logic        fill_sync = 1'b0;
  logic [7:0]  fill_version = '0;
  logic        started;
  logic        sending_slot;
  logic [1:0]  slot_free;

  assign slot_free = ~slot_busy & ~slot_reserved;
  assign tx_ready  = !running || !started || (slot_free != 2'b00 && !at_least(32'(count), 3));

  // first BSN that may be sent after entering running
  logic        was_running;
  logic [31:0] start_bsn = '0;
  logic        may_start;

  always_ff @(posedge clk or posedge rst)
    if (rst) was_running <= 1'b0;
    else     was_running <= running;

  // read only once was_running is set
  always_ff @(posedge clk)
    if (running && !was_running) start_bsn <= local_bsn;

  assign may_start = was_running && tx_blk_sync && $signed(tx_blk_bsn - start_bsn) >= 0;

  // items from scatter
  logic accept_start;
  logic accept_void;
  logic accept_word;
  logic accept_end;

  assign accept_start = tx_blk_start && running && (started || may_start);
  assign accept_void  = tx_blk_void && running && (started || may_start);
  assign accept_word  = tx_blk_word_valid && running && started && filling && !fill_dropped;
  assign accept_end   = tx_blk_end && running && started && filling;

  // Head. The credit decision is registered, so the framer sees it one
  // cycle late, and a head is not offered in the cycle after a pop, while
  // the registered decision still belongs to the entry that left.
  logic head_credit;
  logic head_offer;
  logic push;
  logic push_void;
  logic pop;

  assign {head_bsn, head_sync, head_version, head_is_void, head_slot} = entries[read_pointer];
  assign head_credit  = credit_usable && $signed(credit_limit - head_bsn) >= 0;
  assign head_offer   = running && count != 3'd0 && !(count == 3'd1 && write_due) &&
                        (head_is_void || head_credit || at_least(32'(count), 2));
  assign pop          = head_taken && head_valid;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      head_valid <= 1'b0;
      head_void  <= 1'b0;
    end else begin
      head_valid <= head_offer && !pop;
      head_void  <= head_is_void || !head_credit;
    end

  assign no_credit_event = pop && !head_is_void && head_void;

  assign push      = (accept_end || accept_void) && count != 3'(DEPTH);
  assign push_void = accept_void || !tx_blk_good || fill_dropped;

  always_ff @(posedge clk) begin
    if (push) begin
      write_entry   <= {accept_void ? tx_blk_bsn : fill_bsn, accept_void ? tx_blk_sync : fill_sync,
                        accept_void ? tx_blk_version : fill_version, push_void, fill_slot};
      write_address <= write_pointer;
    end
    if (write_due) entries[write_address] <= write_entry;
    if (accept_start) begin
      fill_bsn     <= tx_blk_bsn;
      fill_sync    <= tx_blk_sync;
      fill_version <= tx_blk_version;
    end
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      read_pointer  <= '0;
      write_pointer <= '0;
      count         <= '0;
      slot_busy     <= '0;
      filling       <= 1'b0;
      fill_dropped  <= 1'b0;
      fill_slot     <= 1'b0;
      started       <= 1'b0;
      sending       <= 1'b0;
      sending_slot  <= 1'b0;
    end else begin
      if (pop && !head_void) begin
        sending      <= 1'b1;
        sending_slot <= head_slot;
      end else if (block_done) begin
        sending <= 1'b0;
      end

      if (!running) begin
        // Flush. A block frame still being sent keeps its slot until it ends.
        read_pointer  <= '0;
        write_pointer <= '0;
        count         <= '0;
        filling       <= 1'b0;
        started       <= 1'b0;
        for (int s = 0; s < 2; s++)
          if (!(sending && sending_slot == 1'(s)) || block_done) slot_busy[s] <= 1'b0;
      end else begin
        if ((accept_start || accept_void) && !started) started <= 1'b1;

        if (push) write_pointer <= write_pointer + 1'b1;
        if (pop)  read_pointer  <= read_pointer + 1'b1;
        count <= count + 3'(push) - 3'(pop);

        // slot allocation and release
        if (accept_start) begin
          filling <= 1'b1;
          if (slot_free[0] && !at_least(32'(count), 3)) begin
            fill_slot    <= 1'b0;
            fill_dropped <= 1'b0;
            slot_busy[0] <= 1'b1;
          end else if (slot_free[1] && !at_least(32'(count), 3)) begin
            fill_slot    <= 1'b1;
            fill_dropped <= 1'b0;
            slot_busy[1] <= 1'b1;
          end else begin
            fill_dropped <= 1'b1;
          end
        end else if (accept_end) begin
          filling <= 1'b0;
          if (push_void && !fill_dropped) slot_busy[fill_slot] <= 1'b0;
        end

        if (pop && head_void && !head_is_void)
          slot_busy[head_slot] <= 1'b0;
        if (block_done)
          slot_busy[sending_slot] <= 1'b0;
      end
    end

  // Store writes pass through registers without an asynchronous reset,
  // because they drive the EBR write port. The word goes into the store's
  // staging register in the same cycle.
  assign store_load = accept_word;

  always_ff @(posedge clk)
    if (rst) begin
      store_write <= 1'b0;
      write_due   <= 1'b0;
    end else begin
      store_write <= accept_word;
      write_due   <= push;
    end

  always_ff @(posedge clk)
    if (accept_word) store_write_addr <= {fill_slot, tx_blk_word_index};

endmodule
