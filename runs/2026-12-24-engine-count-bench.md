# Engine row count testbench

`count_tb` drives one `heap_engine` through its ports with entries that carry a count field (`in_count`). Its expected results come from the Query offload card specification (Heap engine, sections Memories to Clear) and the interface (Error injection), not from the engine's RTL. Rows carry a count of 1 and re-injected entries carry the count that the merge gives them. The bench reads the counts at read-out (`out_count` with the header beat) and on the spill port (`spill_count` with beat 0 of a fragment).

At the end of each query a model walks the entries in arrival order. Because the probe is in order, an eviction is decided at the first row whose group has no heap while the 128 heaps, or the set and the overflow store, are full. Every row ahead of that row has then made its final decision. The model takes the victim from the next fragment's key. It checks that the victim is resident, and that it is a way of the row's set when the set and the overflow store are full. It then compares the fragment's count and f with the victim's entries since its allocation, saturated at 0xFFFFFFFF. The heaps left at the end are compared in the same way with the read-out records, or with the fragments of a flush. Each resident group must appear exactly once, every record must have f rank beats and every fragment N. The fragment rank words themselves are left to `engine_tb`.

## Tests

| Scenario | What is checked |
|---|---|
| hot group, N = 8 | 8 accepts, then 3,000 rows rejected at the root. The rows taken at the input port in a 2,000-cycle window must be 2,000, and the read-out count 3,008 |
| interleaved groups, N = 4 | 2 to 5 groups in turn, all rejected, so that rows of a group are 2 to 5 cycles apart and use forwarding registers 2 and 3 or the word read. 1,000 rows must be taken in 1,000 cycles, and the counts must be exact |
| six groups at random | rejects spread at random over six groups, exact counts |
| accepts, rejects and allocations | 5,000 rows over up to 119 groups at N = 1, 8 and 31, 10% input gaps, `out_ready` 70% |
| hot group between accepts | every seventh row is a row of one of four other groups, mostly accepted, so the hot group is squashed and refilled |
| one set | 12 groups in set 77 (four ways and the overflow store) with no eviction, then 16 groups in set 78 whose ways are evicted |
| tag matches | four groups on one set and tag with different keys, a fifth tag on that set and the same tag on the next set, so rows retry from S3 and S4 |
| evictions | 400 groups at N = 7, 300 at N = 1, 200 at N = 31, and a hot group among 300 evicting groups at N = 2 |
| re-injected entries | 150 fragments of 60 groups at N = 8, 1 to 8 entries each with count 0 but the last, which carries the fragment count (some above 0xF0000000), read out once and flushed once |
| saturation | 0xFFFFFFF0 then 40 rows, 0xFFFFFFFF twice, 0x80000000 twice, 0x7FFFFFFF + 0x80000000, 0xFFFFFFFE + 1 + 0, 0xFFFFFFFE + 0, and 0xFFFFFFF0 then 2,000 hot rows, then ten saturated heaps evicted, and the same heaps allocated again after a clear |
| count word flips, at S4 | the reject at S4 in cycle t writes a flipped word, read by a row of the heap after idle, at t+4 with no newer count, or at t+4 with a newer count in register 1, 2 or 3, or by a hot group at one row per clock, with single and double flips |
| count word flips, read-out and flush | a flip on the last count write of a heap, found by the read-out or by a flush |
| rows of another key | a flip in the count word of group 760, read by rows of group 761 on the same set and tag when they allocate and when they retry |
| sift rollback | a single flip in the level 4 leaf of group 731, found by its next sift while a hot group has rows in S1 to S4 |

The flip cases expect what the interface gives for the row count store. A word that is read without a forwarded base gives one `event_ecc_fixed` for a single flip and one `event_ecc_fatal` for a double flip, and the query is then cleared. A word that a newer count overwrites, or that a forwarded row or a row of another key reads, raises nothing. In every case that is not aborted the counts must be exact. Before each flip the bench arms ECC_INJECT memory 8 with the engine idle. The arm must still be set ten cycles later, and `inject_done` must follow the first row sent. In a scratch copy of the bench that prints the engine's nets (not committed, run on 66aa8b1), the row at t+4 read the flipped word with `s4_forward` 100, 010, 001 and 000 in the four placements. During the rollback the probe held rows in S1 to S4 for ten cycles, with forwarding register 1 valid for the heap at S4.

## Results

Command: `make -C tb/unit/engine count COUNT_RTL=<tree>/rtl`, seed 1 unless named, Verilator 5.046. It takes about 40 s to build and 2.5 s to run.

| Engine commit | Testbench | Result |
|---|---|---|
| 66aa8b1 | 5c37943 | 227 passed, 0 failed, and the same on seeds 2 to 4 |
| d819a45 | 5c37943 | 227 passed, 0 failed |
| d819a45 | ef499e3 | 238 passed, 0 failed |
| 7f5bcb6 | 322e1c4 | 238 passed, 0 failed, and the same on seeds 2 to 4 |
| 7f5bcb6 | c6a89c3 | 238 passed, 0 failed |
| 7f5bcb6 | 322e1c4, Icarus 13.0 | 238 passed, 0 failed in 258 s (14,519 evictions against 14,544 in Verilator, since the random sequence differs) |
| 7d28305, before the count ports | 322e1c4 | does not build, because `heap_engine` has no `in_count`, `out_count` or `spill_count` port |

