# Spill and merge with the row count

The spill and merge unit now carries each fragment's row count through the store
(RTL of 8e024a9). The writer takes `spill_count` of the started engine with beat 0
and hands it to the sending side with the fragment. Below N = 31 the fragment is
written as 3 + 2N words with the count as word 2 + 2N. At N = 31 the fragment keeps
its 64 words, a third write command puts the count at word 16,515,072 + 4c + i after
the header word, and the chunk counter stops at the smaller of CHUNKS and 64,000.
The reader reads the four count words of a chunk with one command after its header
words at N = 31. It recognizes a fragment's last entry from f, as the slot that
brings the non-zero slots up to f or as the last zero entry. Below N = 31 such a
slot entry is held until the count word has been parsed, and the zero slots after it
are passed over. `merge_count` carries the count on that entry and 0 on every other
entry and on `merge_end`. In card_top, `spill_count` is tied to 0 and `merge_count`
is left open until integration.

The Query offload card specification (Spill and merge, Merge) said that the reader
holds each entry until it knows whether another entry follows. That did not say how
the reader knows it, and holding every entry would need a second entry register. The text now names
the last entry from f and says that only that entry is held.

## Bench

The engine models of the spill unit bench send each heap's row count on
`spill_count` with beat 0 and its complement on every other beat, and add the count
of every row (1) and re-injected entry (`merge_count`) to the heap. The monitor
predicts the count word, the count table write and read at N = 31 and the count of
every merge entry, and checks that every command starts at a multiple of its length
rounded up to a power of two. Records are compared on their row counts as well as
their rows. Scenario 4 runs at N = 3, 30 and 31, each with abandoned passes and a
split partition. The capacity scenario also runs at N = 31 with CHUNKS = 10 in
`make test` (run capacity-wide).

```
PASS s4 abandoned passes at N = 30: exact (19 abandoned, 14 halvings, 6 completed sub-passes, split depth 3)
PASS s4 N = 30: row count of every group summed over its fragments (205 fragments, 927 counts merged)
PASS s4 abandoned passes at N = 31: exact (16 abandoned, 13 halvings, 4 completed sub-passes, split depth 3)
PASS s4 N = 31: row count of every group summed over its fragments (227 fragments, 860 counts merged)
PASS s7 port rules over every scenario (0 violations, 12216 entries, 7643 counts and 322617 write words checked)
```

| Run | 7d28305 | 555b79e |
|---|---|---|
| `make -C tb/unit/spill test` | 53 passed (seed 1) | 67 passed, seeds 1 to 4 |
| `make -C tb/unit/spill planted` | 24 caught, 0 missed | 26 caught, 0 missed |
| words written per fragment, N = 30 | 62 + 1 header | 63 + 1 header |
| words written per fragment, N = 31 | 64 + 1 header | 64 + 1 header + 1 count |

The planted faults `count_entry` (the count one entry late) and `count_zero` (the
dispatcher model takes a count of 0) were caught as "merge count" and "row count".
The anchors of planted.py were not moved. The check of scenario 4 is now named
"s4 abandoned passes at N = 3", which still contains the anchor "FAIL s4 abandoned
passes".

Three broken copies of the RTL were also run once with the bench of c10d26f
(Verilator, seed 1) and are not kept:

| Copy | Scenario | First report | Checks failed |
|---|---|---|---|
| writer takes the count with the last beat | 1 | `write data: word 6 of the write at 020000: 00000002 expected, fffffffd seen` | 4 of 6 |
| reader sends the last slot entry at once, without its count | 1 | `merge count: pass 53 to 941 entry 0 of 151, key 0003564662d70012 rank 00000016558aaf6f: count 1 expected, 0 seen` | 3 of 6 |
| writer leaves out the count table write at N = 31 | 4 | `write command order: write fc0800 of 1 words expected, 020100 of 64 seen` | 5 of 14 |

`make -C tb/unit/spill capacity-full` (seed 1, outside CI) runs scenario 5 on the
full store. The first run at N = 31 failed the merge stream check on four passes:

