ctx.addClock("clock_core", 117)
ctx.addClock("clock_eth_tx", 167)
ctx.addClock("rgmii_rxc", 167)
