# Out-of-context clock targets, about a third above the running clocks
ctx.addClock("bf_clk", 160)
ctx.addClock("bus_clk", 67)
