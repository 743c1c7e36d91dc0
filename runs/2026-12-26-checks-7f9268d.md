# Release checks on 7f9268d, without a layout

The RTL of 7f9268d adds the RESET_CAUSE causes held per response to that of 09304e5, and
its flow the fixed block RAM places of the SDRAM and spill units. No layout of it had
finished when this record was written, so these runs give the release checks other than
place and route, flash and the overflow set, so that a release run of this RTL is not
the first to run them.

`make release-checks` ran from 09:38 to 11:16 UTC in a fresh clone of 7f9268d with an
empty HOME and ended with exit status 0. Its build folder held only the synthesized
netlist and stamps of the clean-clone `.ci/run` of the same commit. Five place-and-route
runs went on beside it.

| Check | Command | Result |
|---|---|---|
| CI | clean-clone `.ci/run`, 07:56 to 08:15 UTC | 87 cases passed, lock_loss_eth its listed miss; every unit bench (Ethernet 150, control and dispatch 228, engine 4,835); pack 71,787 of 83,640 logic cells (85.8%), 47,824 flip-flops, 196 EBRs |
| row rates | `make test-long` | 14 passed: rate_hot and rate_hot_lowest 70.59 M rows/s, rate_random 70.35, rate_random_lowest 70.54, rate_evict 70.43 (0.341 M evictions/s), rate_evict_n31 70.45 (0.442 M/s), rate_evict_n31_540 70.45 M rows/s at 0.562 M evictions/s, rate_filling_n31_1 to 4 and rate_filling_n31_descending 70.59 M rows/s at 0.503 M evictions/s, spill_count_n30 and spill_count_n31 exact |
| eviction sweep | `make test-evict-sweep` | 17 passed, every point 70.47 M rows/s or more from the first eviction, up to 1.391 M evictions/s at N = 8 and 0.680 M/s at N = 31 |
| line coverage | `make test-coverage` | 95.3% (3,637 of 3,818 lines of rtl/), 87 cases passed |
| four-state run | `make test-icarus` | few_groups and retrain_early pass |
| gate-level smoke test | `make test-gate` | the RAM check (40,000 cycles) and few_groups on the synthesized card pass |
| model checks | `make model`, `make model-planted` | link 5.21 M states, engine 2.21 M (one set), 2.18 M (two sets) and 0.58 M (one slot) pass; 4 link and 22 engine planted variants caught |

The row rates and the sweep give the figures that the README states for the release run
on c31b046, as expected of a change to the Ethernet port, the register file and the reset
controller alone. The coverage counts 85 lines more of rtl/ than on c31b046 (3,733), at
the same 95.3%.

Not run here: the whole-card overflow set (`make test-overflow`), whose cases at N = 30
and 31 at the guaranteed count have not yet ended on any RTL with the row count,
place and route, and the flash images.
