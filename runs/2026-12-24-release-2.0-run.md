# Release run of the query order and the row count, on 8a485e4

`make release` ran in a fresh clone of 8a485e4 with build/ a new, empty folder under
/var/cache and an empty HOME, on one machine with 15 cores, Yosys 0.69, nextpnr-ecp5
0.11, Verilator 5.046, Icarus Verilog 13 and rumur from Debian. It started at 14:41 UTC.
Its RTL is that of 55f433d, the merge of the query order and the row count; the commits
between change the release target, the model's result frame limit, documents and
records.

The release target now runs the overflow set from its start, all seven cases side by
side (`release-overflow`, 5218397), beside the other checks and the four seeds. On the
run of 55f433d the overflow set came last in the serial checks and waited about 2 h
30 min for them, and its cases below the guaranteed count at N = 30 and 31 would then
have ended hours after the seeds.

## Checks that ended

| Check | Command | Result |
|---|---|---|
| CI | `make ci`, the first step | pin plan, flow settings, lint, 67 model unit tests and the flash check's self-test (13 faults caught), every unit bench (engine 4,212 with count_tb's 238, drain 111, control and dispatch 198, spill and merge 67, SDRAM 24 with the row check), 82 top-level cases passed with lock_loss_eth a listed miss, 11 of 14 planted faults caught and 3 shown equivalent, synthesis, pack (75,268 logic cells, 90.0%, 46,161 flip-flops, 194 EBRs) |
| row rates | `make test-long` | rate_hot and rate_hot_lowest 70.59, rate_random 70.35, rate_random_lowest 70.54, rate_evict 70.43 M rows/s (N = 8, 0.341 M evictions/s), rate_evict_n31 70.45 M (0.442 M/s), rate_evict_n31_540 70.45 M rows/s from the first eviction at 0.562 M evictions/s, spill_count_n30 and spill_count_n31 exact (2,031 and 2,030 fragments): 9 passed |
| eviction sweep | `make test-evict-sweep` | 17 passed; N = 8 up to 1.391 M evictions/s and N = 31 up to 0.680 M/s, every point 70.47 M rows/s or more from the first eviction |
| line coverage | `make test-coverage` | 3,508 of 3,685 lines of rtl/, 95.2% (target 90%) |
| four-state | `make test-icarus` | few_groups and retrain_early pass |
| gate-level smoke | `make test-gate` | the RAM check and few_groups on the synthesized card pass |
| model checks | `make model`, `make model-planted` | link 5.21 M states, engine 2.11 M, 2.32 M and 0.57 M states (one set, two sets, one slot) pass; 4 link and 20 engine planted variants caught |
| whole-card overflow | `make test-overflow` (7 side by side) | overflow_below exact at 256,767 evictions (5,751 s), overflow_above 256,260 (882 s), overflow_run 260,352 (891 s), overflow_above_n30 256,260 (2,179 s) and overflow_above_n31 252,164 (2,249 s), each of the last four with the overflow status |

The figures of the CI, long, sweep, coverage, four-state, gate-level and model steps
are those of the partial run on 55f433d to the last digit, as the RTL is the same.
overflow_below counts 256,767 evictions against 256,765 in release 1.1. The cause of
the difference was not looked into; the EVICTIONS register also counts the evictions
of abandoned merge passes, whose number depends on the timing of the merge (README,
known issues), and the case passes on its exact results and the absence of the
overflow status, not on that count.

## Runs that had not ended

Place and route: `make pnr-seeds` (seeds 4, 1, 2 and 3, router1, one core each)
started at about 14:52. The static placer and the floorplan passed on every seed, with
an HPWL after legalisation of 753,584 to 763,257 against 691,634 on seed 4 of release
1.1. The seeds still had these arcs unrouted when this record was written:

| Seed | 4 | 1 | 2 | 3 |
|---|---|---|---|---|
| arcs unrouted after about 11,000 s | 32,345 | 38,678 | 31,548 | 31,786 |
| arcs unrouted after about 18,000 s | 15,707 | 19,233 | 5,923 | 10,742 |

Seeds 2 and 3 then finished (`make pnr-seed-2` and `-3` of the release, summaries
by scripts/pnr_report.py). Neither meets clk_core; every other clock passes, with no hold
violation, and the crossings check passes on both (85 rows, 22 clock pairs):

```
clock              target MHz     seed2     seed3   release 1.1 seed2  seed3
clk_core                87.50     82.98     85.15              84.01  89.70
clk_eth_tx             125.00    188.75    182.08             188.32 187.13
clk_osc                 25.00    135.54    139.74             185.01 234.08
clk_sdram              100.00    109.63    109.79             129.75 120.34
link_a_sclk            150.00    196.81    174.98             194.02 198.37
link_b_sclk            150.00    189.07    183.32             191.35 174.76
rgmii_rxc              125.00    200.48    162.50             195.58 181.13
router1 (s)                      20,272    21,204
```

Both worst clk_core paths are in engine 4's free-heap pool, as on seed 2 of release 1.1,
and both are mostly routing:

```
seed 2  Source engines[4].heap.free_pool.write_data_..._TRELLIS_FF_Q.Q
        Sink   engines[4].heap.s3_target_..._TRELLIS_FF_Q_1.DI
        3.67 ns logic, 8.39 ns routing; one net from (62,64) to (87,92), 2.74 ns
seed 3  Source engines[4].heap.clear_count_TRELLIS_FF_Q_3.Q
        Sink   engines[4].heap.free_pool.level_if_none_..._TRELLIS_FF_Q_1.DI
        3.42 ns logic, 8.32 ns routing
```

