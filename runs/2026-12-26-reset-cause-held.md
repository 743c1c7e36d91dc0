# RESET_CAUSE causes held per response

## Cause

On 2baad8f the Ethernet port told the reset controller through one flag,
`cause_response_pending`, whether any RESET_CAUSE response was still in the card, and the
controller cleared its lent bits only in an oscillator cycle with that flag low and no
take open. A RESET_CAUSE read in the next request raised the flag before the earlier
response had left. With reads back to back the flag never fell, so the bits of a
response that had left the card long before stayed lent and were set again at the next
core reset. The same held for a PLL 1 lock loss.

## Fix

The port holds every taken bit in flops of its own (`cause_held`), numbered with the
transmit frame that carries it once the response of its request is queued, and lets it
go when that frame has been sent. The register file passes the returned bits
(`cause_returned`) in the cycle that drops the take request. The held flops have no
reset and change only while the core is out of reset. The controller keeps its lent bits
from the take until the take request has fallen outside a core reset request, and sets
the lent and held bits again in the fifth cycle of every core reset request, which now
lasts at least five oscillator cycles. The rules and the 54 ns window that remains are in
the specification (Ethernet port, Register requests; Register file; Reset controller).

## Probe of the fault

The top-level case of this fault is not part of this change. A local, uncommitted change
of the host model's `cause_delay` task ran it on 2baad8f and on 6f2fc4e
(`scripts/run_tests.py` with `+probe=0` or `+probe=1` and `+probe_seed=1` to `4`):
RESET_CONTROL = 0x10, 3 us later one request that reads RESET_CAUSE (and, for the
RESET_CONTROL case, writes RESET_CONTROL = 0x04) sent without waiting for its response,
then one-read requests of RESET_CAUSE with 0 to 400 ns between the end of one on the wire
and the start of the next, through the core reset or a 2 us lock loss of PLL 1 made
20 us after the first read, and one read after the reset.

    probe 0: first read 040000, 52 reads in flight, after the reset 040400   (2baad8f)
    probe 0: first read 040000, 52 reads in flight, after the reset 000400   (6f2fc4e)
    probe 1: first read 040000, 28 reads in flight, after the reset 042200   (2baad8f)
    probe 1: first read 040000, 28 reads in flight, after the reset 002200   (6f2fc4e)

The count is of the reads sent after the first one.

## Figures

| Figure | 2baad8f | 6f2fc4e |
|---|---|---|
| probe, RESET_CONTROL core reset, read after the reset | 0x040400 in 4 of 4 draws | 0x000400 in 4 of 4 |
| probe, PLL 1 lock loss, read after the reset | 0x042200 in 4 of 4 draws | 0x002200 in 4 of 4 |
| Ethernet unit bench (`make -C tb/unit/eth test`, Icarus; `verilator` target) | 110 passed | 150 passed, 150 in Verilator |
| control, dispatcher and PLL benches (`make -C tb/unit/top test`) | 202 passed (control 156) | 228 passed (control 182, and 182 in Verilator) |
| named cause and reset cases (`scripts/run_tests.py` reset_cause_cut reset_cause_delay reset_cause_race ack_cause core_reset_cut core_reset_twice abort_core_reset lock_loss_core lock_loss_core_wire) | not run | 9 passed, 4 min 3 s |
| `make test TEST_JOBS=4` | not run | every unit bench passed, 85 top-level cases passed, lock_loss_eth its listed miss, 18 min 4 s |
| packed logic cells (`make synth`, `make pack`) | 71,584 (85.6%) | 71,787 (85.8%) |
| flip-flops in the pack | 47,664 | 47,824 |
| LUTs of the flattened netlist (`build/synth/units.txt`) | 65,900 | 66,115 |
| ethernet_port, hierarchy kept, LUTs and flip-flops | 1,515 and 1,239 | 1,712 and 1,364 |
| reset_controller, LUTs and flip-flops | 202 and 211 | 194 and 260 |
| register_file, LUTs | 1,007 | 976 |

The benches, synthesis and pack of 2baad8f ran on a copy of its tree under build/. Its RTL
is that of 09304e5, and the RTL of 6f2fc4e that of 76a9a01. Each held cause bit costs
five number flops and two state flops in the port. The register file lost 31 LUTs with
one output added, which was not looked into.

## Checks seen to fail

Each new unit check was run once on a broken copy of the RTL, built under build/:

| Broken copy | Bench | Failed checks |
|---|---|---|
| a held bit let go at any frame sent, its number ignored | Ethernet | 2 |
| held flops neither kept through the core reset nor frozen in it | Ethernet | 3 |
| a bit numbered at any frame queued, not at its response | Ethernet | 1 |
| held bits left out of the give-back | control | 6 |
| no minimum length of the core reset request | control | 11 |
| returned bits passed a cycle late | control | 1 |

`scripts/crossings_table.py --check` failed on the stale table of the specification
before the table was written again.

## Not run

No layout was made, so the routed delay of R13 and the 43 ns budget of the give-back in
the specification (Reset controller) are not measured. Of the planted faults only the
rows in the changed units' benches ran (`scripts/mutants.py run --jobs 2 M1 M9 M13`, 3
caught). `make test-icarus` passed (few_groups and retrain_early, no unknown control
output). The gate-level run and the other release checks were not run. The control bench's
lock loss changes the PLL model's flag 3 ns after an oscillator edge, because a change on
the edge left the model's outputs stopped; the cause in the model was not looked for.
