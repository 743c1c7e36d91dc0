# Heap engine area

The card packs into 75,680 of 83,640 logic cells on d801657, and at that fill router1
does not finish a seed in eight hours. The six engines take about 62,000 of the cells.
Three changes of this record take logic out of every engine without changing what it
does at its ports. Each was measured by a synthesis of the engine alone in the flow of
`make ooc UNIT=heap_engine` (Yosys `synth_ecp5 -nowidelut -abc9`, flat, on the engine
and library files alone) and checked on
the engine benches with the engine of 7f2278b running beside it.

The flat mapping spreads each 25-bit compare of the issuing group for depth, at about
30 LUTs where 18 will do. The nine scoreboard compares and the eight overflow store
compares now go through `engine_group_equal`, which is kept through synthesis. The
directory control word chose among zero, the repair copy and the corrected S4 word
under four enables. It now loads in every cycle from the repair copy, and only the way
bit of an eviction is cleared, because the word is written only in the cycle after a
load that raises the control write and the repair copy holds the corrected S4 word
whenever an eviction writes it. A sift rollback queued its two launches compacted, so
pending 0 chose among the older launch, the newer one and pending 1. The rollback now
puts them in place with a valid bit each, and the first write cycle moves a lone newer
launch to pending 0.

## Figures

Engine alone, synthesized flat, and the cell count of the out-of-context pack
(TRELLIS_COMB):

| RTL | LUT4 | CCU2C | DPR16X4 | LUT4 + 2 CCU2C + 6 DPR16X4 | packed cells |
|---|---|---|---|---|---|
| 7f2278b | 8,482 | 584 | 79 | 10,124 | 10,336 |
| 81340b7, group compares | 8,235 | 586 | 79 | 9,881 | 10,092 |
| 2f14f99, directory control word | 8,010 | 590 | 79 | 9,664 | 9,967 |
| f11608b, pending launches | 7,901 | 587 | 79 | 9,549 | 9,802 |

The packed count of an engine falls by 534 cells, short of the 600 that were aimed at.
The card of f11608b packs into 72,639 of 83,640 logic cells (86.8%, `make pack`), 3,041
fewer than the 75,680 (90.5%) of d801657, whose engine RTL is that of 7f2278b.
The steps between rows depend on the mapper as much as on the change. The pending
change saves 165 packed cells on top of 2f14f99 but only 5 on top of 81340b7 (10,087
cells).

Out of context at 117 MHz (`make ooc UNIT=heap_engine SEED=n`, or the same commands on
a tree under build/), fmax of the engine clock in MHz:

| RTL | seed 4 | seed 1 | seed 2 | seed 3 |
|---|---|---|---|---|
| 7f2278b | 101.91 | 104.26 | 98.36 | 97.86 |
| 81340b7 | 101.99 | 98.48 | | |
| 2f14f99 | 97.82 | | | |
| f11608b | 96.54 | 95.57 | 100.20 | 99.35 |
| 81340b7 with the pending change alone | 99.44 | 101.35 | | |

The seed 1 figure of 7f2278b is that of the release run on d801657 (run record
2026-12-25-release-run-c31b046), whose engine RTL is the same. It was not run again, but
seed 4 gave the same 101.91 MHz and 10,336 cells as that run. Every run above is
limited by the sift step, from one level's block RAM through the compare into the next
level's read address (on seed 2 of 7f2278b into a stage register), which none of the
changes touches:

    Info:   clk-to-q  4.10  4.10 Source sift.bank[2].right.memory.0.0.DOA2
    Info:    routing  1.41  5.51 Net sift.read_right[2][2] (73,46) -> (73,52)
    Info:    routing  2.29 10.18 Net sift.active_next_LUT4_Z_3_C[3] (81,52) -> (62,70)
    Info:      setup  0.17 10.36 Source sift.bank[3].left.memory.0.0.ADB5

(f11608b, seed 4). Its logic is 6.60 to 6.71 ns on every run and its routing 3.10 to
3.75 ns, the route between block RAMs that the placer puts in other rows on each seed. The target of no
loss on seeds 4 and 1 is therefore not met by any of the three changes, nor by the
first alone, whose netlist differs from 7f2278b only in the group compares. Over the
four seeds f11608b averages 97.92 MHz against 100.60 MHz for 7f2278b, better on seeds
2 and 3 and worse on seeds 4 and 1.

## Checks

