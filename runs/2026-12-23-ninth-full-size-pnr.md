# Ninth full-size placement and routing

Two rounds of `make pnr-seeds` ran side by side on the hardware sources of 606ce3b
(release 1.0), each from a clean clone with its own build folder, from 02:50 and 03:30
(nextpnr-ecp5 0.11, `--placer static --threads 1`, router1, the committed
constraints):

- the eighth round again, with its floorplan (09fcd6d), to route seeds 2 and 3, which
  had not finished when the eighth record was written;
- the same netlist with each engine's 28 EBRs placed one by one in sift order (the
  floorplan of this record, run record engine RAM layout), which is now the committed
  flow.

The engine RAM layout is the one change between them. Simulation runs shared the
machine for most of the time, with a load of 8 to 10 on 15 cores.

## Result

With the EBRs in sift order:

```
clock              target MHz     seed1     seed2     seed3     seed4
clk_core                87.50     81.55     83.33     83.88     87.94
clk_eth_tx             125.00    183.25    182.68    182.55    188.57
clk_osc                 25.00    148.13    168.07    149.99    143.06
clk_sdram              100.00    139.88    127.81    144.68    128.37
link_a_sclk            150.00    175.99    167.81    171.12    196.39
link_b_sclk            150.00    192.98    183.86    177.94    184.50
rgmii_rxc              125.00    203.62    199.80    190.88    204.83
```

Seed 4 meets every clock, clk_core by 0.057 ns, with no hold violation and the
crossings check passing (83 rows, 22 clock pairs). Seeds 1 to 3 miss clk_core by 0.80
to 0.83 ns and meet every other clock. Router1 took 2 h 38 min, 2 h 28 min, 2 h 32 min
and 2 h 25 min on seeds 1 to 4. Seed 4 is the committed seed from this record on, as
the seed that meets timing with the committed flow. The sign-off needs it and one
other seed, so it is not shown.

The eighth round's floorplan gave seed 1 and seed 4 again to the last figure (87.77
and 83.89 MHz, the same fmax lines in the log), so placement and routing are repeatable
on this machine. Seed 4 took 3 h 4 min of router1 and seed 1 3 h 26 min, against 3 h 2
min and 3 h 14 min in the eighth round with more load, so the routing time of that
floorplan is the design's and not the machine's. Seed 3 of the eighth round had
finished after the eighth record was written, at 78.80 MHz. Seed 2 still had 28,831
overused wires after 3 h 29 min of router1 and was stopped, with seed 3 (6,691 left),
to free the machine for the next round.

| Floorplan | clk_core, seeds 1 to 4 (MHz) | Router1, seeds 1 to 4 |
|---|---|---|
| EBRs in a box (606ce3b, eighth round and this one) | 87.77, unrouted, 78.80, 83.89 | 3 h 14 min, stopped at 3 h 29 min, 3 h 31 min, 3 h 2 min |
| EBRs in sift order (this record) | 81.55, 83.33, 83.88, 87.94 | 2 h 38 min, 2 h 28 min, 2 h 32 min, 2 h 25 min |

At the same router time (2,865 s) the sift-order seeds had 60,600 to 64,800 arcs left
against 64,900 to 87,200 in the box. The placement estimates of clk_core were 52.88,
55.81, 56.60 and 59.08 MHz (box: 61.78, 57.22, 54.13 and 59.74 MHz). Wire length at the
start of the annealing fell by 8% on seed 1 (687,168 against 745,550).

The placement picture of seed 4 is 2026-12-23-ninth-full-size-placement.png.

## Worst paths

nextpnr's worst core path of each seed:

| Seed | ns | Path |
|---|---|---|
| 1 | 12.26 | engine 4, S4 root syndrome through the corrector's odd test, the key and allocation decision into an S4 enable (1.84 ns logic, 10.43 ns routing) |
| 2 | 12.00 | the core reset flop (2,40) across the die (5.74 ns, to (114,15)) into engine 2's result header enable |
| 3 | 11.92 | engine 4, the same S4 family as seed 1 |
| 4 | 11.37 | engine 3, clear start into the corrector's syndrome register (passes) |

```
Info:    routing  2.13  4.24 Net engines[4].heap.report_bad_LUT4_D_C_LUT4_Z_D[1] (68,88) -> (56,67)
Info:    routing  1.31  6.36 Net ..._CE_Q_LUT4_D_Z[2] (56,67) -> (55,83)
Info:    routing  2.83 12.26 Net ..._TRELLIS_FF_Q_2_DI (55,64) -> (85,88)
Info: 1.84 ns logic, 10.43 ns routing
```

The S4 path of engine 4 wanders between rows 64 and 88 of its box and ends outside
it, at column 85. On seed 4 the worst path of every other clock: clk_sdram 7.79 ns
(sequencer read issue into the address pin register enable), link_b_sclk 5.42 ns and
link_a_sclk 5.09 ns (row FIFO pointers into the commit stage), clk_eth_tx 5.30 ns,
rgmii_rxc 4.88 ns and clk_osc 6.99 ns.

Worst walk path of each unit on seed 4 (`scripts/placed_paths.py --by-unit`, assumed
cell delays, about 0.4 ns above nextpnr):

| Unit | ns | End |
|---|---|---|
| engine 3 | 12.23 | sift fix syndrome register |
| engine 4 | 11.99 | S4 enable |
| engine 1 | 11.97 | sift rollback enable |
| engine 2 | 11.88 | result header enable |
| engine 5 | 11.87 | S4 enable |
| spill | 11.86 | reader stage zero |
| engine 0 | 11.79 | S4 enable |
| register file | 11.08 | abort request |
| dispatcher | 10.77 | output FIFO write |
| Ethernet | 10.50 | MDIO input |
| SDRAM | 10.32 | command FIFO |
| drain | 10.20 | row index enable |

The worst walk path into each engine's level RAMs (`sift.txt`) is 10.03 to 10.78 ns on
seed 4 and 9.99 to 11.84 ns over the four seeds, against 10.33 to 11.15 ns on seed 1 of
the eighth round. nextpnr names no sift step as the worst path of any seed of this
round, where it was the worst on two seeds of 13cdfa6.

## Crossings check

On seed 1 the crossings check failed once: the worst clk_osc to link_b_sclk path ends
at the last flop of link B's half reset synchronizer, which synthesis named after the
align stage's reset input that it drives, so no row's instance name matched it. The
netlist part of the check had found that flop among row B12's endpoints. The check now
takes the rows that the netlist found for a sink whose name no row gives, and seed 1
passes. The same log still fails without the netlist, and with row B12 taken out of a
copy of the table it fails on both the netlist and the log.

## Outcome

Placing the engine RAMs in sift order cut router1 by about a quarter, to 2.5 h a seed,
and took the sift step off the worst paths. The misses moved to the probe's S4
decision (seeds 1 and 3) and to the core reset, one flop that reaches every unit
across the die (seed 2). Both are the next changes: a copy of the core reset beside
each engine, as the clear and the limit have, and a shorter S4 decision. One seed in
four meets every clock again, so this is the fourth round since c8394ae (4f4f12b,
13cdfa6, 606ce3b and this floorplan) that misses 87.5 MHz on a second seed.
