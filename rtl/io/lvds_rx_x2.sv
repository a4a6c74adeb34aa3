// LVDS receive lane with input delay and 4:1 gearing
module lvds_rx_x2 #(
    parameter int DELAY_VALUE = 0
) (
    input  logic       pad,
    input  logic       eclk,
    input  logic       sclk,
    input  logic       reset,
    input  logic       delay_loadn,
    input  logic       delay_move,
    input  logic       delay_direction,
    output logic       delay_limit,
    input  logic       alignwd,
    output logic [3:0] q
);

    logic pad_delayed;

    DELAYF #(
        .DEL_MODE  ("USER_DEFINED"),
        .DEL_VALUE (DELAY_VALUE)
    ) delay (
        .A         (pad),
        .LOADN     (delay_loadn),
        .MOVE      (delay_move),
        .DIRECTION (delay_direction),
        .Z         (pad_delayed),
        .CFLAG     (delay_limit)
    );

    // IDDRX2F gives the first bit received on Q0 and the last on Q3
    IDDRX2F capture (
        .D       (pad_delayed),
        .ECLK    (eclk),
        .SCLK    (sclk),
        .RST     (reset),
        .ALIGNWD (alignwd),
        .Q0      (q[0]),
        .Q1      (q[1]),
        .Q2      (q[2]),
        .Q3      (q[3])
    );

endmodule
