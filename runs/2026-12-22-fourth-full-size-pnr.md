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

The placement of c8394ae on seed 4, the seed that routed furthest, is drawn in
2026-12-22-fourth-full-size-placement.png (`--no-route --textcfg` and
scripts/placement_png.py; darker tiles hold more used slices, block RAM rows in blue).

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

## Next

The card stops converging at about 40,000 to 50,000 arcs on its best seeds, with
nothing but engines left to cut. The next steps are an engine that fits in fewer
cells (the level write ports and the winner select of the sift are the candidates
that keep the function) and, for the core clock, the routed path list that a
finished run will give.