```
cycle 22491131: merge stream: pass 169 to 169 entry 0 of 1078580: key 000230fe3cb60002 rank 0000000028b005a3 expected, key 0002deea1f8b0003 rank ebc156aaaa41b65b end 0 seen
```

The cause was the monitor, not the unit. A pass of one partition at N = 31 sends
about 1,078,600 entries, and the monitor's expected stream kept 524,288 and wrapped,
while the records of the same query were exact. The full store run now keeps
2,097,152 entries and reports a longer pass as a testbench capacity violation.

| Full store, seed 1 | Stored | Guaranteed | Overflow at | Core cycles | Wall time |
|---|---|---|---|---|---|
| N = 5, 65,024 data chunks | 260,084 | 260,081 | 260,085 | 37,819,933 | 82 s |
| N = 31, 64,000 data chunks | 255,988 | 255,985 | 255,989 | 86,650,046 | 234 s |

Both runs passed all 7 checks, with 260,084 and 255,988 counts checked at the
merge. The guaranteed counts are 4C - 3P - R with the bench's P = 4 partitions and
R = 3 flushed heaps, not the specification's 1,024 and 768.

## Row check of the SDRAM model

`tb/models/sdr_sdram.v` stops the simulation with `$fatal` when a READ or WRITE
falls at or below the column of the one before in the same activation. The
controller opens a row for each command and steps the column by one, so that is a
burst that has wrapped inside its row. The check has no switch, so it is active in
every simulation that uses the model: the SDRAM unit bench, the controller run of
the spill bench, the top-level cases and the gate-level run.

It was shown to fail on a planted crossing. `make -C tb/unit/sdram row-check` runs
the controller bench with `+cross_row`, which writes four words from column 510
(commit 7fdd811):

```
FATAL: .../tb/models/sdr_sdram.v:270: sdram_controller_tb.device_high at 201924.750 ns: burst wrapped inside row 72 of bank 3, column 0 after 511
exit status 1
```

The target passes only on that message and a non-zero exit, and `make -C tb/unit/sdram
test` runs it after the bench, which passes its 24 checks with the check active.

## Card and synthesis

`make test TEST_JOBS=2` on 555b79e passed in 8 min 33 s: the 57 model unit tests,
every unit bench (SDRAM 24 and the row check, spill 67) and the CI set of the
top-level testbench with 73 passed, 0 failed and lock_loss_eth a listed miss.
groups_700 wrote 715 fragments. `make lint` passes on the same commit.

`make ooc UNIT=spill_merge` (synth_ecp5 -nowidelut -abc9, nextpnr at 117 MHz):

| Commit | LUT4 | CCU2C | LUTs | FF | EBR | seed 1 | seed 2 |
|---|---|---|---|---|---|---|---|
| 7d28305 | 1,608 | 102 | 1,812 | 907 | 4 | 138.50 MHz | 134.21 MHz |
| 8e024a9 | 1,951 | 105 | 2,161 | 1,141 | 4 | 130.87 MHz | 131.58 MHz |

In a synthesis with the hierarchy kept (`synth_ecp5 -top spill_merge -nowidelut
-abc9 -noflatten` on the three files of rtl/spill), the first version of the reader
(c7c9db4) took 820 LUT4 against 370 on 7d28305, because its 128 count bits were
loaded in three places of the parser's state logic. With the count words in a block
of their own, loaded and shifted by enables, and `merge_count` formed from a
last-entry flag, it takes 515. The writer grew from 732 to 923 LUT4, mostly for the
six-way select of the 32-bit count. The unit grows by 349 LUTs to 2,161, under the
requirements' 3,000 for it, and the specification's Resources table still shows the
unit at 1,838 from an earlier commit.

## Not run or not measured

The SDRAM cycles per fragment were not measured, because the bench does not time
the controller per fragment. The table of the Write path remains derived. The card
has run only with `spill_count` at 0, so no top-level case has carried a row count
through the store. Overflow with all 1,024 partitions in use, at 256,256 and 252,160
evictions, has not been run. The full store has not been run with the SDRAM
controller and devices. The out-of-context figures are not a routed card.