On seed 2 the path leaves engine 4's block RAM columns (x 42 to 81) for x 87 to 95,
where engine 5's RAMs are, so the placer put part of engine 4's pool logic among engine
5's. The floorplan places only the engines' block RAMs. The engine's pool logic has
not been changed since release 1.1; the congestion of the fuller die is the likely
cause of the longer routes, but no run has tested that.

Seed 4, the committed seed, finished after 23,205 s of router1 (6 h 27 min). It misses
clk_core at 85.69 MHz (slack -0.241 ns; 89.03 MHz in release 1.1) on the same engine 4
free-heap pool path (from free_pool.write_data to free_pool.level_if_none, 3.59 ns
logic, 8.08 ns routing), and clk_sdram at 99.29 MHz (slack -0.072 ns; 139.31 MHz in
release 1.1), from the SDRAM write FIFO's block RAM output (sdram.write_fifo, 4.26 ns
clock-to-output) to the sequencer's DQ output register (4.26 ns logic, 5.81 ns
routing). Every other clock passes (link_b_sclk 165.23 MHz is the lowest margin),
there is no hold violation, and the crossings check passes (85 rows). Seed 1 had 8,706
arcs left after 22,434 s and had not finished when this record was written, so
`make release` had not ended either.

The placement of seed 2, drawn by scripts/placement_png.py from its routed netlist, is
runs/2026-12-24-release-2.0-run-seed2-placement.png.

## The overflow cases at the guaranteed counts fail in the PLL model

overflow_below_n30 and overflow_below_n31 both failed at 19:10, 26 s apart, after 4 h
17 min, while the card was draining their results (frame 4,573 and frame 4,402 of about
5,240):

```
203033071429 ps: tb: flush after 256256 evictions and 256256 fragments
%Error-DIDNOTCONVERGE: .../tb/top/tb_top.v:3: Inactive region did not converge after '--converge-limit' of 100 tries
FAIL overflow_below_n30: simulation exited with 1 without a verdict
211436100000 ps: tb: flush after 252160 evictions and 252160 fragments
FAIL overflow_below_n31: simulation exited with 1 without a verdict
```

Both simulations had reached the same simulated time at nearly the same wall time.
The PLL model (sim/prim/EHXPLLL.v) computed each output edge as
`start_time + offset + half_cycles * divider * vco_period / 2.0`, and both Verilator
and Icarus evaluate `half_cycles * divider` as a 32-bit integer product: a four-line
test printed -1,184,354,559,990 ps for an edge due at 1,500,000,000,010 ps in both. The
product passes 2^31 after 2^31 half VCO periods, 1.534 s at the 700 MHz VCO of the core
PLL. The edge times then fall in the past, the model's loop toggles the clocks without
advancing time, and Verilator stops on the endless zero-time events. The cases at
N = 30 and 31 reach that time because draining 257,024 groups from a full spill store
takes more than 1.3 s of simulated time; overflow_below at N = 8 ended before it.

The model now makes the count real before the product (`$itor(half_cycles)`), which
gives the same edges below 2^31 because a double holds the product exactly. A new
bench, tb_pll_long in the control unit benches, runs a PLL with the same VCO and an
output divider of 128 to 1.61 s and counts the rising edges in 10 ms windows at 1.00 and
1.60 s (54,687 each) and the period at 1.61 s (182,857 ps). On the old model it stops at
the first window: Icarus ran without advancing time until the 600 s time-out, and the
log had no closing line. With the fix it passes its 4 checks in about a minute.

The two cases were not run again: each takes more than four hours, so their result
on the fixed model waits for the next release run. This release run therefore cannot
make release 2.0.

## Runs of the earlier session that a stop ended

The machine's session ended at 11:09 and stopped two runs on the same RTL (the RTL of
90fb8e9 and 55f433d), whose last figures are:

- `make pnr-seeds` on 90fb8e9, started at 07:51: after 11,125 to 11,189 s of router1,
  seed 1 had 36,855 arcs unrouted, seed 2 26,495, seed 3 31,594 and seed 4 31,705.
  Seed 4 of release 1.1 routed completely in 8,234 s.
- `make release` on a clean clone of 55f433d, started at 08:54: besides the checks in
  the integration record, overflow_above (789 s), overflow_above_n30 (2,079 s) and
  overflow_above_n31 (2,128 s) passed; the overflow cases below the guaranteed counts
  at N = 8, 30 and 31, and the four seeds (55,000 to 60,000 arcs left after about
  6,600 s of routing, on a machine loaded by the simulations), had not ended.
- overflow_below_n30 and overflow_below_n31 on 90fb8e9, started at 07:52, had not
  ended after 3 h 17 min.

Because a routed seed now takes longer than the whole release took before, the
release target was changed to start the overflow set at once (5218397).

## Other runs on the same netlist

Seeds 5 and 6 of the same netlist (`make pnr-seed-5 pnr-seed-6` in a build folder of
its own, at the lowest CPU priority, from 15:30) were run to learn whether other
seeds close. Seed 6 was stopped at 19:06 to leave the machine to the release's seeds;
seed 5 had 25,812 arcs unrouted after 13,613 s. They are not part of the release's
checks.
