// Behavioural model of the ECP5 MULT18X18D for simulation
//
// Covers the parallel-input multiplier with optional input, pipeline and
// output registers, each on its own clock, clock enable and reset selection.
// The shift-chain inputs (SOURCEA, SOURCEB) and MULT_BYPASS are not modelled
// and drive P to X when used.

`timescale 1ns / 1ps

module MULT18X18D (
  input  A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0,
  input  B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0,
  input  C17, C16, C15, C14, C13, C12, C11, C10, C9, C8, C7, C6, C5, C4, C3, C2, C1, C0,
  input  SIGNEDA, SIGNEDB, SOURCEA, SOURCEB,
  input  CLK3, CLK2, CLK1, CLK0,
  input  CE3, CE2, CE1, CE0,
  input  RST3, RST2, RST1, RST0,
  input  SRIA17, SRIA16, SRIA15, SRIA14, SRIA13, SRIA12, SRIA11, SRIA10, SRIA9,
  input  SRIA8, SRIA7, SRIA6, SRIA5, SRIA4, SRIA3, SRIA2, SRIA1, SRIA0,
  input  SRIB17, SRIB16, SRIB15, SRIB14, SRIB13, SRIB12, SRIB11, SRIB10, SRIB9,
  input  SRIB8, SRIB7, SRIB6, SRIB5, SRIB4, SRIB3, SRIB2, SRIB1, SRIB0,
  output SROA17, SROA16, SROA15, SROA14, SROA13, SROA12, SROA11, SROA10, SROA9,
  output SROA8, SROA7, SROA6, SROA5, SROA4, SROA3, SROA2, SROA1, SROA0,
  output SROB17, SROB16, SROB15, SROB14, SROB13, SROB12, SROB11, SROB10, SROB9,
  output SROB8, SROB7, SROB6, SROB5, SROB4, SROB3, SROB2, SROB1, SROB0,
  output ROA17, ROA16, ROA15, ROA14, ROA13, ROA12, ROA11, ROA10, ROA9,
  output ROA8, ROA7, ROA6, ROA5, ROA4, ROA3, ROA2, ROA1, ROA0,
  output ROB17, ROB16, ROB15, ROB14, ROB13, ROB12, ROB11, ROB10, ROB9,
  output ROB8, ROB7, ROB6, ROB5, ROB4, ROB3, ROB2, ROB1, ROB0,
  output ROC17, ROC16, ROC15, ROC14, ROC13, ROC12, ROC11, ROC10, ROC9,
  output ROC8, ROC7, ROC6, ROC5, ROC4, ROC3, ROC2, ROC1, ROC0,
  output P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24,
  output P23, P22, P21, P20, P19, P18, P17, P16, P15, P14, P13, P12,
  output P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0,
  output SIGNEDP
);

  parameter REG_INPUTA_CLK   = "NONE";
  parameter REG_INPUTA_CE    = "CE0";
  parameter REG_INPUTA_RST   = "RST0";
  parameter REG_INPUTB_CLK   = "NONE";
  parameter REG_INPUTB_CE    = "CE0";
  parameter REG_INPUTB_RST   = "RST0";
  parameter REG_INPUTC_CLK   = "NONE";
  parameter REG_INPUTC_CE    = "CE0";
  parameter REG_INPUTC_RST   = "RST0";
  parameter REG_PIPELINE_CLK = "NONE";
  parameter REG_PIPELINE_CE  = "CE0";
  parameter REG_PIPELINE_RST = "RST0";
  parameter REG_OUTPUT_CLK   = "NONE";
  parameter REG_OUTPUT_CE    = "CE0";
  parameter REG_OUTPUT_RST   = "RST0";
  parameter CLK0_DIV         = "ENABLED";
  parameter CLK1_DIV         = "ENABLED";
  parameter CLK2_DIV         = "ENABLED";
  parameter CLK3_DIV         = "ENABLED";
  parameter HIGHSPEED_CLK    = "NONE";
  parameter GSR              = "ENABLED";
  parameter CAS_MATCH_REG    = "FALSE";
  parameter SOURCEB_MODE     = "B_SHIFT";
  parameter MULT_BYPASS      = "DISABLED";
  parameter RESETMODE        = "SYNC";

  // pin groups
  wire [17:0] a = {A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0};
  wire [17:0] b = {B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0};
  wire [17:0] c = {C17, C16, C15, C14, C13, C12, C11, C10, C9, C8, C7, C6, C5, C4, C3, C2, C1, C0};
  wire [3:0] clk = {CLK3, CLK2, CLK1, CLK0};
  wire [3:0] ce  = {CE3, CE2, CE1, CE0};
  wire [3:0] rst = {RST3, RST2, RST1, RST0};

  // control selection by name, index 4 means not used
  function integer select_index(input [8*4-1:0] name);
    begin
      case (name)
        "CLK0", "CE0", "RST0": select_index = 0;
        "CLK1", "CE1", "RST1": select_index = 1;
        "CLK2", "CE2", "RST2": select_index = 2;
        "CLK3", "CE3", "RST3": select_index = 3;
        default:               select_index = 4;
      endcase
    end
  endfunction

  function pick(input [3:0] lines, input integer index);
    pick = (index < 4) ? lines[index] : 1'b0;
  endfunction

  wire async_mode = (RESETMODE == "ASYNC");

  wire a_clk = pick(clk, select_index(REG_INPUTA_CLK));
  wire a_ce  = pick(ce,  select_index(REG_INPUTA_CE));
  wire a_rst = pick(rst, select_index(REG_INPUTA_RST));
  wire b_clk = pick(clk, select_index(REG_INPUTB_CLK));
  wire b_ce  = pick(ce,  select_index(REG_INPUTB_CE));
  wire b_rst = pick(rst, select_index(REG_INPUTB_RST));
  wire c_clk = pick(clk, select_index(REG_INPUTC_CLK));
  wire c_ce  = pick(ce,  select_index(REG_INPUTC_CE));
  wire c_rst = pick(rst, select_index(REG_INPUTC_RST));
  wire p_clk = pick(clk, select_index(REG_PIPELINE_CLK));
  wire p_ce  = pick(ce,  select_index(REG_PIPELINE_CE));
  wire p_rst = pick(rst, select_index(REG_PIPELINE_RST));
  wire o_clk = pick(clk, select_index(REG_OUTPUT_CLK));
  wire o_ce  = pick(ce,  select_index(REG_OUTPUT_CE));
  wire o_rst = pick(rst, select_index(REG_OUTPUT_RST));

  // registers are cleared at configuration
  reg [17:0] a_reg = 18'd0;
  reg [17:0] b_reg = 18'd0;
  reg [17:0] c_reg = 18'd0;
  reg        signed_a_reg = 1'b0;
  reg        signed_b_reg = 1'b0;
  reg [35:0] pipeline_reg = 36'd0;
  reg [35:0] output_reg = 36'd0;

  always @(posedge a_clk or posedge (async_mode & a_rst))
    if (a_rst) begin
      a_reg        <= 18'd0;
      signed_a_reg <= 1'b0;
    end else if (a_ce) begin
      a_reg        <= a;
      signed_a_reg <= SIGNEDA;
    end

  always @(posedge b_clk or posedge (async_mode & b_rst))
    if (b_rst) begin
      b_reg        <= 18'd0;
      signed_b_reg <= 1'b0;
    end else if (b_ce) begin
      b_reg        <= b;
      signed_b_reg <= SIGNEDB;
    end

  always @(posedge c_clk or posedge (async_mode & c_rst))
    if (c_rst)     c_reg <= 18'd0;
    else if (c_ce) c_reg <= c;

  wire [17:0] a_stage = (REG_INPUTA_CLK == "NONE") ? a : a_reg;
  wire [17:0] b_stage = (REG_INPUTB_CLK == "NONE") ? b : b_reg;
  wire [17:0] c_stage = (REG_INPUTC_CLK == "NONE") ? c : c_reg;
  wire signed_a = (REG_INPUTA_CLK == "NONE") ? SIGNEDA : signed_a_reg;
  wire signed_b = (REG_INPUTB_CLK == "NONE") ? SIGNEDB : signed_b_reg;

  // product
  wire [35:0] a_wide = {{18{signed_a & a_stage[17]}}, a_stage};
  wire [35:0] b_wide = {{18{signed_b & b_stage[17]}}, b_stage};
  wire [35:0] product = a_wide * b_wide;
  wire unsupported = SOURCEA | SOURCEB | (MULT_BYPASS != "DISABLED");

  always @(posedge p_clk or posedge (async_mode & p_rst))
    if (p_rst)     pipeline_reg <= 36'd0;
    else if (p_ce) pipeline_reg <= product;

  wire [35:0] pipeline_stage = (REG_PIPELINE_CLK == "NONE") ? product : pipeline_reg;

  always @(posedge o_clk or posedge (async_mode & o_rst))
    if (o_rst)     output_reg <= 36'd0;
    else if (o_ce) output_reg <= pipeline_stage;

  wire [35:0] p = unsupported ? {36{1'bx}} :
                  (REG_OUTPUT_CLK == "NONE") ? pipeline_stage : output_reg;

  // outputs
  assign {P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24,
          P23, P22, P21, P20, P19, P18, P17, P16, P15, P14, P13, P12,
          P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0} = p;
  assign {ROA17, ROA16, ROA15, ROA14, ROA13, ROA12, ROA11, ROA10, ROA9,
          ROA8, ROA7, ROA6, ROA5, ROA4, ROA3, ROA2, ROA1, ROA0} = a_stage;
  assign {ROB17, ROB16, ROB15, ROB14, ROB13, ROB12, ROB11, ROB10, ROB9,
          ROB8, ROB7, ROB6, ROB5, ROB4, ROB3, ROB2, ROB1, ROB0} = b_stage;
  assign {ROC17, ROC16, ROC15, ROC14, ROC13, ROC12, ROC11, ROC10, ROC9,
          ROC8, ROC7, ROC6, ROC5, ROC4, ROC3, ROC2, ROC1, ROC0} = c_stage;
  assign {SROA17, SROA16, SROA15, SROA14, SROA13, SROA12, SROA11, SROA10, SROA9,
          SROA8, SROA7, SROA6, SROA5, SROA4, SROA3, SROA2, SROA1, SROA0} = a_stage;
  assign {SROB17, SROB16, SROB15, SROB14, SROB13, SROB12, SROB11, SROB10, SROB9,
          SROB8, SROB7, SROB6, SROB5, SROB4, SROB3, SROB2, SROB1, SROB0} = b_stage;
  assign SIGNEDP = signed_a | signed_b;

endmodule
