# Release 1.0

Release 1.0 is the commit of main that adds this record and the README's release section. Its RTL, constraints, flow scripts and
testbenches are those of 606ce3b, on which every run below was made. The commits after
606ce3b change documents, run records and the `make release` target only.

Each run was made from a fresh clone of 606ce3b (or, for the CI run, of a later commit
with the same hardware sources), on one machine with 15 cores, Yosys 0.69,
nextpnr-ecp5 0.11, Verilator 5.046, Icarus Verilog 13 and rumur from Debian.

## Checks

| Check | Command | Result | Time |
|---|---|---|---|
| CI | `.ci/run` on a clean clone of 7d7dc3d with an empty HOME | 57 of 57 top-level cases, every unit bench, 11 of 14 planted faults caught and 3 shown equivalent, synthesis, pack: pass | 6 min 35 s |
| line coverage | `make test-coverage` | 3,243 of 3,407 lines of rtl/, 95.2% (target 90%) | 2 min 17 s |
| gate-level smoke | `make test-gate` | few_groups on the synthesized card gives the RTL's dump | 13 min 33 s |
| four-state | `make test-icarus` | few_groups and retrain_early pass, no unknown control output after the first frame | 35 s |
| row rates | `make test-long TEST_JOBS=2` | rate_hot 70.59 M rows/s, rate_random 70.35 M, rate_evict 70.41 M at 0.612 M evictions/s (N = 8); rate_evict_n31 a listed miss at 65.8 M rows/s and 0.68 M evictions/s | 3 min 34 s |
| model checks | `make model`, `make model-planted` | link 5.21 M states, engine 1.57 M and 1.76 M states pass; 18 planted variants caught | 6 min 7 s each |
| whole-card overflow | `make test-overflow` | overflow_below (no overflow, results exact; 256,764 evictions and 257,024 spill fragments), overflow_above and overflow_run (overflow status) pass, N = 8, all 1,024 partitions, SDRAM controller and both device models | 1 h 19 min (three cases side by side) |
| place and route | `make pnr-seeds` | committed seed 1 meets every clock (clk_core 87.77 MHz), no hold violation, crossings pass (83 rows); seed 4 clk_core 83.89 MHz; seeds 2 and 3 unfinished | placement 4 to 6 min, router1 3 h 2 min and 3 h 14 min on seeds 4 and 1 |

The first `make model` and `make model-planted` of this clone failed at once with
"rumur could not generate the checker", because rumur was not yet installed on the new
machine. They passed after `apt-get install rumur` (CI installs it itself).

## Place and route

The seeds, paths and timing of this netlist are in the run record of the eighth full-size placement and routing, with the placement picture of seed 1. The sign-off rule (the committed seed and one of three others) is not shown, because seed 4 misses clk_core by 0.49 ns and seeds 2 and 3 had not finished routing when this record was written.

## Met and open

Met on this release: every port has its pin and I/O standard (pin-plan check in CI), the
bitstream packs, every clock crossing is listed with its synchronizer and passes its
bound in the routed delays of the seeds that routed, every external interface has a
timing budget with its assumed figures marked, coverage is above 90%, the gate-level
smoke test and the four-state run pass, and the row rate holds 70 M rows/s without
evictions and at N = 8 under 0.61 M evictions per second.

Open, each in the README's known issues with its reason: timing on a second seed and the routing time, the heap engine's out-of-context margin, the row rate at N = 31 under eviction, and the items listed there.
