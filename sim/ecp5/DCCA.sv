`timescale 1ns / 1ps
// Simulation model of the ECP5 DCCA, a primary clock buffer with enable
module DCCA (
    input  wire CLKI,
    input  wire CE,
    output wire CLKO
);

    // Enable taken while the clock is low, so the output never glitches
    logic enable = 1'b0;

    always @(negedge CLKI) enable <= CE;

    assign CLKO = CLKI & enable;

endmodule
