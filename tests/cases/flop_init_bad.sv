// A strobe without a reset or initial value, and a synchronizer whose reset is tied off

module flop_init_sync (
  input  logic clk,
  input  logic rst,
  input  logic in,
  output logic out
);

  logic meta = 1'b0;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      meta <= 1'b0;
      out  <= 1'b0;
    end else begin
      meta <= in;
      out  <= meta;
    end

endmodule

module flop_init_bad (
  input  logic clk,
  input  logic rst,
  input  logic request,
  output logic busy,
  output logic seen
);

  logic start;

  always_ff @(posedge clk) begin
    start <= request && !busy;
    if (rst)        busy <= 1'b0;
    else if (start) busy <= 1'b1;
  end

  flop_init_sync sync (.clk(clk), .rst(1'b0), .in(busy), .out(seen));

endmodule
