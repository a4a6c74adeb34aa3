// Behavioural model of the ECP5 DP16KD block RAM for simulation
//
// The RAM holds 2048 nine-bit bytes. A 9-bit port addresses one byte with
// AD13..AD3, an 18-bit port a byte pair with AD13..AD4 and byte enables on
// AD1..AD0, and a 36-bit port (written on A, read on B, the upper half on
// DIB and DOB) four bytes with AD13..AD5 and byte enables on ADA3..ADA0,
// the way Yosys maps its memories. INITVAL rows hold sixteen 18-bit words,
// each padded to 20 bits. Other widths stop the simulation.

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
  parameter CLKAMUX             = "CLKA";
  parameter CLKBMUX             = "CLKB";
  parameter GSR                 = "ENABLED";
  parameter INIT_DATA           = "STATIC";

  parameter INITVAL_00 = 320'h0; parameter INITVAL_01 = 320'h0; parameter INITVAL_02 = 320'h0; parameter INITVAL_03 = 320'h0;
  parameter INITVAL_04 = 320'h0; parameter INITVAL_05 = 320'h0; parameter INITVAL_06 = 320'h0; parameter INITVAL_07 = 320'h0;
  parameter INITVAL_08 = 320'h0; parameter INITVAL_09 = 320'h0; parameter INITVAL_0A = 320'h0; parameter INITVAL_0B = 320'h0;
  parameter INITVAL_0C = 320'h0; parameter INITVAL_0D = 320'h0; parameter INITVAL_0E = 320'h0; parameter INITVAL_0F = 320'h0;
  parameter INITVAL_10 = 320'h0; parameter INITVAL_11 = 320'h0; parameter INITVAL_12 = 320'h0; parameter INITVAL_13 = 320'h0;
  parameter INITVAL_14 = 320'h0; parameter INITVAL_15 = 320'h0; parameter INITVAL_16 = 320'h0; parameter INITVAL_17 = 320'h0;
  parameter INITVAL_18 = 320'h0; parameter INITVAL_19 = 320'h0; parameter INITVAL_1A = 320'h0; parameter INITVAL_1B = 320'h0;
  parameter INITVAL_1C = 320'h0; parameter INITVAL_1D = 320'h0; parameter INITVAL_1E = 320'h0; parameter INITVAL_1F = 320'h0;
  parameter INITVAL_20 = 320'h0; parameter INITVAL_21 = 320'h0; parameter INITVAL_22 = 320'h0; parameter INITVAL_23 = 320'h0;
  parameter INITVAL_24 = 320'h0; parameter INITVAL_25 = 320'h0; parameter INITVAL_26 = 320'h0; parameter INITVAL_27 = 320'h0;
  parameter INITVAL_28 = 320'h0; parameter INITVAL_29 = 320'h0; parameter INITVAL_2A = 320'h0; parameter INITVAL_2B = 320'h0;
  parameter INITVAL_2C = 320'h0; parameter INITVAL_2D = 320'h0; parameter INITVAL_2E = 320'h0; parameter INITVAL_2F = 320'h0;
  parameter INITVAL_30 = 320'h0; parameter INITVAL_31 = 320'h0; parameter INITVAL_32 = 320'h0; parameter INITVAL_33 = 320'h0;
  parameter INITVAL_34 = 320'h0; parameter INITVAL_35 = 320'h0; parameter INITVAL_36 = 320'h0; parameter INITVAL_37 = 320'h0;
  parameter INITVAL_38 = 320'h0; parameter INITVAL_39 = 320'h0; parameter INITVAL_3A = 320'h0; parameter INITVAL_3B = 320'h0;
  parameter INITVAL_3C = 320'h0; parameter INITVAL_3D = 320'h0; parameter INITVAL_3E = 320'h0; parameter INITVAL_3F = 320'h0;

  // Synthesis reads this file as the black box of DP16KD, so the model keeps
  // no localparam, which would come back as a parameter of every instance.
  reg [20479:0] initial_rows;
  wire          wide = DATA_WIDTH_A == 36 || DATA_WIDTH_B == 36;

  reg  [8:0]  memory [0:2047];
  reg  [17:0] latch_a, latch_b, latch_wide;
  reg  [17:0] register_a, register_b, register_wide;

  wire clock_a = CLKAMUX == "INV" ? ~CLKA : CLKA;
  wire clock_b = CLKBMUX == "INV" ? ~CLKB : CLKB;

  wire [13:0] address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  wire [13:0] address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
  wire [17:0] data_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
                        DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  wire [17:0] data_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
                        DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};

  wire select_a = {CSA2, CSA1, CSA0} == decode(CSDECODE_A);
  wire select_b = {CSB2, CSB1, CSB0} == decode(CSDECODE_B);

  function [2:0] decode(input [39:0] text);
    decode = {text[16], text[8], text[0]};
  endfunction

  // First byte of a word, and the bytes a write may change
  function [10:0] first_byte(input integer width, input [13:0] address);
    case (width)
      9:       first_byte = address[13:3];
      18:      first_byte = {address[13:4], 1'b0};
      default: first_byte = {address[13:5], 2'b00};
    endcase
  endfunction

  function [3:0] byte_enables(input integer width, input [13:0] address);
    case (width)
      9:       byte_enables = 4'b0001;
      18:      byte_enables = {2'b00, address[1:0]};
      default: byte_enables = address[3:0];
    endcase
  endfunction

  function integer bytes(input integer width);
    bytes = width == 9 ? 1 : width == 18 ? 2 : 4;
  endfunction

  integer i;
  initial begin
    if (!(DATA_WIDTH_A == 9 || DATA_WIDTH_A == 18 || DATA_WIDTH_A == 36) ||
        !(DATA_WIDTH_B == 9 || DATA_WIDTH_B == 18 || DATA_WIDTH_B == 36) ||
        (wide && (DATA_WIDTH_A != 36 || DATA_WIDTH_B != 36))) begin
      $display("DP16KD model: widths %0d and %0d are not modelled", DATA_WIDTH_A, DATA_WIDTH_B);
      $finish;
    end
    initial_rows = {
      INITVAL_3F, INITVAL_3E, INITVAL_3D, INITVAL_3C, INITVAL_3B, INITVAL_3A, INITVAL_39, INITVAL_38,
      INITVAL_37, INITVAL_36, INITVAL_35, INITVAL_34, INITVAL_33, INITVAL_32, INITVAL_31, INITVAL_30,
      INITVAL_2F, INITVAL_2E, INITVAL_2D, INITVAL_2C, INITVAL_2B, INITVAL_2A, INITVAL_29, INITVAL_28,
      INITVAL_27, INITVAL_26, INITVAL_25, INITVAL_24, INITVAL_23, INITVAL_22, INITVAL_21, INITVAL_20,
      INITVAL_1F, INITVAL_1E, INITVAL_1D, INITVAL_1C, INITVAL_1B, INITVAL_1A, INITVAL_19, INITVAL_18,
      INITVAL_17, INITVAL_16, INITVAL_15, INITVAL_14, INITVAL_13, INITVAL_12, INITVAL_11, INITVAL_10,
      INITVAL_0F, INITVAL_0E, INITVAL_0D, INITVAL_0C, INITVAL_0B, INITVAL_0A, INITVAL_09, INITVAL_08,
      INITVAL_07, INITVAL_06, INITVAL_05, INITVAL_04, INITVAL_03, INITVAL_02, INITVAL_01, INITVAL_00};
    for (i = 0; i < 2048; i = i + 1)
      memory[i] = initial_rows[(i >> 5) * 320 + ((i >> 1) & 15) * 20 + (i & 1) * 9 +: 9];
    latch_a = 18'd0;
    latch_b = 18'd0;
    latch_wide = 18'd0;
    register_a = 18'd0;
    register_b = 18'd0;
    register_wide = 18'd0;
  end

  // Port A
  reg [35:0] word_a;
  reg [10:0] base_a;
  reg [3:0]  enables_a;
  integer    k;
  always @(posedge clock_a) begin
    base_a = first_byte(DATA_WIDTH_A, address_a);
    enables_a = byte_enables(DATA_WIDTH_A, address_a);
    for (k = 0; k < 4; k = k + 1)
      word_a[9 * k +: 9] = k < bytes(DATA_WIDTH_A) ? memory[base_a + k] : 9'd0;
    if (CEA && select_a) begin
      if (WEA) begin
        for (k = 0; k < bytes(DATA_WIDTH_A); k = k + 1)
          if (enables_a[k]) memory[base_a + k] <= k < 2 ? data_a[9 * k +: 9] : data_b[9 * (k - 2) +: 9];
        if (!wide && WRITEMODE_A == "WRITETHROUGH") latch_a <= data_a;
        if (!wide && WRITEMODE_A == "READBEFOREWRITE") latch_a <= word_a[17:0];
      end else if (!wide) begin
        latch_a <= word_a[17:0];
      end
    end
    if (OCEA) register_a <= latch_a;
    if (RSTA) begin
      latch_a <= 18'd0;
      register_a <= 18'd0;
    end
  end

  // Port B
  reg [35:0] word_b;
  reg [10:0] base_b;
  reg [3:0]  enables_b;
  integer    n;
  always @(posedge clock_b) begin
    base_b = first_byte(DATA_WIDTH_B, address_b);
    enables_b = byte_enables(DATA_WIDTH_B, address_b);
    for (n = 0; n < 4; n = n + 1)
      word_b[9 * n +: 9] = n < bytes(DATA_WIDTH_B) ? memory[base_b + n] : 9'd0;
    if (CEB && select_b) begin
      if (WEB && !wide) begin
        for (n = 0; n < bytes(DATA_WIDTH_B); n = n + 1)
          if (enables_b[n]) memory[base_b + n] <= data_b[9 * n +: 9];
        if (WRITEMODE_B == "WRITETHROUGH") latch_b <= data_b;
        if (WRITEMODE_B == "READBEFOREWRITE") latch_b <= word_b[17:0];
      end else if (wide) begin
        latch_wide <= word_b[17:0];
        latch_b <= word_b[35:18];
      end else begin
        latch_b <= word_b[17:0];
      end
    end
    if (OCEB) begin
      register_b <= latch_b;
      register_wide <= latch_wide;
    end
    if (RSTB) begin
      latch_b <= 18'd0;
      latch_wide <= 18'd0;
      register_b <= 18'd0;
      register_wide <= 18'd0;
    end
  end

  // In 36-bit mode the lower half leaves on DOA under the read port's settings
  wire [17:0] out_a = wide ? (REGMODE_B == "OUTREG" ? register_wide : latch_wide)
                           : (REGMODE_A == "OUTREG" ? register_a : latch_a);
  wire [17:0] out_b = REGMODE_B == "OUTREG" ? register_b : latch_b;

  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
          DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = out_a;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
          DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = out_b;

endmodule
