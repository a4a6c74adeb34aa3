# Out-of-context clock targets for the reorder buffers, a third above nominal
ctx.addClock("link_clk", 100)
ctx.addClock("bf_clk", 160)
