// Behavioural model of the ECP5 DP16KD block RAM for simulation
//
// Only what the reorder buffers use is modelled: 2048 x 9 on both ports,
// writes on port A, reads on port B with or without the output register.
// Contents start at zero, because INITVAL is not modelled.

`timescale 1ns / 1ps

module DP16KD (
  input  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input  ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input  CEA, OCEA, CLKA, WEA, CSA2, CSA1, CSA0, RSTA,
  input  DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input  ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input  CEB, OCEB, CLKB, WEB, CSB2, CSB1, CSB0, RSTB,
  output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
  output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

  parameter DATA_WIDTH_A        = 18;
  parameter DATA_WIDTH_B        = 18;
  parameter REGMODE_A           = "NOREG";
  parameter REGMODE_B           = "NOREG";
  parameter RESETMODE           = "SYNC";
  parameter ASYNC_RESET_RELEASE = "SYNC";
  parameter CSDECODE_A          = "0b000";
  parameter CSDECODE_B          = "0b000";
  parameter WRITEMODE_A         = "NORMAL";
  parameter WRITEMODE_B         = "NORMAL";
  parameter GSR                 = "ENABLED";

  reg  [8:0]  memory [0:2047];
  reg  [8:0]  read_latch;
  reg  [8:0]  read_register;
  wire [10:0] write_addr = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3};
  wire [10:0] read_addr  = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3};
  wire [8:0]  write_data = {DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  wire [8:0]  read_data  = REGMODE_B == "OUTREG" ? read_register : read_latch;

  integer i;
  initial begin
    for (i = 0; i < 2048; i = i + 1) memory[i] = 9'd0;
    read_latch    = 9'd0;
    read_register = 9'd0;
  end

  initial
    if (DATA_WIDTH_A != 9 || DATA_WIDTH_B != 9) begin
      $display("DP16KD model: only 9-bit ports are modelled");
      $finish;
    end

  always @(posedge CLKA)
    if (CEA && WEA) memory[write_addr] <= write_data;

  always @(posedge CLKB) begin
    if (CEB && !WEB) read_latch <= memory[read_addr];
    if (OCEB) read_register <= read_latch;
  end

  assign {DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = read_data;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9} = 9'd0;
  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = 18'd0;

endmodule
