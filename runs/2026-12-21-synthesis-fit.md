# Full-card synthesis against the device capacity

The first synthesis of the complete card, with all six heap engines, did not fit
the LFE5U-85F. nextpnr's pack step counts logic cells (TRELLIS_COMB) against the
83,640 of the device.

| Run | RTL | Synthesis | LUT4 | CCU2C | DPR16X4 | TRELLIS_COMB after pack |
|---|---|---|---|---|---|---|
| flow check, 07:57 | engine of 07:45 | synth_ecp5 -nowidelut | 71,575 | 4,219 | 1,060 | 88,641 (106%) |
| integration, 09:02 | engine of 08:47 | synth_ecp5 -nowidelut -abc9 | 67,325 | 4,292 | 1,060 | 84,356 (101%) |

```
Info: 	          TRELLIS_FF:   39246/  83640    46%
Info: 	        TRELLIS_COMB:   84356/  83640   100%
Info: 	        TRELLIS_RAMW:    1060/  10455    10%
```

The per-unit synthesis (hierarchy kept, -abc9) puts one engine at 10,554 LUT4,
596 CCU2C and 147 distributed-RAM cells, against the requirements' estimate of
5,500 LUTs. About 2,800 of its LUT4 are SEC-DED encoders, syndromes and
correctors: the sift kept one corrector per word it reads (eight) and the probe
one per memory, although correction is only needed on the rare error path. The
pack step also shows that every TRELLIS_DPR16X4 takes about eight logic cells,
so the 1,060 of them (FIFOs, metadata, free pool, re-issue queue) cost about
8,400 cells.

Fixes: the flow now synthesizes with -abc9 (4,250 fewer LUT4 on these runs,
though the engine RTL also changed between them), and the engine's correctors are
being shared so that correction is serialized on the error path. Nothing was
placed in these runs, and no timing figure comes from them.
