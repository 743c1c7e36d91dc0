# Query order, settings at arm and counted records

The register file, query control, dispatcher and result drain now implement their part
of the later change. QUERY_LIMIT, QUERY_TAG and the new QUERY_ORDER are written in every
state, query control copies all three when it takes an arm, and every unit reads the
copies. ECC_INJECT has a four-bit memory field with code 8 for the row count store. The
dispatcher forms the rank word of the query's order and carries a count field to
`in_count`, and the drain writes the counted group record of 16 + 8f bytes. The RTL is
that of f44fe7a (control and dispatcher in b2992fa, drain in f44fe7a). The engines and
the spill unit do not have the change yet, so `card_top` gives the dispatcher a
`merge_count` of 0 and the drain an `engine_out_count` of 0, leaves `in_count` open and
passes bits 2:0 of `inject_memory` to the engines. Every record on the card therefore
carries a row count of 0.

The `card_top` check of the query limit now has two parts. The arm copies may change only
in the cycle after an arm is taken, and the limit flops of the engines and the spill unit
may differ from the copy only in the first cycle of armed, because they follow it by one
cycle. The old form of the check would have stopped, in that cycle, every query whose N
differs from the one before.

## Unit benches

| Bench | 7d28305 | f44fe7a | Command |
|---|---|---|---|
| control and dispatch | 177 passed | 198 passed | `make -C tb/unit/top test` (Icarus), 198 also with `test-verilator` |
| drain and its model check | 88 passed | 111 passed (96 bench, 15 model) | `make -C tb/unit/drain test` |

The control bench reads the settings and their copies after power-up and after a core
reset, writes them in idle, armed, run, merge, drain and abort, and checks that the copies
change only at the next arm. One request of eight operations, issued a cycle after each
`reg_ready` (sooner than the register request processor can), writes the three settings,
arms, writes them again and reads QUERY_LIMIT. The arm takes the first values and the read
returns the second. ECC_INJECT is written with memory 8, which arms engine 5, and with
memories 9 to 15, which store their fields and leave arm clear. The dispatcher bench runs
1,000 rows and both end markers in the lowest order and checks every rank word and count
field. A merge pass in the lowest order checks that re-injected rank words pass unchanged
with their `merge_count`. The drain bench gives every header beat a row count (f, f to f +
99,999, 0xFFFFFFFE or 0xFFFFFFFF) and drives random counts on the rank beats. It runs a
query and a three-pass merge in the lowest order, with the order input changed three
cycles after `drain_go`. Two queries give records of exactly 1,350 payload bytes and of
1,352 bytes. The model check parses every frame with the counted record of the bit-exact
model, which checks the flags against the count and the record CRC, and it fails a data
frame above 1,350 payload bytes or one closed while the next record would have fitted.

Each new check was seen to fail on a copy of the RTL with one fault, made outside the
repository and run with the bench Makefile pointed at it:

| Fault | Checks that failed |
|---|---|
| settings written only in idle and done | 8, among them settings taken in armed, run, merge and abort |
| no copy, the outputs follow the registers | 10, among them copy kept until arm |
| copies loaded throughout armed | 4, among them one request: copies of the writes before the arm |
| ECC_INJECT memory 9 to 15 arms | memory 9 to 15 stored, arm left clear |
| dispatcher without the order XOR | lowest order: rank words {~value, ~row_id} |
| dispatcher count 1 for a re-injected entry | 2 merge checks of the count field |
| dispatcher count 1 for an end token | 2 token count checks |
| drain flag set at 0xFFFFFFFE | 14, byte for byte and the model check of the flag against the count |
| drain fit test on 2 + 2f words | 7, among them a record that passes 1,350 bytes starts the next frame |
| drain decoding without the order | 5, the model check on descending rank |
| drain reading the order input instead of its copy | 2, the lowest order query byte for byte |
| drain count not taken at the header beat | 26, row count below f |

A fit test on 3 + 2f words, the size of the plain record, cannot be told apart from the
correct one. The frame header is 5 words and every record an even number, so the room
left in a 341-word slot is always even.

The planted-fault table gives 11 of 14 rows caught on 874ec7d, M3, M5 and M10 listed as
equivalent, as on 7d28305 (`python3 scripts/mutants.py run --jobs 2`). The rows of these
files are M2, M4 and M9, each caught by its unit bench.

