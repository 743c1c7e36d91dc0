# Heap engine timing out of context

The heap engine was timed alone against the 117 MHz margin target for core units,
and its worst paths were shortened one at a time without changing its behaviour at
the ports. The source is the working tree over commit
f91c2fa2272a0987c99147c37488eb289130e2a3, with the changes of this record. Every run
used the flow of `make ooc UNIT=heap_engine` (Yosys `synth_ecp5 -nowidelut -abc9`,
top `heap_engine`, then nextpnr-ecp5 0.11 with `--85k --package CABGA381 --speed 8
--out-of-context --freq 117 --placer static --threads 1`), with seeds 1 and 2 placed
side by side from one netlist.

nextpnr prints only the worst path, so the lists below were taken from the routed
delays that each run wrote with `--sdf`. A longest-path walk over the cell and
interconnect delays kept the worst path of each pair of start and end registers.
The walk is not part of the flow. On all eighteen runs its worst path equals the
period of the fmax that nextpnr reports, to 0.01 ns.

## Result

| Step | Seed 1 (MHz) | Seed 2 (MHz) | LUT4 | CCU2C | FF | DPR16X4 | EBR |
|---|---|---|---|---|---|---|---|
| before | 87.92 | 87.98 | 8,421 | 551 | 4,965 | 55 | 28 |
| 1 | 82.16 | 82.68 | 9,048 | 565 | 4,990 | 55 | 28 |
| 2 | 91.30 | 90.39 | 8,871 | 561 | 4,990 | 55 | 28 |
| 3 | 94.52 | 93.20 | 9,022 | 567 | 4,986 | 55 | 28 |
| 4 | 95.20 | 94.99 | 8,499 | 565 | 4,986 | 55 | 28 |
| 5 | 96.12 | 94.44 | 8,475 | 565 | 4,986 | 55 | 28 |
| 6 | 95.52 | 95.15 | 8,420 | 566 | 4,994 | 55 | 28 |
| 7 | 100.16 | 95.37 | 8,496 | 565 | 4,994 | 55 | 28 |
| 8 | 100.25 | 96.56 | 8,412 | 564 | 4,994 | 55 | 28 |

Cell counts are those of the out-of-context synthesis (`stat`, whole hierarchy).
Step 1 also held one MULT18X18D, which step 2 removed. The engine does not reach
117 MHz. The worst path of the final netlist (step 8) is 9.97 ns on seed 1 and 10.36 ns on
seed 2, against 8.55 ns.

## Before

Ten worst paths of seed 1 (ns):

| Path | Start | End | Logic | Routing |
|---|---|---|---|---|
| 11.37 | `s3_mask` | `s4_round_heap` | 2.92 | 8.46 |
| 11.35 | sift `state` | sift `commit2_data[2]` | 2.19 | 9.16 |
| 11.24 | level 1 left EBR | level 2 left EBR address | 5.81 | 5.43 |
| 11.19 | sift `state` | `spill_data` | 2.01 | 9.18 |
| 11.11 | level 1 left EBR | level 2 right EBR address | 5.81 | 5.30 |
| 11.00 | directory EBR | `s2_heap` | 5.52 | 5.47 |
| 10.97 | `s3_spill_free` | `s4_directory_check` | 2.92 | 8.06 |
| 10.54 | sift `raw_right` | sift `hold` | 2.56 | 7.98 |
| 10.37 | `s4_key_syndrome` | free pool read pointer | 2.93 | 7.44 |
| 10.33 | `s1_set` | `s2_heap` | 2.38 | 7.95 |

Seed 2 starts with the same path and adds `evict_select` to `spill_data` (11.04),
the raw words to sift `state` (10.96), a stage 3 compare to a stage active bit
(10.72) and a stage 3 compare to the level 4 address (10.60).

## Changes

Each step answers the paths of the run before it. Step 1 took the long probe
chains apart. The second matching way, which the worst path searched for behind
the S3 mask in fifteen LUTs, is now found from the S4 copy of the row in the cycle
the row is back in S2, where it is used:

```
11.37 ns  logic 2.92 route 8.46 cells 15  s3_mask -> s4_round_heap (before, both seeds)
```

