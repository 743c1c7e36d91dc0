# Review of the accept rule of the heap engine

The accept rule of a0f9c42 lets a row of another set stay at S4 behind an accept. At N = 2
an accept of group 600 sifts through a level 1 word with a single flip, and the sift's
rollback holds the probe for ten cycles. When a row of group 603 whose key word has a
single flip reaches S4 in the first cycle of that hold, its read error stays at S4
through the hold. `error_next` is loaded from `s4_error`, which has no term for the hold,
so the repair sequencer takes the error in every cycle of the hold and once more when
the row leaves. The one key flip is corrected 11 times. With one row fewer between them,
the sift's correction and the probe's fall in one cycle, and `event_ecc_fixed`, the OR
of the two, pulses once for two words. Before the change the accept squashed every row
behind it and S4 stayed empty through its own rollback.

The RTL is not changed. The case is scenario 23 of `engine_tb` (42cbac7), which runs 0
to 9 rejected rows of group 602 between the accept and the row of 603. On the RTL of
7c18bb5 (Verilator, seed 1, `+only=23`):

    2 rows between: 1 probe corrections, 1 event_ecc_fixed pulses
    3 rows between: 11 probe corrections, 12 event_ecc_fixed pulses
    FAIL a probe read error is corrected once, also in a sift hold (at 197840000)
    FAIL two corrected words give two event_ecc_fixed pulses (at 197840000)
    121 passed, 2 failed

| Engine RTL | Scenario 23 | 2 rows between | 3 rows between |
|---|---|---|---|
| c108ad5, main before the merge of a0f9c42 | 123 passed, 0 failed | 2 pulses | 2 pulses |
| 7c18bb5 | 121 passed, 2 failed | 1 pulse | 12 pulses, 11 probe corrections |

The run on c108ad5 used a copy of the bench of 42cbac7 under build/ without the counts of
the accept rule, whose signals that RTL does not have. The squash rule itself was run on
the bench of 0fab2ac: seeds 1 to 15, the default layout and `+sets`/`+tags` of 4/2, 8/1,
16/2, 32/1 and 64/4, scenarios 0, 1, 2, 11, 15, 16, 19, 20, 21 and 22, one
`engine_tb +seed=S +sets=L +tags=T +only=K` run each on the Verilator build of
`make test-verilator`. The 900 runs gave 30,510 passed, 0 failed in 4 min 52 s on four
jobs. Scenario 15 on 4 sets and 2 tags timed out on the bench's earlier wait of 400,000
cycles for the end tokens, on the RTL before and after a0f9c42, because the twelve ways of
a set thrash at N = 31, so the bench waits 8,000,000 cycles with `+sets`.

Two launches in consecutive cycles, which the accept rule makes possible, reach the
sift's queue of two pending launches when a rollback follows them. A copy of the bench
of 42cbac7 under build/ with a monitor of the sift counted 892,417 launches in
consecutive cycles and 55 rollbacks that queued two launches in 180 runs of scenarios 16
and 22 (seeds 1 to 15, the six layouts above), which gave 23,940 passed, 0 failed.

`make -C tb/unit/engine test-verilator` on 42cbac7 gave pipeline 1,677, count 238 and
sift 8 passed with 0 failed, and engine 495 passed, 2 failed, which stops the target
before the replay bench. `make -C tb/unit/engine replay` then gave 2,415 passed, 0
failed. `make -C tb/unit/engine engine` (Icarus, seed 1) gave engine 495 passed, 2
failed in 7 min 5 s, with the same two reports and counts. Scenario 17 (double flips) was left out of the layouts on fewer sets. There its token
wait fails after the uncorrectable errors on the RTL before (b6c9c16) and after the
change. The bench goes on without the clear that follows an abort on the card, and the
cause was not examined. The top-level cases were not run.
