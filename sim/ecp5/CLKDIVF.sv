`timescale 1ns / 1ps
// Simulation model of the ECP5 CLKDIVF
//
// DIV "2.0" toggles CDIVX on every rising CLKI edge. DIV "3.5" counts both CLKI
// edges and gives 2 input cycles high and 1.5 low. RST holds CDIVX low, and the
// first rising CLKI edge after it raises CDIVX. Each rising edge of ALIGNWD holds
// the divider for one CLKI cycle, which moves CDIVX one input cycle later.
module CLKDIVF #(
    parameter GSR = "DISABLED",
    parameter DIV = "2.0"
) (
    input  wire  CLKI,
    input  wire  RST,
    input  wire  ALIGNWD,
    output logic CDIVX
);

    localparam bit HALF = (DIV == "3.5");

    logic [2:0] step;
    logic       align_seen;
    logic [1:0] swallow;

    initial begin
        if (DIV != "2.0" && DIV != "3.5")
            $error("%m: DIV \"%s\" is not 2.0 or 3.5", DIV);
        CDIVX      = 1'b0;
        step       = 3'd0;
        align_seen = 1'b0;
        swallow    = 2'd0;
    end

    always @(posedge CLKI or negedge CLKI or posedge RST) begin
        if (RST) begin
            CDIVX      <= 1'b0;
            step       <= 3'd0;
            align_seen <= 1'b0;
            swallow    <= 2'd0;
        end else begin
            if (CLKI) align_seen <= ALIGNWD;

            if (CLKI && ALIGNWD && !align_seen) begin
                swallow <= 2'd1;
            end else if (swallow != 2'd0) begin
                swallow <= swallow - 2'd1;
            end else if (HALF) begin
                step  <= (step == 3'd6) ? 3'd0 : step + 3'd1;
                CDIVX <= (step == 3'd6) || (step < 3'd3);
            end else if (CLKI) begin
                CDIVX <= ~CDIVX;
            end
        end
    end

endmodule
