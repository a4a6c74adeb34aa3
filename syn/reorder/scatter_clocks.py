# Out-of-context clock targets for scatter, a third above nominal
ctx.addClock("link_clk", 100)
ctx.addClock("bus_clk", 67)
