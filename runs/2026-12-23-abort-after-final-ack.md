# Abort cause after the final RESULT_ACK

On 05e1268 a CRC burst of link half A that reached query control in the first core
cycle after RESULT_ACK took the write that passes the end frame still aborted the
query. The case ack_cause ended query 0 with 0x12 in place of 0x01:

    111144000 ps: host: state 6, status 12 behind the CRC burst
    111144000 ps: host: ERROR a link abort cause after the final RESULT_ACK changed the outcome of the query

The drain finds RESULT_ACK past the end frame in cycle 1 and pulses `drain_finished`
in cycle 2, and query control moves to done at the end of cycle 2. An abort cause is
taken into a flop first and decided a cycle later, so the burst of cycle 1 was decided
in cycle 2, while the state still read drain, and won over `drain_finished`. Query
control now drops every abort cause while `drain_finished` is high (commit 3e8e830).
The gate is in `abort_now`, so the state, the status, the engine clear, the retrain of
both halves and the spill clear all ignore the cause together.

## Timing

The gate adds no flop. `drain_finished` is read only by query control, and it now
also reaches every endpoint of an abort: the state, status, `clear_wait`,
`retrain_hold` and `spill_clear` flops, the two retrain requests, `engine_clear` and,
through `engine_clear_next`, the six clear copies beside the engines. In the first
form of the gate (3e8e830) synthesis joined `drain_finished` early in the abort logic,
so since cd23164 the ungated abort is a kept net (`abort_cause`) and the gate follows
it.

LUT4 levels were counted in two netlists of each commit. The unit netlist is that of
`make ooc UNIT=query_control` (flow/ooc.tcl, `synth_ecp5 -nowidelut -abc9`), which
was then placed and routed out of context at 117 MHz on seed 1. The card netlist is
that of `make build/synth/card_top.json`. No net named `drain_finished` survives in
the card netlist, so its paths were counted in a second synthesis of each commit with
`(* keep *)` on the `drain_finished` output of the drain. The deepest paths into the
endpoints were counted from every flop and port, in the card netlists without that
keep.

| Figure | 05e1268 | 3e8e830 | cd23164 |
|---|---|---|---|
| unit, endpoints of `drain_finished` | 11 | 46 | 46 |
| unit, most LUT4 from `drain_finished` | 2 | 5 | 2 |
| unit, LUT4 from `drain_finished` to `engine_clear_next` | none | 4 | 2 |
| unit, deepest path (to `engine_clear_next`) | 5 | 5 | 5 |
| unit fmax out of context, seed 1 | 240.85 MHz | 236.07 MHz | 238.32 MHz |
| unit TRELLIS_COMB, TRELLIS_FF after packing | 134, 67 | 131, 67 | 129, 67 |
| card, endpoints of `drain_finished` | 12 | 66 | 66 |
| card, LUT4 from `drain_finished` to its endpoints | 1 to 3 | 3 to 7 | 2 to 6 |
| card, LUT4 from `drain_finished` to the clear copies | none | 4 | 3 |
| card, deepest path into the clear copies | 6 | 6 | 6 |
| card, deepest path into query control flops | 10 | 9 | 9 |
| card LUT4, TRELLIS_FF | 55,099, 43,392 | 55,290, 43,392 | 55,094, 43,392 |

Each column was made on a tree with the RTL of its commit. The out-of-context run of
cd23164 gave the same figures again on ee69fb8, which changes only a comment. In the
card netlist the deepest paths into the clear copies and into the flops of query
control are no longer than before in either form. From `drain_finished` the clear
copies are three LUT4 away, against six on the deepest path into them. In every
out-of-context run the worst path starts at a flop of query control, not at the
`drain_finished` port, and ends at a flop enable. It passes five LUT4 of 0.18 ns on
05e1268 and 3e8e830, and four on ee69fb8, from the clock-present flop of half B
through `abort_cause` and the gate.

    05e1268: Info:      setup  0.00  4.15 Source spill_spilled_LUT4_D_Z_LUT4_D_Z_LUT4_C_Z_TRELLIS_FF_DI_Q_TRELLIS_FF_Q_1.CE
    3e8e830: Info:      setup  0.00  4.24 Source drain_status_LUT4_A_Z_LUT4_Z_1_B_LUT4_C_Z_TRELLIS_FF_DI_Q_TRELLIS_FF_Q_1.CE
    ee69fb8: Info:   clk-to-q  0.40  0.40 Source link_b_present_now_TRELLIS_FF_Q.Q
    ee69fb8: Info:      setup  0.00  4.20 Source drain_merge_TRELLIS_FF_Q.CE

The card's LUT4 count moves by up to 191 between the three commits although query
control changes by a few. ABC orders its work by net names, so a change in one unit
moves the mapping of others, and the two syntheses of each commit differ by 14 to 244
LUT4 for the same reason.

## Runs

| Command | Commit | Result |
|---|---|---|
| `python3 scripts/run_tests.py --set weakness --simulator verilator --jobs 2` | 05e1268 | 0 passed, 1 failed (ack_cause, first error above) |
| `python3 scripts/run_tests.py ack_cause --simulator verilator --jobs 2` | 3e8e830 | PASS |
| `python3 scripts/run_tests.py --set ci --simulator verilator --jobs 2` | cd23164 | 64 passed, 0 failed (3 min 34 s), ack_cause reads state 5 and status 01 behind each of its three bursts |
| `make test-icarus TEST_JOBS=2` | cd23164 | 2 passed, 0 failed (39 s) |
| `make -C tb/unit/top test` (Icarus) | cd23164 | 166 passed, 0 failed |
| `make -C tb/unit/top test-verilator` | cd23164 | 166 passed, 0 failed |
| `make lint` | cd23164 | no warning |
| `python3 scripts/mutants.py run --jobs 1` | cd23164 | 11 passed, 0 failed, 3 skipped as equivalent (11 min 16 s) |

The copies of query control that fail the new check of the control bench are listed
in Top-level testbench, section Requests that meet. `make mutants` runs four rows side
by side, so the planted faults were run one at a time with the same script. M5
(query_control.v) and M9 (register_file.v) are anchored on lines that the change left
alone.

## Not checked

The card was not placed and routed with the change, so the route from the drain's
`drain_finished` flop into query control and on to the engine clear copies is not
timed. On the committed seed the card meets clk_core by 0.036 ns, and only a full run
can show whether the new paths stay inside that margin. LUT levels are counted without
delays, and the card figures of `drain_finished` come from a synthesis with one more
keep than the RTL. Only seed 1 was run out of context. ack_cause was not run in Icarus
or on a gate-level netlist, where its forced net does not exist. ack_cause covers
cycles 1 to 3, and a cause that reaches its flop at the clock edge of the RESULT_ACK
write (cycle 0) still aborts the query, as one that comes before the write. The
control bench checks that case as the cause one cycle before `drain_finished`.
