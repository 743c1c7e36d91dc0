# Row rate under eviction with two fragment buffers

The first sweep of the row rate under eviction (run record of the row rate under
eviction at full link rate, 2026-12-22) found the full row rate missed at N = 31 as
soon as evictions run. The spill unit took one fragment at a time and held every
grant low until the fragment before had gone to the SDRAM controller, about 105 core
cycles at N = 31. The evicting engine waited for its grant, its 16-entry input FIFO
filled, and the full FIFO stalled the dispatcher for all six engines.

## Fix

The spill writer (1bc3d0c) now keeps two fragment buffers as the two halves of one
64-word memory. A fragment is received and placed in one half while the fragment
before is sent from the other, and a placed fragment waits only for the send side.
The grant returns once a fragment's write command has been presented, so at most two
fragments are in the write path. Placement, the order of the fragments and their
words at the controller and every rule of the store are unchanged (Spill and merge,
Write path). The memory still fits the two EBRs of the old buffer, so the unit keeps
its 4 EBRs and the card its 187.

| Unit alone, `make ooc UNIT=spill_merge` | 13cdfa6 | 1bc3d0c |
|---|---|---|
| LUT4, CCU2C | 1,668, 94 | 1,663, 94 |
| flip-flops | 856 | 898 |
| EBRs | 4 | 4 |
| fmax at 117 MHz target, seed 1 | 115.96 MHz (fails) | 121.61 MHz |
| fmax, seed 2 | 126.53 MHz | 129.55 MHz |

## Results

All runs are Verilator 5.046 with the cases, generator and testbench of the first
record, two-state, nominal clocks and no stalls. The rows/s figures are the rate from
the first eviction to the last row, which the `rate` check also applies, and the whole
run's rate follows in parentheses. Four cases were run on 13cdfa6, the commit below
the fix, and on 1bc3d0c with the same command:

| Case | p | N | Evictions/s, 13cdfa6 | Rows/s, 13cdfa6 | Evictions/s, 1bc3d0c | Rows/s, 1bc3d0c |
|---|---|---|---|---|---|---|
| rate_evict_n31_200 | 200 | 31 | 0.488 M | 62.00 M (63.94 M) | 0.535 M | 67.65 M (68.36 M) |
| rate_evict_n31_150 | 150 | 31 | 0.602 M | 56.38 M (58.59 M) | 0.691 M | 64.66 M (65.69 M) |
| rate_evict_n31 | 150 | 31 | 0.594 M | 56.60 M (58.78 M) | 0.680 M | 64.79 M (65.80 M) |
| rate_evict | 190 | 8 | 0.612 M | 70.27 M (70.35 M) | 0.612 M | 70.35 M (70.41 M) |

The rest of the sweep was run on 1bc3d0c only and is set against the first record,
which ran on 5d7a2e0. The commits between 5d7a2e0 and 13cdfa6 lowered the rate
at N = 31 a little (57.28 against 56.38 M rows/s at p = 150), so these rows
understate the gain of the fix.

| p | N | Evictions/s, 5d7a2e0 | Rows/s, 5d7a2e0 | Evictions/s, 1bc3d0c | Rows/s, 1bc3d0c |
|---|---|---|---|---|---|
| 600 | 31 | 0.222 M | 68.09 M | 0.229 M | 70.05 M (70.45 M) |
| 450 | 31 | 0.258 M | 68.20 M | 0.262 M | 69.46 M (70.09 M) |
| 300 | 31 | 0.352 M | 66.19 M | 0.367 M | 69.00 M (69.58 M) |
| 250 | 31 | 0.423 M | 64.72 M | 0.449 M | 68.49 M (69.13 M) |
| 100 | 31 | 0.734 M | 45.81 M | 0.946 M | 59.05 M (60.27 M) |
| 150 | 8 | 0.750 M | 70.24 M | 0.752 M | 70.44 M (70.47 M) |
| 100 | 8 | 1.110 M | 69.32 M | 1.125 M | 70.25 M (70.29 M) |
| 75 | 8 | 1.428 M | 66.42 M | 1.496 M | 69.74 M (69.82 M) |
| 50 | 8 | 1.849 M | 57.13 M | 2.197 M | 67.86 M (68.03 M) |

Every run gave results equal to the model. The eviction counts stay within a few of
those before the fix, and the eviction rates are higher because the runs are shorter. At
N = 31 the row rate now holds 70 M rows/s up to about 0.23 M evictions per second and
is about 67.5 M rows/s at 540,000 per second, interpolated between 0.535 and 0.691 M/s.
The requirement's full rate up to about 540,000 evictions per second is therefore
still not met at N = 31, and `rate_evict_n31` stays a known miss:

```
tb: 300000 rows in 4559.1 us, 65.80 M rows/s (minimum 70.00)
tb: ERROR row rate below the minimum
tb: 2560 evictions from 842.6 us to the last row, 0.680 M evictions/s, 64.79 M rows/s
tb: ERROR row rate below the minimum after the first eviction
```

## Where the time goes now

The probe of the first record (`SPILL_PROBE`), with a count of engine cycles with
`evicting` high added in a scratch copy of the testbench for these runs only:

| Run | Evictions | Run cycles | Engine cycles with spill_request | Engine cycles evicting | Cycles with an engine input blocked |
|---|---|---|---|---|---|
| N = 31, p = 150, 5d7a2e0 (first record) | 2,608 | 442,497 | 132,706 (51 per eviction) | | 110,248 (25%) |
| N = 31, p = 150, 1bc3d0c | 2,607 | 400,170 | 33,986 (13 per eviction) | 151,374 (58 per eviction) | 60,832 (15%) |
| N = 31, p = 600, 1bc3d0c | 249 | 372,825 | 1,849 (7 per eviction) | | 6,805 (1.8%) |
| N = 8, p = 150, 1bc3d0c | 2,607 | 372,721 | 8,774 (3.4 per eviction) | 67,679 (26 per eviction) | 8,318 (2.2%) |

