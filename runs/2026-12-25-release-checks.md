# Release checks that could not fail

Three checks of `make release` passed whatever they measured. The coverage run printed
its figure and returned success at any value. A case marked `known_miss` was printed as
`KNOWN-MISS` and not counted however it failed, because the runner raised on the FAIL
verdict before its record check ran, so lock_loss_eth hid any wrong record, wrong
RESET_CAUSE or time-out. The four-state run watched 15 outputs, without reconfigure_n,
flash_mosi, sdram_a, sdram_ba and mdio_io, and the PROGRAMN report of the testbench
compares reconfigure_n with 0 and 1 only.

## Fix

In b518ac4 the coverage run fails below 90% of the lines of rtl/. In 89e77f3 a known miss
names the errors it gives (`known_error` lines). The case counts as a known miss only when
the simulation prints exactly those errors, each once, the verdict counts no other, and
the results then equal the model. Every other outcome is FAIL. lock_loss_eth lists the
two host errors of its cut frame. In e6346cc the testbench watches every output pin of
the card but the data pins rgmii_txd and sdram_dq, adds the clock outputs and the DQ
output enable, and checks reconfigure_n at every change as well.

## Runs

Each check was run on a bad input, on b6c9c16 (a copy made with `git archive`) and on
the commit of its fix. The lock_loss_eth runs used the tree of 89e77f3 with the
testbench change of e6346cc, which acts only in Icarus.

    make test-coverage TEST_CASES=few_groups TEST_JOBS=4
    python3 scripts/run_tests.py lock_loss_eth build/plants/lock_loss_eth_cause.case \
        build/plants/lock_loss_eth_deadline.case --jobs 4
    python3 scripts/run_tests.py lock_loss_eth --jobs 4 --rtl-list build/copies/resend_record/rtl.f \
        --work build/copies/resend_record/tb
    python3 scripts/run_tests.py --set icarus --simulator icarus --jobs 1 --work build/tb/icarus-plant \
        --build-options "-s force_unknown build/plants/force_unknown.v" few_groups

The planted cases are copies of lock_loss_eth with RESET_CAUSE expected as 0x00200001
and with `deadline 200` (the case ends at 277.2 us). The planted RTL is a copy of
result_drain.v that flips bit 0 of the last word of every frame from the first resend
of a query on. The planted module forces `tb_top.flash_mosi` (or `tb_top.reconfigure_n`
in retrain_early) to x 2 us after the card's first frame.

    coverage: 2743 of 3685 lines of rtl/ hit, 74.4 %, below the target of 90 %, per file in ...
    1 passed, 1 failed
    FAIL lock_loss_eth_cause: tb: FAIL, 3 errors, at 277.2 us, beside the known miss: register check after the query failed
    FAIL lock_loss_eth_deadline: tb: FAIL, 3 errors, at 200.0 us, beside the known miss: simulated time limit of 200 us reached
    FAIL lock_loss_eth: frames2results failed: frames2results: query 0 (ends .../dump.txt:5): record CRC 0x5287fb66, records give 0xbac85768
    FAIL few_groups: tb: FAIL, 1 errors, at 121.0 us: 23022576 ps: tb: ERROR unknown control output 0011010111000000000000000111100001001x1
    FAIL retrain_early: tb: FAIL, 1 errors, at 128.7 us: 23020000 ps: tb: ERROR unknown control output 00011101110000000000000001111000010010x

In the planted RTL the host saw only the two known errors, and the wrong record showed
only in the record check, which b6c9c16 never ran for this case.

| Run | b6c9c16 | fix |
|---|---|---|
| coverage, few_groups alone | 74.4%, 1 passed, 0 failed, exit 0 | 74.4%, 1 passed, 1 failed, exit 2 (b518ac4) |
| lock_loss_eth | KNOWN-MISS | KNOWN-MISS, records equal the model (89e77f3) |
| lock_loss_eth, RESET_CAUSE 0x00200001 expected | KNOWN-MISS, exit 0 | FAIL, exit 1 |
| lock_loss_eth, 200 us limit | KNOWN-MISS, exit 0 | FAIL, exit 1 |
| lock_loss_eth, resent frames with a flipped bit | KNOWN-MISS, exit 0 | FAIL, exit 1 |
| few_groups, flash_mosi forced to x | PASS | FAIL, 1 error (e6346cc) |
| retrain_early, reconfigure_n forced to x | PASS | FAIL, 1 error |

On e6346cc `make test-coverage TEST_JOBS=4` gives 82 passed, 0 failed, lock_loss_eth a
known miss with its records equal to the model, and 3,508 of 3,685 lines of rtl/
(95.2%) in 5 min 28 s. `make test-top TEST_JOBS=4` gives the same 82 passed and the
known miss in 3 min 43 s. `make test-icarus TEST_JOBS=2` gives 2 passed, 0 failed in 1 min
37 s, with no unknown level at the 39 watched outputs. The model unit tests give 70
passed, among them the new tests of the case rule and of the error match.

## Open

`make test-gate` was not run, so the gate-level build of the changed testbench, which
ties the DQ output enable low, has not been compiled. A known error is matched by its
text, so another fault that gives the same two host errors in lock_loss_eth would still
be excused, although its records and registers are checked. `UNEXPECTED-PASS` still
counts as neither passed nor failed. The four-state check samples at oscillator and TXC
edges (reconfigure_n at every change), does not watch rgmii_txd or sdram_dq, and runs
on two cases in which the flash, MDIO and reconfiguration pins stay idle.
