// LVDS transmit lane with 1:4 gearing
module lvds_tx_x2 (
    input  logic       eclk,
    input  logic       sclk,
    input  logic       reset,
    input  logic [3:0] d,
    output logic       pad
);

    // ODDRX2F sends D0 first and D3 last
    ODDRX2F serialize (
        .D0   (d[0]),
        .D1   (d[1]),
        .D2   (d[2]),
        .D3   (d[3]),
        .ECLK (eclk),
        .SCLK (sclk),
        .RST  (reset),
        .Q    (pad)
    );

endmodule
