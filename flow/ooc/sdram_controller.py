ctx.addClock("clock_core", 117)
ctx.addClock("clock_sdram", 133)
ctx.addClock("clock_sdram_capture", 133)
