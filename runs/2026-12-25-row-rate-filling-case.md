# Row rate while the resident heaps fill

The requirements hold the full row rate of 70 M rows/s up to about 540,000
evictions per second. The eviction cases of the long set measure once the busy heaps
are full, when nearly every busy row is rejected at the root. This record adds the
load in which the busy heaps are still growing, so that most busy rows are accepted
and hold S4 for five cycles each while new groups evict.

All runs are Verilator 5.046 on the RTL of b6c9c16 with the testbench of c28c76a
(b500b19 for `make test-long`, which changes only cases and documents), two-state,
nominal clocks, no stalls and no skew. The RTL is unchanged on this branch.

## Case

The `filling` pattern of `model.gen` arms one query at N = 31 in the highest order.
It sends one row of each of 848 new groups and then three rounds over 300 busy
groups, which fills every engine past its 128 heaps and leaves the busy heaps resident
with three rows. A `P 20` line in both row files then holds both halves until every
frame is acknowledged and the SDRAM devices have taken no write command for 20 us.
After the `W` line comes the window: 24,000 rows in frames of eight, 12,000 on each
half, every 140th row a new group of one row on half A and half B in turn, and every
other row a busy group drawn at random with a random value (or a value falling by one
per row for `--values descending`).

The case waits 250 us before the arm, so that the SDRAM has finished its power-up
sequence, 201 us after the reset (the mode register load is seen at 203.07 us and the
arm at 285.77 us). Every fill made 380 evictions, and since they come in one burst the
SDRAM writes them at about 1.2 M per second, so the pause ends near 647 us.

The first two runs, before c28c76a, showed two testbench faults. The pause watched
the SDRAM models' write counters by hierarchical name, and in Verilator the process
never ran on their changes, so the pause ended 20 us after the last acknowledgment
with "last SDRAM write at 0.0 us". The eviction count at the window start was latched when the
window time first changed at time 0, so the window was given all 551 evictions of
the run (1.62 M evictions/s). The pause now watches the write commands at the devices'
pins, and the count is latched only for a window time that is not zero.

At the link's 70.59 M rows/s (2 x 150 M words/s x 8 rows / 34 words) the window
lasts 340.0 us and its 171 new groups evict 0.503 M heaps per second. The case
checks:

- at least 70 M rows/s from the start of the first row frame after `W` to the end of
  the last row frame (`rate 70`, judged over the window alone),
- results equal to the model in the counted record, whose row counts also show a
  lost row,
- no testbench error,

and prints the evictions in the window and their rate, from the `event_evict`
pulses between the same two times, and the time each half waited for credit in it.

## Results on b6c9c16

| Seed | Values | Busy groups on the busiest engine | Rows/s | Window | Evictions/s | Credit wait per half | Simulation |
|---|---|---|---|---|---|---|---|
| 301 | random | 58 | 70.59 M | 340.0 us | 0.503 M | 0.0 us | 108 s |
| 302 (`rate_filling_n31_1`) | random | 61 | 69.53 M | 345.2 us | 0.495 M | 5.2 us | 104 s |
| 303 | random | 61 | 70.02 M | 342.8 us | 0.499 M | 2.8 us | 106 s |
| 304 | random | 55 | 70.59 M | 340.0 us | 0.503 M | 0.0 us | 113 s |
| 306 | random | 58 | 70.44 M | 340.7 us | 0.502 M | 0.7 us | 132 s |
| 307 | random | 53 | 70.59 M | 340.0 us | 0.503 M | 0.0 us | 116 s |
| 308 | random | 55 | 70.59 M | 340.0 us | 0.503 M | 0.0 us | 123 s |
| 309 (`rate_filling_n31_2`) | random | 58 | 69.71 M | 344.2 us | 0.497 M | 4.3 us | 106 s |
| 310 | random | 58 | 70.59 M | 340.0 us | 0.503 M | 0.0 us | 110 s |
| 311 (`rate_filling_n31_3`) | random | 69 | 66.38 M | 361.6 us | 0.473 M | 21.6 us | 121 s |
| 312 (`rate_filling_n31_4`) | random | 60 | 69.50 M | 345.3 us | 0.495 M | 5.3 us | 124 s |
| 313 | random | 60 | 70.04 M | 342.6 us | 0.499 M | 2.6 us | 125 s |
| 314 | random | 62 | 69.62 M | 344.7 us | 0.496 M | 4.7 us | 152 s |
| 315 | random | 64 | 68.13 M | 352.3 us | 0.485 M | 12.3 us | 140 s |
| 319 | random | 63 | 69.01 M | 347.7 us | 0.492 M | 7.8 us | 145 s |
| 320 | random | 63 | 69.45 M | 345.5 us | 0.495 M | 5.6 us | 150 s |
| 305 | descending | 55 | 70.59 M | 340.0 us | 0.503 M | 0.0 us | 131 s |
| 311 (`rate_filling_n31_descending`) | descending | 69 | 66.98 M | 358.3 us | 0.477 M | 18.3 us | 142 s |
| 315 | descending | 64 | 68.27 M | 351.6 us | 0.486 M | 11.6 us | 130 s |
| 319 | descending | 63 | 69.33 M | 346.1 us | 0.494 M | 6.2 us | 142 s |