A copy of the engine under build/ runs the engine of 7f2278b, with its modules renamed,
beside the new one from the same inputs, and stops the run at the first cycle in which
any of the 22 outputs differs. The copy is not committed.

| Check | Command | Result |
|---|---|---|
| engine benches on the lockstep copy of f11608b, count_tb included | `make -C tb/unit/engine test-verilator ENGINE=<copy> COUNT_ENGINE=<copy> BUILD=<dir>` | 4,835 passed, 0 failed (sift 8, engine 497, replay 805 on each of seeds 1 to 3, pipeline 1,677, count 238), 9 min 14 s |
| the same on the copies of 81340b7, 2f14f99 and f11608b as each was made, count_tb built from the working tree without the copy | same without `COUNT_ENGINE` | 4,835 passed, 0 failed each |
| lockstep copy with overflow way 0 never matching | `make -C tb/unit/engine pipeline ENGINE=<copy> BUILD=<dir>` | stopped, "lockstep: out_rank new 0000000000000001 old 0000000000000002" |
| lockstep copy with overflow way 5 never matching | same | not caught, 1,677 passed |
| copy whose repair words also hold during an eviction | `make -C tb/unit/engine pipeline ENGINE=<copy> BUILD=<dir>` | stopped at 2,752.6 us, "repair copy ... differs from the directory word ... at the eviction write" |
| copy whose eviction decision also raises `repairing` | same | stopped at 1,108.4 us, "a repair ends during an eviction" |
| copy of f11608b printing each rollback, over the engine benches | `make -C tb/unit/engine test-verilator ENGINE=<copy> BUILD=<dir>` | 76 rollbacks with no launch queued, 5 with only the newer one, 11 with only the older one, 7 with both |
| sift and engine benches in Icarus, f11608b | `make -C tb/unit/engine test` | 505 passed, 0 failed (sift 8, engine 497), 8 min 31 s |
| broken copies of the engine, f11608b | `make -C tb/unit/engine broken` | 17 of 17 as listed (16 caught, `token-leaves` not caught as listed), 27 min 14 s |
| lint | `make lint`, `make -C tb/unit/engine lint` | no warning |
| CI | `make ci TEST_JOBS=4` | top-level set 85 passed, 0 failed, lock_loss_eth a listed miss; every unit bench passed (engine 4,835); planted faults 11 caught, 3 listed as equivalent; ramcheck passes; 20 min 13 s |
| card synthesis and pack | `make synth`, `make pack` within `make ci` | 72,639 of 83,640 logic cells (86.8%) against 75,680 (90.5%) on d801657, 194 EBRs; heap engine 9,563 LUTs in build/synth/units.txt (8,399 LUT4, 582 CCU2C, 79 DPR16X4) against 10,065 |

## Tried and not kept

These were measured by the same flat synthesis and left out:

| Change | Result |
|---|---|
| a rollback fills pending 0 and 1 in place, and stage 0 chooses among pending 0, pending 1 and the launch | 103 LUT4 more; by the LUTs that reach each register, pending 0 lost 142 and stage 0 took 144 more |
| code bits 38 to 36 of the row count in the fourth byte lane of the metadata block RAM instead of 8 DPR16X4 | 8 TRELLIS_RAMW fewer, but 26 more packed cells on seed 4 (98.86 and 99.72 MHz on seeds 4 and 1 with the three changes) |
| the sift's corrector kept through synthesis | 127 LUT4 fewer on 7f2278b, 15 more on f11608b |
| the heap tried by a row in S2 picked as a one-hot vector for the first and the round way | 74 LUT4 more |
| the rollback multiplexers of stages 1 to 4 kept as modules | 29 LUT4 fewer, within the spread of the mapper |

The largest remaining groups, counted by the registers and memories that each LUT
reaches on f11608b, are the sift's commit data with the corrector behind it (about
1,160 LUT4), the block RAM write data and address ports (about 1,130), the syndrome
trees, and the spill data select with the key and root correctors (about 410). Taking
out the rollback multiplexers of the sift entries saves 870 to 1,030 LUT4 and the
select of the held word for the sift's corrector 280 to 330, but both are needed while
the stages step back two places and the corrector is shared.

## Not run

The card was not placed or routed. The planted faults outside CI, the gate-level and four-state runs and `make model` were not
run. No formal equivalence check was made, so the claim of unchanged port behaviour
rests on the lockstep benches. Seed 1 of 2f14f99 and seeds 2 and 3 of the first two
changes were not run.
