# First full-size placement and routing

The whole card (two link halves, the dispatcher, six heap engines with 128 heaps
each, the drain, the Ethernet port, the SDRAM controller and control) was placed
with nextpnr-ecp5 0.11 (`--85k --package CABGA381 --speed 8`, `--placer static`,
the committed constraints) on seeds 1 to 4 side by side by `make pnr-seeds`, from
the netlist of commit 9f934f8 (synth_ecp5 -nowidelut -abc9). The lint fix that
followed (commit after 9f934f8) renames one wire and changes no logic.

## Packing

```
Info: 	              DP16KD:     175/    208    84%
Info: 	          TRELLIS_FF:   40356/  83640    48%
Info: 	        TRELLIS_COMB:   82577/  83640    98%
Info: ⌁   group COMB pre-spacer utilisation 98.73% (target 70.00%)
```

| Unit (one instance, hierarchy kept) | Count | LUTs (LUT4 + 2 x CCU2C) | DPR16X4 | FF | EBR | Plan LUTs | Plan EBRs |
|---|---|---|---|---|---|---|---|
| link_rx_half | 2 | 2,226 | 51 | 1,571 | 4 | 3,000 | 4 |
| dispatcher | 1 | 1,062 | 40 | 1,846 | 0 | 2,500 | 6 |
| heap_engine | 6 | 11,471 | 147 | 7,545 | 27 | 5,500 | 21 |
| result_drain | 1 | 1,803 | 36 | 506 | 2 | 1,500 | 2 |
| ethernet_port | 1 | 1,445 | 1 | 1,173 | 3 | 2,500 | 4 |
| sdram_controller | 1 | 510 | 8 | 644 | 2 | 1,500 | 2 |
| control (register file, query control, resets, flash) | 1 | 1,219 | 0 | 627 | 0 | 800 | 0 |
| total, flattened netlist | | 74,162 | 1,060 | 40,356 | 175 | | |

The plan's engine figures are per engine (33,000 LUTs and 126 EBRs for six). The
dispatcher's hash needs no EBR. Every DPR16X4 takes about eight logic cells, which
is why the pack count (82,577) is well above the LUT total.

## Placement

The static placer legalised all 88,565 cells on every seed. The post-placement
estimates of nextpnr, before any routing, are:

| Clock | Target MHz | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_core | 87.5 | 40.2 | 36.7 | 35.0 | 39.7 |
| link_a_sclk | 150 | 93.2 | 118.7 | 75.8 | 127.4 |
| link_b_sclk | 150 | 76.8 | 66.4 | 66.7 | 82.8 |
| clk_sdram | 100 | 122.3 | 102.8 | 115.3 | 112.9 |
| clk_eth_tx | 125 | 141.5 | 177.4 | 194.9 | 185.9 |
| rgmii_rxc | 125 | 159.5 | 188.0 | 227.5 | 179.6 |
| clk_osc | 25 | 241.1 | 263.2 | 265.3 | 247.1 |

clk_sdram_capture and clk_eth_tx90 have no interior paths and get no figure. These
are placement estimates only and do not count as timing results.

## Routing

Routing had not finished when the session ended. The router started with 356,768
arcs. After 34 to 42 minutes of routing the seeds still had 195,000 to 268,000 arcs
to route, and the count fell more slowly as congestion grew:

```
seed 1: Info:     325000 |    65339     259660 |  227   773 |    244362|      17.45    2124.40|
seed 2: Info:     236000 |    46975     189024 |  236   764 |    267902|      11.16    2043.38|
seed 3: Info:     423000 |    87578     335265 |  312   688 |    199123|       7.27    2377.86|
seed 4: Info:     400000 |    87102     312745 |  337   663 |    195777|      10.95    2493.34|
```

So no routed fmax, no hold figure (nextpnr-ecp5 0.11 does not analyse hold), no
bitstream and no placement picture exist from this run; the picture is drawn from
the routed configuration, which nextpnr writes only at the end.

## Cause and next steps

The engine is the cause of both the congestion and the core clock: at 11,471 LUTs
it is twice the plan's figure, and out of context it reaches 58 to 67 MHz against
117 MHz out of context on seed 1 (critical path in the probe: the S4 error decision
through the squash, the re-issue push and issue). The next run needs a smaller, faster engine: the probe's
four SEC-DED correctors shared like the sift's, the metadata moved from distributed
RAM (56 DPR16X4, about 450 cells per engine) into an EBR, and the issue and squash
logic pipelined so that no path runs from the S4 decision to the issue enable in one
cycle. The link halves' SCLK estimates (67 to 127 MHz against 150 MHz) were not
traced: the runs were quiet and print no critical path, and out of context the half
reached 196 to 202 MHz, so the loss is a full-device placement effect still to be
found.
