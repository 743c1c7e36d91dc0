# Wirelength by unit, and fixed places for the SDRAM and spill block RAMs

At the fill of release 1.1 the card still routed much more slowly than release 1.1 (run
record of the routing after the logic cell cut), with 7.6% more wire after placement.
These runs asked which nets carry the extra wire and whether the placement of the units
outside the engines can take some of it back.

## Where the wire grew

`make place SEED=4` on the netlists of 7d28305 (release 1.1), 55f433d (the merge of the
query order and the row count) and 09304e5 (the logic cell cut), each synthesized on
this machine, and scripts/wire_by_unit.py on the three placed netlists. The script sums
the half-perimeter length of every placed net by the unit that drives it, in tiles
(global clock nets left out):

| Unit | 7d28305 | 55f433d | 09304e5 |
|---|---|---|---|
| engines, sift | 239,594 | 239,076 | 234,902 |
| engines, other | 251,638 | 275,009 | 272,653 |
| dispatcher | 42,459 | 48,539 | 49,423 |
| spill unit | 13,906 | 22,018 | 21,619 |
| drain | 10,284 | 14,627 | 18,380 |
| SDRAM controller | 10,772 | 14,007 | 15,381 |
| link halves, Ethernet, control and the rest | 56,822 | 58,312 | 60,749 |
| total | 625,475 | 671,588 | 673,107 |

The growth is the merge of the order and the row count, and the cut left it in place.
The buses that grew most between 7d28305 and 09304e5 (`--bus`, summed over the six
engines):

