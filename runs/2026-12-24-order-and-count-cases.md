# Top-level cases of the query order and the row count

The top-level testbench now runs queries in either order and can expect the counted
group record. `model.gen` takes `--order`, the host model writes QUERY_ORDER with the
limit and tag of each query and reads all three back, and `scripts/run_tests.py
--records counted` passes the record format to `expect`, `frames2results` and `check`.
The runner's default stays `plain` until the RTL has the row count. New case lines
arm a query with the settings written during the query before (`keep_settings`) and
start an `at` request on a state read from QUERY_STATE (`s`) or on a copy of the end
frame (`e`). The cases and their checks are listed in tb/top/README.rst, section
Order and row count cases.

The RTL of the runs below is that of 7d28305, which does not have the change. Every
run was made on ea3e214 unless its row names another commit, with `--jobs 3` or
fewer and the Verilator build of the runner. Each copy of the RTL, the model or a case
named below was made under `build/copies/` and is not committed.

## On the RTL before the change

Commands: `python3 scripts/run_tests.py --set ci --jobs 3 --work build/tb/ci` for the
plain record, `python3 scripts/run_tests.py <cases> --records counted --jobs 3 --work
build/tb/counted` for the counted record, and `python3 scripts/run_tests.py
spill_count_n30 spill_count_n31 --jobs 3 --work build/tb/plain` for the two cases of
the long set in plain mode.

| Case | Plain | Counted | First error |
|---|---|---|---|
| bottom_ties_1 | FAIL | FAIL | QUERY_ORDER reads 0 after a write of 1 |
| bottom_ties_31 | FAIL | FAIL | the same |
| rank_zero_orders | FAIL | FAIL | the same |
| order_alternate | FAIL | FAIL | the same, 3 errors for its three lowest-order queries |
| settings_run | FAIL | FAIL | the same, then QUERY_LIMIT and QUERY_TAG written in the run read 8 and 0x31 |
| settings_merge | FAIL | FAIL | the same in merge |
| settings_drain | FAIL | FAIL | the same in drain, 10 errors in all |
| count_flip_single | PASS | FAIL | counted: record not in descending rank |
| count_flip_double | PASS | FAIL | counted: the same in query 1 |
| spill_count_n30 | PASS (90 s) | FAIL | counted: the same |
| spill_count_n31 | PASS (88 s) | FAIL | counted: the same |

The host reports the missing order first:

    34064000 ps: host: ERROR QUERY_LIMIT, QUERY_TAG or QUERY_ORDER does not read back

The cases run on after an error, so the dumps show what the records would have
given. `model.frames2results` with the case's row file and `model.check` on them
fail on every lowest-order query: bottom_ties_1 with 133 differences (`group
00712db7457c15d5 row 0 expected 00000000 ffffffff, received a42c9394 00000000`), the
others with a record that is not in descending rank. The RTL of 7d28305 ignores
writes of N and the tag outside idle and has no order, which is why the settings
cases fail on their reads. In counted mode every case fails in `frames2results`,
because that RTL sends records of 12 + 8f bytes. Read as counted records their pad
and flag bytes are zero and the row of the first value stands where the count is, so
the first check that fails is the rank order of the rows.

The whole `ci` set gave 75 passed and 7 failed, lock_loss_eth a known miss, in 4 min
7 s. The 73 cases that passed before still pass, and the 7 failures are the new cases
above that need the order.

## Planted faults

Four cases pass on the RTL before the change in plain mode, and the settings cases
fail there for the order before their own check is reached. Each was run against a
planted fault to see its own check fail.

| Fault | Cases | Result |
|---|---|---|
| register_file.v copy that takes QUERY_LIMIT and QUERY_TAG in every state without a copy at arm, and card_top.v copy without its limit assertion (the fault of design review L3) | settings_run, settings_merge and settings_drain, each copied with every query in the highest order | all FAIL: the run aborted with 0x21 (`status expected 01, received 21`), the merge gave 688 groups, among them keys that were never sent (`group 0000000000000000 not expected`, 1,270 differences), and query 1 of the drain read out 6 slots of heaps of 3 (`row 0 expected b6f07d8e 90c335af, received ffffffff 00000000`, 257 differences) |
| ECC_INJECT written without its arm bit (00050080, 1c050280) | count_flip_single, count_flip_double | both FAIL: ECC_CORRECTED reads 0, and query 0 ends with records instead of 0x20 (44 differences) |
| copy of model/qoc.py that counts only the rows it accepts, used as the card's results against the true model | count_flip_single, count_flip_double, spill_count_n30, spill_count_n31 | all FAIL in `model.check --records counted`: 39, 8, 469 and 356 differences, for example `row count expected 36, received 35` |
| `at 0 s 3` on a query that does not spill | a case of 20 groups | FAIL: `request of an at line never ran` |

