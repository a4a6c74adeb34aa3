// The same logic with every flop given its configuration value

module flop_init_good (
  input  logic clk,
  input  logic rst,
  input  logic request,
  output logic busy = 1'b0,
  output logic seen
);

  logic start = 1'b0;
  logic meta  = 1'b0;

  always_ff @(posedge clk) begin
    start <= request && !busy;
    if (rst)        busy <= 1'b0;
    else if (start) busy <= 1'b1;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      meta <= 1'b0;
      seen <= 1'b0;
    end else begin
      meta <= busy;
      seen <= meta;
    end

endmodule
