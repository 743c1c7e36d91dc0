# Routing time of the card at 90% fill, and engine regions in the floorplan

Two questions about the layout of the release run on 8a485e4 were put to runs on the
same netlist: whether its six-hour routing came from the load of the release's
simulations, and whether holding each engine's logic to a box around its block RAMs
gives the placer less wire. The netlist is that of b6c9c16, whose RTL is that of
8a485e4, synthesized on this machine (`make synth`; 75,268 logic cells packed, as in
the release run).

## Routing under a lighter load

`make pnr-seed-4` and `make pnr-seed-1` ran from 08:56 UTC at `nice 5`, beside the
session's unit and top-level simulations (load 3 to 16 on 15 cores) but without the
seven overflow cases and the other two seeds of the release run. Seed 4 placed exactly
as in the release run (HPWL after legalisation 755,205, wirelength after the detail
pass 671,588), so only the load differs. Router1 arcs left (of 337,904 on seed 4 and
338,188 on seed 1):

| Routing time (s) | seed 4 | seed 1 | seed 4, release run on 8a485e4 |
|---|---|---|---|
| 1,800 | 142,695 | 149,232 | |
| 3,600 | 99,626 | 106,920 | |
| 5,400 | 83,636 | 86,517 | |
| 7,200 | 69,023 | 74,035 | |
| 9,000 | 58,422 | 62,257 | |
| about 11,200 | 51,136 (11,179 s) | 54,059 (11,250 s) | 32,345 (about 11,000 s) |

After 13,248 s seed 4 still had 40,887 arcs to route and seed 1 43,397 after 13,323 s,
more than the seed 4 of the release run had left at 11,000 s. Both runs were still
routing when this record was written, and the end of the session stops them.

The routing time is therefore set by the design, not by the machine's load: the
router spends most of its time ripping up and rerouting the last tens of thousands of
arcs in the engines' congested areas, as the heatmaps of the fifth round showed on an
earlier netlist (run record of the fifth full-size placement and routing).

## Engine logic held to boxes

The floorplan places only the engines' block RAMs; their logic follows. On seed 2 of
the release run part of engine 4's pool logic sat among engine 5's RAMs. A copy of
flow/floorplan.py (not committed) added one region per engine for every cell under
`engines[e].heap.` other than its block RAMs: the engine's box of the floorplan
widened by two or three columns on each side, rows 0 to 60 for the upper engines and 55
to 95 for the lower ones, so that neighbouring boxes overlap. About 16,100 to 16,400
cells went into each region. nextpnr with the static placer and seed 4 reached
an HPWL of 428,925 at its first legalisation, against 465,097 at the same point
without the regions, but its final strict legalisation of 87,180 cells then ran for
more than 36 minutes without a line of output, and the run was stopped. The region of
the spill unit had stalled the same legaliser (known issue 1), so regions for the
engines were not put into the flow.

## What follows

Neither run changes the flow. A release run on this machine needs more than five
hours of routing per seed at this fill, and the RTL has changed since (the registered
push of the free-heap pool, the accept rule, the Ethernet and reset mends), so the
next layout is of the current RTL.
