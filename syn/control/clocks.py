# Out-of-context clock targets, about a third above the running clocks
ctx.addClock("bus_clk", 67)
ctx.addClock("link_clk", 100)
ctx.addClock("bf_clk", 160)
ctx.addClock("link_io_clk", 200)
ctx.addClock("eth_tx_clk", 167)
for k in range(3):
    ctx.addClock(f"eth_rx_clk[{k}]", 167)
for p in range(2):
    ctx.addClock(f"dig_clk[{p}]", 200)
ctx.addClock("ref_clk", 13.3)
ctx.addClock("osc_clk", 3.2)
