`timescale 1ns / 1ps
// Simulation model of the ECP5 IDDRX2F
//
// D is sampled on both ECLK edges. At each rising SCLK edge Q0 to Q3 take the
// four bits sampled since the previous one, Q0 the earliest. SCLK must rise with
// ECLK, as it does from CLKDIVF. Bits are moved to the word only at falling ECLK
// edges, so the result does not depend on the order of simultaneous events.
// Each SCLK cycle with ALIGNWD high moves the word boundary one bit earlier.
module IDDRX2F #(
    parameter GSR = "ENABLED"
) (
    input  wire  D,
    input  wire  SCLK,
    input  wire  ECLK,
    input  wire  RST,
    input  wire  ALIGNWD,
    output logic Q0,
    output logic Q1,
    output logic Q2,
    output logic Q3
);

    logic       rise_bit;
    logic [7:0] history;
    logic [1:0] slip;

    initial begin
        rise_bit = 1'b0;
        history  = 8'd0;
        slip     = 2'd0;
        {Q3, Q2, Q1, Q0} = 4'd0;
    end

    // Serial capture, newest bit at the top
    always @(posedge ECLK or negedge ECLK or posedge RST) begin
        if (RST) begin
            rise_bit <= 1'b0;
            history  <= 8'd0;
        end else if (ECLK) begin
            rise_bit <= D;
        end else begin
            history <= {D, rise_bit, history[7:2]};
        end
    end

    // Word output
    always @(posedge SCLK or posedge RST) begin
        if (RST) begin
            slip <= 2'd0;
            {Q3, Q2, Q1, Q0} <= 4'd0;
        end else begin
            {Q3, Q2, Q1, Q0} <= history[4 - slip +: 4];
            if (ALIGNWD) slip <= slip + 2'd1;
        end
    end

endmodule
