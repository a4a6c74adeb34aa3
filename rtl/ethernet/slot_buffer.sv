// Two-slot frame buffer between clock domains
//
// The writer fills a free slot at addresses of its own choosing and commits
// it. The reader sees committed slots in order, reads them at any address and
// releases them. Slot counters run modulo four in Gray code across the
// crossing. The writer and reader register their RAM addresses, data and
// enables themselves, without asynchronous reset. A reset on either side
// clears both counters, so committed but unread slots are lost.

module slot_buffer #(
  parameter int WIDTH     = 16,
  parameter int SLOT_BITS = 10
) (
  input  logic                 write_clk,
  input  logic                 write_rst,
  output logic                 write_reset,
  output logic                 write_free,
  output logic                 write_slot,
  input  logic                 write_enable,
  input  logic [SLOT_BITS:0]   write_address,
  input  logic [WIDTH-1:0]     write_data,
  input  logic                 write_commit,

  input  logic                 read_clk,
  input  logic                 read_rst,
  output logic                 read_reset,
  output logic                 read_available,
  output logic                 read_slot,
  input  logic [SLOT_BITS:0]   read_address,
  output logic [WIDTH-1:0]     read_data = '0,
  input  logic                 read_release
);

  logic reset_any;

  assign reset_any = write_rst | read_rst;

  reset_sync write_reset_sync (.clk(write_clk), .rst_in(reset_any), .rst_out(write_reset));
  reset_sync read_reset_sync (.clk(read_clk), .rst_in(reset_any), .rst_out(read_reset));

  function automatic logic [1:0] to_gray(input logic [1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [1:0] from_gray(input logic [1:0] gray);
    return {gray[1], gray[1] ^ gray[0]};
  endfunction

  logic [WIDTH-1:0] storage [2 << SLOT_BITS];

  always_ff @(posedge write_clk)
    if (write_enable)
      storage[write_address] <= write_data;

  always_ff @(posedge read_clk)
    read_data <= storage[read_address];

  logic [1:0] write_count;
  logic [1:0] write_gray;
  logic [1:0] read_count;
  logic [1:0] read_gray;

  // write side
  logic [1:0] read_gray_at_write;
  logic [1:0] read_count_at_write;
  logic [1:0] write_used;

  bit_sync #(.WIDTH(2)) read_count_sync (
    .clk (write_clk),
    .rst (write_reset),
    .in  (read_gray),
    .out (read_gray_at_write)
  );

  assign read_count_at_write = from_gray(read_gray_at_write);
  assign write_used = write_count - read_count_at_write;
  assign write_free = !write_reset && !write_used[1];
  assign write_slot = write_count[0];

  always_ff @(posedge write_clk or posedge write_reset)
    if (write_reset) begin
      write_count <= '0;
      write_gray  <= '0;
    end else if (write_commit && write_free) begin
      write_count <= write_count + 1'b1;
      write_gray  <= to_gray(write_count + 1'b1);
    end

  // read side
  logic [1:0] write_gray_at_read;

  bit_sync #(.WIDTH(2)) write_count_sync (
    .clk (read_clk),
    .rst (read_reset),
    .in  (write_gray),
    .out (write_gray_at_read)
  );

  assign read_available = !read_reset && (write_gray_at_read != read_gray);
  assign read_slot = read_count[0];

  always_ff @(posedge read_clk or posedge read_reset)
    if (read_reset) begin
      read_count <= '0;
      read_gray  <= '0;
    end else if (read_release && read_available) begin
      read_count <= read_count + 1'b1;
      read_gray  <= to_gray(read_count + 1'b1);
    end

endmodule
