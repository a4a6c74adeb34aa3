// Slot memory of one buffer, 2,048 x 96 in 11 EBRs, written in link_clk and read in bf_clk
//
// Read data appear two cycles after the enable, through the EBR output
// register, because the EBR output without it is too slow for a fabric
// register across the device at 160 MHz.

module reorder_store (
  input  logic        write_clk,
  input  logic        write_enable,
  input  logic [10:0] write_addr,
  input  logic [95:0] write_data,

  input  logic        read_clk,
  input  logic        read_enable,
  input  logic [10:0] read_addr,
  output logic [95:0] read_data
);

  logic [98:0] read_wide;

  assign read_data = read_wide[95:0];

  for (genvar i = 0; i < 11; i++) begin : column
    logic [8:0]  write_bits;
    logic [17:0] read_bits;

    assign write_bits            = 9'(write_data >> (9 * i));
    assign read_wide[9*i +: 9]   = read_bits[8:0];

    DP16KD #(
      .DATA_WIDTH_A        (9),
      .DATA_WIDTH_B        (9),
      .REGMODE_A           ("NOREG"),
      .REGMODE_B           ("OUTREG"),
      .RESETMODE           ("SYNC"),
      .ASYNC_RESET_RELEASE ("SYNC"),
      .CSDECODE_A          ("0b000"),
      .CSDECODE_B          ("0b000"),
      .WRITEMODE_A         ("NORMAL"),
      .WRITEMODE_B         ("NORMAL"),
      .GSR                 ("DISABLED")
    ) memory (
      .CLKA(write_clk), .CEA(1'b1), .OCEA(1'b1), .WEA(write_enable), .RSTA(1'b0),
      .CSA0(1'b0), .CSA1(1'b0), .CSA2(1'b0),
      .ADA0(1'b0), .ADA1(1'b0), .ADA2(1'b0), .ADA3(write_addr[0]),
      .ADA4(write_addr[1]), .ADA5(write_addr[2]), .ADA6(write_addr[3]), .ADA7(write_addr[4]),
      .ADA8(write_addr[5]), .ADA9(write_addr[6]), .ADA10(write_addr[7]), .ADA11(write_addr[8]),
      .ADA12(write_addr[9]), .ADA13(write_addr[10]),
      .DIA0(write_bits[0]), .DIA1(write_bits[1]), .DIA2(write_bits[2]), .DIA3(write_bits[3]),
      .DIA4(write_bits[4]), .DIA5(write_bits[5]), .DIA6(write_bits[6]), .DIA7(write_bits[7]),
      .DIA8(write_bits[8]), .DIA9(1'b0), .DIA10(1'b0), .DIA11(1'b0),
      .DIA12(1'b0), .DIA13(1'b0), .DIA14(1'b0), .DIA15(1'b0),
      .DIA16(1'b0), .DIA17(1'b0),
      .DOA0(), .DOA1(), .DOA2(), .DOA3(),
      .DOA4(), .DOA5(), .DOA6(), .DOA7(),
      .DOA8(), .DOA9(), .DOA10(), .DOA11(),
      .DOA12(), .DOA13(), .DOA14(), .DOA15(),
      .DOA16(), .DOA17(),
      .CLKB(read_clk), .CEB(read_enable), .OCEB(1'b1), .WEB(1'b0), .RSTB(1'b0),
      .CSB0(1'b0), .CSB1(1'b0), .CSB2(1'b0),
      .ADB0(1'b0), .ADB1(1'b0), .ADB2(1'b0), .ADB3(read_addr[0]),
      .ADB4(read_addr[1]), .ADB5(read_addr[2]), .ADB6(read_addr[3]), .ADB7(read_addr[4]),
      .ADB8(read_addr[5]), .ADB9(read_addr[6]), .ADB10(read_addr[7]), .ADB11(read_addr[8]),
      .ADB12(read_addr[9]), .ADB13(read_addr[10]),
      .DIB0(1'b0), .DIB1(1'b0), .DIB2(1'b0), .DIB3(1'b0),
      .DIB4(1'b0), .DIB5(1'b0), .DIB6(1'b0), .DIB7(1'b0),
      .DIB8(1'b0), .DIB9(1'b0), .DIB10(1'b0), .DIB11(1'b0),
      .DIB12(1'b0), .DIB13(1'b0), .DIB14(1'b0), .DIB15(1'b0),
      .DIB16(1'b0), .DIB17(1'b0),
      .DOB0(read_bits[0]), .DOB1(read_bits[1]), .DOB2(read_bits[2]), .DOB3(read_bits[3]),
      .DOB4(read_bits[4]), .DOB5(read_bits[5]), .DOB6(read_bits[6]), .DOB7(read_bits[7]),
      .DOB8(read_bits[8]), .DOB9(read_bits[9]), .DOB10(read_bits[10]), .DOB11(read_bits[11]),
      .DOB12(read_bits[12]), .DOB13(read_bits[13]), .DOB14(read_bits[14]), .DOB15(read_bits[15]),
      .DOB16(read_bits[16]), .DOB17(read_bits[17])
    );
  end

endmodule
