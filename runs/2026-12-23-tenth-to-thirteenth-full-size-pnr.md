# Tenth to thirteenth full-size placement and routing

Each round is `make pnr-seeds` from a clean clone with its own build folder
(nextpnr-ecp5 0.11, `--placer static --threads 1`, router1, the committed
constraints and the sift-order floorplan), four seeds side by side. Simulation and
model runs shared the machine, with a load of 8 to 12 on 15 cores.

| Round | Commit | Change against the round before |
|---|---|---|
| tenth | 09dfc6a | each engine takes the core reset from a kept copy (392f223), query control fix (3e8e830) |
| eleventh | fa9d1f7 | S4 eviction and read error a cycle ahead of the sequencers (b66e535), metadata RAM beside the key store |
| twelfth | ec87fef | no issue in the cycle of a repair's directory write |
| thirteenth | ac8d88c | the spill merge takes the engines' busy flags from a flop |

The tenth round was stopped after about 40 minutes of router1, to give its cores to
the twelfth round, since the eleventh round had every change of the tenth. It has no
result.

## Eleventh and twelfth rounds

```
fa9d1f7            target MHz     seed1     seed2     seed3     seed4
clk_core                87.50     82.27     80.91     82.50     88.40
clk_eth_tx             125.00    182.82    182.08    187.97    191.98
clk_osc                 25.00    148.24    130.89    141.30    131.65
clk_sdram              100.00    131.82    110.33    121.05    135.70
link_a_sclk            150.00    188.89    175.65    192.23    179.95
link_b_sclk            150.00    181.03    166.20    169.41    166.86
rgmii_rxc              125.00    218.63    198.33    194.86    213.40

ec87fef            target MHz     seed1     seed2     seed3     seed4
clk_core                87.50     82.26     75.84     73.18     75.91
```

Every other clock of ec87fef passes on every seed. Seed 4 of fa9d1f7 meets every
clock, clk_core by 0.117 ns, with no hold violation and the crossings check passing
(83 rows, 22 clock pairs); every seed of both rounds has no hold violation and passes
the crossings check. Router1 took 1 h 43 min to 1 h 57 min per seed (5,680 to 6,989
s), against 2 h 25 min to 2 h 38 min in the ninth round. The fit is 70,996 logic
cells (84.9%), 43,440 flip-flops and 187 EBRs.

The S4 decision is gone from the worst paths of every seed. The worst core path of
every failing seed of both rounds is one family: a flop of a far engine, its
combinational `busy` output (clearing, reading or evicting), a net across the die
into the spill merge, and the merge's CLEAR state test into the enables of its state
registers (12.12 to 13.67 ns, 10.1 to 11.7 ns of it routing). The same family is the
worst path of seed 4 of fa9d1f7, which passes at 11.31 ns.

```
Info:   clk-to-q  0.40  0.40 Source engines[5].heap.in_ready_next_LUT4_Z_D_TRELLIS_FF_DI.Q
Info:    routing  4.56  5.83 Net engine_busy[5] (118,56) -> (50,18)
Info:    routing  1.50 12.36 Net ..._LUT4_B_Z (43,33) -> (43,54)
Info: 1.65 ns logic, 10.70 ns routing
```

(seed 2 of fa9d1f7). The merge's wait of 16 cycles after its clear already covers
the clear's way to the engines, so in ac8d88c the merge takes the busy flags from a
flop, as query control does. The spill checker's "next pass too early" test still
catches the planted busy_low fault, and the spill unit bench passes 53 of 53.

The next paths on the failing seeds, from the path estimate of each seed
(`paths.txt`, about 0.4 ns above nextpnr): the sift's rollback test (the word
syndromes into the enables of `in_run`, `in_rollback` and `running`, 11.24 to 13.07
ns), the dispatcher's take from the engines' `in_ready` into the spill reader's
stage (10.85 to 12.58 ns), and the engine clear copies from query control (11.49 to
12.11 ns). The worst estimated path into each engine's level RAMs (`sift.txt`) is
9.84 to 11.19 ns.

The placement picture of seed 4 of fa9d1f7 is 2026-12-23-eleventh-full-size-placement.png.

## Thirteenth round

```
ac8d88c            target MHz     seed1     seed2     seed3     seed4
clk_core                87.50     79.78     78.78     81.62     83.26
clk_eth_tx             125.00    195.39    182.85    184.91    190.80
clk_osc                 25.00    197.98    217.86    200.60    207.43
clk_sdram              100.00    141.32    102.45    134.08    139.96
link_a_sclk            150.00    191.94    167.08    192.42    198.41
link_b_sclk            150.00    165.95    186.32    191.64    197.67
rgmii_rxc              125.00    196.43    219.68    215.38    196.27
```

No seed meets clk_core. Every seed has no hold violation and passes the crossings
check, and every other clock passes. Router1 took 1 h 44 min to 1 h 51 min per seed
(6,250 to 6,645 s). The fit is 71,293 logic cells (85.2%) and 43,440 flip-flops, the
same flip-flop count as fa9d1f7: synthesis merged the merge's new busy flops with
query control's copy of the same flags.

The busy flags did not leave the worst paths. On seeds 1, 2 and 4 the worst path
now starts at the new busy flop (12.01 to 12.69 ns, 10.4 to 11.0 ns of it routing):
the cell `busy_TRELLIS_FF_DI_Q_TRELLIS_FF_Q` is the flop whose input is an engine's
busy flag, and the placer put it beside engine 2 at (80,52), so the flag still
crosses the die after the flop, through the OR of the six flags, into the merge's
CLEAR test. On seed 3 the worst path starts at the merge's own partition table RAM,
placed at row 82 while the state logic sits at row 14 (12.25 ns, 4.26 ns of it the
EBR's clock-to-output).

```
Info:   clk-to-q  0.40  0.40 Source engines[2].heap.busy_TRELLIS_FF_DI_Q_TRELLIS_FF_Q.Q
Info:    routing  3.24  7.54 Net engine_clear_next_LUT4_Z_B_..._S1_LUT4_C_Z_LUT4_Z_C[1] (80,47) -> (45,11)
Info:    routing  1.60 12.69 Net engine_clear_next_LUT4_Z_B_..._LUT4_D_Z (47,32) -> (50,50)
Info: 1.65 ns logic, 11.04 ns routing
```

(seed 2; the cell and net names are those synthesis gave and do not name the unit).
The next paths are the dispatcher's take (12.01 to 12.80 ns estimated) and the spill
reader's stage (12.20 ns).

## Outcome

| Commit | clk_core, seeds 1 to 4 (MHz) | Worst path family |
|---|---|---|
| 606ce3b, ninth round | 81.55, 83.33, 83.88, 87.94 | S4 decision, core reset |
| fa9d1f7 | 82.27, 80.91, 82.50, 88.40 | engine busy into the spill merge |
| ec87fef | 82.26, 75.84, 73.18, 75.91 | engine busy into the spill merge |
| ac8d88c | 79.78, 78.78, 81.62, 83.26 | engine flop and partition RAM into the spill merge |

The S4 change did what it was for, and the committed seed 4 met every clock again on
fa9d1f7. The spill merge took over as the limit: its state logic reads the flags of
six engines spread over the die and its own table RAM, and a single flop on the way
does not help when the placer puts it at the source. The fix that follows is to
place the merge, its partition RAM and a flop on each engine flag it reads in one
region beside the dispatcher, so that the flop is at the merge and the crossing of
the die is a whole cycle. This is the sixth round since c8394ae that misses 87.5 MHz
on a second seed.
