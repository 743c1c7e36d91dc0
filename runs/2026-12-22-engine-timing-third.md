# Heap engine timing out of context, third round

The heap engine was timed alone against the 117 MHz margin target on commit
13cdfa6e2f80d628dc8b3313a2daddb71bef4b2e (the engine of 4f4f12b) and on commit
e0bbc98 with the changes of this record. Every run used `make ooc UNIT=heap_engine`
with `SEED=1` and `SEED=2` (Yosys `synth_ecp5 -nowidelut -abc9`, nextpnr-ecp5 0.11
with `--out-of-context --freq 117 --placer static --threads 1`), the two seeds placed
side by side in two clones of the same commit. Each run took about 4 min. The worst
path of each run is that of the critical path section of its `pnr.log`. nextpnr prints
no other path, so the paths behind it come from a walk of the routed netlist (below).

## Cause

13cdfa6 gives the figures of the second round again, 98.11 and 99.08 MHz. On seed 2 the
worst path starts at the corrector's select flop, crosses the 8:1 select of the held
words and syndromes and the decode, and ends in `commit2_data`:

```
Info: 2.02 ns logic, 8.08 ns routing
ERROR: Max frequency for clock 'clock': 99.08 MHz (FAIL at 117.00 MHz)
```

On the routed card of 4f4f12b each engine's `in_ready` also left one flop that fed
both the engine's row write and the dispatcher's accept logic, and engine 3's flop was
placed beside the dispatcher, so the engine side of the path crossed the die.

## Changes

The corrector now takes its word and syndrome from registers that are loaded at the
edge that loads the held words. While the sift runs they are selected from the raw
words and their syndromes, otherwise from the held words, so only the decode and the
flip lie between a flop and `commit2_data`, `spill_data` and the slot error flags.

In the first version the engine's slot select reached these registers straight from
the eviction step. The slot decode of `evict_step` and its carry chains then drove the
80 select trees across the engine, and the engine fell to 84.50 and 78.47 MHz (commit
dd0d3d8):

```
Info:    routing  2.60  7.14 Net sift.in_rollback_..._Z[2] (78,23) -> (49,6)
Info:      setup  0.00 11.83 Source sift.fix_word_TRELLIS_FF_Q_2.DI
```

The engine now loads `select_ahead` with the select of the next cycle, decoded from
the eviction state one step on, and the sift ORs it with its rollback select as before.
The select flops were not duplicated, because the select now reaches the registers
through one or two LUTs and no run showed it on the worst path.

`in_ready` now leaves a flop that drives only the port, and a second flop with the same
next state gates the FIFO write. Both always blocks carry the keep attribute, because
with one keep the merge keeps that flop and drops the other. The out-of-context netlist
of e0bbc98 has both flops on one D net. The port copy has no cell load, and the other
drives only the two row write LUTs. The dispatcher side is a card path and has not been
placed or routed with the copies.

Three simulation checks come with the changes. The fix registers must equal the held
word and syndrome of the old registered select in every cycle from the second cycle
after a reset, `select_ahead` must equal the select decoded from the eviction step in
every cycle, and the two `in_ready` flops must be equal.

## Result

| Run | Seed 1 (MHz) | Seed 2 (MHz) | LUT4 | CCU2C | FF | DP16KD | DPR16X4 |
|---|---|---|---|---|---|---|---|
| 13cdfa6 | 98.11 | 99.08 | 7,762 | 567 | 5,682 | 28 | 55 |
| dd0d3d8, select from the eviction step | 84.50 | 78.47 | | | | | |
| e0bbc98, select ahead | 100.50 | 102.10 | 8,608 | 569 | 5,763 | 28 | 55 |
| word select behind the select flop (trial, not kept) | 101.28 | 97.91 | 7,937 | 567 | 5,694 | 28 | 55 |

Cell counts are those of the out-of-context synthesis (`stat`, whole hierarchy). The
cell counts of dd0d3d8 were not kept. A tree with the same logic as e0bbc98 in another
order of declarations gave 102.48 MHz on seed 1, which shows the spread of placement.

Worst path of each run of e0bbc98 (ns):

| Seed | Total | Logic | Routing | Path |
|---|---|---|---|---|
| 1 | 9.95 | 6.83 | 3.12 | level 4 right EBR to a stage active bit (sift step, stage 3) |
| 2 | 9.79 | 1.84 | 7.96 | raw words through a syndrome decoder to the rollback state (`in_rollback` enable) |

```
Info:   clk-to-q  4.26  4.26 Source sift.bank[4].right.memory.0.0.DOB2
Info:    routing  2.37  6.63 Net sift.read_right[4][2] (55,22) -> (34,12)
Info:      setup  0.00  9.95 Source sift.active_next_TRELLIS_FF_DI_CE_TRELLIS_FF_CE.DI
```

The corrector path is the worst path of neither seed. Both seeds are limited by the
two families that the second round found beside it, the sift step and the rollback
error test, which this round did not change. The engine still does not reach 117 MHz.

To see the paths behind the worst one, the seed 1 runs of e0bbc98 and of the trial
were repeated with `--write` and `--post-route flow/net_delays.py` (same fmax, 100.50
and 101.28 MHz), and `scripts/placed_paths.py --net-delays` walked the routed netlists.
Its figures use assumed cell delays, so they rank paths and are not timing results
(its worst path is 10.47 ns on e0bbc98, where nextpnr reports 9.95 ns).

