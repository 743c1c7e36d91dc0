# Release checks on the RTL of ec87fef and ac8d88c

Since the checks on the RTL of 392f223 the RTL has four changes: the probe's eviction
and read error reach the sequencers a cycle after S4 (b66e535), no row issues in the
cycle of a repair's directory write (ec87fef), and the spill merge takes the engines'
busy flags from a flop (ac8d88c); fa9d1f7 changes the floorplan only. The checks
were run on clean clones, with four to eight place-and-route jobs on the machine:
those marked 3ac19d2 on that commit, whose RTL is that of ec87fef, and the others on
ac8d88c.

| Check | Commit | Command | Result | Time |
|---|---|---|---|---|
| CI | 3ac19d2 | `.ci/run` on a clean clone with an empty HOME | 64 of 64 top-level cases, every unit bench (engine 3,806), planted faults, synthesis, pack (71,212 logic cells, 85.1%): pass | 6 min 24 s |
| CI | 419c8e0 (RTL of ac8d88c) | `.ci/run` on a clean clone with an empty HOME | 64 of 64, every unit bench, 11 of 14 planted faults caught and 3 listed as equivalent, pack (71,293 logic cells, 85.2%): pass | 5 min 46 s |
| row rates | 3ac19d2 | `make test-long TEST_JOBS=2` | rate_hot 70.59 M rows/s, rate_random 70.35 M, rate_evict 70.41 M at 0.612 M evictions/s (N = 8); rate_evict_n31 a listed miss at about 65 M rows/s | 3 min 17 s |
| row rates | ac8d88c | `make test-long TEST_JOBS=2` | the same figures | 3 min 25 s |
| line coverage | 3ac19d2 | `make test-coverage TEST_JOBS=2` | 3,255 of 3,419 lines of rtl/, 95.2% | 2 min 58 s |
| line coverage | ac8d88c | `make test-coverage TEST_JOBS=2` | 3,257 of 3,421 lines of rtl/, 95.2% | 3 min 0 s |
| four-state run | 3ac19d2, ac8d88c | `make test-icarus TEST_JOBS=2` | retrain_early and few_groups pass | 33 s |
| model checks | 3ac19d2 | `make model` | link 5.21 M states, engine 1.69 M and 1.89 M states: pass | 6 min 25 s |
| planted model bugs | 3ac19d2 | `make model-planted` | 20 variants caught, each with its message | 7 min 16 s |
| gate-level smoke | 3ac19d2, ac8d88c | `make test-gate` | few_groups on the synthesized card gives the RTL's dump | 12 min 30 s, 13 min 50 s |
| whole-card overflow | 3ac19d2 | `make test-overflow` | overflow_below (no overflow, results exact; 256,764 evictions and 257,024 spill fragments), overflow_above (256,260 evictions) and overflow_run (260,352 evictions) with the overflow status pass | 1 h 7 min |
| whole-card overflow | ac8d88c | `make test-overflow` | the same three cases pass with the same counts | 1 h 9 min |
| spill unit bench | ac8d88c | `make -C tb/unit/spill test`, `make -C tb/unit/spill planted` | 53 passed; 24 planted faults caught, busy_low among them ("next pass too early") | 30 s, 12 s |

The models describe the engine and the link, not the spill merge, so they were not
run again on ac8d88c. The rates and the overflow run show that an eviction that
reaches its sequencer a cycle later costs no measurable rate at N = 8.
