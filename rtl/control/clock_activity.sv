// Activity divider in a watched clock, sampled by the clock supervisor

module clock_activity #(
  parameter int DIVIDER_BITS = 8
) (
  input  logic clk,
  input  logic rst,
  output logic toggle
);

  // The initial value stands in for a reset where the domain has none, so
  // a clock that starts is seen at once.
  /* verilator lint_off PROCASSINIT */
  logic [DIVIDER_BITS-1:0] count = '0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk or posedge rst)
    if (rst) count <= '0;
    else     count <= count + 1'b1;

  assign toggle = count[DIVIDER_BITS-1];

endmodule
