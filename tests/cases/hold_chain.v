// Shift register for the hold check: 2,000 flops on one clock
module hold_chain (
  input  wire clk,
  input  wire d,
  output wire q
);

  reg [1999:0] chain;

  always @(posedge clk)
    chain <= {chain[1998:0], d};

  assign q = chain[1999];

endmodule
