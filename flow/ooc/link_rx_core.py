ctx.addClock("clock_core", 117)
ctx.addClock("sclk", 200)