## Top-level cases

The CI set on b2992fa, with the new control and dispatcher and the plain record, gives
72 passed and 1 failed, lock_loss_eth a listed miss (`python3 scripts/run_tests.py --set ci
--simulator verilator --jobs 2` in a copy of that commit). The release run, on the RTL of
7d28305, passed 73. register_pairs fails because it
expects the writes of QUERY_LIMIT and QUERY_TAG during a run to be ignored:

    host: register 005 reads 00000007, expected 00000004
    host: register 006 reads 000000ff, expected 00000021

`make test TEST_JOBS=2` on 874ec7d (the RTL of f44fe7a) passes the 57 model unit tests and
every unit bench, and fails the top-level set with 0 passed and 73 failed. In 70 cases
frames2results rejects the counted record in the plain format. register_pairs fails as
above. transmit_cut_fcs and transmit_cut_preamble fail in the simulation. Both place their
transmit reset by the frame sizes of the plain record (140 and 120 bytes in their
comments), and a frame is now 4 bytes longer per record:

    pins: ERROR a frame was cut outside the part of the frame that the case names
    pins: ERROR number of frames cut with TX_ER differs from the case

The dumps of that run were then compared in the counted format, with `model.expect
--records counted`, `model.frames2results --records counted --rows half_a.rows` and
`model.check`. All 74 cases fail, each in frames2results with a row count of 0 below f,
since no engine drives a count yet. With the row count and its flag left out of the
parse (a script outside the repository that patches the two checks of the model's
record parser), the records of all 74 dumps agree with the model: keys, f, the rows best
first, tags, statuses, the counts of the end frame and the record CRC over the counted
bytes. That compare failed on the plain records of b2992fa and on an expected file with
one value changed. Every top-level case runs in the highest order, because the host model
never writes QUERY_ORDER.

## Resources

| Unit | LUTs, 7d28305 | LUTs, 874ec7d | FF, 7d28305 | FF, 874ec7d |
|---|---|---|---|---|
| result_drain | 1,873 | 2,177 (+16.2%) | 582 | 617 |
| dispatcher | 1,638 | 1,679 | 2,324 | 2,548 |
| register_file | 951 | 1,055 | 690 | 692 |
| query_control | 123 | 123 | 67 | 81 |

The figures are from `make synth` (hierarchy kept) on each commit, LUTs counting LUT4 and
two per CCU2C. The drain misses the requirements' bound of a tenth, and the
specification's budget of 1,995 LUTs. Synthesized alone (`synth_ecp5 -nowidelut -abc9`),
it grows from 1,841 to 2,036 LUTs. A copy with the five record words and the new fit test
but without the count, the order and the flag takes 1,845, and one with the count but
without the order and the flag 2,016, so nearly all the growth is the count. The drain
selects the 32-bit count of the engine it reads from six buses, which costs about as much
per bit as the selects of the key and the rank word that it already has. Three rewrites
were tried and not kept: the engine buses selected by AND and OR with a one-hot engine
register (2,171 LUTs), the word select split into record and frame words (2,042) and the
order XOR moved to the write of the rank buffer (2,042). The flag was also formed from
the count register a cycle after the header beat, to take it off the path from the engine
buses, and that copy took 2,173 LUTs, so the flag stays at the header beat. A reordering
of two assignments moved the figure by 31 LUTs, which is the scatter of these
comparisons. The pack of 874ec7d (`make pack`) takes 71,462 logic cells against 71,525 on
7d28305. The flattened netlist can fold the drain's count logic away, because `card_top`
ties the counts to 0, so the pack does not show the drain's growth.

## Not run

The full `make ci` was not run as one command. Its parts were run one by one on 874ec7d:
`make pincheck flowcheck lint` pass, `make test` and `make synth` give the results above,
and `make pack` fits. On those commits the top of `make flash-ooc` still named the register
file's old outputs, and yosys `hierarchy -check` stops on it (no port named query_tag).
The top names the new outputs since 887df44, and `make flash-ooc` then passes its layout
check. Not run: the Icarus, coverage, gate-level and long runs, place
and route, and timing of the new paths (the drain's count select, the wider dispatcher
FIFO). The lowest order and a setting written in the same request as the arm are checked
by the unit benches only. The row count of a record is checked against real counts only
in the drain bench.
