# Seventh full-size placement and routing

The card of 13cdfa6 was placed and routed with `make pnr-seeds` on seeds 1 to 4 side
by side (nextpnr-ecp5 0.11, `--85k --package CABGA381 --speed 8`, `--placer static
--threads 1`, router1, the committed constraints and floorplan), from a clean clone
on a new machine with an empty build folder. Against the sixth round (4f4f12b) it
adds one change that matters for timing: each engine and the spill unit take the
query limit from a flop of their own (607a637). It packs into 70,376 of 83,640 logic
cells (84.1%), 43,157 flip-flops and 187 EBRs.

For most of the run other jobs shared the machine (a second round of four seeds
from about 22:47, simulations and builds), with a load of 6 to 10 on 15 cores.
Router1 took 2 h 18 min, 2 h 23 min and 2 h 48 min on seeds 2, 3 and 4. No placer
or router option was changed.

## Result

```
clock              target MHz     seed1     seed2     seed3     seed4
clk_core                87.50   84.03     83.45     87.66     84.30
clk_eth_tx             125.00   189.61    182.18    189.32    192.60
clk_osc                 25.00   210.17    229.25    226.50    226.55
clk_sdram              100.00    99.23    160.72    160.36    112.28
link_a_sclk            150.00   177.15    190.22    169.20    170.62
link_b_sclk            150.00   181.06    193.01    174.34    173.67
rgmii_rxc              125.00   200.72    207.64    208.20    193.50
```

Seed 3 meets every clock, clk_core by 0.021 ns, with no hold violation reported
and the crossings check passing (83 rows, 22 clock pairs). Seeds 2 and 4 miss
clk_core by 0.55 and 0.43 ns and meet every other clock. Seed 1, the committed seed, misses clk_core by 0.47 ns
and clk_sdram by 0.078 ns (a sequencer path with 8.42 ns of routing into the
address pin register enable). The run fails the sign-off: the committed seed fails
and one of three others passes.

| Run | clk_core, seeds 1 to 4 (MHz) | Best |
|---|---|---|
| c8394ae (fourth record) | seed 4 only: 74.81 | 74.81 |
| 4f4f12b (sixth record) | 71.38, 79.16, 81.09, 77.56 | 81.09 |
| 13cdfa6 (this record) | 84.03, 83.45, 87.66, 84.30 | 87.66 |

The placement picture of seed 3 is 2026-12-22-seventh-full-size-placement.png.

## Worst core paths

nextpnr's worst core path on seeds 2 and 4 is the sift step itself: a level 3 block
RAM output (4.10 ns clock-to-output) through the two-child compare into the read
address of level 4, 11.98 and 11.86 ns. On seed 2 the first net of that path runs
3.76 ns, from the RAM at (73,46) to the compare at (54,23), because an engine's 28
EBRs are spread over its sixth of the die. On seed 3 the worst path (11.41 ns) ends
at engine 3's busy flags and starts at a flop whose name places it in engine 0. The
start was not traced further, so whether synthesis merged equal flops of two engines
there is not known.

The walk of the routed netlist (`scripts/placed_paths.py --by-unit`, assumed cell
delays, about 0.4 ns above nextpnr) puts the corrector's select into `commit2_data`
and `spill_data` at the top of every seed (12.11 to 12.61 ns), followed by the S4
rank check, the metadata write data and the rollback enable of the sift. No walk
path of these seeds starts at the query limit register, which was the start of every
seed's worst paths in the sixth round. The dispatcher's take (10.87 to 10.90 ns) and
query control's drain flags (10.77 to 10.95 ns) are next outside the engines.

```
12.61 ns to engines[4].heap.sift.commit2_data[3]_TRELLIS_FF_Q_22.DI, through engines[4]    (seed 2)
12.19 ns to engines[4].heap.sift.commit2_data[1]_TRELLIS_FF_Q_23.DI, through engines[4]    (seed 3)
12.48 ns to engines[0].heap.sift.in_rollback_TRELLIS_FF_Q.CE, through engines[0]           (seed 4)
```

The worst walk path into the level RAMs of each engine (`sift.txt`) is 10.17 to
11.93 ns over seeds 2 to 4.

## Outcome

The local copies of the query limit removed the family that limited the sixth round,
and one seed of four now meets every clock. The sign-off needs the committed seed and
one other, so this netlist does not close timing on its own. The corrector select,
the next family, was retimed in 61d7cb3 and the in_ready flop split in dd0d3d8, which
are in the eighth round (606ce3b). The sift step itself, at 11.86 to 11.98 ns on the
seeds that miss, is left by those changes as it is.