| Bus | 7d28305 | 09304e5 |
|---|---|---|
| spill_count, the engines' count words to the spill unit | 0 | 5,589 |
| in_count, the dispatcher's count field to every engine | 0 | 4,884 |
| engine repair_word (the cut's directory control word) | 1,097 | 4,797 |
| engine s4_count_fixed | 0 | 3,354 |
| sdram.data_word, the write FIFO's fabric register | 357 | 2,715 |
| engine count_read_data | 0 | 2,353 |
| spill.writer.beat_data | 21 | 2,251 |

In the placement of 09304e5 the SDRAM write FIFO and both block RAMs of the spill writer's
fragment buffer sat in row 82 at the bottom of the die, the SDRAM read FIFO and one of the
two spill partition RAMs in row 22 at the top, and the other partition RAM in row 82. The
SDRAM pins are on the top side, so the 32 bits of sdram.data_word crossed the die.

## Fixed places

The free block RAM places of the middle third are four in row 22 (columns 42 to 49), one
in row 46 and one in row 70 (column 42). Three placements of the netlist of 09304e5 with
seed 4 fixed some of the other units' block RAMs there:

| Placement | Wirelength after detail placement | clk_core estimate |
|---|---|---|
| flow of 09304e5, RAMs of the other units left to the placer | 673,107 | 55.26 MHz |
| F1: SDRAM write and read FIFOs in row 22 | 665,362 | 58.63 MHz |
| F2: F1 and both spill partition RAMs in row 22 | 659,177 | 57.42 MHz |
| F3: F2 and the spill writer's buffer RAMs in rows 46 and 70 | 653,347 | 59.98 MHz |

F3 is in flow/floorplan.py since 62a13a2, and `make place SEED=4` with the committed
script gives the same 653,347. By unit, F3 takes the SDRAM controller from 15,381 to
9,687, the spill unit from 21,619 to 15,795 and the drain from 18,380 to 15,985; the
engines move by about 1% either way, as from seed to seed.

## Routing

F2 and F3 were each placed and routed with nextpnr on its own (seed 4, one core) from
06:50 and 07:05 UTC, beside `make pnr-seeds` on the netlist of 09304e5 with the flow of
09304e5 (from 06:15). `make pnr-seeds` on a clone of 7f9268d, whose flow has the F3
places, started at 08:44. Seeds 1 and 2 of 09304e5 and the F2 run were stopped at 09:07
to free cores for simulations. Arcs still to route after a given routing time, and after
the same number of routed arcs (router1's IterCnt, which the machine's load does not
change):

| Run | 1,800 s | 3,600 s | 7,200 s | 10,800 s | after 600,000 arcs | after 1,000,000 arcs | last line |
|---|---|---|---|---|---|---|---|
| 09304e5, flow of 09304e5, seed 4 | 136,486 | 96,680 | 62,790 | 42,846 | 113,365 | 69,942 | 27,136 arcs at 15,853 s |
| 09304e5, flow of 09304e5, seed 3 | 122,051 | 82,979 | 54,963 | 38,555 | 107,435 | 66,900 | 24,346 arcs at 15,823 s |
| 09304e5, flow of 09304e5, seed 1 | 130,887 | 93,432 | 61,201 |  | 112,246 | 67,933 | 51,857 arcs at 9,130 s |
| 09304e5, flow of 09304e5, seed 2 | 137,667 | 97,326 | 67,319 |  | 113,985 | 71,879 | 55,984 arcs at 8,933 s |
| 09304e5, F2, seed 4 | 130,045 | 87,952 | 57,069 |  | 106,224 | 61,618 | 55,563 arcs at 7,440 s |
| 09304e5, F3, seed 4 | 112,802 | 78,444 | 49,013 | 32,174 | 101,377 | 57,434 | 25,263 arcs at 12,758 s |
| 7f9268d, F3, seed 4 | 128,377 | 91,779 |  |  | 108,009 | 63,097 | 58,754 arcs at 6,849 s |
| 7f9268d, F3, seed 1 | 131,229 | 93,520 |  |  | 105,528 | 62,795 | 62,817 arcs at 6,749 s |
| 7f9268d, F3, seed 2 | 130,416 | 93,516 |  |  | 106,625 | 63,392 | 62,418 arcs at 6,735 s |
| 7f9268d, F3, seed 3 | 129,043 | 90,927 |  |  | 104,098 | 62,563 | 58,912 arcs at 7,048 s |

The fixed places keep seed 4 of 09304e5 ahead of every seed without them, by 6 to 11%
after 600,000 routed arcs and 14 to 20% after 1,000,000. It came down to 25,263 arcs left
after 12,758 s of routing, which seed 3 without them reached after 14,993 s and seed 4 without
them had not reached after 15,853 s. The four seeds of 7f9268d, a netlist with 203 more
logic cells, have 104,098 to 108,009 arcs left after 600,000 routed arcs and 62,563 to
63,392 after 1,000,000, against 107,435 to 113,985 and 66,900 to 71,879 for the seeds of
09304e5 without the places, so part of the advantage of seed 4 is that seed's own.

## A second copy of the injection pattern

The longest bus of an engine is its injection pattern (inject_mask, 104 bits), which
loads the flip registers of every memory: 21,928 of the 659,936 of the placement of
7f9268d. The flips of sift levels 2 to 4 sit in the other block RAM row from the rest, so
a branch (not merged) gave those three levels a copy of their own, built from the same
group data, with both copies kept apart in synthesis (432 flip-flops more on the card).
The engine bench (505 checks) and the cases that inject errors passed on it. Placed with
seed 4 (`make place` flow, nextpnr on the synthesized netlist of each tree):

| Bus | 7f9268d | with the copy |
|---|---|---|
| inject_mask | 21,928 | 11,415 |
| inject_mask_far (the copy) | | 7,810 |
| group_data and group_enable, which now reach both copies | 1,893 | 5,663 |
| all nets | 659,936 | 671,193 |

The pattern's wire moves to the copy and to the group nets rather than going away, so
the change was dropped.

## Not done

No run with the fixed places had finished routing when this record was written, so they
give no timing result and no routing time. The count buses of the row count
(spill_count, in_count) were not changed.