The first way and the match count are found in S2 from the mask that the row
takes into S3. The overflow store is matched on the row at the issue pointer and
the result is held into S1, which is exact because the store changes only with an
allocation or an eviction and no row issues in the cycle of either. The free pool
pointer moves in the cycle after an allocation, which takes it off the S4 error
logic (10.37 ns before). The next allocation reaches S3 at least four cycles later.
In the sift, the select of the alternative address bit and the enable of a
winning child were folded into the place above the words in each compare, and the
stage registers were given one-hot copies of the sift state:

```
11.24 ns  logic 5.81 route 5.43  level 1 left EBR -> level 2 left EBR address (before, seed 1)
          EBR 4.10, route 2.57, carry chain 1.40, route 1.52, select LUT 0.18, route 1.35
```

The directory encoder was split into four encoders, one per way, with the way
index written as an arithmetic part select, which Yosys mapped to a multiplier:

```
12.17 ns  logic 5.24 route 6.93 cells 11  s3_word -> s4_directory_new (step 1, seed 1, through a MULT18X18D)
```

Step 2 put the directory word back on one encoder, with the way chosen from the
free ways of the set alone (the target whenever the directory is written) instead
of the search over the overflow store. The corrector's word select became an OR of
the slot select and the rollback select, each of which is zero while the other is
used, and `spill_data` takes the corrector output in its last LUT:

```
11.35 ns  logic 2.19 route 9.16 cells 11  sift state -> sift commit2_data[2] (before, seed 1)
          state 0.40, route 2.36 to the select LUT, word mux, corrector ...
```

The error test that starts a rollback uses the overall parity with the first
Hamming bit taken out, which is zero for the same words and reads half as many
bits (10.98 ns from the raw words to `hold` before, seed 2).

Step 3 followed the key compare into the selects and the child compare into its
flop:

```
10.37 ns  logic 5.16 route 5.21 cells 6   key store EBR -> s2_heap (step 1, seed 1)
10.95 ns  logic 6.57 route 4.38           level 1 right EBR -> entry_active (step 2, seed 1)
```

The compare now gives the two 32-bit halves, and each early choice of the issue
pointer, the valid bits and the S2 index is made twice beforehand, so that the
halves pick between them in the last LUT. The sift stage registers were moved onto
the one-hot state copies, and the write data take the next stage's active bit in
place of a separate register of the compare, which left the child compare one LUT
from its flop.

Step 4 removed the LUT4 inverters that the sums of step 1 had put in front of the
compare chains (597 of them in the netlist of step 3, 21 in that of step 4), by
writing each compare as a difference so that the inversion stays in the carry
chain. The decoders of the sift's eight words were kept whole through synthesis.

```
10.77 ns  logic 6.39 route 4.39  level 1 right EBR -> level 2 left EBR address (step 2, seed 1)
          EBR 4.26, route 1.72, inverter LUT 0.18, route 0.92, carry chain ...
```

Step 5 folded the accept decision into the root compare. The place above the
words, set from the room test, the match and the allocation test, turns the
compare into the low decision bit for a row with room, for one without room and
for one with no way, and the key compare halves pick it or the miss value in the
last LUT. The repair words now follow S4 until a repair starts, which takes the
error decision off their enables:

```
10.50 ns  logic 5.18 route 5.32 cells 7   key store EBR -> s4_decision (step 4, seed 1)
10.04 ns  logic 1.83 route 8.21 cells 9   s4_key_syndrome -> repair_root_word enable (step 3, seed 1)
```