Every window held 24,000 rows and 171 evictions, and every fill made 380. The
simulation time is the Verilator wall time of the run alone, with four runs side by
side. The whole query, drain included, ends at about 9.15 ms of simulated time.

The first twelve random seeds (301 to 313 without 305) gave four below 70 M rows/s:
302, 309, 311 and 312. Those four became `rate_filling_n31_1` to `_4`, so that each
case shows the fault, and the other eight stay here as figures. Seeds 314, 315, 319
and 320 were run afterwards because the key draw gives one engine 62 or more busy
groups, and all four fail. The descending case takes the keys of seed 311, after seed
305 had passed. Every case was a known miss of the long set on that branch; on main the five cases are plain cases of the long set and fail until the engine is mended.

The rate follows the busiest engine's share of the busy groups more than anything
else. While every busy row is still accepted, an engine with 58 of the 300 busy groups
takes 13.6 M of the 70.1 M busy rows per second, 67.8 M core cycles at five each,
and its share of the evictions adds about 4.1 M cycles (0.084 M per second at 49
cycles). That is 82% of the 87.5 MHz core clock, and with 69 busy groups it is 97%.
Seed 311:

```
648300000 ps: tb: pause 1 ends, both halves waiting from 626.0 us, last SDRAM write at 628.3 us
648306667 ps: tb: rate window starts after 380 evictions and 380 fragments
link a: 12000 rows in the rate window, 3235 words (21.6 us) waiting for credit
link b: 12000 rows in the rate window, 3235 words (21.6 us) waiting for credit
tb: 24000 rows in the window from 648.3 us to 1009.9 us, 66.38 M rows/s (minimum 70.00)
tb: ERROR row rate 66.38 M rows/s in the window, below the minimum
tb: 171 evictions in the window, 0.473 M evictions/s (minimum 0.000)
```

The spill probe (`-DSPILL_PROBE`), counting inside the window only, gave:

| Seed | Core cycles | Dispatcher waiting on an engine | On an evicting engine | Accepts |
|---|---|---|---|---|
| 301 | 29,750 | 3,112 (10.5%) | 540 | 17,303 |
| 302 | 30,201 | 3,401 (11.3%) | 844 | 17,310 |
| 305, descending | 29,750 | 1,968 (6.6%) | 281 | 9,300 |
| 311 (`rate_filling_n31_3`) | 31,637 | 5,159 (16.3%) | 760 | 17,421 |
| 311, descending | 31,352 | 4,043 (12.9%) | 529 | 9,300 |

Engine 0 of seed 311, with 69 busy groups and 3,991 accepts, had its input FIFO full
for 8,906 cycles of the window, and no other engine for more than 483. Engine 0 of
seed 301 (3,330 accepts) had it full for 2,500 cycles and engine 4 of seed 302 (3,525
accepts) for 4,792. About 85% of the dispatcher's waits fell while the engine it
waited on was not evicting, so most of the loss is the accepted rows themselves and
the rows queued behind an eviction. Grant waits were two cycles per eviction, so the
stop of an eviction is its read and write-back.

