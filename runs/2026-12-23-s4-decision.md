# Probe S4 decision a cycle ahead of the sequencers

On seeds 1 and 3 of the ninth full-size round (hardware of 606ce3b) the worst core
path started at engine 4's registered root syndrome, went through the corrector's
odd test and the S4 error and decision terms, and ended on the enables of the
eviction and repair sequencers, 12.26 and 11.92 ns against 11.43 ns, with 10.1 to
10.4 ns of routing. The sequencer flops sit with the units they feed (the spill
request, the control port of the memories), so the S4 decision fanned out across the
engine's box and beyond it.

## Change

In b66e535 an eviction or a read error decided at S4 in cycle t reaches the
sequencers in cycle t+1, from four flops loaded at the end of cycle t (`evict_next`,
`error_next`, `error_next_bad` and the words that failed) and from the S4 registers,
which hold an evicting row through cycle t+1. No row issues in cycle t+1 and the
repair words are held from then on. The uncorrectable test now ends in one flop, and
the S4 decision reaches only the probe's own pointers, valid bits and write-cycle
flops. The rule is in the specification, section Squash and replay.

In fa9d1f7 each engine's metadata RAM moved from the end of the sift levels' row to
the probe's row, beside the key store, since its write data comes from the S4
registers. In ec87fef no row issues in the cycle of a repair's directory write,
which came in the cycle after the repair ended and met the directory read of the
repeated row (below).

## Engine alone

The heap engine was synthesized as `make ooc UNIT=heap_engine` does and placed and
routed out of context at 117 MHz (`--placer static --threads 1`, seeds 1 and 2 side
by side), with its EBRs held in engine 0's box of the card in sift order by a
pre-place script, as in the engine RAM layout record.

| Engine | EBR layout | Seed 1 (MHz) | Seed 2 (MHz) | Worst path, seed 2 |
|---|---|---|---|---|
| 09fcd6d | metadata after level 4 | 101.61 | 100.83 | S4 key check into the metadata write data, 2.14 / 7.77 ns |
| b66e535 | metadata after level 4 | 103.11 | 99.69 | the same, 2.14 / 7.89 ns |
| b66e535 | metadata beside the key store | 102.16 | 102.65 | level 1 RAM to level 2 read address, 6.71 / 3.03 ns |

Seed 1 is limited by the sift step from level 1 to level 2 in every row (6.15 to
6.71 ns of logic, 4.10 ns of it the EBR's clock-to-output). The paths through the
root corrector into the probe's valid bits and the free pool, which the path
estimate found on seed 1 of 09fcd6d, are gone from its list on b66e535. The engine
still misses its 117 MHz margin target by the sift step.

## Checks

- `make model` on fc71058: the engine model starts the eviction and the repair a
  cycle after S4, 1,685,904 and 1,887,648 states, and `make model-planted` catches
  20 of 20 variants, two of them new (a row that issues in the cycle after an
  eviction decision or after a read error). Details are in the protocol model
  checks record.
- The pipeline bench follows every row kept at S4 to its next issue (tb/unit/engine,
  section Rows kept at S4). `make -C tb/unit/engine broken` runs it on broken copies
  of the engine, and each copy of the table there fails it except the one that
  drops the token terms, which no bench can reach.
- The same bench found that a row repaired for its directory word read the old word
  again when it issued in the cycle of the repair's write, so one flip gave two
  corrected events. The check failed on b66e535 and on 09dfc6a and passes on
  ec87fef. `make -C tb/unit/engine test-verilator` gives 3,806 passed, 0 failed on
  ec87fef.
- `make test TEST_JOBS=2` on b66e535: 64 passed, 0 failed. `make test-long
  TEST_JOBS=2` on the RTL of b66e535: rate_hot 70.59, rate_random 70.35 and rate_evict 70.41 M
  rows/s at 0.612 M evictions/s, the figures of 392f223; rate_evict_n31 stays a
  listed miss at about 65 M rows/s.
