# Fourth full-size placement and routing

The card was placed and routed three times in this round, each time with `make
pnr-seeds` on seeds 1 to 4 side by side (nextpnr-ecp5 0.11, `--85k --package CABGA381
--speed 8`, `--placer static --threads 1`, router1, the committed constraints and
floorplan), and placed alone (`make place`, `--no-route`) in between to find the
worst core paths:

| Netlist | Change | Logic cells | Flip-flops |
|---|---|---|---|
| 9e7203a | none (the card of the last record, with its link floorplan) | 70,029 (83.7%) | 42,341 |
| c8394ae | cross-unit paths from flop to flop, engine RAMs and Ethernet port floorplanned | 69,917 (83.6%) | 42,729 |
| ee00ea8 | engine clear copies, second side registers in the dispatcher | 70,352 (84.1%) | 43,288 |

## Paths after placement

nextpnr prints a frequency after placement but no path, so scripts/placed_paths.py
was written to walk the placed netlist between flops and block RAMs of clk_core and
charge each net with the distance form of nextpnr's own pre-route estimate. Its
figures are estimates that rank paths, and run above nextpnr's (32.2 ns against
nextpnr's 25.0 ns for the worst path of 9e7203a, seed 1).

The worst paths of 9e7203a were not in the engines. They were chains of LUTs that
synthesis had spread over the units whose signals they combine, so that one cycle
crossed the die two to four times:

| Netlist, seed | Estimate | Path |
|---|---|---|
| 9e7203a, 1 | 32.2 ns | abort causes through LUTs in link B, link A, the register file and query control into the spill unit's clear |
| 9e7203a, 1 | 25.6 ns | end-token accept through LUTs beside engines 2, 3 and 0 into the dispatcher |
| 9e7203a, 1 | 20.5 ns | spill beat select through the engines into the spill writer |
| 55f884d, 1 | 23.1 ns | link statistics through the register read mux |
| 55f884d, 1 | 23.3 ns | query state through the dispatcher's merge_ready and the spill reader into the SDRAM read FIFO |
| c8394ae, 1 | 22.6 ns | engine clear flop beside engine 0 into engines 2 to 5 |
| c8394ae, 1 | 19.8 ns | take loop between a half's side register, beside its link FIFO, and the take logic |
| ee00ea8, 3 | 28.5 ns | the AND of the engines' busy flags and the halves' aligned flags, through LUTs beside engines 4 and 0 and link A, into query control |

Each was mended by making the crossing start and end at a flop: engine `in_ready`,
the abort causes, the spill clear, the ROWS_IN count and the spill beat (55f884d),
the register file's status inputs and `merge_ready` (c8394ae), one copy of the
engine clear flop beside each engine and a second side register per half
(ee00ea8), and the busy and aligned flags (e739695, placed but not routed).

## Floorplan

Left alone, the static placer strings each engine along one or two block RAM rows
across 70 to 95 of the 123 logic columns. flow/floorplan.py now holds the 28 block
RAMs of each engine in a sixth of the die (a third of the width and two block RAM
rows), and the engine's logic follows them into a box of about 30 to 40 columns.
On the netlist of 55f884d, seed 1:

| Floorplan | Placer wirelength | clk_core estimate |
|---|---|---|
| links only | 774,319 | 56.1 MHz |
| links, engine RAMs, Ethernet port | 639,872 | 57.5 MHz |

The same floorplan with every engine cell held in a strip of a sixth of the width
made the static placer's final legalisation run for more than 30 minutes without
end, and was dropped.

The routed placement of c8394ae on seed 4 is drawn in
2026-12-22-fourth-full-size-placement.png (scripts/placement_png.py on the routed
configuration; darker tiles hold more used slices, block RAM rows in blue).

## Post-placement estimates

MHz, from the nextpnr logs (not timing results):

| Clock | Target | 9e7203a seeds 1 to 4 | c8394ae seeds 1 to 4 | ee00ea8 seeds 1 to 4 |
|---|---|---|---|---|
| clk_core | 87.5 | 40.1, 50.6, 40.3, 42.0 | 55.5, 52.3, 58.8, 53.8 | 50.5, 51.0, 46.0, 49.9 |
| link_a_sclk | 150 | 163.1, 185.1, 173.6, 194.4 | 166.4, 172.0, 159.9, 173.6 | 168.2, 185.6, 149.5, 187.8 |
| link_b_sclk | 150 | 173.3, 161.5, 165.1, 175.5 | 163.1, 164.7, 170.3, 166.4 | 158.3, 142.9, 177.4, 170.0 |
| clk_sdram | 100 | 104.9, 111.4, 133.4, 116.1 | 152.0, 115.3, 99.1, 125.1 | 149.5, 130.0, 70.5, 122.3 |
| clk_eth_tx | 125 | 199.7, 183.1, 194.9, 181.7 | 171.4, 185.6, 172.0, 185.9 | 181.7, 177.7, 179.7, 177.7 |
| rgmii_rxc | 125 | 166.2, 183.7, 209.8, 186.1 | 210.3, 199.4, 190.4, 186.1 | 205.0, 197.2, 177.3, 190.0 |
| placer wirelength | | 743,346 to 801,677 | 600,051 to 613,352 | 608,933 to 628,860 |

