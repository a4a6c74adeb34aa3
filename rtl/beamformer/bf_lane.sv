// One complex lane: four products and the first adder level

module bf_lane (
  input  logic               clk,
  input  logic               sample_load,
  input  logic [15:0]        sample,
  input  logic [31:0]        weight,
  output logic signed [24:0] product_real = '0,
  output logic signed [24:0] product_imag = '0
);

  logic [17:0] sample_real;
  logic [17:0] sample_imag;
  logic [17:0] weight_real;
  logic [17:0] weight_imag;

  assign sample_real = {{10{sample[7]}}, sample[7:0]};
  assign sample_imag = {{10{sample[15]}}, sample[15:8]};
  assign weight_real = {{2{weight[15]}}, weight[15:0]};
  assign weight_imag = {{2{weight[31]}}, weight[31:16]};

  logic [35:0] real_real;
  logic [35:0] imag_imag;
  logic [35:0] real_imag;
  logic [35:0] imag_real;

  bf_multiplier multiplier_rr (.clk, .a_load(sample_load), .a(sample_real), .b(weight_real), .p(real_real));
  bf_multiplier multiplier_ii (.clk, .a_load(sample_load), .a(sample_imag), .b(weight_imag), .p(imag_imag));
  bf_multiplier multiplier_ri (.clk, .a_load(sample_load), .a(sample_real), .b(weight_imag), .p(real_imag));
  bf_multiplier multiplier_ir (.clk, .a_load(sample_load), .a(sample_imag), .b(weight_real), .p(imag_real));

  // 8 x 16-bit products fit in 24 bits, so the upper product bits are unused.
  // The products pass a fabric register before the add, because the route
  // out of the multiplier block takes most of a cycle.
  logic signed [23:0] real_real_stage = '0;
  logic signed [23:0] imag_imag_stage = '0;
  logic signed [23:0] real_imag_stage = '0;
  logic signed [23:0] imag_real_stage = '0;

  always_ff @(posedge clk) begin
    real_real_stage <= real_real[23:0];
    imag_imag_stage <= imag_imag[23:0];
    real_imag_stage <= real_imag[23:0];
    imag_real_stage <= imag_real[23:0];
    product_real    <= real_real_stage - imag_imag_stage;
    product_imag    <= real_imag_stage + imag_real_stage;
  end

endmodule
