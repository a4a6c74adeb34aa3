// Register commands from the receive clock of port 0 to bus_clk
//
// A request is written at offsets from the current commit point: two
// descriptor entries (reply address and count, then sequence number and IP
// address) and one entry per command. At the end the request is committed
// whole, or dropped when an entry found no space or the bus side is in reset
// or has no clock. The commit point is published to bus_clk one entry per
// cycle, so the Gray-coded count never moves by more than one, and the reader
// waits for each entry. The parser's signals are registered on entry. A reset
// on either side resets both ends.

module command_fifo #(
  parameter int ADDR_BITS = 9
) (
  // eth_rx_clk[0]
  input  logic        write_clk,
  input  logic        write_rst,
  input  logic        request_begin,
  input  logic        entry_write,
  input  logic [6:0]  entry_offset,
  input  logic [71:0] entry_data,
  input  logic        request_end,
  input  logic        request_ok,
  input  logic [6:0]  request_entries,
  output logic        request_accepted,
  output logic        request_refused,

  // bus_clk
  input  logic        read_clk,
  input  logic        read_rst,
  output logic        cmd_valid,
  input  logic        cmd_ready,
  output logic        cmd_first,
  output logic        cmd_last,
  output logic [31:0] cmd_sequence,
  output logic [47:0] cmd_reply_mac,
  output logic [31:0] cmd_reply_ip,
  output logic [15:0] cmd_reply_port,
  output logic [7:0]  cmd_opcode,
  output logic [31:0] cmd_addr,
  output logic [31:0] cmd_wdata
);

  localparam int DEPTH = 1 << ADDR_BITS;
  localparam int BUS_TIMEOUT = 15;

  typedef logic [ADDR_BITS:0] pointer_t;

  function automatic pointer_t to_gray(input pointer_t value);
    return value ^ (value >> 1);
  endfunction

  function automatic pointer_t from_gray(input pointer_t gray);
    pointer_t value;
    value[ADDR_BITS] = gray[ADDR_BITS];
    for (int i = ADDR_BITS - 1; i >= 0; i--)
      value[i] = value[i+1] ^ gray[i];
    return value;
  endfunction

  logic reset_any;
  logic write_reset;
  logic read_reset;

  assign reset_any = write_rst | read_rst;

  reset_sync write_reset_sync (.clk(write_clk), .rst_in(reset_any), .rst_out(write_reset));
  reset_sync read_reset_sync (.clk(read_clk), .rst_in(reset_any), .rst_out(read_reset));

  logic [71:0] storage [DEPTH];

  pointer_t published_gray;
  pointer_t read_pointer;
  pointer_t read_gray;

  // bus clock activity, a toggle that the write side watches
  logic heartbeat;
  logic heartbeat_sync;
  logic heartbeat_seen;
  logic [3:0] quiet_cycles;
  logic bus_alive;

  always_ff @(posedge read_clk or posedge read_reset)
    if (read_reset) heartbeat <= 1'b0;
    else            heartbeat <= ~heartbeat;

  bit_sync heartbeat_bit (
    .clk (write_clk),
    .rst (write_reset),
    .in  (heartbeat),
    .out (heartbeat_sync)
  );

  always_ff @(posedge write_clk or posedge write_reset)
    if (write_reset) begin
      heartbeat_seen <= 1'b0;
      quiet_cycles   <= '0;
      bus_alive      <= 1'b0;
    end else begin
      heartbeat_seen <= heartbeat_sync;
      if (heartbeat_sync != heartbeat_seen) begin
        quiet_cycles <= '0;
        bus_alive    <= 1'b1;
      end else if (quiet_cycles == 4'(BUS_TIMEOUT)) begin
        bus_alive <= 1'b0;
      end else begin
        quiet_cycles <= quiet_cycles + 1'b1;
      end
    end

  // parser interface, registered on entry
  logic        begin_in;
  logic        write_in;
  logic [6:0]  offset_in;
  logic [71:0] data_in = '0;
  logic        end_in;
  logic        ok_in;
  logic [6:0]  entries_in;

  always_ff @(posedge write_clk or posedge write_rst)
    if (write_rst) begin
      begin_in   <= 1'b0;
      write_in   <= 1'b0;
      offset_in  <= '0;
      end_in     <= 1'b0;
      ok_in      <= 1'b0;
      entries_in <= '0;
    end else begin
      begin_in   <= request_begin;
      write_in   <= entry_write;
      offset_in  <= entry_offset;
      end_in     <= request_end;
      ok_in      <= request_ok;
      entries_in <= request_entries;
    end

  always_ff @(posedge write_clk)
    data_in <= entry_data;

  // write side
  pointer_t committed;
  pointer_t published;
  pointer_t read_gray_at_write;
  pointer_t used;
  pointer_t fill;
  logic     overflow;

  bit_sync #(.WIDTH(ADDR_BITS + 1)) read_pointer_sync (
    .clk (write_clk),
    .rst (write_reset),
    .in  (read_gray),
    .out (read_gray_at_write)
  );

  // The read pointer is decoded from Gray in a cycle of its own, and the used
  // count is registered after it, so the count is two cycles old. That only
  // understates the free space, because the read pointer never moves back,
  // and commits never meet entry writes of the next request.
  pointer_t read_at_write;

  always_ff @(posedge write_clk or posedge write_reset)
    if (write_reset) begin
      read_at_write <= '0;
      used          <= '0;
    end else begin
      read_at_write <= from_gray(read_gray_at_write);
      used          <= committed - read_at_write;
    end

  assign fill = used + pointer_t'(offset_in);

  // RAM write port, no asynchronous reset
  logic                 ram_write = 1'b0;
  logic [ADDR_BITS-1:0] ram_write_address = '0;
  logic [71:0]          ram_write_data = '0;

  always_ff @(posedge write_clk) begin
    ram_write <= 1'b0;
    if (!write_reset && write_in && !fill[ADDR_BITS]) begin
      ram_write         <= 1'b1;
      ram_write_address <= ADDR_BITS'(committed + pointer_t'(offset_in));
      ram_write_data    <= data_in;
    end
  end

  always_ff @(posedge write_clk)
    if (ram_write)
      storage[ram_write_address] <= ram_write_data;

  logic commit;

  assign commit = end_in && ok_in && !write_reset && !overflow && bus_alive;

  // The outcome strobes follow the receive domain reset only, so a request
  // that ends while the bus side holds the FIFO in reset is still counted.
  always_ff @(posedge write_clk or posedge write_rst)
    if (write_rst) begin
      request_accepted <= 1'b0;
      request_refused  <= 1'b0;
    end else begin
      request_accepted <= commit;
      request_refused  <= end_in && ok_in && !commit;
    end

  always_ff @(posedge write_clk or posedge write_reset)
    if (write_reset) begin
      committed      <= '0;
      published      <= '0;
      published_gray <= '0;
      overflow       <= 1'b0;
    end else begin
      if (begin_in)
        overflow <= 1'b0;
      else if (write_in && fill[ADDR_BITS])
        overflow <= 1'b1;

      if (commit)
        committed <= committed + pointer_t'(entries_in);

      if (published != committed) begin
        published      <= published + 1'b1;
        published_gray <= to_gray(published + 1'b1);
      end
    end

  // read side
  typedef enum logic [2:0] {IDLE, HEAD0, WAIT1, HEAD1, WAIT2, COMMAND} state_t;

  state_t               state;
  pointer_t             published_gray_at_read;
  logic                 available;
  logic [71:0]          ram_read_data = '0;
  logic [6:0]           count;
  logic [6:0]           remaining;

  bit_sync #(.WIDTH(ADDR_BITS + 1)) published_sync (
    .clk (read_clk),
    .rst (read_reset),
    .in  (published_gray),
    .out (published_gray_at_read)
  );

  assign available = published_gray_at_read != read_gray;

  always_ff @(posedge read_clk)
    ram_read_data <= storage[read_pointer[ADDR_BITS-1:0]];

  always_ff @(posedge read_clk or posedge read_reset)
    if (read_reset) begin
      state          <= IDLE;
      read_pointer   <= '0;
      read_gray      <= '0;
      count          <= '0;
      remaining      <= '0;
      cmd_sequence   <= '0;
      cmd_reply_mac  <= '0;
      cmd_reply_ip   <= '0;
      cmd_reply_port <= '0;
    end else begin
      case (state)
        IDLE:
          if (available) state <= HEAD0;
        HEAD0: begin
          {count, cmd_reply_port, cmd_reply_mac} <= ram_read_data[70:0];
          read_pointer <= read_pointer + 1'b1;
          read_gray    <= to_gray(read_pointer + 1'b1);
          state        <= WAIT1;
        end
        WAIT1:
          if (available) state <= HEAD1;
        HEAD1: begin
          {cmd_sequence, cmd_reply_ip} <= ram_read_data[63:0];
          read_pointer <= read_pointer + 1'b1;
          read_gray    <= to_gray(read_pointer + 1'b1);
          remaining    <= count;
          state        <= WAIT2;
        end
        WAIT2:
          if (available) state <= COMMAND;
        COMMAND:
          if (cmd_ready) begin
            read_pointer <= read_pointer + 1'b1;
            read_gray    <= to_gray(read_pointer + 1'b1);
            remaining    <= remaining - 1'b1;
            state        <= (remaining == 7'd1) ? IDLE : WAIT2;
          end
        default: state <= IDLE;
      endcase
    end

  assign cmd_valid  = (state == COMMAND);
  assign cmd_first  = (remaining == count);
  assign cmd_last   = (remaining == 7'd1);
  assign cmd_opcode = ram_read_data[71:64];
  assign cmd_addr   = ram_read_data[63:32];
  assign cmd_wdata  = ram_read_data[31:0];

endmodule
