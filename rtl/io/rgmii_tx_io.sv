// RGMII transmit pins, double data rate with TXC from the 90 degree clock
module rgmii_tx_io (
    input  logic       tx_clk,
    input  logic       txc_clk,
    input  logic       reset,
    input  logic [3:0] txd_rise,
    input  logic [3:0] txd_fall,
    input  logic       tx_ctl_rise,
    input  logic       tx_ctl_fall,
    output logic       txc,
    output logic [3:0] txd,
    output logic       tx_ctl
);

    // ODDRX1F drives D0 while SCLK is high and D1 while it is low
    for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_data
        ODDRX1F drive (
            .D0   (txd_rise[bit_index]),
            .D1   (txd_fall[bit_index]),
            .SCLK (tx_clk),
            .RST  (reset),
            .Q    (txd[bit_index])
        );
    end

    ODDRX1F drive_ctl (
        .D0   (tx_ctl_rise),
        .D1   (tx_ctl_fall),
        .SCLK (tx_clk),
        .RST  (reset),
        .Q    (tx_ctl)
    );

    // TXC edges land 2 ns into each data half, so the PHY needs no added delay
    ODDRX1F drive_clock (
        .D0   (1'b1),
        .D1   (1'b0),
        .SCLK (txc_clk),
        .RST  (reset),
        .Q    (txc)
    );

endmodule
