# Row rate at N = 31 while the resident heaps fill under eviction

The card must hold 70 M rows/s up to about 540,000 evictions per second. A load at
N = 31 missed that while the heaps of busy groups were still filling: 300 groups with
three rows each, then rows of those groups at random with random values, every 140th
row a new group, at the link rate. Most rows are then accepted, because the heaps hold
fewer than 31 rows. The eviction cases of the long set measure after the hot heaps are
full, when nearly every row is rejected at the root, so they did not show it.

## Load and measurement

The project's own case for this load is written separately and was not in this branch,
so these runs use a scratch copy of the top-level testbench under build/, not
committed. Its row files are made by a script after the text of the load: QUERY_LIMIT
31, highest order, 848 new groups with one row each and three rows of each of 300
other groups (1,748 rows, every engine full), then 24,000 rows in frames of eight, the
300 groups at random with uniform random values and every 140th row a new group with
one row, the new groups alternating between the halves and the other rows placed so
that the halves stay within one row of each other. The copied transmitter holds each
half before its first frame of the 24,000 rows until no fragment has been written for
20 us (after 380 evictions in every draw). The window runs from the first frame after
the pause to the last frame, as the long cases measure, and a second figure counts the
rows the dispatcher hands to the engines over the same window. Draws 1 to 7 differ in
the seed of the script. `SPILL_PROBE` adds the dispatcher and engine counts of the run
record of the row rate under eviction at N = 31 with a clock victim rule, here counted
over the window only.

A first version of the script put every busy row on a random half. On one draw the
longer half then carried about 12,100 of the 24,000 rows and alone held the window to
70.07 M rows/s, although no engine stalled the dispatcher at all, so the rows were
balanced between the halves for every figure below.

## Cause

Draw 1 on b6c9c16, over the window of 30,223 core cycles:

```
probe: dispatcher 24000 rows, 3236 cycles stalled on an engine input (719 on an evicting engine), 0 on a token, 3170 with the count full, 3053 with neither half valid
probe: engine 4 24 evictions, 3463 accepts, 24 allocations, stopped 64 drain, 48 grant, 840 read, 192 write, input full 2259, refused 983
probe: engine 5 32 evictions, 3398 accepts, 32 allocations, stopped 89 drain, 64 grant, 1120 read, 256 write, input full 3204, refused 1622
```

The six engines made 171 evictions and 17,446 accepts, so 73% of the rows were
accepted. An accept left S4 empty for five cycles, so engine 5 spent about 17,000
cycles on its accepts and 1,529 on its 32 evictions (48 cycles each: 2.8 drain, 2.0
grant, 35 read-out and 8 write-back), about 61% of the window. A row arrives at an
engine in 1/6 of the dispatcher's cycles, in bursts, and an eviction stops issue for
48 cycles, so the busiest engines filled their 16-entry input FIFO. A full FIFO holds
the dispatcher's output register for all six engines, and the dispatcher waited on one
in 3,236 cycles (10.7%), 719 of them on an engine that was evicting. The rest were
engines working off the accepted rows that had queued behind an eviction.

## Candidates

| Candidate | Window rate, draws 1 to 4 (M rows/s) | Dispatcher waiting on an engine (cycles) | Engine out of context: logic cells, FF, EBR, fmax at 117 MHz target |
|---|---|---|---|
| none, b6c9c16 | 69.66, 70.64, 69.94, 70.64 | 3,236, 2,889, 3,149, 612 | 10,340, 6,061, 29, 98.09 MHz |
| input FIFO of 32 entries | 70.45, 70.64, 70.64, 70.64 | 1,787, 577, 2,026, 0 | 10,740, 6,069, 29, 90.98 MHz |
| accepts that keep the rows behind them | 70.64 on all four | 22, 43, 28, 14 | 10,311, 6,184, 29, 100.56 MHz |

70.64 M rows/s is the link rate of the window, with no frame waiting for credit. The
last row is the working tree before a0f9c42, which lacked only the retry term of the
S2 set compare; a0f9c42 itself is measured below.

The deeper FIFO (the replay buffer, 186 bits of distributed RAM) holds the rate on
these four draws but leaves the dispatcher waiting in up to 6.7% of the window, and it
costs 400 logic cells per engine out of context, about 2,400 on a card at 90.0%. Its worst path
is the sift step as before, which the FIFO does not touch, so its lower fmax on the one
seed run is taken to come from placement.

A shorter stop of issue during an eviction was weighed but not built. Of the 48 cycles
only the drain and grant wait (about 5) and part of the write-back (8) could overlap
with rows, since the read-out goes one slot per cycle through the sift's corrector to
the one-beat spill port. That is at most a quarter of the waits that fell on evicting
engines (719 of 3,236 on draw 1), and no cure for the accepted rows queued behind.

