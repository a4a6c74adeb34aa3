// Registered 24-input adder tree, five levels

module bf_adder_tree (
  input  logic               clk,
  input  logic signed [24:0] terms [24],
  output logic signed [29:0] sum = '0
);

  logic signed [25:0] level1 [12];
  logic signed [26:0] level2 [6];
  logic signed [27:0] level3 [3];
  logic signed [28:0] level4 [2];

  initial begin
    for (int i = 0; i < 12; i++) level1[i] = '0;
    for (int i = 0; i < 6; i++)  level2[i] = '0;
    for (int i = 0; i < 3; i++)  level3[i] = '0;
    for (int i = 0; i < 2; i++)  level4[i] = '0;
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 12; i++)
      level1[i] <= terms[2*i] + terms[2*i+1];

    for (int i = 0; i < 6; i++)
      level2[i] <= level1[2*i] + level1[2*i+1];

    for (int i = 0; i < 3; i++)
      level3[i] <= level2[2*i] + level2[2*i+1];

    level4[0] <= level3[0] + level3[1];
    level4[1] <= {level3[2][27], level3[2]};

    sum <= level4[0] + level4[1];
  end

endmodule
