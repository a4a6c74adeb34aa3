`timescale 1ns / 1ps
// Simulation model of the ECP5 ODDRX1F
//
// D0 and D1 are taken at each rising SCLK edge. Q drives D0 while SCLK is high
// and D1 while it is low.
module ODDRX1F #(
    parameter GSR = "ENABLED"
) (
    input  wire  D0,
    input  wire  D1,
    input  wire  SCLK,
    input  wire  RST,
    output logic Q
);

    logic low_bit;

    initial begin
        low_bit = 1'b0;
        Q       = 1'b0;
    end

    always @(posedge SCLK or negedge SCLK or posedge RST) begin
        if (RST) begin
            low_bit <= 1'b0;
            Q       <= 1'b0;
        end else if (SCLK) begin
            low_bit <= D1;
            Q       <= D0;
        end else begin
            Q <= low_bit;
        end
    end

endmodule
