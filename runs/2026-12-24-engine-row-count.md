# Row count in the heap engine

The heap engine was given the row count of the specification (Heap engine, Row count)
in commits 23dea5b to 7f5bcb6. The input FIFO keeps the count field of every entry
beside its key and rank. The row count store is one EBR for code bits 35 to 0 and a
128 x 3 distributed RAM for bits 38 to 36, read at S2 with the key store and written
through a port of its own. Three forwarding registers hold the final decisions of
the last three cycles in which the probe advanced, and their heap matches are
registered at S3. A count word used without a forwarded base raises a read error or
aborts like the key, and its repair writes the corrected word. The victim's count
leaves on `spill_count` with the first beat of a fragment and the heap's count on
`out_count` with the read-out header. ECC_INJECT memory 8 flips the next count write.
In `rtl/card_top.v` the engines take `in_count` of 1 and a zero-extended
`inject_memory`, so the card behaves as before until the dispatcher sends counts.

## Benches

`engine_tb`, `pipeline_tb` and `replay_tb` drive a count of 1 with every row and now
compare the row counts with their references: `engine_tb` adds up each group's
records and fragments and compares the sum with its rows, `pipeline_tb` compares
every fragment and record with the count of its model, and `replay_tb` compares each
group's sum over an epoch with its rows in the epoch.

| Run | Commit | Result |
|---|---|---|
| `make -C tb/unit/engine test-verilator` | d819a45, and again within `make test` on 7f5bcb6 | 3,974 passed, 0 failed (sift 8, engine 375, replay 805 on each of seeds 1 to 3, pipeline 1,176) on both |
| `make -C tb/unit/engine broken` | d819a45 | 15 passed, 0 failed, token-leaves not caught as listed, in 11 min 46 s |

The replay bench gains one check per epoch, and each seed runs 52 epochs. A copy of
the engine with two forwarding registers in place of three (`s4_forward` joined with
`{1'b0, forward_valid[2:1]}`) was built under `build/` and failed every bench:

| Bench | Result on the copy |
|---|---|
| `pipeline_tb` | 1,172 passed, 4 failed, "read-out equals the model, f, row count and every rank" |
| `engine_tb`, seed 1 | 371 passed, 4 failed, for example "group 0 counts 56 rows, 57 sent" at N = 5 |
| `replay_tb`, seed 1 | 802 passed, 3 failed, "the row counts of each group's fragments and record add up to its rows" |

The hot group of `engine_tb` passed on that copy, because each of its rows takes the
count of the row right ahead of it from the first forwarding register. The copy is
caught by the random streams, in which a row of the same heap three cycles earlier
is the newest one.

## Out-of-context timing

`make ooc UNIT=heap_engine` (Yosys 0.69 `synth_ecp5 -nowidelut -abc9`, nextpnr-ecp5
0.11.1 `--out-of-context --freq 117 --placer static --threads 1`) was run on main at
7d28305 and on this branch side by side, each in its own worktree and build folder,
one core each. The LUT figure counts LUT4 plus two per CCU2C from the synthesis
statistics, with the kept submodules included.

| Figure | 7d28305 | 66aa8b1 | 7f5bcb6 |
|---|---|---|---|
| LUTs | 9,201 | 9,547 | 9,523 |
| flip-flops | 5,710 | 6,093 | 6,093 |
| distributed RAM cells (TRELLIS_DPR16X4) | 63 | 79 | 79 |
| EBRs | 28 | 29 | 29 |
| packed logic cells (TRELLIS_COMB) | 9,817 | 10,267 | 10,243 |
| fmax on seed 4, 117 MHz target | 100.95 MHz | 99.69 MHz | 100.70 MHz |
| fmax on seed 1 | 96.88 MHz | not run | 102.46 MHz |

66aa8b1 is the first commit with the whole count. The commits after it move the
count store's flip register behind the declarations it uses and regroup the S4
wires, with no change of logic, and that alone gives Yosys a different netlist (24
LUTs fewer) and nextpnr a different placement. The seeds move the fmax by more than
the count does. Every run but one is limited by the sift step, from one level's
block RAM through the compare into the next level's read address. On 7f5bcb6 seed 4
the worst path is the scoreboard compare from the issue pointer through the input
FIFO into S1, mostly routing, and the sift step follows it:

