// Register reply entries from bus_clk into the reply buffer
//
// Each reply fills one slot: word 0 holds the sequence number and every entry
// takes three words (opcode and status, address, data), so the slot holds the
// UDP payload in order. The reply address and the entry count are kept per
// slot and stay still while the transmit side reads the committed slot.
// Entries that arrive without a first entry, after a reset, are taken and
// dropped, so the writer always restarts at the next reply.

module reply_writer (
  input  logic        clk,

  input  logic        reply_valid,
  output logic        reply_ready,
  input  logic        reply_first,
  input  logic        reply_last,
  input  logic [31:0] reply_sequence,
  input  logic [47:0] reply_mac,
  input  logic [31:0] reply_ip,
  input  logic [15:0] reply_port,
  input  logic [7:0]  reply_opcode,
  input  logic [7:0]  reply_status,
  input  logic [31:0] reply_addr,
  input  logic [31:0] reply_data,
  input  logic        reply_stored,

  // reply buffer write side
  input  logic        write_reset,
  input  logic        write_free,
  input  logic        write_slot,
  output logic        write_enable = 1'b0,
  output logic [8:0]  write_address = '0,
  output logic [31:0] write_data = '0,
  output logic        write_commit = 1'b0,

  // per slot reply address and count
  output logic [47:0] slot_mac [2] = '{default: '0},
  output logic [31:0] slot_ip [2] = '{default: '0},
  output logic [15:0] slot_port [2] = '{default: '0},
  output logic [6:0]  slot_count [2] = '{default: '0}
);

  logic        open = 1'b0;
  logic [2:0]  phase = '0;
  logic        closing = 1'b0;
  logic [6:0]  count = '0;
  logic        entry_last = 1'b0;
  logic [31:0] entry_words [4] = '{default: '0};
  logic        accept;
  logic        keep;

  // While the buffer is in reset every entry is taken and dropped, so the
  // executor goes on to the command that ends an eth_tx_clk reset.
  assign reply_ready = write_reset || ((phase == 3'd0) && !closing && !write_commit
                                       && (!reply_first || write_free));
  assign accept = reply_valid && reply_ready;
  assign keep   = reply_first || (open && count != 7'(eth_pkg::MAX_COMMANDS));

  always_ff @(posedge clk) begin
    write_enable <= 1'b0;
    write_commit <= 1'b0;

    if (write_reset) begin
      open    <= 1'b0;
      phase   <= '0;
      closing <= 1'b0;
      count   <= '0;
    end else if (accept) begin
      if (reply_first) begin
        open                   <= 1'b1;
        count                  <= '0;
        slot_mac[write_slot]   <= reply_mac;
        slot_ip[write_slot]    <= reply_ip;
        slot_port[write_slot]  <= reply_port;
      end
      entry_words[0] <= reply_sequence;
      entry_words[1] <= {reply_opcode, reply_status, 7'd0, reply_stored, 8'd0};
      entry_words[2] <= reply_addr;
      entry_words[3] <= reply_data;
      entry_last     <= reply_last;
      if (keep)
        phase <= reply_first ? 3'd4 : 3'd1;
      else if (reply_last && open)
        closing <= 1'b1;
    end else if (phase != 3'd0) begin
      write_enable  <= 1'b1;
      write_address <= {write_slot, (phase == 3'd4) ? 8'd0 : 8'({count, 1'b0} + count) + 8'(phase)};
      write_data    <= entry_words[(phase == 3'd4) ? 0 : phase];
      if (phase == 3'd3) begin
        phase   <= '0;
        count   <= count + 1'b1;
        closing <= entry_last;
      end else begin
        phase <= (phase == 3'd4) ? 3'd1 : phase + 1'b1;
      end
    end else if (closing) begin
      closing                  <= 1'b0;
      open                     <= 1'b0;
      write_commit             <= 1'b1;
      slot_count[write_slot]   <= count;
    end
  end

endmodule
