// Two-flop synchronizer

module bit_sync #(
  parameter int WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] in,
  /* verilator lint_off PROCASSINIT */
  output logic [WIDTH-1:0] out = RESET_VALUE
  /* verilator lint_on PROCASSINIT */
);

  // The initial values stand in for the reset where rst is tied low.
  /* verilator lint_off PROCASSINIT */
  (* async_reg = "true" *) logic [WIDTH-1:0] meta = RESET_VALUE;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      meta <= RESET_VALUE;
      out  <= RESET_VALUE;
    end else begin
      meta <= in;
      out  <= meta;
    end

endmodule