The worst estimate of ee00ea8 (46.0 MHz, seed 3) is the busy and aligned chain in the
paths table above. With that chain moved onto flops, e739695 was placed on the same
seed alone (`make place SEED=3`): clk_core 65.7 MHz. Its worst estimated paths now
lie inside the engines, from the S4 syndrome registers through the error decision
and the memory write enables into the sync reset of the injection flip registers
(20.2 ns estimated), and no longer cross between units.

## Routing

Router1, arcs still to route (of about 317,000), against the time spent routing:

| Routing time | 9e7203a seeds 1 to 4 | c8394ae seeds 1 to 4 | ee00ea8 seeds 1 to 4 |
|---|---|---|---|
| 15 min | 232,107 to 260,234 | 140,588 to 165,341 | |
| 27 min | 212,393 to 246,444 | 107,529 to 139,934 | |
| 40 min | 196,373 to 235,893 | 83,614 to 114,370 | |
| 80 min | 170,570 to 206,642 | 53,611 to 67,255 (seed 3 stopped at 50 min) | |

The floorplan and the flop-to-flop crossings took about half the remaining arcs
away at every time. The 9e7203a runs were stopped after 100 minutes with 161,734 to
197,254 arcs left.

Router2 was run on the placement of c8394ae, seed 1 (`--router router2 --threads 4`).
Overused wires fell from 151,360 to 46,506 in seven iterations and then rose to
54,469 by the tenth, as on earlier netlists, and the run was stopped.

## Routed result

Seed 4 of c8394ae finished routing after 12,550 s of router1 (3 h 29 min), with
40,162 arcs left at 111 minutes, 21,387 at 169 minutes and 9,678 at 194 minutes. It
is the first routed full-size card. ecppack packed its bitstream (1,877,287 bytes,
`--compress`). From its summary (scripts/pnr_report.py on report.json and the log):

```
clock              target MHz constraint MHz  fmax MHz  slack ns  result
clk_core                87.50          87.50     74.81    -1.938  FAIL
clk_eth_tx             125.00         125.00    188.11     2.684  pass
clk_osc                 25.00          25.00    235.52    35.754  pass
clk_sdram              100.00         100.00    166.78     4.004  pass
link_a_sclk            150.00         150.01    193.50     1.499  pass
link_b_sclk            150.00         150.01    173.61     0.907  pass
rgmii_rxc              125.00         125.00    185.87     2.620  pass
no path inside the domain, not checked: clk_sdram_capture, link_a_eclk, link_b_eclk
hold: 0 violations reported by nextpnr's min-delay check of the routed design
globals: every promoted clock is routed on a global network
```

The routed core clock (74.81 MHz) is well above the placer's estimate for the same
placement (53.83 MHz). Every clock but clk_core meets its target on this seed. The
worst core path (13.37 ns, 7.05 ns of it logic) starts at the SDRAM read FIFO's block
RAM output (4.10 ns clock-to-output) and runs through the spill reader's parse of
the rank words (the non-zero test of a rank and the count of non-zero slots) into a
flop of the spill unit. It is no longer a path between units or inside an engine.
The longest routed crossings between clock domains are 8.15 ns (clk_core to
link_a_sclk) and 7.41 ns (clk_core to link_b_sclk).

Fit of the routed netlist, synthesized per unit with the hierarchy kept (`make synth`
on c8394ae; LUTs count LUT4 plus two per CCU2C), against the requirements' estimate
and the plan's block RAMs:

| Unit | Count | LUTs each | Estimate, all instances | EBRs each | Planned EBRs |
|---|---|---|---|---|---|
| link receiver half | 2 | 2,069 | 3,000 | 4 | 4 |
| hash and dispatch | 1 | 1,323 | 2,500 | 0 | 6 |
| heap engine | 6 | 9,418 | 33,000 | 28 | 126 |
| spill and merge | 1 | 1,834 | 3,000 | 4 | 6 |
| SDRAM controller | 1 | 510 | 1,500 | 2 | 2 |
| result drain | 1 | 1,814 | 1,500 | 2 | 2 |
| Ethernet port | 1 | 1,441 | 2,500 | 3 | 4 |
| control (register file, query control, resets, flash) | 1 | 1,164 | 800 | 0 | 0 |

The flattened netlist packs into 70,041 logic cells (83.7%), 42,729 flip-flops and
187 EBRs. The other three seeds of c8394ae were stopped unrouted (seeds 1 and 2 at
54,136 and 47,883 arcs after 110 minutes, seed 3 at 98,822 after 50 minutes), and
seeds 1, 2 and 4 of ee00ea8 had 29,091 to 30,623 arcs left after about 165 minutes
when this record was written (seed 3 was stopped at 61 minutes with 97,432).

## Next

One seed in four routes in three and a half hours, so the card is still close to
what router1 can route. For the core clock the next step is the spill reader's parse
of the SDRAM read data behind a flop, then the engine paths that e739695's estimate
puts next (S4 error decision into the write enables and injection flips). For
routing time, an engine that fits in fewer cells (the level write ports and the
winner select of the sift are the candidates that keep the function).
