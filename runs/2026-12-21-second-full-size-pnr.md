# Second full-size placement and routing

The card of commit d0869d2 (replay engine with its metadata in block RAM, streamed
spill port, spill and merge unit with the SDRAM controller carrying traffic) was
synthesized with the committed flow (`synth_ecp5 -nowidelut -abc9`) and placed with
nextpnr-ecp5 0.11 (`--85k --package CABGA381 --speed 8`, `--placer static --threads
1`, router1, the committed constraints), first without a floorplan and then with the
link floorplan of commit 991f988 on seeds 1 to 4 side by side.

## Packing

```
Info: 	              DP16KD:     187/    208    89%
Info: 	          TRELLIS_FF:   36525/  83640    43%
Info: 	        TRELLIS_COMB:   71628/  83640    85%
```

| Netlist | LUTs (LUT4 + 2 x CCU2C) | DPR16X4 | FF | EBR | Logic cells after pack |
|---|---|---|---|---|---|
| 9f934f8 (first run) | 74,162 | 1,060 | 40,356 | 175 | 82,577 (98.7%) |
| d0869d2, with spill and merge | 66,593 | 516 | 36,525 | 187 | 71,628 (85.6%) |

One heap engine fell from 11,471 to 9,677 LUTs and from 147 to 55
distributed-RAM cells (hierarchy kept, `make synth`). The per-unit table is in the
Resources subsection of the specification.

## Placement

Without a floorplan the link half clocks were estimated far below their 150 MHz,
as in the first run, while a link half alone reaches about 200 MHz out of context.
The placer had pulled each half's SCLK logic and its row FIFO towards the
dispatcher in the middle of the die. `flow/floorplan.py` now holds every cell of
`link_a` and `dispatch.side_a` in columns 1 to 22 and rows 8 to 52, beside the
link A pins on column 0 (rows 17 to 44), and link B in columns 104 to 125 (4,086 and
4,203 cells).

Post-placement estimates in MHz (nextpnr's estimates before routing, not timing
results):

| Clock | Target | no floorplan, seed 1 | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|---|
| clk_core | 87.5 | 45.0 | 33.2 | 40.4 | 34.9 | 32.9 |
| link_a_sclk | 150 | 84.8 | 170.0 | 170.2 | 168.2 | 171.8 |
| link_b_sclk | 150 | 73.4 | 173.8 | 157.1 | 125.3 | 173.3 |
| clk_sdram | 100 | 87.8 | 90.8 | 124.7 | 82.4 | 128.7 |
| clk_eth_tx | 125 | 190.3 | 181.7 | 87.7 | 190.3 | 185.9 |
| rgmii_rxc | 125 | 202.1 | 207.0 | 209.8 | 204.7 | 118.4 |
| clk_osc | 25 | 248.9 | 157.7 | 138.7 | 115.8 | 150.4 |

The floorplan lifts both link clocks above target on three seeds. The core estimate
stays between 33 and 45 MHz, well below the engine alone out of context (74 MHz for
the engine of this commit), so a path through the full device is longer than any
inside one engine. nextpnr prints no path before routing, so it is not yet known
which one.

Two other placer settings were tried on the same netlist and stopped: router2 on
seeds 1 and 2 (overused wires fell from about 100,000 to 50,000 in five iterations
and then rose again, as it had on the first run's netlist), and the HeAP placer on
seed 1, which left 264,000 of its arcs unrouted after 40 minutes of routing.

## Engine alone

`make ooc UNIT=heap_engine` on the same commit: 9,948 logic cells, 4,690 flip-flops
and 28 EBRs, 69.0 MHz against 117 MHz on seed 1 (the first engine reached 58 MHz).
The worst path no longer runs through the probe's squash and issue, which replay from
the input FIFO removed, but from the eviction step counter through the slot decode
to the spill beat register:

```
clk-to-q  0.40  0.40 Source evict_step_TRELLIS_FF_Q_1.Q
...
   setup  0.00 14.49 Source spill_data_TRELLIS_FF_Q_12.DI
3.24 ns logic, 11.25 ns routing
```

## Routing

Router1 had not finished on any seed when this landing was made. nextpnr's own
counts of arcs still to route:

| Run | Arcs | Left | Routing time |
|---|---|---|---|
| no floorplan, seed 1 | 304,363 | 116,393 | 9,419 s |
| floorplan, seed 1 | 304,627 | 134,268 | 5,957 s |
| floorplan, seed 3 | 304,591 | 136,891 | 5,974 s |

Seeds 2 and 4 with the floorplan were stopped after about 30 minutes of routing
(235,000 and 253,000 arcs left) to free the machine. The count falls by about 1,500
arcs a minute and slower as congestion grows, so no routed fmax, no hold figure, no
bitstream and no routed picture exist from this netlist either. The picture
(2026-12-21-second-full-size-placement.png) is drawn from the placed design of
seed 1 with the floorplan, written by `--no-route --textcfg`: slices in grey by
use, EBRs blue, I/O green, PLLs red. The die is full almost everywhere.

## Next

The card needs fewer logic cells to route in reasonable time and a shorter core
path across the device. The engine of c4d7a72 (86.7 to 88.1 MHz alone) has not been
placed with the card yet. A floorplan of the engines along the four EBR rows (rows
22, 46, 70 and 82, 52 EBRs each, against 28 per engine) is the next placement step,
and a routed run is needed to find which core path limits the card at 33 to 45 MHz.
