// Behavioural model of the ECP5 PDPW16KD block RAM for simulation
//
// Only the 512 x 36 write and read configuration is modelled. In that mode the
// two halves of a word come out swapped: data written on DI[17:0] is read on
// DO[35:18] and DI[35:18] on DO[17:0]. Contents start at zero, and a
// non-zero INITVAL stops the simulation.

`timescale 1ns / 1ps

module PDPW16KD (
  input  DI35, DI34, DI33, DI32, DI31, DI30, DI29, DI28, DI27, DI26, DI25, DI24,
  input  DI23, DI22, DI21, DI20, DI19, DI18, DI17, DI16, DI15, DI14, DI13, DI12,
  input  DI11, DI10, DI9, DI8, DI7, DI6, DI5, DI4, DI3, DI2, DI1, DI0,
  input  ADW8, ADW7, ADW6, ADW5, ADW4, ADW3, ADW2, ADW1, ADW0,
  input  BE3, BE2, BE1, BE0,
  input  CEW, CLKW, CSW2, CSW1, CSW0,
  input  ADR13, ADR12, ADR11, ADR10, ADR9, ADR8, ADR7, ADR6, ADR5,
  input  ADR4, ADR3, ADR2, ADR1, ADR0,
  input  CER, OCER, CLKR, CSR2, CSR1, CSR0, RST,
  output DO35, DO34, DO33, DO32, DO31, DO30, DO29, DO28, DO27, DO26, DO25, DO24,
  output DO23, DO22, DO21, DO20, DO19, DO18, DO17, DO16, DO15, DO14, DO13, DO12,
  output DO11, DO10, DO9, DO8, DO7, DO6, DO5, DO4, DO3, DO2, DO1, DO0
);

  parameter DATA_WIDTH_W        = 36;
  parameter DATA_WIDTH_R        = 36;
  parameter REGMODE             = "NOREG";
  parameter RESETMODE           = "SYNC";
  parameter ASYNC_RESET_RELEASE = "SYNC";
  parameter CSDECODE_W          = "0b000";
  parameter CSDECODE_R          = "0b000";
  parameter GSR                 = "ENABLED";
  parameter CLKWMUX             = "CLKW";
  parameter CLKRMUX             = "CLKR";
  parameter INIT_DATA           = "STATIC";

  // Initial contents, accepted only when zero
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

  localparam INITIALIZED = |{
    INITVAL_00, INITVAL_01, INITVAL_02, INITVAL_03, INITVAL_04, INITVAL_05, INITVAL_06, INITVAL_07,
    INITVAL_08, INITVAL_09, INITVAL_0A, INITVAL_0B, INITVAL_0C, INITVAL_0D, INITVAL_0E, INITVAL_0F,
    INITVAL_10, INITVAL_11, INITVAL_12, INITVAL_13, INITVAL_14, INITVAL_15, INITVAL_16, INITVAL_17,
    INITVAL_18, INITVAL_19, INITVAL_1A, INITVAL_1B, INITVAL_1C, INITVAL_1D, INITVAL_1E, INITVAL_1F,
    INITVAL_20, INITVAL_21, INITVAL_22, INITVAL_23, INITVAL_24, INITVAL_25, INITVAL_26, INITVAL_27,
    INITVAL_28, INITVAL_29, INITVAL_2A, INITVAL_2B, INITVAL_2C, INITVAL_2D, INITVAL_2E, INITVAL_2F,
    INITVAL_30, INITVAL_31, INITVAL_32, INITVAL_33, INITVAL_34, INITVAL_35, INITVAL_36, INITVAL_37,
    INITVAL_38, INITVAL_39, INITVAL_3A, INITVAL_3B, INITVAL_3C, INITVAL_3D, INITVAL_3E, INITVAL_3F};

  initial
    if (DATA_WIDTH_W != 36 || DATA_WIDTH_R != 36 || CLKWMUX != "CLKW" || CLKRMUX != "CLKR" || INITIALIZED) begin
      $display("PDPW16KD %m: configuration not modelled");
      $finish;
    end

  // pin groups
  wire [35:0] di = {DI35, DI34, DI33, DI32, DI31, DI30, DI29, DI28, DI27, DI26, DI25, DI24,
                    DI23, DI22, DI21, DI20, DI19, DI18, DI17, DI16, DI15, DI14, DI13, DI12,
                    DI11, DI10, DI9, DI8, DI7, DI6, DI5, DI4, DI3, DI2, DI1, DI0};
  wire [8:0] write_address = {ADW8, ADW7, ADW6, ADW5, ADW4, ADW3, ADW2, ADW1, ADW0};
  wire [3:0] byte_enable = {BE3, BE2, BE1, BE0};
  wire [8:0] read_address = {ADR13, ADR12, ADR11, ADR10, ADR9, ADR8, ADR7, ADR6, ADR5};

  // chip select decode, "0bXYZ" compares CS2 with X
  wire write_select = ({CSW2, CSW1, CSW0} == {CSDECODE_W[16], CSDECODE_W[8], CSDECODE_W[0]});
  wire read_select  = ({CSR2, CSR1, CSR0} == {CSDECODE_R[16], CSDECODE_R[8], CSDECODE_R[0]});

  wire async_mode = (RESETMODE == "ASYNC");
  wire output_register = (REGMODE == "OUTREG");

  reg [35:0] storage [0:511];
  reg [35:0] read_latch = 36'd0;
  reg [35:0] read_register = 36'd0;
  integer i;

  initial
    for (i = 0; i < 512; i = i + 1)
      storage[i] = 36'd0;

  // write port, byte lane k is DI[9k+8:9k]
  always @(posedge CLKW)
    if (CEW && write_select)
      for (i = 0; i < 4; i = i + 1)
        if (byte_enable[i])
          storage[write_address][9*i +: 9] <= di[9*i +: 9];

  // read port
  always @(posedge CLKR or posedge (async_mode & RST))
    if (RST)
      read_latch <= 36'd0;
    else if (CER && read_select)
      read_latch <= storage[read_address];

  always @(posedge CLKR or posedge (async_mode & RST))
    if (RST)
      read_register <= 36'd0;
    else if (OCER)
      read_register <= read_latch;

  wire [35:0] word = output_register ? read_register : read_latch;

  assign {DO35, DO34, DO33, DO32, DO31, DO30, DO29, DO28, DO27, DO26, DO25, DO24,
          DO23, DO22, DO21, DO20, DO19, DO18, DO17, DO16, DO15, DO14, DO13, DO12,
          DO11, DO10, DO9, DO8, DO7, DO6, DO5, DO4, DO3, DO2, DO1, DO0} = {word[17:0], word[35:18]};

endmodule