| Path end (walk estimate, seed 1, ns) | e0bbc98 | trial |
|---|---|---|
| worst path of the engine (`running` enable, rollback error test) | 10.47 | 10.42 |
| `commit2_data` | 8.26 | 8.69 |
| `spill_data` | 8.54 | 8.28 |
| fix syndrome register | 10.37 | 9.87 |
| fix word register | 10.09 | |

The walk puts the output side of the corrector at 8.3 to 8.5 ns, against the 10.09 to
10.19 ns that nextpnr reported on 13cdfa6 (the two methods differ by 0.5 ns on the
worst path of e0bbc98), but the inputs of the new registers (raw words through the syndrome
decoders and the select, and the select through the word select) are now within 0.4
ns of the worst path, beside the rollback error test that shares the decoders.

The registered word costs 846 LUT4 and 81 flip-flops in each engine, because the word
is now selected twice, from the raw words and from the held words. The trial in the
last row of the result table keeps the word select behind a registered select and
registers only the syndrome, so the decode runs beside the word select. It costs 175
LUT4 and 12 flip-flops, and on seed 1 its corrector paths are within 0.5 ns of those
of e0bbc98. Its worst paths are also the sift step (9.87 and 10.21 ns), so these two
seeds do not tell the two apart. The trial passed the engine benches (355 checks in
Icarus, 3,301 in Verilator) and was not run through the CI set or the planted faults.

## Checks

Every check ran on the RTL of e0bbc98.

| Check | Command | Result |
|---|---|---|
| engine benches, Icarus | `make -C tb/unit/engine test` | 355 passed, 0 failed (sift 8, engine 347, 12,689 evictions) |
| engine benches, Verilator | `make -C tb/unit/engine test-verilator` | 3,301 passed, 0 failed (sift 8, engine 347, replay 753 on each of seeds 1 to 3, pipeline 687) |
| top-level CI set | `python3 scripts/run_tests.py --set ci --simulator verilator --jobs 2` | 51 passed, 0 failed |
| lint | `make lint`, `make -C tb/unit/engine lint` | no warning |
| planted faults | `python3 scripts/mutants.py run --jobs 3` (the rule of `make mutants` with three jobs) | 11 caught, 0 survived, M3, M5 and M10 listed as equivalent, M11 caught in 202 s and M14 in 76 s |

No bench was changed. Each new check was seen to stop a bench on a broken copy of the
engine (seed 1, the Icarus or Verilator build of the bench named):

| Copy | Bench | Result |
|---|---|---|
| port copy of `in_ready` follows the clear only, not the full FIFO | engine, Icarus | stopped at 20.8 us, "in_ready copies differ, port 1, own 0" |
| `select_ahead` misses the first step of a slot read | engine, Verilator | stopped at 1,521.6 us, "corrector select 0 ahead of the eviction select 6" |
| fix word taken from the left raw word for every select | engine, Verilator | stopped at 1,521.7 us, "fix register differs from held word 3" |
| fix word taken from the left held word of each level | sift, Verilator | stopped at 582.9 us, "fix register differs from held word 1" |
| fix syndrome loaded in a clear cycle | engine, Verilator | not caught, 347 passed |

The last copy differs from the design only in the cycle after a clear cycle in which
the syndrome of the selected raw word differs from the held one. No bench reaches that case,
and no consumer reads the syndrome in that cycle.

## Card placement

The card of e0bbc98 was placed alone with `make place SEED=3` (about 20 min with its
synthesis). nextpnr estimates clk_core at 53.78 MHz after placement, against 58.25 MHz
for 545cbed and 54.90 MHz for 4f4f12b on the same seed. These are estimates from the
placed netlist, not timing results. Three of the twenty worst estimated paths end in
the new fix word registers, inside their own engine:

```
20.13 ns to engines[3].heap.sift.fix_word_TRELLIS_FF_Q_4.DI, through engines[3] > engines[3]
18.00 ns to engines[1].heap.sift.fix_word_TRELLIS_FF_Q_17.DI, through engines[1] > engines[1]
17.01 ns to engines[4].heap.sift.fix_word_TRELLIS_FF_Q_18.DI, through engines[4] > engines[4]
```

The path of engine 3 starts at a flop of the engine's clear logic (X43/Y37) and runs
through the select into the word select beside the level memories (X21/Y91). The worst
estimated paths of engine 3 into `commit2_data` and `spill_data` are 12.99 and 15.88
ns. On the card the select of the registered word therefore spans the engine's spread
block RAMs, and the trial, whose word select stays behind a local select flop, may do
better there. It has not been placed on the card. None of the eight worst estimated
paths into the dispatcher starts at a flop named after an engine's `in_ready`, but
merged flops carry other names, so the walk does not settle the take.

## Not run

The card was not routed with these changes, so the dispatcher take and the corrector
paths on the routed card have no new figure. Seeds 3 and 4 out of context, the long set
and row rates, the gate-level smoke test, the four-state run and `make model` were not
run.

## Kept for the card

The card takes the trial's structure (61d7cb3): the word select stays behind a select
flop loaded a cycle ahead, and only the syndrome is registered ahead. The registered
word of e0bbc98 would add about 5,000 LUT4 to a card at 84% fill, its placement
estimate was below that of 545cbed, and out of context the two are within the spread
of the seeds. The check of the kept structure compares the syndrome register with the
held syndrome of the select. The word checks of the table above belong to e0bbc98.
A copy of the kept structure whose syndrome register takes the even word of each level
(`word_syndrome[{select[2:1], 1'b0}]`) passes the sift bench in Icarus (8 passed) and
stops the engine bench in Verilator at 11,985.6 us, seed 1, "fix syndrome differs from
held syndrome 5".
