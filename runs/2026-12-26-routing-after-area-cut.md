# Routing after the logic cell cut, against the netlist of release 1.1

The cut of 09304e5 brought the card from 75,680 to 71,584 logic cells (85.6%), the fill
of release 1.1 (71,525 cells, 85.5%), whose seeds routed in 2 h 5 min to 2 h 17 min.
These runs asked whether the router now finishes as fast, and, when it did not, whether
the difference lies in this machine or in the design.

## Runs

- `make pnr-seeds` on the RTL of 09304e5, started at 01:22 UTC from a merge of the two
  cut branches whose RTL, flow and scripts equal those of 09304e5 (`git diff` empty).
- `make synth` and `make pnr-seed-4` on a checkout of 7d28305, release 1.1, started at
  02:28 UTC, and `make place SEED=4` on both netlists.

Every run used one core, beside two CI runs and each other (load 8 to 10 on 15 cores).

## Router1 progress

Arcs still to route after a given routing time:

| Netlist | arcs | 600 s | 1,200 s | 1,800 s | 3,600 s | 5,400 s |
|---|---|---|---|---|---|---|
| 09304e5, seed 4 | 327,318 | 194,975 | 163,353 | 143,364 | 109,078 | 85,441 |
| 09304e5, seed 1 | 327,427 | 192,446 | 160,775 | 140,402 | 104,319 | 81,510 |
| 09304e5, seed 2 | 327,122 | 199,685 | 168,503 | 148,208 | 107,834 | 84,726 |
| 09304e5, seed 3 | 327,243 | 186,264 | 152,061 | 129,232 | 93,492 | 74,103 |
| d801657, seed 4 (run record 2026-12-26-routing-congestion) | 341,787 | 199,919 | 166,450 | 146,267 | 101,487 | 84,481 |
| 7d28305, seed 4, this machine | 320,040 | 172,784 | 138,198 | 108,688 | 72,073 | |
| 7d28305, seed 4, release 1.1 run (run record 2026-12-24-release-1.1) | | | | | 46,124 at 3,711 s | routed at 8,234 s |

Routing time depends on the load of the machine: the same placement of 7d28305 had
72,073 arcs left after 3,600 s here and 46,124 after 3,711 s in the release 1.1 run.
The router's own count of routed arcs (its IterCnt column) is free of that, and gives
the arcs still to route after the same amount of work:

| Netlist | 200,000 | 400,000 | 600,000 | 800,000 | 1,000,000 |
|---|---|---|---|---|---|
| 7d28305, seed 4 | 190,283 | 131,799 | 91,223 | | |
| 09304e5, seeds 4, 1, 2, 3 | 199,508 to 203,150 | 145,304 to 150,976 | 107,435 to 113,985 | 83,063 to 90,340 | 66,900 to 71,879 |
| d801657, seed 4 | 210,552 | 154,806 | 118,036 | 93,848 | |
| c31b046, seed 4 (release run) | 216,031 | 159,909 | 122,355 | 96,947 | 80,251 |

Taking 4,100 cells out gained 5 to 9% at equal work against d801657, much less than
the gap to release 1.1, whose netlist has 15 to 20% fewer arcs left at 600,000. The
placement of 7d28305 on this machine reproduces that of release 1.1 exactly (HPWL after
legalisation 691,634 on both), so the gap lies in the design, not in the machine or the
tools.

## Wire by unit

The two placements of seed 4 (`make place SEED=4`) were compared by the half-perimeter
of every net's bounding box, with global clocks left out, summed by the unit that drives
the net (a script under build/, not committed; its total equals the detail placer's
wirelength):

| Unit driving the net | 7d28305 | 09304e5 | change |
|---|---|---|---|
| heap engines, outside the sift | 251,638 | 272,653 | +21,015 |
| of which nets leaving the engine | 50,462 | 63,960 | +13,498 |
| heap engines, sift | 239,594 | 234,902 | -4,692 |
| dispatcher | 42,459 | 49,423 | +6,964 |
| spill and merge | 13,906 | 21,619 | +7,713 |
| result drain | 10,284 | 18,380 | +8,096 |
| SDRAM controller | 10,772 | 15,381 | +4,609 |
| control | 1,839 | 4,228 | +2,389 |
| link halves, Ethernet, registers and the rest | 54,983 | 56,521 | +1,538 |
| total | 625,475 | 673,107 | +47,632 (7.6%) |

The netlists are close in size (126,044 and 130,989 placed nets, 351,618 and 360,903
sinks after synthesis, 66,167 and 65,900 flat LUTs), and the sift's own wire is even
shorter. The extra wire sits in the engines' nets to other units and in the units that
collect from all six engines (spill and merge, the drain, the dispatcher). Which of
the changes since release 1.1 (the row count, the query order, the mends) lengthened
these paths was not looked into. HPWL after legalisation is 745,340 against 691,634.
That 7.6% more wire at the same fill costs the router two to three times the time is
taken to be the steep rise of congestion near the die's capacity, because router2's
overuse map of d801657 shows the overuse spread over the whole die, but this was not
shown directly.

## Outcome

The cut of 09304e5 stays, because it costs nothing in function and lowers the fill, but
it does not by itself make a layout route in a few hours. The next step is the placement
of the engines' outputs and of the units that collect them: where the spill unit and
the drain sit against the six engine boxes, and the engines' out ports. The seeds of
09304e5 and the run of 7d28305 were still routing when this record was written, so
neither gives a timing result here.
