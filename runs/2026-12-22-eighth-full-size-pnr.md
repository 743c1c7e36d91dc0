# Eighth full-size placement and routing

The card of 606ce3b was placed and routed with `make pnr-seeds` on seeds 1 to 4 side
by side, with the same tools, options, constraints and floorplan as the seventh round
(13cdfa6), from a clean clone started at 22:46. Against 13cdfa6 it has the changes
that the seventh round's walk put next in line: the corrector's syndrome registered
ahead and its word select behind a select flop loaded a cycle ahead (61d7cb3), and
each engine's in_ready from two kept flops, one for the dispatcher and one for the
engine (dd0d3d8). It also has the spill writer's two fragment buffers (1bc3d0c) and
the fixes of four outcomes of requests that meet (0e917a4). It packs into 71,326 of
83,640 logic cells (85.3%), 43,392 flip-flops and 187 EBRs, 950 cells more than
13cdfa6, and routes 319,118 to 319,651 arcs against 318,473 to 318,824.

The seventh round's four seeds ran beside it until 23:57 and its seed 1 until
01:57, with simulations of the release checks, so the machine load was 6 to 10 on
15 cores.

## Result

```
clock              target MHz     seed1     seed2     seed3     seed4
clk_core                87.50     87.77  unrouted  unrouted     83.89
clk_eth_tx             125.00    190.11                        189.07
clk_osc                 25.00    226.14                        195.27
clk_sdram              100.00    126.79                        123.05
link_a_sclk            150.00    156.37                        161.47
link_b_sclk            150.00    170.33                        181.16
rgmii_rxc              125.00    164.31                        158.76
```

Seed 1, the committed seed, meets every clock, clk_core by 0.036 ns, with no hold
violation reported and the crossings check passing (83 rows, 22 clock pairs).
Router1 took 3 h 14 min. Seed 4 misses clk_core by 0.49 ns and meets every other
clock (router1 3 h 2 min). Seeds 2 and 3 had not finished routing when this record
was written at 02:25, after 3 h 20 min of router1, with 29,120 and 8,968 overused
wires left, and their processes end with the session. The sign-off needs the
committed seed and one other, so it is not shown for this netlist.

nextpnr's worst core path on seed 4 (11.92 ns, 2.19 ns of logic) runs from engine 1's
registered raw level 3 word through a syndrome decoder into the sift's run enable,
the rollback error test. The walk of seed 1 has no corrector path among its 18
listed paths: its top paths end in the
probe's S2 retry, S4 key check and S2 found-heap flops (11.95 to 11.84 ns, walk
estimate) and the sift's rollback enable. The worst walk path into each engine's
level RAMs is 10.33 to 11.15 ns.

nextpnr's estimates after placement were 61.78, 57.22, 54.13 and 59.74 MHz for
clk_core on seeds 1 to 4 (seventh round 61.56, 55.43, 60.25 and 57.20 MHz).

## Outcome

The corrector and in_ready changes lifted the committed seed above 87.5 MHz, and
the worst walk paths moved from the corrector into the probe pipeline. Two seeds of
the same netlist still miss by about 0.5 ns (seed 4 here, seeds 2 and 4 of 13cdfa6),
so the margin is a placement matter of the engines' spread EBRs and the sift step
(11.86 to 11.98 ns on the missing seeds of 13cdfa6). Routing took 3 to 3.5 h per seed
with both rounds on the machine, against the two hours aimed at. The next round must
route all four seeds of one netlist with the machine to itself.
