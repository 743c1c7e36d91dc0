# Third full-size placement and routing

The card of commit 0f06a4d was synthesized with the committed flow (`synth_ecp5
-nowidelut -abc9`) and placed and routed with nextpnr-ecp5 0.11 by `make pnr-seeds`
(`--85k --package CABGA381 --speed 8`, `--placer static --threads 1`, router1, the
committed constraints and the link floorplan) on seeds 1 to 4 side by side.

## Core clock off the global network

The logs of the earlier full-size runs promote nine clocks but route only eight of
them on a global network, and clk_core is the one left out:

```
Info:     promoting clock net clk_core to global network
...
Info:     promoting clock net clk_eth_tx90 to global network
Info: Routing globals...
Info:     routing clock net $glbnet$clk_eth_tx90 using global 0
...
Info:     routing clock net $glbnet$link_a_sclk using global 7
```

nextpnr-ecp5 gives a clock that also drives a non-clock pin (a DP16KD clock or a PLL
input counts as one) only one of globals 0 to 7, hands the globals out in the reverse
order of promotion, and silently skips a clock for which none of those is left. Every
clock of the card drives a block RAM or a PLL, so the ninth, clk_core, went on the
fabric with its 36,500 flip-flops and 168 block RAMs, about 46,000 of the 356,600
arcs of the second run.

The 90 degree transmit clock was the ninth. TXC now comes from clk_eth_tx through an
ODDRX1F and the output delay of its I/O cell (DELAYG, 80 steps), the PLL output is
gone, and the card has eight global clocks. The pack check fails when more than eight
clocks are promoted and the P&R report fails when a promoted clock is not routed on a
global; both fail on the logs of the second run and pass on this one:

```
globals: 8 promoted clocks, within the 8 for clocks that drive block RAM
Info:     routing clock net $glbnet$clk_core using global 7
```

## Packing and placement

```
Info: 	              DP16KD:     187/    208    89%
Info: 	          TRELLIS_FF:   38115/  83640    45%
Info: 	        TRELLIS_COMB:   72554/  83640    86%
Info: ⌁   group COMB pre-spacer utilisation 86.75% (target 70.00%)
Info: ⌁   group RAM pre-spacer utilisation 89.90% (target 70.00%)
```

The static placer spreads to a density of 70%, and the card is above it for logic
cells and block RAM, so it has no room left to spread into.

Post-placement estimates in MHz (not timing results):

| Clock | Target | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| clk_core | 87.5 | 38.9 | 44.4 | 43.3 | 41.6 |
| link_a_sclk | 150 | 179.6 | 177.3 | 177.7 | 152.5 |
| link_b_sclk | 150 | 156.2 | 173.6 | 169.4 | 145.4 |
| clk_sdram | 100 | 94.9 | 108.3 | 106.5 | 97.1 |
| clk_eth_tx | 125 | 190.3 | 190.3 | 194.9 | 194.9 |
| rgmii_rxc | 125 | 112.7 | 205.0 | 206.4 | 212.3 |
| clk_osc | 25 | 201.9 | 200.9 | 202.1 | 210.0 |

The core estimate is the same as with clk_core on the fabric (33 to 45 MHz before),
so the clock's routing was not what held it down. nextpnr prints no path before
routing. A check of the hierarchical netlist for combinational paths through unit
ports found three that cross between units: engine `in_ready` from the engine
`clear` input, the dispatcher's `engine_in_valid` from every engine's `in_ready` (the
end token), and the spill clear of query control from the error inputs. The second
one is removed in commit f02d1bf, which is not in this netlist.

## Routing

Router1, arcs still to route (of about 310,600):

| Routing time | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|
| 30 min | 231,931 | 227,179 | 246,202 | 195,138 |
| 60 min | 201,707 | 194,090 | 220,447 | 163,717 |
| 90 min | 184,212 | 175,047 | 207,275 | 145,914 |
| 107 min | 181,130 | 167,221 | 205,136 | 137,355 |
| 233 min | 137,274 | 133,999 | stopped | 99,769 |

This is no faster than the second run with the clock on the fabric (134,000 left
after 100 minutes on its best seed), so the clock was not what made routing slow
either.

Router2 was run on the same placement of seeds 1 and 2 (`--router router2
--threads 2`, with `--router2-heatmap` on seed 2). Overused wires fell from 157,600
and 156,400 to 70,500 and 63,800 in five iterations and then rose, as before, and
both runs were stopped. The heatmap of iteration 3 shows the overuse spread over the
whole die rather than in one spot, about twice as dense on the right half as on the
left, and heaviest along the four block RAM rows (y 18 to 24, 38 to 46, 66 to 70 and
78 to 82). By net, the six engines carry 151,000 of the 165,000 overuse counts, about
25,000 each, and no single net stands out: the worst are engine control nets
(eviction end, clear and access count enables) with 200 to 440 each.

The HeAP placer with a lower density target (`--placer heap --placer-heap-beta 0.8`,
seed 1) failed to legalize a carry chain:

```
ERROR: Unable to find legal placement for cell '$nextpnr_CCU2C_516$CCU2_COMB0' of type 'TRELLIS_COMB' after 10001 attempts
```

## Engine error injection

The ECC_INJECT datapath XORs a decoded 104-bit mask into the write data of all eight
memories of each engine (about 920 XOR points and two 8-to-104 decoders). Synthesized
alone with `inject_arm` tied low, an engine packs into 9,269 instead of 10,087 logic
cells (`synth_ecp5 -nowidelut -abc9`, `nextpnr-ecp5 --out-of-context --pack-only`),
and the card built that way into 68,418 cells (81.8%) instead of 72,554. This is an
experiment on a build-folder copy of card_top.v and no such image is built by the
flow. Its four seeds were routed too (router1, same settings):

Router1, arcs still to route (of about 296,800), against the full card's figures
above:

| Routing time | seed 1 | seed 2 | seed 3 | seed 4 | full card, best seed |
|---|---|---|---|---|---|
| 30 min | 209,315 | 157,809 | 147,952 | 164,747 | 195,138 |
| 55 to 59 min | 133,084 | 115,836 | 89,569 | 105,712 | 163,717 (60 min) |
| 128 to 132 min | 65,152 | 68,437 | 44,863 | 62,657 | 137,355 (107 min) |

Five points less of the device fill almost halve what is left after an hour, but
this variant slows down too, to about 400 arcs a minute after two hours, and none
of its runs had finished when this record was written.

Commit 2cc1c86 keeps the injection function and brings its datapath down to about
120 cells per engine (flip patterns held in flip-flops), so the committed card is
now close to this variant in size. It has not been placed.

## Next

The card is too full for nextpnr to route it in hours: the static placer wants 70%
and the card is at 86.7% of its logic cells and 89.9% of its block RAM, and the
engines, 60,500 of the 72,554 cells, are where the router fails. The engine's area
(10,087 cells packed, 1.8 times its estimate) has to come down first. The injection
datapath is one measured part of it, and the sift (4,466 LUT4, 412 CCU2C and 2,717
flip-flops of the engine's 8,878 LUT4, 544 CCU2C and 4,965 flip-flops) is the largest.