Step 6 registered both candidate heaps of S2 (the directory's and the retried
row's) and their choice, and chooses between them on the way to the read
addresses. The room test was given a place of its own below the one for the
match, so that it no longer passes a LUT with them. The key store and root
decoders are kept whole through synthesis, and the sift decoders no longer are,
since the mapping inside them had stayed four LUTs deep. Step 6 was synthesized
and tested in two parts but placed only as a whole.

```
10.48 ns  logic 5.00 route 5.48 cells 6   key store EBR -> s2_heap (step 4, seed 1)
10.40 ns  logic 5.34 route 5.05 cells 7   directory EBR -> s2_heap (step 4, seed 1)
10.40 ns  logic 5.97 route 4.43 cells 8   metadata EBR -> s4_decision (step 5, seed 1)
```

Step 7 feeds the room bit into that place uninverted, which removes an inverter
LUT and its route (0.18 and 1.78 ns on step 6, seed 1). On seed 2 a LUT still
stood after the room compare itself:

```
10.49 ns  logic 5.83 route 4.66 cells 8   metadata EBR -> s4_decision (step 7, seed 2)
          EBR 4.10, route 1.20, room chain 0.68, route 0.53, LUT 0.18, route 1.57,
          root chain top 0.68, route 1.25, select LUT 0.18
```

Step 8 takes the room test as the borrow of a 6-bit difference, so that the room
chain feeds the root chain directly.

## After each step

The five worst paths in ns. Steps 3 to 5 still have one `s2_heap` register.

| Step | Seed | Five worst |
|---|---|---|
| 1 | 1 | 12.17 `s3_word` to `s4_directory_new`, 11.19 level 2 left EBR to `entry_active`, 11.13 level 4 right EBR to `entry_active`, 10.98 level 1 right EBR to level 2 right address, 10.87 level 1 right EBR to level 2 left address |
| 1 | 2 | 12.10 `s3_word` to `s4_directory_new`, 10.85 level 1 right EBR to `entry_active`, 10.82 level 4 left EBR to `entry_active`, 10.77 level 2 right EBR to level 3 right address, 10.77 level 2 right EBR to level 3 left address |
| 2 | 1 | 10.95 level 1 right EBR to `entry_active`, 10.77 level 1 right EBR to level 2 left address, 10.57 level 1 right EBR to level 2 right address, 10.57 level 2 left EBR to `entry_active`, 10.08 level 0 EBR to `s4_decision` |
| 2 | 2 | 11.06 level 3 right EBR to `entry_active`, 11.05 level 2 left EBR to `entry_active`, 10.88 level 2 right EBR to level 3 right address, 10.77 level 2 right EBR to level 3 left address, 10.39 level 2 right EBR to `entry_position` |
| 3 | 1 | 10.58 key store EBR to `s4_decision`, 10.52 key store EBR to `s2_heap`, 10.44 level 2 right EBR to level 3 left address, 10.36 level 2 right EBR to level 3 right address, 10.19 level 3 right EBR to `entry_position` |
| 3 | 2 | 10.73 level 2 right EBR to level 3 right address, 10.68 level 2 right EBR to level 3 left address, 10.29 key store EBR to `s4_decision`, 10.23 level 1 right EBR to `entry_position`, 10.20 directory EBR to `s2_heap` |
| 4 | 1 | 10.50 key store EBR to `s4_decision`, 10.48 key store EBR to `s2_heap`, 10.40 directory EBR to `s2_heap`, 9.93 level 0 EBR to `s4_root_syndrome`, 9.90 key store EBR to `s2_retry` |
| 4 | 2 | 10.53 key store EBR to `s4_decision`, 10.49 directory EBR to `s2_heap`, 10.20 sift `raw_left` to `in_rollback`, 10.18 sift `raw_left` to `running`, 10.04 level 2 left EBR to level 3 right address |
| 5 | 1 | 10.40 metadata EBR to `s4_decision`, 10.36 sift `raw_right` to `in_rollback`, 10.02 sift `raw_right` to `running`, 9.98 sift `raw_right` to `hold`, 9.85 directory EBR to `s2_heap` |
| 5 | 2 | 10.59 sift `raw_right` to `in_rollback`, 10.57 sift `raw_right` to another flop behind the error test, 10.39 sift `raw_right` to `running`, 10.37 sift `raw_right` to `hold`, 10.25 metadata EBR to `s4_decision` |
| 6 | 1 | 10.47 metadata EBR to `s4_decision`, 10.11 level 4 right EBR to `entry_active`, 10.10 level 2 left EBR to `entry_position`, 10.07 `evict_select` to `commit2_data[1]`, 9.92 `evict_select` to `spill_data` |
| 6 | 2 | 10.51 key store EBR to `s4_decision`, 10.21 key store EBR to `issue_pointer`, 10.06 key store EBR to `s2_retry`, 10.04 key store EBR to a probe valid flop, 10.04 level 2 right EBR to level 3 left address |
| 7 | 1 | 9.98 metadata EBR to `s4_decision`, 9.94 level 1 right EBR to level 2 left address, 9.93 level 1 right EBR to level 2 right address, 9.92 level 3 left EBR to level 4 left address, 9.70 level 3 left EBR to level 4 right address |
| 7 | 2 | 10.49 metadata EBR to `s4_decision`, 9.82 `evict_select` to `commit2_data[1]`, 9.70 `evict_select` to `spill_data`, 9.59 sift `raw_right` to `in_rollback`, 9.52 sift `raw_right` to `running` |
| 8 | 1 | 9.97 metadata EBR to `s4_decision`, 9.68 level 1 right EBR to level 2 left address, 9.57 level 2 left EBR to level 3 right address, 9.56 level 2 left EBR to level 3 left address, 9.55 level 1 right EBR to level 2 right address |
| 8 | 2 | 10.36 metadata EBR to `s4_decision`, 9.80 key store EBR to `s2_retry`, 9.76 level 1 right EBR to level 2 left address, 9.73 `evict_select` to `spill_data`, 9.69 `evict_select` to `commit2_data[1]` |

## Sift step

The one-cycle step is now 9.68 ns from a child word to the next level's address
on seed 1 of step 8 (level 1 right EBR to level 2 left address), against 11.24 ns
before:

| Part | Before | After |
|---|---|---|
| EBR clock to output | 4.10 | 4.10 |
| routing into the compare chain | 2.57 | 1.54 |
| chain entry, carry steps and exit | 1.40 (12 steps) | 2.50 (31 steps) |
| select LUT and its routing | 1.70 | |
| routing to the next EBR address | 1.35 | 1.48 |
| address setup | 0.12 | 0.06 |

The critical bit enters the chain lower down after the change, so the chain share
grew while the total fell.

The address bit now leaves the carry chain of the sibling compare directly, with no
LUT between it and the block RAM, and the write data are chosen a cycle after the
compares, as before. The compares against the moving entry end in one LUT before
the stage active bit (9.47 ns on step 8, seed 1). Splitting the 64-bit chain into a
carry-select pair would take about 1 ns off the chain and put a LUT and a route
back, so it was not made. The rest is routing between block RAM sites, which a
floorplan of the engine along an EBR row would address.

## Paths that need a change of cycle behaviour

None of these was made.

| Path (final) | Change | Gain |
|---|---|---|
| sift compare from block RAM, 9.7 ns | output register on the level EBRs, two cycles per sift level | clock to output falls from 4.10 to 0.40 ns, path about 6.0 ns |
| metadata EBR to `s4_decision`, 10.36 ns | room test from a registered fill count, decision a cycle later | the word reaches a register at about 5.5 ns |
| key store EBR to the probe selects, up to 9.8 ns | compare halves registered, retry and decision taken a cycle later | halves reach a register at about 8.6 ns |
| sift raw words to the rollback flops, up to 9.45 ns | rollback started one cycle after the error test, three places of history | the test reaches a register at about 7.6 ns |

The metadata path could also be shortened without a change of timing by keeping a
full flag in the metadata word, written at S4 with f. That changes the metadata
word of the specification's memory table and was left for a later change.

## Checks

The engine benches (`make -C tb/unit/engine test-verilator`, the sift, engine and
replay benches, the last with seeds 1 to 3) passed after every step, 2,575 checks
with none failed. On the final source the card lint (`make lint`) is clean and the
top-level set passed 42 cases with none failed. The planted faults anchored in
rtl/engine still apply. M11 and M14 were caught by the engine benches (in 400 s and
249 s), and M10 stays listed as equivalent. No row of the table had to move.

## Commands

```
UNIT=heap_engine yosys -q -l synth.log -c flow/ooc.tcl
nextpnr-ecp5 -q --85k --package CABGA381 --speed 8 --json heap_engine.json --out-of-context \
    --freq 117 --placer static --threads 1 --seed 1 --report report1.json --sdf route1.sdf -l pnr1.log
nextpnr-ecp5 ... --seed 2 --report report2.json --sdf route2.sdf -l pnr2.log
make -C tb/unit/engine test-verilator
make lint
python3 scripts/run_tests.py --set ci --simulator verilator --jobs 2 --work build/tb/verilator
python3 scripts/mutants.py run --jobs 2 M10 M11 M14
```

## Not run

Seeds 3 and 4, the full card with the new engine, the Icarus benches of the
engine (`make -C tb/unit/engine test`), the Murphi models (`make model`) and the
gate-level smoke test were not run. The top-level set ran two cases at a time
instead of four. nextpnr's min-delay check reported no hold violation on either
seed, before or after, but out of context the ports carry no clock relation, so
this says nothing about the engine's boundary in the card.
