# Heap engine block RAM layout, out of context

On the routed cards of the seventh and eighth rounds each engine's 28 block RAMs were
left to the placer inside the engine's sixth of the die. The placer spread them over
both block RAM rows in no order (engine 0 of 606ce3b, seed 4: level 4's left RAMs at
x 4 and 8 on row 22 and x 4 and 19 on row 46, level 3's at x 6 and 33 on row 22 and x 6
and 13 on row 46), and engine 1 took RAMs from x 37 to 82, beyond its box, because the
static placer did not hold the RAMs to the region. The sift step starts at one level's
RAMs, runs through the compare and ends at the next level's read address, so every
level of the chain paid for this spread, up to 3.76 ns on one net (seventh round, seed
2).

## Runs

The heap engine of 09fcd6d (the hardware sources of 606ce3b) was synthesized as
`make ooc UNIT=heap_engine` does and placed and routed out of context at 117 MHz
(nextpnr-ecp5 0.11, `--placer static --threads 1`) with a pre-place script that holds
its RAMs in engine 0's box of the card (columns 2 to 41, rows 0 to 58), in three ways,
each on seeds 1 and 2 side by side:

- box: the RAMs constrained to the box, as in the card;
- rows by level: levels 1, 2 and 3 in order along row 46 with the root level, the key
  store and the metadata RAM, and level 4 and the directory on row 22, so that the
  step from level 3 to level 4 crosses between rows;
- level 1 across: levels 2, 3 and 4 and the metadata RAM in order along row 22, and
  level 1, the root level, the key store and the directory on row 46, so that the step
  from level 1 to level 2 crosses between rows and reaches four RAMs instead of eight.

A fourth netlist split each of the sift's 66-bit compares into a high and a low
difference with a high-half order test (three chains of 33 and 34 bits instead of one
of 66), placed as "level 1 across". It adds 219 CCU2C to the engine (567 to 786).

## Result

| Run | Seed 1 (MHz) | Seed 2 (MHz) | Worst path, seed 1 | Logic / routing (ns) |
|---|---|---|---|---|
| box | 93.89 | 97.38 | level 3 RAM to level 4 read address | 6.71 / 3.94 |
| rows by level | 98.78 | 100.14 | level 3 RAM to level 4 read address | 6.71 / 3.41 |
| level 1 across | 101.61 | 100.83 | level 1 RAM to level 2 read address | 6.15 / 3.69 |
| level 1 across, split compare | 96.39 | 99.58 | level 1 RAM to a stage active bit | 6.29 / 4.08 |

Seed 2 of "level 1 across" is limited by the probe's S4 key check (2.14 ns of logic,
7.77 ns of routing) and not by the sift. Without any RAM constraint the same engine gave
101.28 and 97.91 MHz (run record of the third engine timing round).

```
Info:   clk-to-q  4.26  4.26 Source sift.bank[1].right.memory.0.0.DOB8
Info:    routing  2.02  9.67 Net sift.in_rollback_TRELLIS_FF_Q_DI_LUT4_D_Z_LUT4_Z_4_A_LUT4_B_Z[3] (13,44) -> (4,22)
Info: 6.15 ns logic, 3.69 ns routing
```

## Outcome

"Level 1 across" went into the card's floorplan for the ninth full-size round. Inside the card's box it
gains 4 to 8 MHz on the box alone and puts the engine back where it was with the whole
die to itself. The split compare shortens no path: the chains are shorter, but the
extra LUT and the wider spread of 219 more CCU2C take the gain back, so it was not
kept.

The engine still misses its 117 MHz margin target, and the gap is in the engine. The
sift step is one level per core cycle, as the requirements fix it, and its logic is
6.1 to 6.7 ns before any routing: 4.10 or 4.26 ns of block RAM clock-to-output (ports
A and B) and 2 to 2.6 ns of carry chain and LUT. At 117 MHz (8.55 ns) that leaves 1.8
to 2.4 ns for the two nets from a RAM to the compare and from the compare to the next
RAM's address, and no run has routed them in less than 3.3 ns. Reaching 117 MHz would
need a pipeline change, such as the block RAM's output register, which adds a cycle to
every level and breaks the one-level-per-cycle rule. At 87.5 MHz (11.43 ns) the same step leaves 4.7 to 5.3 ns of
routing.

## S4 error flags decided at S3 (not kept)

The ninth full-size round then missed on the probe's S4 decision, which starts at the
S4 syndrome registers and passes the correctors' uncorrectable tests. A trial on the
hardware sources of 392f223 registered the error and uncorrectable flags of the key,
root, directory and metadata words at S3, from the syndromes that S4 takes, with a
simulation check that the flags equal the decode of the S4 syndromes in every cycle.
It passed the CI set (64 cases) and the engine benches in Verilator. Placed as "level
1 across" on seeds 1 and 2, the engine fell to 94.07 and 96.17 MHz, because the flags
now sit behind the block RAM's clock-to-output and the syndrome decoders:

```
Info:   clk-to-q  4.26  4.26 Source key_store.memory.0.0.DOB4
Info: 5.52 ns logic, 5.11 ns routing
Info:      setup  0.00 10.63 Source s4_key_bad_TRELLIS_FF_Q.DI
```

The S4 decision needs a cut that leaves the decoders where they are. The trial was not
kept and was not routed in the card.
