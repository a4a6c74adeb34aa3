`timescale 1ns / 1ps
// Simulation model of the ECP5 IDDRX1F
//
// At each rising SCLK edge Q0 takes the bit sampled at the previous rising edge
// and Q1 the bit sampled at the falling edge after it, so Q0 is the earlier bit.
module IDDRX1F #(
    parameter GSR = "ENABLED"
) (
    input  wire  D,
    input  wire  SCLK,
    input  wire  RST,
    output logic Q0,
    output logic Q1
);

    logic rise_bit;
    logic fall_bit;

    initial begin
        rise_bit = 1'b0;
        fall_bit = 1'b0;
        Q0       = 1'b0;
        Q1       = 1'b0;
    end

    always @(posedge SCLK or posedge RST) begin
        if (RST) begin
            rise_bit <= 1'b0;
            Q0       <= 1'b0;
            Q1       <= 1'b0;
        end else begin
            rise_bit <= D;
            Q0       <= rise_bit;
            Q1       <= fall_bit;
        end
    end

    always @(negedge SCLK or posedge RST) begin
        if (RST) fall_bit <= 1'b0;
        else fall_bit <= D;
    end

endmodule