```
7d28305 seed 4  Info:   clk-to-q  4.10  4.10 Source sift.bank[3].left.memory.0.0.DOA1
                Info:      setup  0.17  9.91 Source sift.bank[4].left.memory.0.3.ADB4
                Info: 6.71 ns logic, 3.19 ns routing
7f5bcb6 seed 4  Info:   clk-to-q  0.40  0.40 Source issue_pointer_TRELLIS_FF_Q_2.Q
                Info:      setup  0.29  9.93 Source s1_busy_TRELLIS_FF_Q.LSR
                Info: 2.12 ns logic, 7.81 ns routing
7f5bcb6 seed 1  Info:   clk-to-q  4.10  4.10 Source sift.bank[2].left.memory.0.0.DOA6
                Info:      setup  0.17  9.76 Source sift.bank[3].right.memory.0.1.ADB5
                Info: 6.55 ns logic, 3.21 ns routing
```

The count path was found with a second nextpnr run of the seed 4 netlists with
`--write` and `--post-route flow/net_delays.py` (the fmax is the same as in the
`make ooc` run) and `scripts/placed_paths.py --net-delays`, whose figures use
assumed cell delays, so they rank paths rather than time them. The same was done
for 7d28305. On 7f5bcb6 the walk gives:

| Endpoint | Walk |
|---|---|
| worst path of the engine, into `s1_busy` | 10.66 ns |
| new count register `forward_count_1`, from `s4_forward_match` through the base select, add and clamp | 8.86 ns |
| `s4_count_syndrome`, from the count store's block RAM through its decoder | 7.51 ns |
| count store write data | 6.07 ns |
| `out_count` and `spill_count` | 6.04 and 5.72 ns |

The count path is therefore not the worst path. The LUTs grow by 322 (3.5%),
within the budget of 11,052 per engine. The walk ranks the issue pointer second
(10.25 ns, 8.73 ns on 7d28305). That path starts at the sift's rollback flops and
runs through the stall into the pointer select, and carries no count signal.

## Other checks

| Run | Commit | Result |
|---|---|---|
| `make lint`, `make -C tb/unit/engine lint` | 7f5bcb6 | no warning |
| `make -C tb/unit/engine test` (Icarus) | 798a778 | 383 passed, 0 failed (sift 8, engine 375), 5 min 46 s |
| `make test TEST_JOBS=2` | 7f5bcb6 | passes, top-level CI set 73 passed, 0 failed, engine units as in the first table, 9 min 15 s |
| `python3 scripts/mutants.py run --jobs 1 M10 M11 M14` | d819a45 | M11 and M14 caught, M10 listed as equivalent and not run |

The first Icarus run, on d819a45, stopped at elaboration, because from 66aa8b1 on the
count store's flip register used the count write enable ahead of its declaration.
Verilator and Yosys had accepted it. 798a778 moves the instance, and the Icarus run
above is on that commit. The anchors
of `broken_copies.py` and of the engine rows of `tests/mutants.tsv` were checked
again on 7f5bcb6 and each matches exactly once.

A short Icarus bench kept outside the tree drove the engine of 7f5bcb6 with counts
other than 1 and with count store flips, and passed all 11 of its checks: a count
that starts at 0xFFFFFFF0 and one that reaches 0xFFFFFFFF exactly stop there,
entries of count 0, 0 and 7 give 7, three groups rejected in turn at one row per
clock count 201 rows each with no squash, a single flip read without a forwarded
base is corrected once and the count stays exact, a double flip on a hot group is
overwritten with no abort, and a double flip read without a forwarded base gives
`event_ecc_fatal`. The copy with two forwarding registers counts 101 rows in each
of the three groups.

## Not run

The card was not synthesized or placed with the new engine, and the floorplan's
pre-place script does not place the count store's EBR, so the placer chooses its
site. Seeds 2 and 3 were not placed. No committed bench drives a count other than
1, injects into the count store or saturates a count. Those cases belong to the
count testbenches, which are not part of these runs.
