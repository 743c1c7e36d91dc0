# Release 1.1 on 7d28305

`make release` ran in a fresh clone of 7d28305 with build/ a new, empty folder under
/var/cache and an empty HOME, on one machine with 15 cores, Yosys 0.69, nextpnr-ecp5
0.11, Verilator 5.046, Icarus Verilog 13 and rumur from Debian. It started at 05:53 UTC
and ended at 08:35 with exit status 0, with other work sharing the machine. Every check
passed, the crossings of all four seeds included. 7d28305 is release 1.1. Its RTL is that
of 756949b, whose release run failed only on the missing crossings row of reconfigure_n
(run record of the release run on 756949b); the commits between change the crossings
table, the seeds' verdict, the release target, documents and models.

## Checks

| Check | Command | Result |
|---|---|---|
| CI | `make ci`, the first step | pin plan, flow settings, lint, 46 model unit tests and the flash check's self-test (13 faults caught), every unit bench, 73 top-level cases passed with lock_loss_eth a listed miss, 11 of 14 planted faults caught and 3 shown equivalent, synthesis, pack (71,525 logic cells, 85.5%, 43,546 flip-flops, 188 EBRs) |
| row rates | `make test-long` | rate_hot 70.59, rate_random 70.35, rate_evict 70.43 M rows/s (N = 8, 0.341 M evictions/s), rate_evict_n31 70.45 M (0.442 M/s), rate_evict_n31_540 70.45 M rows/s from the first eviction at 0.562 M evictions/s: 5 passed |
| eviction sweep | `make test-evict-sweep` | 17 passed; N = 8 up to 1.391 M evictions/s and N = 31 up to 0.680 M/s, every point 70.47 M rows/s or more from the first eviction |
| line coverage | `make test-coverage` | 3,385 of 3,546 lines of rtl/, 95.5% (target 90%) |
| four-state | `make test-icarus` | few_groups and retrain_early pass |
| gate-level smoke | `make test-gate` | the RAM check and few_groups on the synthesized card pass |
| model checks | `make model`, `make model-planted` | link 5.21 M states, engine 2.11 M, 2.32 M and 0.57 M states (one set, two sets, one slot) pass; 4 link and 20 engine planted variants caught |
| whole-card overflow | `make test-overflow` | overflow_below exact at 256,765 evictions (4,562 s), overflow_above 256,260 and overflow_run 260,352 with the overflow status: 3 passed |
| place and route | `make pnr-seeds` | seeds 4 and 3 meet every clock with no hold violation (clk_core 89.03 and 89.70 MHz), seeds 1 and 2 reach 85.27 and 84.01 MHz; crossings PASS on all four seeds (85 rows, 22 clock pairs); router1 7,512 to 8,234 s |
| flash image | `make flash` | golden and update images from seed 4, identities 0x514F4347 and 0x514F4355 read back from the bitstreams, layout check PASS |

```
clock              target MHz     seed4     seed1     seed2     seed3
clk_core                87.50     89.03     85.27     84.01     89.70
clk_eth_tx             125.00    184.88    190.80    188.32    187.13
clk_osc                 25.00    208.38    214.04    185.01    234.08
clk_sdram              100.00    139.31    122.07    129.75    120.34
link_a_sclk            150.00    186.29    180.12    194.02    198.37
link_b_sclk            150.00    187.48    182.55    191.35    174.76
rgmii_rxc              125.00    176.18    202.39    195.58    181.13
result                             pass      FAIL      FAIL      pass
committed seed4 passes, 1 of 3 other seeds pass: PASS
```

```
seed1: crossings PASS: 85 rows, 22 clock pairs in the log, 0 failures
seed4: crossings PASS: 85 rows, 22 clock pairs in the log, 0 failures
flash image layout: PASS
```

## Notes

The timing figures, the pack and the simulation results are the same as those of the
run on 756949b, to the last digit, because the RTL, the flow settings and the seeds are
the same and synthesis and nextpnr are deterministic on this machine. The placement
picture of seed 4 is byte for byte the one committed with that run
(2026-12-24-release-run-placement.png), which the specification's Floorplan section
shows. The worst clk_core paths of seeds 1 and 2 are in the engines: the sift's raw
left word into its syndrome in engine 1 (seed 1), and the free-heap pool's write data
in engine 4 (seed 2).

The model counts differ from the status table of the earlier run because the engine
model gained the row count (run record of the models of the later change); the release
target ran them as committed.

Not met in this release, and listed in the README: timing on two of four seeds, the
engine's out-of-context margin, lock_loss_eth, and the assumed minimum low time of
PROGRAMN.
