// Memories of the shapes that synth_ecp5 maps to DP16KD, with initial contents
//
// PLANT changes one initial word of the 9-bit memory, so that a netlist
// synthesized with it must differ from the RTL.
module netlist_rams (
  input             clk_a,
  input             clk_b,

  // 2048 x 9, read-before-write port A, read and write port B
  input      [10:0] narrow_address_a,
  input             narrow_write_a,
  input      [8:0]  narrow_data_a,
  output reg [8:0]  narrow_read_a,
  input      [10:0] narrow_address_b,
  input             narrow_write_b,
  input      [8:0]  narrow_data_b,
  output reg [8:0]  narrow_read_b,

  // 1024 x 18 with two byte enables, written on A and read on B
  input      [9:0]  half_write_address,
  input      [1:0]  half_write,
  input      [17:0] half_data,
  input      [9:0]  half_read_address,
  output reg [17:0] half_read,

  // 512 x 36 with four byte enables, written on A and read on B
  input      [8:0]  wide_write_address,
  input      [3:0]  wide_write,
  input      [35:0] wide_data,
  input      [8:0]  wide_read_address,
  output reg [35:0] wide_read
);

  reg [8:0]  narrow [0:2047];
  reg [17:0] half [0:1023];
  reg [35:0] wide [0:511];

  integer i;
  initial begin
    for (i = 0; i < 2048; i = i + 1) narrow[i] = (i * 37 + 11) % 512;
    for (i = 0; i < 1024; i = i + 1) half[i] = (i * 2731 + 5) % 262144;
    for (i = 0; i < 512; i = i + 1) wide[i] = {i[8:0] ^ 9'h155, i[8:0] * 9'd3, ~i[8:0], i[8:0] + 9'd77};
`ifdef PLANT
    narrow[1000] = 9'h000;
`endif
  end

  always @(posedge clk_a) begin
    if (narrow_write_a) narrow[narrow_address_a] <= narrow_data_a;
    narrow_read_a <= narrow[narrow_address_a];
  end

  always @(posedge clk_b) begin
    if (narrow_write_b) narrow[narrow_address_b] <= narrow_data_b;
    narrow_read_b <= narrow[narrow_address_b];
  end

  always @(posedge clk_a) begin
    if (half_write[0]) half[half_write_address][8:0] <= half_data[8:0];
    if (half_write[1]) half[half_write_address][17:9] <= half_data[17:9];
  end

  always @(posedge clk_b) half_read <= half[half_read_address];

  always @(posedge clk_a)
    for (i = 0; i < 4; i = i + 1)
      if (wide_write[i]) wide[wide_write_address][9 * i +: 9] <= wide_data[9 * i +: 9];

  always @(posedge clk_b) wide_read <= wide[wide_read_address];

endmodule