The accepted row's five cycles were the larger part. An accept changes only its own
heap (root, slots, f and row count), which no row of another set reads, and it leaves
the directory, the free-heap pool and the overflow store alone. The engine now
squashes the rows behind an accept only when its S3 row is of the accepted set, from a
compare registered as the two rows enter S4 and S3. Otherwise the rows go on, and in
the first cycle after the accept without a sift hold (the cycle of its launch) the
oldest row of the set in S1 to S3 is squashed with every row behind it. The metadata
write and the launch come from write registers loaded from S4, so S4 takes the next
row in the write cycle. No row issues in the write cycle, as before, so an accept costs
two cycles of S4 instead of five. Allocations, evictions and read errors squash as
before (Query offload card specification, Heap engine, Probe pipeline and Squash and
replay). The new logic is the write registers (122 flip-flops), three 9-bit set
compares and one registered compare, while the metadata encoder now sits ahead of a
register and the launch and metadata address select one term less.

## Measured on the mended RTL

All of these are on a0f9c42, the RTL and benches of the mend, unless a row names
another commit. The window figures are from the scratch load above, run with
`scripts/run_tests.py --build-options=-DSPILL_PROBE` on a copy of the tree whose
testbench carries the pause and the window count. "Before" is b6c9c16 with the input
FIFO depth written as a parameter of the same value.

| Load (scratch) | Before: window rate (M rows/s), dispatcher waiting | After: window rate, dispatcher waiting |
|---|---|---|
| draws 1 to 4 | 69.66, 70.64, 69.94, 70.64; 3,236, 2,889, 3,149, 612 cycles | 70.64 on each; 22, 43, 28, 14 cycles |
| draws 5 to 7 | 70.64, 70.54, 70.64; 2,542, 3,326, 2,098 cycles | 70.64 on each; 16, 6, 4 cycles |
| busy rows with descending values, draws 1 and 2 | 70.25, 70.64; 2,626, 2,185 cycles | 70.64, 70.64; 12, 11 cycles |
| every new group on half A, draws 1 and 2 | 69.66, 70.64; 3,228, 2,890 cycles | 70.64, 70.64; 17, 44 cycles |
| N = 16 and N = 8, draw 1 | 70.64 and not run; 1,048 cycles at N = 16 | 70.64, 70.64; 0 and 0 cycles |
| every 400th row new, draw 1 (0.17 M evictions/s) | not run | 70.64; 1 cycle |

Every draw made 171 evictions in the window (0.50 M evictions/s), and every run's
results equal the model. The dispatcher's own figure, rows handed to the engines
over the window, is 70.60 M rows/s on every draw after the mend and 69.62 M rows/s on
draw 1 before it. A draw of the load at the 70.64 M rows/s of the link has no headroom
to show, so these runs show that the engines no longer hold the source back, not how
far above 70 M rows/s they could go.

The rates that were stated before, on a0f9c42:

| Run | Before (run record of the order and row count integration, and the release run on 8a485e4) | After |
|---|---|---|
| `make test-long` | 9 passed | 9 passed in 21 min 19 s with one job |
| rate_hot, rate_hot_lowest | 70.59, 70.59 | 70.59, 70.59 |
| rate_random, rate_random_lowest | 70.35, 70.54 | 70.35, 70.54 |
| rate_evict (N = 8) from the first eviction | 70.43 at 0.341 M evictions/s | 70.43 at 0.341 M/s |
| rate_evict_n31, rate_evict_n31_540 from the first eviction | 70.45 at 0.442 and at 0.562 M/s | 70.45 at 0.442 and at 0.562 M/s |
| spill_count_n30, spill_count_n31 | exact | exact, 2,031 and 2,030 fragments |
| `make test-evict-sweep` | 17 passed, every point 70.47 or more | 17 passed, every point 70.47 or more from the first eviction (rate_evict_n31_600, 0.039 M evictions/s), up to 1.391 M/s at N = 8 (70.51) and 0.680 M/s at N = 31 (70.51) |

The sweep ran as two runner calls of 8 and 9 cases with one job each
(`scripts/run_tests.py --set evict-sweep` with the case names), 24 min 55 s and
18 min 15 s.

Cost, from the same tools:

