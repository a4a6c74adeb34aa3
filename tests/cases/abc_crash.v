// Small design for the ABC crash check: an adder and a compare
module abc_crash (
  input  wire       clk,
  input  wire [7:0] a,
  input  wire [7:0] b,
  output reg  [7:0] sum,
  output reg        match
);
  always @(posedge clk) begin
    sum   <= a + b;
    match <= (a ^ b) == 8'h5a;
  end
endmodule