Lines from the log of 7f5bcb6:

```
  hot group: 2000 rows taken in 2000 cycles
  3 interleaved groups: 1000 rows taken in 1000 cycles
  6026 evictions, 6026 fragments
  single flip, read at t+4 with a newer count in register 3: 0 corrected, 0 uncorrectable
  single flip, read at t+4 without a newer count: 1 corrected, 0 uncorrectable
  double flip, read at t+4 without a newer count: 0 corrected, 1 uncorrectable
  double flip read by rows of another key: 0 corrected, 0 uncorrectable
238 passed, 0 failed
```

`make -C tb/unit/engine test-verilator`, which the top-level `make test` runs, now builds and runs `count_tb` as well. In a scratch tree of 7f5bcb6 with the testbench files of 322e1c4 it gave 4,212 passed, 0 failed in 257 s (sift 8, engine 375, replay 805 on each of seeds 1 to 3, pipeline 1,176, count 238), and the same on d819a45 with those of ef499e3. On the RTL of 7d28305 it stops at the build of `count_tb`, so the target fails until the testbench and an engine with the count ports are on one branch.

## Broken copies

`make -C tb/unit/engine broken-count COUNT_RTL=<tree>/rtl` copies the engine, makes one anchored edit in `heap_engine.v` and runs `count_tb` on the copy. Every copy must fail the testbench. The anchors are these lines of `heap_engine.v`, unchanged from d819a45 to 7f5bcb6:

- `reg         count_retire_write;`
- `count_retire_write <= s4_retire && !clear_start;`
- `forward_valid <= {forward_valid[2:1], s4_retire};`
- `// the heap of a row in S2 comes late from the directory`
- `wire s4_count_error = s4_found && !s4_key_differs && !s4_forwarded && s4_count_syndrome`
- `wire [3:1]  s4_forward = s4_forward_match & forward_valid;`
- `wire       s4_act = s4_valid && !stall && (s4_decision != REJECT || s4_error);`
- `wire        inject_count = inject_ready && inject_memory == MEMORY_COUNT;`

| Copy | Edit | Result on 7f5bcb6 with the testbench of 322e1c4 |
|---|---|---|
| `count-squashed-pass` | a row that was in S2 at a squash reaches S4 as a bubble and is counted and forwarded | caught, 216 passed, 22 failed, first the hot group with 3,015 where 3,008 were sent |
| `count-repair-forwarded` | `!s4_forwarded` left out of the count word error, so a forwarded row repairs the word it read | caught, 226 passed, 12 failed, each read at t+4 with a newer count one short and the hot group three short (199 for 202) |
| `count-two-forwards` | forwarding register 3 never valid | caught, 217 passed, 21 failed, first the interleaved groups with 338 for 671 |
| `count-reject-squashes` | every S4 decision squashes | caught, 221 passed, 17 failed, the hot group taking 400 rows in 2,000 cycles |
| `count-key-differs` | `!s4_key_differs` left out of the count word error | caught, 236 passed, 2 failed, only by the rows of another key |
| `count-no-injection` | count store injection never armed | caught, 198 passed, 40 failed |

The run of all six took 247 s on one core and ended with 6 passed, 0 failed. The first three copies were also caught on 66aa8b1 and d819a45 with the testbench of 5c37943. On the RTL of 7d28305 every edit fails to match, so `make broken-count` fails there. `make broken` still runs only the pipeline copies, and its `issue-open` copy was caught as before (37 failed).

The remaining checks were seen to fail in scratch runs that were not committed. The engine copies were single-line copies of d819a45 (a `token_out`, `drain_done`, `flush_done` or `event_evict` that is never raised, `inject_ready` tied low). The testbench copy had bad inputs (13 groups in set 77, 100 groups in the N = 1 and N = 31 eviction queries, five new groups for the saturated heaps, 30 rows still in flight at the arm). Each check of the testbench failed at least once.

## Not run

The Makefile target runs Verilator only, and the Icarus run above was made by hand (`iverilog -g2005 -y <tree>/rtl/lib` with the engine files, then `vvp -n`). Icarus stops at the elaboration of `heap_engine.v` at 66aa8b1 and d819a45, because `count_write` is used at line 321 before its declaration at line 336, and `make test` compiles the same file with Icarus for `engine_tb` (not run here). At 7f5bcb6 the engine elaborates. Commit c6a89c3 changes only comments and drops an unused function, and the broken copies, seeds 2 to 4 and the Icarus run were not repeated for it. The single flips that are read and corrected lie at code bits 3 and 38 at S4, 4 for the owner's row after the rows of another key, 6 at read-out and 16 at flush. The double flips that are read lie at bits 9 and 31 and at 37 and 13 at S4, 26 and 24 at read-out and 36 and 21 at flush, so two of them have a bit in each RAM of the store. No other positions were tried. The bench does not check `busy`, `event_evict` timing or fragment rank words, which the other engine benches check. Forwarding through a sift hold was reached with only register 1 valid. A hold with all three forwarding registers valid for the heap at S4 was not reached. The rule that a repair started by another word leaves the count word alone is not tested. A row without a forwarded base read the newest count, so writing it back changes nothing at the ports. A forwarded row never meets a fresh flip in its key, root or metadata, because those words are written only by accepts and allocations, which squash the rows behind them. Commit eb91d32 changes only the specification after 7f5bcb6, so the figures above also hold for its RTL.
