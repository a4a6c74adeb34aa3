`timescale 1ns / 1ps
// Simulation model of the ECP5 ECLKSYNCB, an edge clock buffer with stop
module ECLKSYNCB (
    input  wire ECLKI,
    input  wire STOP,
    output wire ECLKO
);

    // STOP taken while the clock is low, so the output stops low without a runt pulse
    logic stopped = 1'b0;

    always @(negedge ECLKI) stopped <= STOP;

    assign ECLKO = ECLKI & ~stopped;

endmodule
