`timescale 1ns / 1ps
// Simulation model of the ECP5 ODDRX2F
//
// D0 to D3 are taken at each rising SCLK edge and sent on the four ECLK half
// cycles that start at the next rising SCLK edge, D0 first. SCLK must rise with
// ECLK, as it does from CLKDIVF. The SCLK phase is read only at falling ECLK
// edges, so the result does not depend on the order of simultaneous events.
module ODDRX2F #(
    parameter GSR = "ENABLED"
) (
    input  wire  D0,
    input  wire  D1,
    input  wire  D2,
    input  wire  D3,
    input  wire  SCLK,
    input  wire  ECLK,
    input  wire  RST,
    output logic Q
);

    logic [3:0] held;
    logic [3:0] staged;
    logic [3:0] word;
    logic       sclk_was_high;

    initial begin
        held          = 4'd0;
        staged        = 4'd0;
        word          = 4'd0;
        sclk_was_high = 1'b1;
        Q             = 1'b0;
    end

    always @(posedge SCLK or posedge RST) begin
        if (RST) held <= 4'd0;
        else held <= {D3, D2, D1, D0};
    end

    // A rising ECLK edge after a falling edge that saw SCLK low is a rising SCLK edge
    always @(posedge ECLK or negedge ECLK or posedge RST) begin
        if (RST) begin
            staged        <= 4'd0;
            word          <= 4'd0;
            sclk_was_high <= 1'b1;
            Q             <= 1'b0;
        end else if (ECLK) begin
            if (!sclk_was_high) begin
                word <= staged;
                Q    <= staged[0];
            end else begin
                Q <= word[2];
            end
        end else begin
            sclk_was_high <= SCLK;
            if (SCLK) begin
                staged <= held;
                Q      <= word[1];
            end else begin
                Q <= word[3];
            end
        end
    end

endmodule
