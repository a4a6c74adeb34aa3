// Reset asserted asynchronously, released synchronously

module reset_sync #(
  parameter int STAGES = 3
) (
  input  logic clk,
  input  logic rst_in,
  output logic rst_out
);

  (* async_reg = "true" *) logic [STAGES-1:0] chain;

  always_ff @(posedge clk or posedge rst_in)
    if (rst_in) chain <= '1;
    else        chain <= {chain[STAGES-2:0], 1'b0};

  assign rst_out = chain[STAGES-1];

endmodule