| Measure | b6c9c16 | Input FIFO of 32 entries | a0f9c42 |
|---|---|---|---|
| `make ooc UNIT=heap_engine`, seed 4: logic cells (TRELLIS_COMB), FF | 10,340, 6,061 | 10,740, 6,069 | 10,322, 6,184 |
| the same run, fmax at the 117 MHz target | 98.09 MHz | 90.98 MHz | 100.16 MHz |
| `make ooc UNIT=heap_engine SEED=1`, fmax | 97.69 MHz | not run | 97.69 MHz |
| card synthesis with hierarchy (`make build/synth/units_stat.json`), one engine: LUT4, DPR16X4, FF | 8,859, 79, 6,061 | 9,101, 126, 6,069 | 8,929, 79, 6,184 |
| card pack (CI pack step): logic cells, FF, EBR | 75,268 (90.0%), 46,161, 194 | not run | 75,706 (90.5%), 46,899, 194 |

The worst path out of context stays the sift step, from one level's block RAM
(clock-to-output 4.10 ns) through the 66-bit compare into the next level's read
address, on every run. Only that path was read. Seed 1 gives both RTLs the same
10.24 ns path, through different banks of the sift.
Out of context the mended engine is 18 logic cells smaller, but in the card's own
synthesis it is 70 LUT4 larger per engine, and the packed card grows by 438 logic
cells, half a point of fill. The deeper FIFO grows each engine by 242 LUT4 and 47
DPR16X4 in the card's synthesis, about four times as much, before its card pack,
which was not run.

## Checks

On a0f9c42 with the model of 4f363f6, in this session, with at most five jobs at a
time on a machine shared with other work:

| Check | Result |
|---|---|
| `make lint` | clean |
| the targets of `make ci` in order (pincheck, flowcheck, lint, `make -j2 test build/synth/card_top.json TEST_JOBS=2`, `scripts/mutants.py run --jobs 2`, `make pack`) | 82 passed, 0 failed, lock_loss_eth a listed miss; planted faults 11 caught, 3 listed equivalent; the pack fits; 1,789 s |
| `make -C tb/unit/engine test-verilator` | 4,712 passed, 0 failed (pipeline 1,676, count 238, sift 8, engine 375, replay 805 on each of seeds 1 to 3); with the pipeline bench of 4fcbde5, 4,713 passed (pipeline 1,677) |
| `make -C tb/unit/top test` (control and dispatch), within the CI run | 202 passed, 0 failed |
| `make -C tb/unit/engine test` (Icarus) | 383 passed, 0 failed (sift 8, engine 375) |
| `make test-icarus TEST_JOBS=2` | few_groups and retrain_early pass, with no unknown control output |
| `make model` | link 5,209,514 states (261 s), engine one set 2,210,382 (240 s), two sets without the count flip 2,178,615 (192 s), one slot 581,520 (44 s) |
| `make model-planted` | 26 variants caught, 24 earlier and the two of the new rule |
| `make -C tb/unit/engine broken` with the benches of 4fcbde5, and `broken-count` | 17 of 17 copies as listed (every copy caught but token-leaves, which is listed as not caught), 23 min; 6 of 6 count copies caught |

The pipeline bench's new checks were seen to fail on broken copies of the engine:
an accept that never squashes the rows behind it (`accept-keeps-set`, 43 checks
failed, first report "an accept or allocation leaves a row in S1 to S4 or a wrong
issue pointer") and a write cycle that squashes no row (`write-keeps-set`, 20 failed,
first report "a row of the accepted set left behind the launch of its accept"). Both
copies also end with a read-out that differs from the model. The copies
`s4-free-on-evict` and `count-reject-squashes` follow their rewritten lines of
a0f9c42 and are still caught (15 and 17 checks failed). The two planted model
variants of the rule fail as well (run record of the protocol model checks).

The first version of the bench's scenario of four groups in turn used groups 600 to
603, past the bench's 512 groups, and failed its read-out check on group 90; it now
uses groups 440 to 443.

## Not run

* The project's own case for this load (written separately) was not run here, and
  the load was run on the scratch testbench only. Its figures stand until that case
  replaces them.
* No full-size placement and routing of the card was made. The card pack grows by
  438 logic cells to 90.5%, and the effect on the six-hour routing and on the clk_core
  margin, which the engines' free-heap pool and sift already miss by 2 to 5%, is not
  known.
* Out of context two seeds for b6c9c16 and a0f9c42 and one for the deeper FIFO. The
  engine's new paths (the set compares into the issue pointer and valid bits, the S3
  set compare into `s4_same_set`) were not read in the timing report, only the worst
  path.
* N = 8 and the 400-row period were not run on the RTL before the mend. The candidate of
  a shorter eviction stop was not built.
* The squash of a write cycle that waits out a sift hold is not in the model, which
  has no hold, and the pipeline bench reaches it once, in its rollback scenario.
* `make release`, coverage, the gate-level run and the overflow set were not run. The accepts that keep the rows behind them change the architecture of the
  probe (design review R1), and no review of the change by others has been made.
