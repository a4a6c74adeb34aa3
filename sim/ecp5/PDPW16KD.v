// Behavioural model of the ECP5 PDPW16KD block RAM for simulation
//
// Only the 512 x 36 write and read configuration is modelled. In that mode the
// two halves of a word come out swapped: data written on DI[17:0] is read on
// DO[35:18] and DI[35:18] on DO[17:0]. Contents start at zero, because
// INITVAL is not modelled.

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

  initial
    if (DATA_WIDTH_W != 36 || DATA_WIDTH_R != 36 || CLKWMUX != "CLKW" || CLKRMUX != "CLKR") begin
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
