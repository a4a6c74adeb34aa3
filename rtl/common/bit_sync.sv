// Two-flop synchronizer

module bit_sync #(
  parameter int WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] in,
  output logic [WIDTH-1:0] out
);

  (* async_reg = "true" *) logic [WIDTH-1:0] meta;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      meta <= RESET_VALUE;
      out  <= RESET_VALUE;
    end else begin
      meta <= in;
      out  <= meta;
    end

endmodule
