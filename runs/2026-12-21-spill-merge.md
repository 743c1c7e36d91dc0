# Spill and merge unit, out of context and first integration

The spill and merge unit was synthesized and placed alone at the 117 MHz margin
target, with `yosys synth_ecp5 -nowidelut -abc9` (top `spill_merge`, the three files
of rtl/spill) and `nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context
--freq 117 --placer static --threads 1`, seed 1.

The first placement failed timing. The partition table's block RAM output (4.26 ns
clock to output) went straight into the placement decision of the write path: empty
partition, full tail chunk, a 17-bit compare of the chunk counter against the end of
the store, the overflow mark and the enable of the command register.

```
Info: Max frequency for clock 'clock': 89.96 MHz (FAIL at 117.00 MHz)
```

Fix: the table entry is registered first (write path state ENTRY), and the full
store is kept as a flag that is set when the last chunk is taken instead of being
compared each time.

| Run | LUT4 | CCU2C | FF | DP16KD | fmax |
|---|---|---|---|---|---|
| first | 1,603 | 93 | 680 | 4 | 89.96 MHz |
| table entry registered | 1,619 | 93 | 711 | 4 | 123.35 MHz |
| fragment length seven bits | 1,628 | 94 | 714 | 4 | 126.18 MHz |

Before the `ram_style` attribute the fragment buffer was mapped to 32 TRELLIS_DPR16X4
instead of two EBRs. The last row follows a fix found by the unit's testbench: at
N = 31 the fragment is 64 words, which the six-bit length of the write path wrapped
to 0, so every write command of such a query was sent with length 0. The worst path
is now in the chain reader, from a rank word through the count of non-zero slots to
the number of zero entries still owed.

In the card, the top-level case of 700 groups ran clean once the testbench also
delayed DQ by the board delay. Before that, 2,135 hold errors of write data were
reported by the SDRAM models on the first query that wrote to the SDRAM, because DQ
was joined without the 4.75 ns that the clock and command lines have. The whole card
synthesized with the unit (before the length fix) packs into 71,671 of 83,640 logic
cells (85.7%) and 187 of 208 EBRs.

Not checked: no full-size placement with the unit, so no routed figure for the
core clock; the Icarus run of a spilling case; overflow at the full 65,024 chunks.
