// Small single-clock FIFO with the head readable before the pop

module mesh_lane_fifo #(
  parameter int WIDTH     = 12,
  parameter int ADDR_BITS = 3
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             clear,
  input  logic             write,
  input  logic [WIDTH-1:0] write_data,
  input  logic             read,
  output logic [WIDTH-1:0] head,
  output logic             empty = 1'b1,
  output logic             full = 1'b0
);

  logic [WIDTH-1:0]   storage [1 << ADDR_BITS];
  logic [ADDR_BITS:0] write_pointer = '0;
  logic [ADDR_BITS:0] read_pointer = '0;
  logic               push;
  logic               pop;

  assign push = write && !full;
  assign pop  = read && !empty;

  always_ff @(posedge clk)
    if (push)
      storage[write_pointer[ADDR_BITS-1:0]] <= write_data;

  assign head = storage[read_pointer[ADDR_BITS-1:0]];

  // The pointers one ahead are kept in registers, so a late pop only selects.
  logic [ADDR_BITS:0] write_ahead = (ADDR_BITS + 1)'(1);
  logic [ADDR_BITS:0] read_ahead = (ADDR_BITS + 1)'(1);
  logic [ADDR_BITS:0] write_next;
  logic [ADDR_BITS:0] read_next;

  assign write_next = push ? write_ahead : write_pointer;
  assign read_next  = pop ? read_ahead : read_pointer;

  // reset at a clock edge, because these flops steer a RAM write
  always_ff @(posedge clk)
    if (rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      write_ahead   <= (ADDR_BITS + 1)'(1);
      read_ahead    <= (ADDR_BITS + 1)'(1);
      empty         <= 1'b1;
      full          <= 1'b0;
    end else if (clear) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      write_ahead   <= (ADDR_BITS + 1)'(1);
      read_ahead    <= (ADDR_BITS + 1)'(1);
      empty         <= 1'b1;
      full          <= 1'b0;
    end else begin
      write_pointer <= write_next;
      read_pointer  <= read_next;
      write_ahead   <= push ? write_ahead + 1'b1 : write_ahead;
      read_ahead    <= pop ? read_ahead + 1'b1 : read_ahead;
      empty         <= write_next == read_next;
      full          <= write_next == {~read_next[ADDR_BITS], read_next[ADDR_BITS-1:0]};
    end

endmodule