```
probe: dispatcher 23970 rows, 5159 cycles stalled on an engine input (760 on an evicting engine), 0 on a token, 5115 with the count full, 2544 with neither half valid
probe: engine 0 32 evictions, 3991 accepts, 32 allocations, stopped 85 drain, 64 grant, 1120 read, 256 write, input full 8906, refused 4843
```

## Checks of the check

The results of the failing runs were compared with the model by hand, since the
runner stops at the testbench's verdict: `model.frames2results` and `model.check
--records counted` gave PASS with 1,319 groups and 10,319 rows for seeds 302, 309, 311
and 312. The runs of seeds 301 to 313 that passed were compared by the runner.

The same load at N = 8 and N = 16 (seed 301, scratch cases outside the repository)
passed at 70.59 M rows/s and 0.503 M evictions/s, in 44 s and 72 s. Three copies of
the N = 8 case show each check failing on a bad input:

| Copy | Result |
|---|---|
| `rate 71` | FAIL, `tb: ERROR row rate 70.59 M rows/s in the window, below the minimum` |
| `eviction_rate 600` | FAIL, `tb: ERROR eviction rate 0.503 M evictions/s in the window, below the minimum` |
| `W` removed from half B | FAIL, `tb: ERROR rate window not measured, half a from 447186667 ps, half b from 0 ps, last row ends at 787186667 ps` |
| `P` removed from half B, deadline 2,000 us | FAIL, `tb: ERROR simulated time limit of 2000 us reached`, half A still waiting at its pause |

The model unit tests check that the pattern refuses a fill that leaves an engine with
free heaps (with the fill cut to 100 new groups), and that a row file rejects `P`
without a time, `P 0`, `P x` and `W 1`.

In every run the pause ended 20 us after the last SDRAM write, to the 40 ns poll of
the testbench (628.3 us and 648.3 us above), and the window started one link word
later on both halves.

## Other runs

`make test-top TEST_JOBS=4` on c28c76a gave 82 passed, 0 failed, with lock_loss_eth a
listed miss, in 6 min 50 s. `make test-icarus TEST_JOBS=2` on b500b19 gave 2 passed
(few_groups 68 s, retrain_early 73 s), so the changed testbench still builds and runs
in Icarus. The model unit tests gave 71 passed, among them the filling pattern and the
`P` and `W` lines. `make test-long TEST_JOBS=4` on b500b19
took 7 min 43 s:

```
KNOWN-MISS rate_filling_n31_1: ... tb: ERROR row rate 69.53 M rows/s in the window, below the minimum
KNOWN-MISS rate_filling_n31_2: ... tb: ERROR row rate 69.71 M rows/s in the window, below the minimum
KNOWN-MISS rate_filling_n31_3: ... tb: ERROR row rate 66.38 M rows/s in the window, below the minimum
KNOWN-MISS rate_filling_n31_4: ... tb: ERROR row rate 69.50 M rows/s in the window, below the minimum
KNOWN-MISS rate_filling_n31_descending: ... tb: ERROR row rate 66.98 M rows/s in the window, below the minimum
PASS rate_evict (111 s, 70.47 M rows/s, 0.341 M evictions/s, 70.43 M rows/s, 1110 evictions, 1878 spill fragments)
PASS rate_evict_n31_540 (239 s, 70.47 M rows/s, 0.562 M evictions/s, 70.45 M rows/s, 0.562 M evictions/s, 2033 evictions, 2801 spill fragments)
PASS rate_evict_n31 (243 s, 70.48 M rows/s, 0.442 M evictions/s, 70.45 M rows/s, 1532 evictions, 2300 spill fragments)
PASS rate_hot_lowest (33 s, 70.59 M rows/s)
PASS rate_hot (36 s, 70.59 M rows/s)
PASS rate_random (43 s, 70.35 M rows/s)
PASS rate_random_lowest (46 s, 70.54 M rows/s)
PASS spill_count_n30 (130 s, 1263 evictions, 2031 spill fragments)
PASS spill_count_n31 (138 s, 1262 evictions, 2030 spill fragments)
5 known misses, not counted
9 passed, 0 failed
```

The five known misses gave the same figures as the runs above, and their simulations
took 97 to 132 s each. The nine older cases give the figures of the release run on
8a485e4, so the changed testbench keeps their rates.

## On the mended RTL

Since a0f9c42 an accept keeps the rows of other sets behind it (run record
2026-12-25-row-rate-filling-heaps). On 7c18bb5 `make test-long` passed all five cases
at 70.59 M rows/s over the window, 0.503 M evictions/s (run record
2026-12-25-checks-without-layout). The other thirteen draws (seeds 301, 303 to 308, 310,
313 to 315, 319 and 320, as scratch copies of rate_filling_n31_1 with only the seed
changed, outside the repository) all passed at 70.59 M rows/s on the RTL of 65145c2
(`python3 scripts/run_tests.py --jobs 3 --work build/scratch/tb <the 13 case files>`,
13 passed, 0 failed), among them seed 315, which gave below 69 M rows/s on b6c9c16.

## Runs

```
python3 scripts/run_tests.py --simulator verilator --jobs 4 --work build/tb/verilator-filling rate_filling_n31_1 rate_filling_n31_2 rate_filling_n31_3 rate_filling_n31_4 rate_filling_n31_descending <N = 8 copy> <N = 16 copy> <rate 71 copy> <eviction_rate 600 copy> <copy without W on half B> <seeds 306 to 313>, on c28c76a (seeds 301 to 305)
python3 scripts/run_tests.py --simulator verilator --jobs 4 --work build/tb/verilator-filling <seeds 314, 315, 319, 320> <descending, seeds 311, 315, 319>, on c28c76a
python3 scripts/run_tests.py --simulator verilator --jobs 4 --work build/tb/verilator-filling-probe --build-options=-DSPILL_PROBE rate_filling_n31_1 rate_filling_n31_2 rate_filling_n31_descending <N = 8 copy>, with the testbench of c28c76a (seeds 301, 302 and 305)
python3 scripts/run_tests.py --simulator verilator --jobs 4 --work build/tb/verilator-filling-probe --build-options=-DSPILL_PROBE rate_filling_n31_1 rate_filling_n31_2 <seed 301 with busy rows on random halves> <busy groups filled first> <fill shuffled>, before c28c76a, whose probe still counted the fill
python3 scripts/run_tests.py --simulator verilator --jobs 2 --work build/tb/verilator-filling-probe --build-options=-DSPILL_PROBE rate_filling_n31_3 rate_filling_n31_descending, on b915b6e (seed 311)
python3 -m model.frames2results and python3 -m model.check --records counted on the dumps of seeds 302, 309, 311 and 312
python3 -m unittest discover -s tests/unit
make test-top TEST_JOBS=4
make test-long TEST_JOBS=4, on b500b19
make test-icarus TEST_JOBS=2, on b500b19
python3 scripts/run_tests.py --simulator verilator --jobs 1 --work build/tb/verilator-filling <N = 8 copy without P on half B, deadline 2000>
```

## Not run or not checked

The new cases were run in Verilator only. `make test-coverage`, `make test-gate`, the
eviction sweep and the overflow set were not run, nor `make ci` as a whole (its lint,
synthesis and planted faults do not read the testbench). Each draw was run once, with
nominal clocks and without stalls or skew.

Half of the random draws pass on b6c9c16, and only seeds 311 and 315 fall below 69 M
rows/s. The load leaves two details open, the order of the fill and the half
of each busy row, and three variants of seed 301 were run as scratch row files: busy
rows on random halves (70.22 M rows/s), the busy groups filled first (70.30 M rows/s,
557 evictions in the run) and the fill shuffled (70.02 M rows/s, 579 evictions). None
failed, so the busiest engine's share of busy groups stays the main cause found. The
four cases are chosen draws, and an RTL change that passes them should also be run on
the seeds above that pass today.
