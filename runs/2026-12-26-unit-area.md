# Logic cells of the units beside the heap engines

The card of d801657 packs into 75,680 of 83,640 logic cells (90.5%), and at that fill
router1 needs about eight hours per seed (known issue 17). The cut recorded here takes
cells out of every unit but the heap engine and keeps what the card does at its pins and
registers in every cycle. The target was 1,200 packed cells.

## Changes

Each change was measured with `make ooc UNIT=<module> SEED=1` and `SEED=2` before and
after it, with the units' own clocks at their margin targets (117 MHz core, 200 MHz
SCLK). The link half counts twice in the card.

| Commit | Unit | Change | Packed cells before | after | fmax seed 1 / 2 after, MHz |
|---|---|---|---|---|---|
| c44e68a | link_rx_core | CRC window of 256 frames as a shift register, not 16 DPR16X4 | 2,225 | 1,981 with 339d79a | SCLK 211.95 / 215.33, core 176.06 / 165.40 |
| 339d79a | link_rx_core | marker entries written with zeros, no mask on the ring output | | | |
| 28d5993 | result_drain | rank buffer in two EBRs, read a row ahead into a flop | 2,306 | 2,126 | 127.39 / 127.65 |
| 82f5400 | dispatcher | XOR of each hash round folded into the CCU2C chain of its second add | 1,961 | 1,835 | 129.97 / 138.83 |
| 82f5400 | spill_merge | the same in the spill writer's round | 2,244 | 2,212 | 146.05 / 145.60 |
| 3b53db9 | result_drain | six-way engine select in three LUT4 per bit | 2,126 | 1,885 | 136.31 / 139.14 |
| b8295e2 | spill_merge | beat data select in three LUT4 per bit from an engine number | 2,212 | 2,115 | 147.69 / 135.72 |
| d0f3eb7 | link_rx_core | whole-cycle and bit selects of the aligner, a LUT less per bit | 1,981 | 1,943 | SCLK 205.17 / 214.13, core 168.27 / 163.21 |

Before the changes the same runs gave SCLK 213.49 and 212.40 MHz for the link, 140.53
and 139.92 MHz for the drain, 134.50 and 125.91 MHz for the dispatcher and 127.32 and
133.19 MHz for the spill unit. The three-LUT selects pass a select bit from step to step
when a step's own inputs are not chosen, which needs a flop for the lowest pair and
holds because engine numbers above 5 and delays above 18 bits never occur. Simulation
checks stop on an engine number above 5 or a flop that disagrees with its number.

## Card

`make synth` and the pack step of `make ci` on 7f2278b, the base, and on the branch
head after c3dbc60:

| Figure | 7f2278b | branch head |
|---|---|---|
| packed logic cells | 75,680 (90.5%) | 74,671 (89.3%) |
| logic LUTs before packing | 60,660 | 60,019 |
| carry LUTs | 8,952 | 8,960 |
| DPR16X4 | 668 | 604 |
| flip-flops | 47,033 | 47,664 |
| EBRs | 194 | 196 |

The card loses 1,009 cells, short of the 1,200 of the target. The out-of-context figures
above add up to 1,240 for the card, and the synthesis with the hierarchy kept to about
1,250 (867 LUTs and 64 DPR16X4 at six cells). The difference comes from ABC, which maps
the flat card as one netlist and does not give each unit the mapping it gets alone. The
heap engine is unchanged in the hierarchy (10,065 LUTs each).

| Unit, hierarchy kept (`make synth`) | LUTs before | after | DPR16X4 before | after |
|---|---|---|---|---|
| dispatcher | 1,674 | 1,550 | 48 | 48 |
| link_rx_half, each | 1,901 | 1,712 | 51 | 35 |
| result_drain | 2,011 | 1,771 | 36 | 4 |
| spill_merge | 2,163 | 2,048 | 0 | 0 |
| register_file (RTL unchanged) | 1,001 | 991 | 0 | 0 |

## Checks

Every change that had to keep its unit's cycles was run against the previous RTL in
lockstep. A copy of the unit built under build/ (not committed) runs the old module
beside the new one from the same inputs and stops at the first clock in which an output
differs. The unit benches passed with it (link 49, drain 111, spill 67), and the
top-level CI set passed with the lockstep of c44e68a, 339d79a and 28d5993 (85 passed,
lock_loss_eth its listed miss). A random run of the protocol block against the RAM
version, 3,000,000 cycles with CRC bursts, drops of `active` and resets, found no
difference on seeds 7 and 11. Each lockstep stopped on a copy with one fault: the
window read at bit 254, the marker's stale words, a fetch of the wrong rank row,
engines 4 and 5 swapped in the drain and in the spill writer, and a wrong bit select in
the aligner. The link bench alone does not reach the aged end of the CRC window, which
is why the random run was made.

The hash round has two forms: simulation adds the XOR to a plain sum, synthesis builds
the CCU2C chain. `make -C tb/unit/top hash-proof`, part of that bench's `test`, proves
them equal by SAT for every input and round, and gives a counterexample for a chain with
INIT0 16'hA5A5.

The rank buffer's DO outputs each drive one flop of `drain.row_rank` in the synthesized
card, 28 bits from `drain.ranks.0.0` and 36 from `drain.ranks.0.1`
(scripts/ram_output_check.py, which reports only that the register spans two RAMs).

`make ci` on the branch head passed: every unit bench (engine 4,835), 11 of 14 planted
faults caught and 3 skipped as equivalent, 85 top-level cases passed with
lock_loss_eth its listed miss, the SDRAM RAM check and the pack. The run before c3dbc60
failed all 86 top-level cases at the drain's new engine check, which fired before the
first reset because Verilator starts the flops at zero.

## Not run

`make test-gate` on the branch head passed (the RAM check, 40,000 cycles, and
few_groups on the synthesized card, 1 passed, 17 min 36 s). It is the only simulation of
the hash round's CCU2C chain inside the card.

No layout was made, so the routing time and the card's timing at this fill are not
known. The other release checks (long runs, coverage, the four-state run, models,
overflow, flash images) were not run. The two new EBRs are
placed by the placer in the free sites beside the engine boxes, and `make flash`, which
looks up the identity RAM among all EBRs, was not run with them.

## Tried and not kept

| Change | Measured (Yosys, unit alone) |
|---|---|
| dispatcher side registers as two-slot rings merged into the take select | 16 to 24 LUT4 fewer |
| block compare of the aligner split into nibble flags | 9 LUT4 fewer |
| deframer word classes shared with the aligner's flags | 7 LUT4 fewer |
| drain record CRC over the XOR of CRC and word | 13 LUT4 more |
| register file read select on the low address bits | 22 LUT4 more |
| register response header select in three LUTs per bit | 11 LUT4 more |

The larger blocks left are the dispatcher's output FIFO (48 DPR16X4, six EBRs at its
width) and the link commit rings (35 DPR16X4 per half, four EBRs each at their read
width), which the EBR budget of 199 does not allow.
