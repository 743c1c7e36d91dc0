# Order and row count on the whole card

The query order and the per-group row count are now in the RTL of every unit: the
settings copied at arm and QUERY_ORDER in query control and the register file, the rank
word and the count field in the dispatcher, the row count store with its forwarding in
the engines, the count word and the count table in the spill unit, and the counted record
in the drain. The unit work is described in the run records of the engine row count, the
engine count bench, the spill row count, the order and records, and the order and count
cases. This record covers the card as a whole.

## Changes made at integration

The engines' count and the merge count are wired through card_top, and the top-level
runner compares counted records by default. The read-out header beat of an engine now
carries its row count in the low half of `out_rank`, which is otherwise zero on that beat,
so that the drain takes the count through the rank select it already has. With a count
bus of its own from each engine the drain had grown from 1,873 to 2,177 LUTs (16.2%,
hierarchical synthesis); with the count on the rank bus it is 2,011 (7.4%).

The floorplan script stopped on 168 of 174 engine block RAMs placed, because it did not
name the count store. The count store's EBR now sits in the probe's row beside the key
store, both read at S2 at one heap address.

Three CI cases failed on the new RTL for reasons of the cases, not of the card:

| Case | Cause | Change |
|---|---|---|
| register_pairs | expected QUERY_LIMIT and QUERY_TAG writes in the run to be ignored, which the Query settings rules no longer allow | reads back the written values; the query keeps its arm copies |
| transmit_cut_fcs | the record is 4 bytes longer, so the reset landed at byte 139 of a 144-byte frame, in the data | six rows of half A that rank below the record delay the frame; the cut lands at byte 140, the first FCS byte |
| transmit_cut_preamble | the first frame is 8 bytes longer, so the reset landed in the gap before the end frame | one row fewer in half B keeps the frame at 120 bytes; the cut lands at byte 6 of the end frame |

The reset of these cases is timed by the 25 MHz oscillator, so its byte in the frame moves
in steps of five with the frame's phase. Delays of one to fourteen extra rows gave bytes
136 to 140 and never 141 to 143, so the FCS case cuts the first FCS byte.

## Results on 90fb8e9

| Check | Command | Result |
|---|---|---|
| CI | `make ci` (RTL of 90fb8e9 with the cases before the floorplan and review commits) | lint, 66 model tests, every unit bench (engine 4,212 with 238 count checks, drain 111, control and dispatch 198, spill 67, SDRAM with the row check), 82 top-level cases passed with lock_loss_eth a listed miss, 11 of 14 planted faults caught and 3 equivalent, pack 75,268 of 83,640 logic cells (90.0%), 194 EBRs |
| counts through spill and merge | `run_tests.py spill_count_n30 spill_count_n31` | 1,263 and 1,262 evictions, 2,031 and 2,030 fragments, records exact with counts: 2 passed (93 s, 86 s) |
| row rates | `run_tests.py rate_hot rate_hot_lowest rate_random rate_random_lowest rate_evict_n31_540` | 70.59, 70.59, 70.35 and 70.54 M rows/s; rate_evict_n31_540 70.45 M rows/s from the first eviction at 0.562 M evictions/s: 5 passed |
| placement | `make place SEED=4` | floorplan places 174 engine block RAMs; estimate below |

Synthesis with the hierarchy kept (`make synth`, units table), 7d28305 against 90fb8e9:

| Unit | LUTs before | LUTs after | Growth | FF before | FF after | EBR |
|---|---|---|---|---|---|---|
| heap_engine, one of six | 9,623 | 10,023 | 4.2% | 5,710 | 6,061 | 28 to 29 |
| result_drain | 1,873 | 2,011 | 7.4% | 582 | 617 | 2 |
| dispatcher | 1,638 | 1,674 | 2.2% | 2,324 | 2,548 | 0 |
| spill_merge | 1,843 | 2,162 | 17.3% | 907 | 1,141 | 4 |
| register_file | 951 | 1,055 | 10.9% | 690 | 692 | 1 |
| flattened card | 66,167 | 69,208 | 4.6% | 43,546 | 46,161 | 188 to 194 |

The engines and the drain stay under the tenth of the requirements. The spill unit's
growth is mostly the six-way select of the 32-bit count and the reader's count words.

The placed-netlist estimate of seed 4 gives clk_core 62.39 MHz, with paths from the drain
and the spill unit through several engines' logic. The estimate has read low on every
earlier round, so the full place and route, not the estimate, decides closure.

## Runs that had not ended

The four overflow cases at N = 30 and 31 were started on 90fb8e9 with `make
test-overflow OVERFLOW_JOBS=4` and four case names. The two above the guaranteed count
passed:

```
PASS overflow_above_n30 (1666 s, 256260 evictions, 257028 spill fragments)
PASS overflow_above_n31 (1721 s, 252164 evictions, 252932 spill fragments)
```

overflow_below_n30 and overflow_below_n31 had run 2 h 25 min without ending when this
record was last written; the release 1.1 run took 4,562 s for overflow_below at N = 8
on a machine with less other work.

`make pnr-seeds` on 90fb8e9 started at 07:51. Its placement passed the floorplan, and
after about 7,950 s of router1 the four seeds still had 38,212 (seed 2), 43,257
(seed 4), 44,370 (seed 3) and 48,601 (seed 1) arcs unrouted. Seed 4 of the release 1.1
run had 46,124 left at 3,711 s and 89 at 8,217 s. The card now packs into 90.0% of the
logic cells against 85.5%, and the router is slower by more than half, so congestion
is now the first risk of closure. No timing figure of the new RTL exists yet.

`make release` on a clean clone of 55f433d started at 08:54. By 10:15 it had passed
CI (82 cases), test-long (9 cases, with spill_count_n30 and spill_count_n31), the
eviction sweep (17), coverage (95.2%, 3,508 of 3,685 lines), the four-state and
gate-level runs and the model checks (24 planted variants caught); its overflow runs
and place-and-route seeds were still running.

## Not run and open

- The place-and-route and overflow runs above.
- The model checks ran on the engine pipeline model of 9acbf2f, which this RTL
  follows; the model has not changed since.

Weaknesses found and not fixed:

- The Python model packs and accepts data frames of up to 1,500 payload bytes, while the
  interface limits them to 1,350 and the drain keeps to 1,350. No case has a frame between
  the two.
- The overflow cases above the guaranteed count add four fragments, not one eviction: by
  the Capacity arithmetic the first three evictions past the guaranteed count find free
  tail slots.
- count_flip_double aborts because its flipped word is read without a forwarded count.
  The outcome in which a newer count overwrites the flipped word first is checked only by
  the engine count bench. Both count_flip cases assume that the two halves start together
  and that no sift hold lasts 96 rows.
- The SDRAM model's row check assumes that the controller opens a row for every command.
- A row whose key word and count word both have errors may take two repairs, because the
  count check uses the raw key compare.
- The spill unit takes N = 31 from the query limit as the fragment length, so both rest on
  the arm copy holding until the next arm.
