// Divide by 2^shift, round half away from zero, saturate to +-127
//
// The shift changes only between blocks, so it passes a register of its own
// and its bias constants are decoded into registers after that. The shift
// must therefore be stable two cycles before the first sum that it applies
// to.

module bf_requantizer (
  input  logic               clk,
  input  logic signed [29:0] sum,
  input  logic [4:0]         shift,
  output logic signed [7:0]  sample    = '0,
  output logic               saturated = 1'b0
);

  // bias constants
  logic [4:0]  shift_stage = '0;
  logic [4:0]  shift_held  = '0;
  logic [22:0] half        = '0;
  logic [22:0] half_less   = '0;

  always_ff @(posedge clk) begin
    shift_stage <= shift;
    shift_held  <= shift_stage;
    for (int i = 0; i < 23; i++) begin
      half[i]      <= (shift_stage == 5'(i + 1));
      half_less[i] <= (shift_stage > 5'(i + 1));
    end
  end

  // bias select
  //
  // A negative sum takes one less bias, so the arithmetic shift that floors
  // rounds its halves away from zero as well.
  logic signed [29:0] decoded_sum   = '0;
  logic [4:0]         decoded_shift = '0;
  logic [22:0]        bias          = '0;

  always_ff @(posedge clk) begin
    decoded_sum   <= sum;
    decoded_shift <= shift_held;
    bias          <= sum[29] ? half_less : half;
  end

  logic signed [30:0] biased       = '0;
  logic [4:0]         biased_shift = '0;

  always_ff @(posedge clk) begin
    biased       <= decoded_sum + $signed({8'd0, bias});
    biased_shift <= decoded_shift;
  end

  // shift by 8s, then by 1s
  logic signed [30:0] coarse     = '0;
  logic [2:0]         fine_shift = '0;
  logic signed [30:0] shifted    = '0;

  always_ff @(posedge clk) begin
    coarse     <= biased >>> {biased_shift[4:3], 3'b000};
    fine_shift <= biased_shift[2:0];
    shifted    <= coarse >>> fine_shift;
  end

  // saturate
  logic       above = 1'b0;
  logic       below = 1'b0;
  logic [7:0] low   = '0;

  always_ff @(posedge clk) begin
    above <= !shifted[30] && (shifted[29:7] != '0);
    below <= shifted[30] && ((shifted[29:7] != '1) || (shifted[6:0] == '0));
    low   <= shifted[7:0];
  end

  always_ff @(posedge clk) begin
    sample    <= above ? 8'sd127 : below ? -8'sd127 : low;
    saturated <= above || below;
  end

endmodule
