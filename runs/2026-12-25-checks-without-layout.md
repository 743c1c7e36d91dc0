# Release checks without place and route, on 7c18bb5 and 0d6b3c3

7c18bb5 brings together the registered push of the free-heap pool (83c4f55), the
three Ethernet and reset mends (9a5ba45, af13aea, a7b4588 and 839c8df), the restored
release checks (b518ac4, 89e77f3, e6346cc) and the accept that keeps the rows of other
sets behind it (a0f9c42, 4f363f6).
`make release` was not run, because each seed routes for more than five hours and two
overflow cases take more than four, longer than a run on this machine could last. Its
other checks were run one by one on a fresh clone of 7c18bb5 with an empty build folder
and an empty HOME, in three shells side by side, from 10:41 UTC:

```
make ci; make test-long TEST_JOBS=5; make test-coverage TEST_JOBS=5; make test-icarus TEST_JOBS=3; make test-gate
make test-evict-sweep TEST_JOBS=4; make model; make model-planted
make test-overflow OVERFLOW_JOBS=5 TEST_CASES="overflow_below overflow_above overflow_run overflow_above_n30 overflow_above_n31"
```

Two seeds of the card of b6c9c16 were routing on the same machine at the time.

| Check | Result | Time |
|---|---|---|
| `make ci` | pin plan, flow settings, crossing table (86 rows), lint; 85 top-level cases passed, lock_loss_eth a known miss with its records equal; unit benches all pass (engine 4,712, Ethernet 110, control and dispatch 202); 11 of 14 planted faults caught, 3 equivalent; pack 75,716 logic cells (90.5%), 46,981 flip-flops, 194 EBRs | 10:41 to about 11:01 |
| `make test-long` | 14 passed: rate_hot and rate_hot_lowest 70.59 M rows/s, rate_random 70.35, rate_random_lowest 70.54, rate_evict 70.43 at 0.341 M evictions/s, rate_evict_n31 70.45 at 0.442 M/s, rate_evict_n31_540 70.45 at 0.562 M/s, spill_count_n30 and spill_count_n31, and rate_filling_n31_1 to 4 and rate_filling_n31_descending at 70.59 M rows/s over the window (0.503 M evictions/s) | about 12 min |
| `make test-coverage` | 85 passed, 3,553 of 3,728 lines of rtl/ hit (95.3%), at or above the target of 90% | |
| `make test-icarus` | few_groups and retrain_early pass, with 39 outputs watched for unknowns | |
| `make test-gate` | RAM check and few_groups on the synthesized card pass | ended 11:31 |
| `make test-evict-sweep` | 17 passed, every point 70.47 M rows/s or more from the first eviction, up to 1.391 M evictions/s at N = 8 | |
| `make model` | link 5,209,514 states (225 s), engine one set 2,210,382 (260 s), two sets 2,178,615 (207 s, without the count flip), one slot 581,520 | |
| `make model-planted` | 26 variants caught (4 link, 22 engine) | ended 11:32 |
| `make test-overflow`, five cases | overflow_above (256,260 evictions, 1,365 s), overflow_run (260,352, 1,367 s), overflow_above_n30 (256,260, 3,193 s) and overflow_above_n31 (252,164, 3,324 s) end with the overflow status; overflow_below (N = 8) exact at the guaranteed count, without the overflow status (256,767 evictions counted, 7,891 s) | |

The rates of the long set and the sweep are those of the release run on 8a485e4 to the
last digit, and the five filling cases, which failed on b6c9c16 at 66.38 to 69.71 M
rows/s (run record of the row rate while the resident heaps fill), now run at the link
rate of their window.

## Second run, on 0d6b3c3

The review of the accept rule then found two miscounts of ECC_CORRECTED (design review
A2 and A3), and 65145c2 decides a probe read error only in a cycle without a sift hold
and counts the corrections of a cycle. The same three shells ran on a fresh clone of
0d6b3c3 from 12:05 UTC; its RTL is that of the commit that adds this record.

| Check | Result |
|---|---|
| `make ci` | 85 top-level cases passed, lock_loss_eth a known miss; 74 model unit tests; unit benches all pass (engine 4,835 with engine_tb's scenario 23, Ethernet 110, control and dispatch 202); 11 of 14 planted faults caught, 3 equivalent; pack 75,642 logic cells (90.4%), 46,999 flip-flops, 194 EBRs |
| `make test-long` | 14 passed, every rate as on 7c18bb5 to the last digit |
| `make test-coverage` | 85 passed, 3,558 of 3,733 lines of rtl/ hit (95.3%), at or above the target of 90% |
| `make test-icarus` | few_groups and retrain_early pass |
| `make test-gate` | RAM check and few_groups on the synthesized card pass |
| `make test-evict-sweep` | 17 passed, every point 70.47 M rows/s or more from the first eviction |
| `make model`, `make model-planted` | the state counts of the first run; 26 variants caught |
| `make test-overflow`, five cases | overflow_above (256,260 evictions, 1,299 s), overflow_run (260,352, 1,348 s), overflow_above_n30 (256,260, 2,893 s) and overflow_above_n31 (252,164, 2,986 s) end with the overflow status; overflow_below (N = 8) exact at the guaranteed count, without the overflow status (256,767 evictions, 6,833 s) |

Not run: place and route (`make pnr-seeds`) and the flash images, which need a routed
seed; overflow_below_n30 and overflow_below_n31, each over four hours at the guaranteed
count.
