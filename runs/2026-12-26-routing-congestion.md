# Routing congestion of the card at 90.5% fill, and three other placements

The release run on c31b046 left every seed routing after more than six hours, and the
seeds of 8a485e4 took 5 h 38 min to 6 h 27 min. These runs asked where the router spends
that time and whether another placement routes sooner. Every run is of the netlist of
d801657 (`make synth` on this machine, 75,680 logic cells packed, 90.5%), seed 4, with the
flow's settings unless the table says otherwise, one core each, from 22:42 UTC on
2026-12-25 beside each other and beside two synthesis jobs.

## Where the overuse is

Router2 with `--router2-heatmap` on the flow's placement wrote the overuse of every
iteration. Overused wires fell from 135,912 after the first iteration to 59,934 after the
sixth and then rose again (62,196, 66,814, 71,267 and 77,859 after the seventh to tenth),
as in the run record of router2 with other congestion and bounding-box settings, and the
run was stopped there.

| After iteration | tiles with overuse (of 12,416) | share of the overuse in the worst tenth of tiles | nets with overuse | share in the 100 worst nets |
|---|---|---|---|---|
| 1 | 11,213 | 21% | 80,086 | 6.8% |
| 6 | 9,738 | 30% | 44,745 | 6.0% |

The overuse is spread over the whole die, with somewhat more along the block RAM rows of
the engines, and over tens of thousands of nets. The nets at the head of the list are
the engines' high-fanout controls (clear_start on about 700 LUT inputs per engine, the
sift's run enable on about 900 clock enables, control.reset_n on 2,300 LSR inputs), but
the hundred worst nets hold only 6 to 7% of the overuse, so duplicating them would not
change the routing time much.

`make place SEED=4` gives the same placement. Counting the TRELLIS_COMB cells of its
placed netlist by tile, 7,602 of the 10,398 logic tiles in use hold all eight LUTs, and
the free places of the device sit in the other 2,796, so nearly three quarters of the
logic is in tiles with every LUT input in use.

## Other placements

Router1 arcs still to route after a given routing time, with the release run's seed 4
on c31b046 for comparison:

| Placement | HPWL after detail placement | clk_core estimate after placement | 600 s | 1,800 s | 3,600 s | 5,400 s |
|---|---|---|---|---|---|---|
| flow (static placer, floorplan) | 674,022 | 56.42 MHz | 199,919 | 146,267 | 101,487 | 84,481 |
| static, `--no-tmdriv` | 655,490 | 47.45 MHz | 178,272 | 139,379 | 110,868 | 93,219 |
| HeAP placer, floorplan, `--placer-heap-cell-placement-timeout 0` | 729,916 | 61.54 MHz | 227,292 | 184,002 | stopped at 3,311 s with 160,490 | |
| static, without the floorplan | 827,232 | 52.56 MHz | 311,227 | 285,713 | stopped at 1,862 s with 284,572 | |
| release run on c31b046, seed 4 | | | 188,155 | 128,934 | 92,677 | 74,849 |

The HeAP placer with its default cell placement timeout stopped with an error: no legal
place for a drain LUT after 10,001 attempts. Placement without timing weights gives the
least wire but routes no sooner after the first half hour, and the HeAP placement, which
spreads cells to at most 90% density, starts slower and stays behind. Without the
floorplan the engines' block RAMs scatter and the router has three times as much left
after half an hour.

## Outcome

No placer or router setting tried here shortens the routing, and the congestion is that
of a nearly full device rather than of a few hot spots. The flow is unchanged. The logic
cell count has to come down before a seed can route in a few hours, which is the
direction of the area cuts that follow this record. The runs of the flow placement and of
the placement without timing weights were stopped after about 6,100 and 6,600 s of
routing, with 78,387 and 84,753 arcs left, so none of these runs gives a timing result.
