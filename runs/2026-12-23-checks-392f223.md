# Release checks on the RTL of 392f223

Since release 1.0 (hardware sources of 606ce3b) the RTL has two changes: query control
drops an abort cause in the cycle of `drain_finished` (3e8e830), and each heap engine
takes the core reset from a copy beside it (392f223). Every release check but placement
and routing was run again on a clean clone of 7573c3c, whose RTL, testbenches and
models are those of 392f223, on 2026-12-23 from 06:50, with the machine otherwise
running the clean-clone CI of the same commit.

| Check | Command | Result | Time |
|---|---|---|---|
| CI | `.ci/run` on a clean clone of 7573c3c with an empty HOME | 64 of 64 top-level cases, every unit bench, 11 of 14 planted faults caught and 3 shown equivalent, synthesis, pack (71,094 logic cells, 85.0%): pass | 7 min 22 s |
| row rates | `make test-long TEST_JOBS=2` | rate_hot 70.59 M rows/s, rate_random 70.35 M, rate_evict 70.41 M at 0.612 M evictions/s (N = 8); rate_evict_n31 a listed miss at about 65 M rows/s and 0.68 M evictions/s | 4 min 18 s |
| line coverage | `make test-coverage TEST_JOBS=2` | 3,247 of 3,411 lines of rtl/, 95.2% (target 90%) | 4 min 0 s |
| four-state run | `make test-icarus TEST_JOBS=2` | retrain_early and few_groups pass | 46 s |
| model checks | `make model` | link 5.21 M states, engine 1.57 M and 1.76 M states: pass | 6 min 46 s |
| planted model bugs | `make model-planted` | 18 variants caught | 6 min 37 s |
| gate-level smoke | `make test-gate` | few_groups on the synthesized card gives the RTL's dump | 14 min 43 s |
| whole-card overflow | `make test-overflow` | overflow_below (no overflow, results exact; 256,764 evictions and 257,024 spill fragments), overflow_above (256,260 evictions) and overflow_run (260,352 evictions) with the overflow status pass, N = 8, all 1,024 partitions, SDRAM controller and both device models | 1 h 14 min (three cases side by side) |

Every figure is that of release 1.0 again, but for the coverage, which counts the four
lines that the two changes add. Placement and routing of this RTL was started and
stopped during routing, so its timing is not known (README known issue 1).
