// Dual-clock FIFO with Gray-coded pointers
//
// Either side's reset clears both pointers: rst_any is the OR of both domain
// resets, and each side synchronizes its release. Full and empty are
// registered. The storage address comes from a copy of the pointer, and the
// write enable from wr_full, neither with an asynchronous reset, so a reset
// in mid-write can neither move the address of a write that is still enabled
// nor switch a write on or off inside the cycle.

module async_fifo #(
  parameter int WIDTH      = 8,
  parameter int ADDR_BITS  = 4
) (
  input  logic             wr_clk,
  input  logic             wr_rst_async,
  input  logic             wr_en,
  input  logic [WIDTH-1:0] wr_data,
  /* verilator lint_off PROCASSINIT */
  output logic             wr_full = 1'b0,
  /* verilator lint_on PROCASSINIT */
  output logic [ADDR_BITS:0] wr_level,

  input  logic             rd_clk,
  input  logic             rd_rst_async,
  input  logic             rd_en,
  output logic [WIDTH-1:0] rd_data,
  output logic             rd_empty,
  output logic [ADDR_BITS:0] rd_level
);

  localparam int DEPTH = 1 << ADDR_BITS;

  logic rst_any;
  logic wr_rst;
  logic rd_rst;

  assign rst_any = wr_rst_async | rd_rst_async;

  reset_sync wr_reset (.clk(wr_clk), .rst_in(rst_any), .rst_out(wr_rst));
  reset_sync rd_reset (.clk(rd_clk), .rst_in(rst_any), .rst_out(rd_rst));

  function automatic logic [ADDR_BITS:0] to_gray(input logic [ADDR_BITS:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [ADDR_BITS:0] from_gray(input logic [ADDR_BITS:0] gray);
    logic [ADDR_BITS:0] value;
    value[ADDR_BITS] = gray[ADDR_BITS];
    for (int i = ADDR_BITS - 1; i >= 0; i--)
      value[i] = value[i+1] ^ gray[i];
    return value;
  endfunction

  logic [WIDTH-1:0] storage [DEPTH];

  logic [ADDR_BITS:0] wr_ptr;
  logic [ADDR_BITS:0] wr_ptr_gray;
  logic [ADDR_BITS:0] rd_ptr;
  logic [ADDR_BITS:0] rd_ptr_gray;

  // write side
  // The pointer one ahead is kept in a register, so full compares registered
  // values in parallel with the push and only a final select depends on it.
  logic [ADDR_BITS:0]   rd_ptr_gray_sync;
  logic [ADDR_BITS:0]   wr_ptr_ahead;
  logic [ADDR_BITS:0]   wr_gray_ahead;
  logic [ADDR_BITS:0]   rd_gray_lapped;
  /* verilator lint_off PROCASSINIT */
  logic [ADDR_BITS-1:0] wr_addr = '0;
  /* verilator lint_on PROCASSINIT */
  logic                 wr_push;

  bit_sync #(.WIDTH(ADDR_BITS + 1)) rd_ptr_sync (
    .clk (wr_clk),
    .rst (wr_rst),
    .in  (rd_ptr_gray),
    .out (rd_ptr_gray_sync)
  );

  assign wr_push        = wr_en && !wr_full;
  assign rd_gray_lapped = {~rd_ptr_gray_sync[ADDR_BITS:ADDR_BITS-1], rd_ptr_gray_sync[ADDR_BITS-2:0]};
  assign wr_level       = wr_ptr - from_gray(rd_ptr_gray_sync);

  always_ff @(posedge wr_clk)
    if (wr_push)
      storage[wr_addr] <= wr_data;

  always_ff @(posedge wr_clk)
    wr_addr <= wr_push ? wr_ptr_ahead[ADDR_BITS-1:0] : wr_ptr[ADDR_BITS-1:0];

  always_ff @(posedge wr_clk or posedge wr_rst)
    if (wr_rst) begin
      wr_ptr        <= '0;
      wr_ptr_gray   <= '0;
      wr_ptr_ahead  <= (ADDR_BITS + 1)'(1);
      wr_gray_ahead <= to_gray((ADDR_BITS + 1)'(1));
    end else if (wr_push) begin
      wr_ptr        <= wr_ptr_ahead;
      wr_ptr_gray   <= wr_gray_ahead;
      wr_ptr_ahead  <= wr_ptr_ahead + 1'b1;
      wr_gray_ahead <= to_gray(wr_ptr_ahead + 1'b1);
    end

  // full, cleared at a clock edge because it gates the storage write
  always_ff @(posedge wr_clk)
    if (wr_rst) wr_full <= 1'b0;
    else        wr_full <= wr_push ? wr_gray_ahead == rd_gray_lapped : wr_ptr_gray == rd_gray_lapped;

  // read side
  logic [ADDR_BITS:0] wr_ptr_gray_sync;
  logic [ADDR_BITS:0] rd_ptr_ahead;
  logic [ADDR_BITS:0] rd_gray_ahead;
  logic               rd_pop;

  bit_sync #(.WIDTH(ADDR_BITS + 1)) wr_ptr_sync (
    .clk (rd_clk),
    .rst (rd_rst),
    .in  (wr_ptr_gray),
    .out (wr_ptr_gray_sync)
  );

  assign rd_pop   = rd_en && !rd_empty;
  assign rd_level = from_gray(wr_ptr_gray_sync) - rd_ptr;
  assign rd_data  = storage[rd_ptr[ADDR_BITS-1:0]];

  always_ff @(posedge rd_clk or posedge rd_rst)
    if (rd_rst) begin
      rd_ptr        <= '0;
      rd_ptr_gray   <= '0;
      rd_ptr_ahead  <= (ADDR_BITS + 1)'(1);
      rd_gray_ahead <= to_gray((ADDR_BITS + 1)'(1));
      rd_empty      <= 1'b1;
    end else begin
      if (rd_pop) begin
        rd_ptr        <= rd_ptr_ahead;
        rd_ptr_gray   <= rd_gray_ahead;
        rd_ptr_ahead  <= rd_ptr_ahead + 1'b1;
        rd_gray_ahead <= to_gray(rd_ptr_ahead + 1'b1);
      end
      rd_empty <= rd_pop ? rd_gray_ahead == wr_ptr_gray_sync : rd_ptr_gray == wr_ptr_gray_sync;
    end

endmodule
