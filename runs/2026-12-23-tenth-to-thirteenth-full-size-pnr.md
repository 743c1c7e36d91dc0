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

(to be filled)