The grant wait at N = 31 fell from 51 to 13 cycles per eviction. An engine is still
stopped for about 58 cycles per eviction, and the 45 that are not grant wait are the
engine's own work: emptying its pipelines, reading N + 3 steps and writing back the
sentinels. These lie outside the spill unit.

A second count in the scratch testbench took the hand-overs to the send side while
the state is merge. In the flush of `rate_evict_n31_600`, where all six engines wait,
757 hand-overs came 70 cycles apart on average and never closer, so the write path
takes a fragment every 70 core cycles at N = 31, 1.25 M fragments per second.

A ring of four buffers in the same memory was tried on a scratch copy of 1bc3d0c and
not kept. It let the next engine start as soon as a fragment was placed, with up to
three placed fragments waiting. At p = 150 the grant wait fell to 9.5 cycles per
eviction and the row rate rose to 65.57 M rows/s at 0.700 M/s, and at p = 200 to
68.18 M rows/s at 0.539 M/s, 0.5 to 0.9 M rows/s above two buffers and still below 70 M.

## Checks

The spill unit bench's old monitor flagged the new writer at once. Its rule that every
grant stays low until the fragment before has gone fired 5,694 times in the main run,
with every other check passing. The monitor was then brought to the new text of the
Write path subsection (ca8edf4 to 1b59582). On ec6eded, which merges them,
`make -C tb/unit/spill test` gave 44 passed, 0 failed, with 5,928 grants in the main
run rising while another fragment was being sent, at most two fragments in the write
path, and at the clears 4 fragments finished and 3 placed fragments dropped.
`make -C tb/unit/spill planted` caught all 22 planted faults.

Three faults were also planted in a scratch copy of the writer of 1bc3d0c, and the
main run of the bench failed on each:

| Fault in spill_writer.v | Main run | Rules that fired, among others |
|---|---|---|
| hand-over without waiting for the send side | 4 passed, 16 failed | fragment sent before the one before has gone, write command order, write data |
| the send side reads the receiving half | 6 passed, 22 failed | write data, records of unknown keys |
| a clear leaves the waiting fragment to be sent | 26 passed, 2 failed | fragment sent after a clear dropped it, unexpected write command |

## Runs

```
make -C tb/unit/spill test
make -C tb/unit/spill planted
make lint
make test-evict-sweep TEST_JOBS=2 TEST_CASES="rate_evict_n31 rate_evict_n31_150 rate_evict_n31_200 rate_evict"
make test-evict-sweep TEST_JOBS=2 TEST_CASES="rate_evict_n31_100 rate_evict_n31_250 rate_evict_n31_300 rate_evict_n31_450 rate_evict_n31_600 rate_evict_100 rate_evict_75 rate_evict_50"
python3 scripts/run_tests.py --simulator verilator --jobs 2 --work build/tb/verilator-probe --build-options=-DSPILL_PROBE rate_evict_n31_600 rate_evict_n31_150
python3 scripts/run_tests.py --set ci --simulator verilator --jobs 3
make test-long TEST_JOBS=2
python3 scripts/mutants.py run --jobs 3
make ooc UNIT=spill_merge SEED=1, and SEED=2, on 13cdfa6 and on 1bc3d0c
make test-evict-sweep TEST_JOBS=2 TEST_CASES="rate_evict_n31 rate_evict_n31_150 rate_evict_n31_200 rate_evict", on 13cdfa6
```

The scratch copy of the testbench with the added counts ran these two:

```
python3 scripts/run_tests.py --simulator verilator --jobs 2 --work build/tb/verilator-probe --build-options=-DSPILL_PROBE rate_evict_n31_150 rate_evict_150
python3 scripts/run_tests.py --simulator verilator --jobs 1 --work build/tb/verilator-probe --build-options=-DSPILL_PROBE rate_evict_n31_600
```

The CI set gave 51 passed, 0 failed in 1 min 49 s. The planted faults of the project
(`make mutants` with three jobs in place of four) gave 11 passed, 0 failed, 3 skipped
as equivalent. `make test-long` gave, in 3 min 31 s with the build:

```
PASS rate_evict (72 s, 70.41 M rows/s, 0.612 M evictions/s, 70.35 M rows/s, 1993 evictions, 2761 spill fragments)
PASS rate_hot (24 s, 70.59 M rows/s)
PASS rate_random (28 s, 70.35 M rows/s)
KNOWN-MISS rate_evict_n31: at N = 31 the row rate falls to about 57 M rows/s at 0.6 M evictions/s
1 known misses, not counted
3 passed, 0 failed
```

The reason of the known miss was then changed to the new figures.

`make pack` on d941858 (the RTL of 1bc3d0c) synthesized the card and packed it into
70,246 of 83,640 logic cells (84.0%) with 43,199 flip-flops and 187 of 208 EBRs.

Not run or not checked: the card has not been placed or routed with the new writer,
and the full-size runs of 4f4f12b showed spill writer paths among the worst routed
core paths. One seed per point, no stalls, skew or drifting clocks, and
no whole-card spill overflow run (`make test-overflow`) on the new writer. The
full-store unit run on the new writer is recorded in the spill unit bench's README.
The ring of four and N = 31 at p = 600 were not counted for engine cycles evicting.
