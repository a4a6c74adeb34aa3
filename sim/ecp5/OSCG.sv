`timescale 1ns / 1ps
// Simulation model of the ECP5 OSCG, nominal 310 MHz divided by DIV
module OSCG #(
    parameter integer DIV = 128
) (
    output logic OSC
);

    localparam real HALF_PERIOD = DIV * 1000.0 / 310.0 / 2.0;

    initial begin
        if (DIV < 2 || DIV > 128)
            $error("%m: DIV %0d outside 2 to 128", DIV);
        OSC = 1'b0;
    end

    always #(HALF_PERIOD) OSC = ~OSC;

endmodule