The L3 copy was run with `--rtl-list build/copies/l3/rtl.f --work
build/copies/l3/tb`. The settings cases of the tree, in the
lowest order, fail on that copy for the order as on 7d28305. The model copy was run
as `model.expect --records counted` from `build/copies/model_accepted` on the row
files of the counted runs. On 7d28305 ECC_INJECT takes the memory field from bits 6:4,
so code 8 reads as 0 and the flip lands in the directory word of the hot group, which
the next row corrects or finds uncorrectable. That is why both flip cases pass there in
plain mode (ECC_CORRECTED 1, and status 0x20).

The first version of settings_drain wrote RESULT_RESEND once drain was read. The
end frame had not left yet, so the resend sent nothing again, and when the end frame
had left, the final RESULT_ACK right after the resend skipped the copy. The case now
sends the resend once the end frame has arrived (`at 0 e 1`) and holds the final
acknowledgment until the second copy has arrived (`at 0 e 2`). On ea3e214 the dump of
query 0 holds the end frame twice.

## Model tests

tests/unit/test_model_case_patterns.py holds nine tests of the new options, patterns
and case lines. Each of these faults, planted in a scratch copy of the tree, failed
at least one of them (`python3 -m unittest tests/unit/test_model_case_patterns.py`):

| Planted fault | Test that failed |
|---|---|
| order not written into the row files | order option, hot group in either order |
| hot group not mirrored in the lowest order | hot group in either order |
| ties without the groups of rank word zero | rows of rank word zero returned |
| ties with a new value for every row | ties decided by row id |
| revisit in four rounds | three bursts per group |
| count-flip gap of 11 frames | gap behind the first row |
| `check --records counted` not enforced | counted check needs every count |
| runner without the `s` and `e` triggers | every case parses, state trigger |
| runner without `keep_settings` | every case parses, state trigger |

The ties test first passed with a value drawn for every row, because the extreme rows
tie on their own, and it was changed to ask for a tie on another value. `make
test-model` on ea3e214 ran 66 tests, all passing.

## Not run

The long and overflow cases were not run in full. Each new one was run once with its
deadline cut to 300 us (copies in `build/copies/smoke/`), and each started and
parsed:

| Case | At 300 us |
|---|---|
| rate_hot_lowest | 17,712 rows in 251.5 us, 70.42 M rows/s |
| rate_random_lowest | 17,776 rows in 251.6 us, 70.65 M rows/s |
| overflow_below_n30 | 257,024 fragments need 65,024 chunks (gen), 130 evictions |
| overflow_above_n30 | 257,028 fragments need 65,025 chunks (gen), model status 0x02, 131 evictions |
| overflow_below_n31 | 252,928 fragments need 64,000 chunks (gen), 122 evictions |
| overflow_above_n31 | 252,932 fragments need 64,001 chunks (gen), model status 0x02, 126 evictions |

The overflow cases ran in the build of `make test-overflow` (`--build-options
=-DSDR_SDRAM_ALL_ROWS`). They ran at 57 to 82 us of simulated time per second,
three side by side, and evicted about 0.5 M heaps per second of simulated time. The
run phase of 256,000 evictions alone is then about 0.5 s of simulated time and two
hours or more of wall time, which is why their timeout is 12 h. spill_count_n30 and spill_count_n31 are in the long set because each
takes about 90 s. Their chunk count is not measured, and the 630 and 639 partitions
that their groups fill are a lower bound, because every group is in the store after the
flush.

## Open points

* The specification (Spill and merge, Capacity) asks for a test at one eviction past
  the guaranteed count. With every tail chunk holding one fragment that eviction finds
  a free slot, and the first that can overflow is the fourth. The overflow cases above
  the guarantee therefore add four fragments, as overflow_above does.
* register_pairs expects writes of QUERY_LIMIT and QUERY_TAG in the run to be ignored,
  which the Query offload card interface (Query settings) no longer allows. It must be
  changed when the RTL takes those writes.
* The model packs data frames up to 1,500 payload bytes and its parser accepts that
  length, while the interface limits a data frame to 1,350. No check of the testbench
  catches a frame between the two.
* The count flips rest on the halves starting together and on the 96 rows of the gap
  lasting longer than any sift hold. The outcome in which a flipped count word is
  overwritten before it is read is not checked, and the testbench does not read the
  engine's nets to tell the two apart as design review row L2 proposes.
* The SDRAM model assertion on a command that crosses a row (design review row L1)
  was not written, because that model is not part of this work.
* tb/top/link_transmitter.v was changed to skip `O` lines. tb_top.v needed no change.

## Checks run

| Command | Commit | Result |
|---|---|---|
| `make test-model` | ea3e214 | 66 passed, flash image self-test 13 of 13 |
| `make lint` | ea3e214 | no warnings |
| `python3 scripts/run_tests.py --set ci --jobs 3` | ea3e214 | 75 passed, 7 failed (the new cases above), lock_loss_eth a known miss, 4 min 7 s |
| `python3 scripts/run_tests.py --simulator icarus few_groups count_flip_single --jobs 2` | ea3e214 | 2 passed |

The unit benches (`make test-units`) were not run, because no RTL changed.
