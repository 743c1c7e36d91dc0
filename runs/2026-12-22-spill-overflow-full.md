# Spill store overflow at the full 65,024 chunks

Until this run the overflow rule of the spill store (Spill and merge, Capacity) had
only been simulated on a store of 10 chunks. `make -C tb/unit/spill capacity-full`
now runs the same scenario 5 on the card's store of 65,024 chunks in Verilator 5.046
(`-O3`, C++ at `-O2`), with the behavioral SDRAM port model holding all 64 MB. The
spill RTL is that of 6b2dd69. Three queries at N = 5 fill every chunk with fragments
of four partitions (P = 4). The first flushes three resident heaps (R = 3) and is
merged and compared with the reference, the second evicts one fragment more during
the run, and the third evicts one more that the flush then finds without a chunk.

To run at that size the testbench sizes its memory model and monitor from the store
(`FULL_STORE = 1`), feeds the scripted fragments as the engine models send them
instead of queueing them all at once, and scales its merge and whole-run time limits.
The size-10 run gives the same pass lines and cycle counts as before.

```
  260084 fragments stored, formula 260081, no overflow, 19135947 cycles
PASS s5 no overflow at 4 x 65024 - 3 x 4 - 3 = 260081 evictions, tails of one fragment, exact
  260084 fragments stored, formula 260084, overflow at fragment 260085, 7 dropped, 12370552 cycles
PASS s5 overflow at eviction 260085 of the run, 7 fragments dropped, longest wait 33 cycles
  260084 fragments stored, formula 260081, overflow at fragment 260085, 1 dropped, 12422428 cycles
PASS s5 overflow in the flush at 260081 + 1 evictions: merge ends before its first pass
PASS s7 port rules over every scenario (0 violations, 937227 entries and 10143283 write words checked)
  43930967 core cycles, 260085 fragments started
7 passed, 0 failed
  wall time 115 s
```

| Run | Store | Guaranteed (P = 4, R = 3) | Overflow at | Core cycles | Result |
|---|---|---|---|---|---|
| `make -C tb/unit/spill test`, capacity log, seed 1 | 10 chunks | 25 | 29 | 14,721 | 7 passed |
| `capacity-full`, seed 1 | 65,024 chunks | 260,081 | 260,085 | 43,930,967 | 7 passed, 115 s, 417 MB resident |
| `capacity-full`, seed 2 | 65,024 chunks | 260,081 | 260,085 | 33,688,303 | 7 passed, 86 s |
| `capacity-full`, seed 1, END_CHUNK one chunk short | 65,024 chunks | 260,081 | flush of the first query | 37,113,767 | 4 passed, 3 failed |

The last row shows that the check fails on a bad input. A copy of `spill_writer.v`
was built in place of the original (`UNIT=` on the make command line) with one line
changed:

```
-    localparam [16:0] END_CHUNK = FIRST_CHUNK + CHUNKS[16:0];
+    localparam [16:0] END_CHUNK = FIRST_CHUNK + CHUNKS[16:0] - 17'd1;
```

The unit then set the overflow mark in the flush of the first query, where the
monitor predicted none, and the merge ended with no record:

```
  cycle 12375968: merge_done with partitions left: pass running 0, split depth 0, next partition 0, first left 169
  status 2, time-out 0, 0 wrong, 8 lost, 0 doubled, 0 unknown, 0 records
FAIL s5 no overflow at 4 x 65024 - 3 x 4 - 3 = 260081 evictions, tails of one fragment, exact (seed 1, cycle 12375971)
  cycle 24747613: overflow and spilled marks: overflow 1 spilled 1, expected 0 and 1 after 260084 fragments
FAIL s5: port rules (5 violations) (seed 1, cycle 37111761)
```

The make target exited with status 2. Note that the pass lines of the second and
third queries still passed, because they test the mark only at the end of the query.
The early mark in those queries was caught by the port rule on the marks at each
grant.

Not checked: the full store with `sdram_controller` and the `sdr_sdram` devices, so
the top row and column bits of the 64 MB were not driven through the real
controller. Only N = 5 (12-word fragment writes, not the 64 words of N = 31), only
four partitions plus a fifth, and not the 256,256 evictions of the specification's
worst case with 1,024 partitions and 768 flushed heaps. The run is two-state.
