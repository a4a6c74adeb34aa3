# Out-of-context clock targets, about a third above the operating frequencies
ctx.addClock("bf_clk", 160)
ctx.addClock("eth_tx_clk", 166)
for port in range(3):
    ctx.addClock(f"eth_rx_clk[{port}]", 166)
ctx.addClock("bus_clk", 66.7)
