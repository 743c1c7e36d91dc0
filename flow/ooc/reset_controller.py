ctx.addClock("clock_oscillator", 33.3)
ctx.addClock("clock_core", 117)
ctx.addClock("clock_sdram", 133)
