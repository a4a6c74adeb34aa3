// RGMII receive pins, double data rate capture on RXC
module rgmii_rx_io (
    input  logic       rxc,
    input  logic       reset,
    input  logic [3:0] rxd,
    input  logic       rx_ctl,
    output logic [3:0] rxd_rise,
    output logic [3:0] rxd_fall,
    output logic       rx_ctl_rise,
    output logic       rx_ctl_fall
);

    // IDDRX1F gives the rising-edge sample on Q0 and the falling-edge sample after it on Q1
    for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_data
        IDDRX1F capture (
            .D    (rxd[bit_index]),
            .SCLK (rxc),
            .RST  (reset),
            .Q0   (rxd_rise[bit_index]),
            .Q1   (rxd_fall[bit_index])
        );
    end

    IDDRX1F capture_ctl (
        .D    (rx_ctl),
        .SCLK (rxc),
        .RST  (reset),
        .Q0   (rx_ctl_rise),
        .Q1   (rx_ctl_fall)
    );

endmodule
