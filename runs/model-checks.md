# Protocol model checks

Two Murphi models check the protocols of the Query offload card specification before their RTL is written. They are checked with rumur 2025.02.02 (Debian package rumur), and the generated checkers are compiled with `cc -std=c11 -O2 -mcx16` and run on one thread. `make model` runs the three good configurations and `make model-planted` runs the planted and superseded variants. Each variant must fail with its own message. Every run must finish within 300 s on one core, or it counts as a failure.

## Models

models/link.m is one link half as messages (section Link). It contains the transmitter with its replay buffer, the receiver with its row FIFO, expected sequence number, credit limit and pending replay request, the core reading the FIFO, the query state machine and a host that arms queries. The forward channel holds two messages and the back channel one word. Either channel can lose any message. A forward frame can also be corrupted, and a corrupted back-channel word is the same as a lost one. Nothing is reordered. Aborts, receiver resets or alignment losses, and transmitter resets can happen in any state. A "faults stop" event is irreversible and disables all of them. The liveness check asks that a query can still complete from every state after faults stop.

| Size | Model | Hardware |
|---|---|---|
| credits (row FIFO frames) | 2 | 32 |
| sequence modulus | 4 | 65,536 |
| frames per query | 2 row frames and the end frame | up to 65,535 row frames |
| rows per frame | 1 | 1 to 8 |
| query tags | 2 (symmetric) | 256 |
| blocks to align | 1 | 16 |

A modulus of twice the credit count is the smallest that keeps the duplicate window of the specification exact. Sequence numbers in flight then lie within one credit window either side of the expected number.

models/engine.m is one heap engine, cycle by cycle (section Heap engine, with the replay rules of sections Squash and replay, Scoreboard and End token). It contains the input FIFO as the replay buffer with its write, issue and retire pointers, the issue cycle with the scoreboard compare, the S1 to S4 registers, the directory, overflow store, key store, metadata, heap slots and free pool, the two sift stages of a 2-slot heap with their scoreboard entries, the eviction step and the repair of a read error. An eviction or a read error decided at S4 starts its sequencer in the next cycle, in which no row issues, and both sequencers wait for the probe and sift pipelines to be empty. Rows arrive one per clock at any gap while the FIFO has room, up to 4 rows of 3 groups with rank words 0 to 2, and then the end token, which takes a FIFO entry of its own. A correctable error can strike the S2 reads of any one row, once per run, and it stands for an error in the directory word that the row read at S1 as well. The eviction victim is any heap that the rule allows, so every round-robin position is covered.

| Size | Model | Hardware |
|---|---|---|
| input FIFO entries | 4 | 16 |
| rows before the token | 4 | any number |
| groups | 3 | 128 resident per engine |
| rank words | 0 to 2, with 0 the sentinel | 64 bits |
| N | 2 | 1 to 31 |
| sift stages | 2 | 5 |
| ways per set, sets | 1, 2 | 4, 512 |
| overflow ways | 1 | 8 |
| heaps | 2 | 128 |
| probe read errors | 1 per run | any number |

| Layout | Groups (set, tag) | Collisions it reaches |
|---|---|---|
| one set | G0 (0, 0), G1 (0, 0), G2 (0, 1) | repeated tag and retry, same-set allocation, set and overflow full |
| two sets | G0 (0, 0), G1 (0, 1), G2 (1, 0) | allocations in different sets sharing the pool |

Both layouts use N = 2, one way per set, one overflow way and two heaps. Every miss that finds no way or no heap therefore evicts.

Two reductions keep the state count down. Squashed rows leave the model at once instead of running to S4 as bubbles, because a bubble does nothing there. A retired row's key and rank are forgotten, and the top N sent to each group is kept from the row's arrival for the final check instead.

## Results

| Command | Configuration | States | Rules fired | Time | Result |
|---|---|---|---|---|---|
| make model | link | 5,209,514 | 34,096,621 | 155 s | no error |
| make model | engine, one set | 1,685,904 | 3,672,406 | 104 s | no error |
| make model | engine, two sets | 1,887,648 | 4,047,610 | 106 s | no error |
| make model-planted | all twenty variants below | | | 464 s in total | each caught |

These figures are from `make model` and `make model-planted` on commit fc71058, run side by side on one core each. `make model` took 383 s in total.

The properties checked are listed below.

| Model | Property | Kind |
|---|---|---|
| link | rows reach the core once each, in order, with the end marker last and the query's tag | assertions at the FIFO read |
| link | a frame is never written to a full row FIFO, and frames accepted minus frames read equals the FIFO occupancy | assertion, invariant |
| link | the transmitter never holds more than the credit window | invariant |
| link | after training both ends count from the same point | invariant, and assertions on every back-channel word |
| link | a query completes from every state once faults stop | liveness |
| engine | every live heap has one way, every way points at a live heap of its set and tag, one heap per group | invariants |
| engine | the rows in S1 to S4 are in FIFO order, and all of them are below the issue pointer | invariants |
| engine | every row below the issue pointer is in the probe pipeline or has retired | invariant |
| engine | every row below the retire pointer has retired, and the retire pointer never passes the issue pointer | invariants |
| engine | when the token leaves, every row has retired and each group's kept rows plus its spilled fragments are the top N of its rows | assertions at token exit |
| engine | no allocation from an empty pool, and no FIFO write over an entry that has not retired | assertions |
| engine | an eviction is never decided at S4 while another is pending or in progress | assertion at S4 |
| engine | the words a repair writes back still hold the values that the failing row read | assertion at the repair |
| engine | the token leaves from every state | liveness |

The pointer invariants carry the order property. A row that retires while an older row has not would need that older row behind it in the pipeline, and a row that takes effect twice would need the issue pointer behind the retire pointer. The liveness property is written as "the token has left, or it has not been sent and the FIFO has room". The token can be sent from every state of the second kind, so this is as strong as asking that the token leave from every state, and it leaves fewer states for rumur to prove after the search.

## Protocol errors found

The rules as first written fail in five ways. The link model carries the corrected rules, which the specification does not yet state, and each superseded link rule stays selectable by a constant and is run by `make model-planted`. The three engine findings were made on an earlier engine model with a re-issue queue, which the specification has since replaced by replay from the input FIFO (next section). That model and its constants are gone.

Training completes on stale blocks (TRAINING_WAIT = 0). The transmitter sends training blocks for a round trip after the receiver aligns. A receiver that requests training again soon after can align at once on the tail and accept a frame of the aborted query:

    Rule "query aborts" fired.          rx_mode:RX_TRAINING  card:ABORT
    Rule "rx takes forward message"     stale block, rx_mode:RX_ALIGNED
    Rule "rx takes forward message"     row 0 of the aborted query accepted, fifo_count:1
    Assertion failed: entry of another query

The fix is a wait of 1,024 SCLK cycles after each training request before blocks are counted. That is longer than a back-channel word and the forward flight time together. The model expresses the wait as "nothing sent before the transmitter saw the request is left in either channel".

A transmitter that is still training when a query is armed and aborted never sees the abort, and sends the aborted query afterwards. Dropping the query whenever training starts is no cure, because it drops a query that was armed before its first frame and leaves the card armed for ever. The fix adds the query state to the back channel. Bit 51 (run) and bits 15:8 (query tag) are taken from the reserved fields. The source makes frames of query t only while the last good word shows run with tag t. Once it has made the first frame, it drops the rest of the query when a word shows anything else. A reset or clock loss of a half then aborts an armed query as well as a running one, and an abort ends only when both halves are aligned again.

A squashed row is overtaken by a younger row of its group (re-issue queue). A squashed row enters the re-issue queue only at S4, so for three cycles the scoreboard sees neither a sift nor a queued row:

    clock   r0 (G0) ALLOCATE at S4, r1 (G2, same set, other tag) squashed at S1
    clock   r2 (G2) issues, no sift for set 0 tag 1 and the queue is empty
    clock   r2 ALLOCATE at S4 while r1 is a bubble at S4
    Assertion failed: rows of one group committed out of order

The fix blocks issue while a squashed row of the same set is in S2, S3 or S4.

Allocations in different sets share the last heap (re-issue queue). The same-set squash does not protect the free pool or the overflow store, which every set shares. A row of set 0 that decides at S3 in the cycle a set-1 row allocates at S4 reaches S4 with an empty pool:

    clock   r1 (G2, set 1) ALLOCATE at S4, r2 (G1, set 0) decides ALLOCATE at S3
    clock   r2 at S4, free[0] and free[1] both false
    Assertion failed: allocation from an empty heap pool

The fix is that an allocation or an eviction squashes every row in S1 to S3, whatever its set.

The re-issue queue loses order. A row that re-issues from the head and is squashed again returns to the tail, behind younger rows of its own group. The fix inserts squashed rows in arrival order, using a 5-bit arrival number carried with each row.

| Rule | Before | After |
|---|---|---|
| training | link fails after 4,137 states | passes, 5,209,514 states |
| query end at the source | link fails after 12,629 states | passes |
| scoreboard and squashed rows | queue model, one set, fails after 395,622 states | passes, 842,400 states |
| allocation squash | queue model, two sets, fails after 361,134 states | passes |
| re-issue order | queue model, two sets, fails after 1,008,867 states | passes, 1,443,528 states |

## Replay from the input FIFO

The revised rules pass in both layouts, and the model needed no rule beyond those of the specification. Every state change at S4 now squashes every younger row, so the allocation squash that the queue model needed is part of the rule, and a squashed row can no longer be overtaken because it issues again from its own FIFO entry.

| make model | Rules | One set | Two sets |
|---|---|---|---|
| earlier model | re-issue queue, no read errors | 842,400 states, 57 s | 1,443,528 states, 87 s |
| this model | replay buffer, one read error | 1,468,218 states, 125 s | 1,649,442 states, 123 s |

The specification leaves the following open, and the model had to decide each one:

* Issue and S1. The stage table calls S1 the issue stage, but section Scoreboard makes the compare in the cycle of issue and carries the result "into S1", where a busy row is dropped. The model takes issue as the cycle that loads S1 from the FIFO entry at the issue pointer, and the directory read as the work of S1, so a row reaches S4 four cycles after it issues. The stage table should say so.
* Cycles without issue. No row issues in a cycle with a squash at S4, with a retry at S3, or with a busy row dropped in S1. The specification states the first. The second follows from the retry's squash of S1, and the third from the drop taking one cycle from the row behind it.
* Scoreboard clear. An entry "cleared in the cycle after the last write" is taken to still block a compare made in that cycle. A row of the same group right behind an accept is then dropped in S1 once and issues for good three cycles after the launch when the sift ends at stage 0. When the sift ends at stage 1, the row is dropped twice and issues five cycles after the launch.
* Read error and retry. A row whose read had an error takes the read-error decision at S3 whatever it would have decided, a retry included. Acting on a word with an error, even only to choose the next way, would be wrong.
* Repair write. The specification gave three rules for the corrected words. They were "queued" in the table of section Squash and replay, written back "at S4" in section Sift pipeline, and written only while the probe pipeline is empty in section Probe pipeline. Section Squash and replay now starts the repair in the cycle after the read error and stops issue until it ends, and the model follows that (next section). The engine also waits for an empty sift pipeline, and so does the model. Its memories hold true values and the error belongs to the read, so the repair writes nothing in the model. It checks instead that the words it holds are still those in the tables.
* Input FIFO. `in_ready` is taken from the write and retire pointers as they stand at the start of the cycle, so an entry freed by a retire is offered in the next cycle. The end token takes an entry until it leaves. The specification does not say whether the token counts against the 16 entries.
* Free pool. An allocation takes the lowest free heap rather than the head of a FIFO. Free heaps hold only sentinels and no way points at them, so the order changes only heap numbers.
* Victim words. Section Eviction takes the victim's root, key and f from the S4 registers of the probe. The row that starts an eviction is a miss, and at S2 it read the heap of its first tag match, if it had one, rather than the victim. The model reads the victim's words directly, and the specification should say how the eviction gets them.

Two stalls that the specification states are never needed at these sizes. The one-set layout passes without the scoreboard (SCOREBOARD = 0), and also with the eviction started before the sift pipeline is empty (SIFT_DRAIN = 0), which explores exactly the states of the normal run:

    engine-no-scoreboard: pass, 1582755 states, 3532465 rules fired in 89s.
    engine-no-sift-drain: pass, 1685904 states, 3672406 rules fired in 102s.

Each launch squashes every younger row, so the next launch or eviction comes at least five cycles later, and a 2-slot sift has ended by then. By the same count a full-size sift of five stages has ended too, and a later sift of the same heap starts five cycles behind it and moves one level per cycle. Without a rollback the scoreboard therefore only delays rows. It is needed while a rollback stalls the sift pipeline, and section Sift pipeline does not say what S4 does with an accept or an allocation during the ten rollback cycles, when stage 0 cannot take a launch. The model leaves the rollback out. These two runs used `models/run_model.sh` directly on fc71058 and are not part of `make model`. The eviction without the drain still starts only once the probe pipeline is empty, and the repair always waits for the sift pipeline.

## Eviction and read error a cycle after S4

Section Squash and replay has an eviction or a read error decided at S4 in cycle t reach its sequencer in cycle t+1, from flops and the held S4 registers. No row issues and no end token leaves in cycle t+1. The model keeps either decision in a pending flag for one clock, issues no row in that clock, and starts the eviction or the repair at its end. From then on issue stays closed until the eviction or the repair has ended, and both wait for empty probe and sift pipelines. Before this change the model started the eviction at S4 and wrote the repair there.

Two assertions were added with the change. The first fails when an eviction is decided at S4 while another is pending or in progress. It holds in the correct model because the evicting row squashes S1 to S3 in cycle t, no row issues in cycle t or t+1, and from t+2 issue is closed until the eviction, which needs an empty probe pipeline. No row can reach S4 from t+1 until the eviction has ended. The second is made when the repair runs, and fails when the directory word of the set, or the key, root or f of the heap that the row matched, no longer holds what the row read. A row that issued before the repair could have changed them, and the repair would then write back a stale word.

| Engine model | One set | Two sets |
|---|---|---|
| eviction started and repair written at S4 (b66e535) | 1,574,142 states, 92 s | 1,761,414 states, 93 s |
| both a cycle later, repair waits for empty pipelines (fc71058) | 1,685,904 states, 104 s | 1,887,648 states, 106 s |

The first row is from `models/run_model.sh` with the arguments of `make model`, on the model of b66e535, and the second from `make model` on fc71058.

The end token's wait in cycle t+1 cannot be seen in the model. The kept row holds the issue pointer below the token, so the token cannot leave in cycle t+1 in any case. The same holds in the engine, where a token leaves only from the issue pointer. A variant that let the token leave in cycle t+1 would pass, so there is none.

## Accepts that keep the rows behind them

Section Squash and replay now lets an accept keep the rows behind it unless its S3 row is of its own set, and its write cycle squashes the younger rows of that set, from the oldest in S1 to S3 with every row behind it (run record of the row rate at N = 31 while the resident heaps fill under eviction, 2026-12-25). The model makes the S3 check on the row's set at S4, and in the write cycle, unless S4 squashes or retries, finds the oldest row of the committed set in S3, S2 or S1 and squashes from it, moving the issue pointer to that row. The model has no sift hold, so its write cycle is always the launch cycle. In the one-set layout every row shares set 0, so an accept keeps the rows behind it only when S3 is empty, and the write cycle then takes the rows of S2 and S1. The two-set layout reaches accepts with a row of the other set behind them.

| Configuration | States before (9acbf2f) | States now | Time now |
|---|---|---|---|
| engine, one set | 2,110,779 | 2,210,382 | 240 s |
| engine, two sets with the count flip | 2,324,955 | about 2,780,000 | past the 300 s limit, in the liveness proof |
| engine, two sets without the count flip | | 2,178,615 | 192 s |
| engine, one slot | 567,345 | 581,520 | 44 s |
| link | 5,209,514 | 5,209,514 | 261 s |

The "now" figures are from `make model` with the models of 4f363f6, run beside `make model-planted` and other jobs on a shared machine, on which the unchanged link model took 261 s against 162 s before. The two-set configuration with the count flip explored about 2.78 M states in 189 s and was stopped by the limit with 1.25 M liveness constraints left, so `make model` now runs the two-set layout without the flip (COUNT_ERRORS = 0). The flip is still checked in the one-set and one-slot configurations, and the count invariant in all three.

Two planted variants follow the new rule. Both need the two-set layout, and both run without read errors and count flips, which they do not need:

| Variant | Failure |
|---|---|
| the write cycle squashes no row (engine PLANTED = 21) | assertion "kept rows differ from the top N sent", 545,069 states |
| an accept never squashes the rows behind it (engine PLANTED = 22) | assertion "kept rows differ from the top N sent", 465,620 states |

With a read error allowed they fail earlier on the repair assertion, because the row behind the accept read the root that the accept's sift replaces.

The model has no sift hold, so a write cycle whose squash waits out a hold is not in it. The pipeline bench reaches that case once, in its rollback scenario.

The scoreboard is still never needed at these sizes. Without it (SCOREBOARD = 0) the model of 4f363f6 passes in the one-set layout (2,089,644 states, 184 s) and in the two-set layout without the count flip (2,090,262 states, 173 s), run with `models/run_model.sh` outside `make model`. A row of the accepted group behind an accept is squashed by the set rule and issues again no earlier than before, so the next launch of that group still comes at least five cycles later.

## Planted bugs

| Variant | Failure | Counterexample |
|---|---|---|
| a replayed frame takes a new credit (link PLANTED = 1) | invariant "transmitter holds at most the credit window", 3,959 states | two replays carry the credit counter round the modulus, so the credit check passes again and the transmitter holds three frames against two credits |
| the end marker returns no credit (link PLANTED = 2) | invariant "credit count matches the row FIFO", 10,266 states | after the first query's end marker is read, the FIFO is empty but one credit is still out |
| training resets only the receiver (link PLANTED = 3) | invariant "both ends count from the same training", 8,574 states | after an abort the receiver expects 0 while the transmitter resumes at 1 |
| an accept squashes only rows of its own set and tag (engine PLANTED = 1) | invariant "row in flight at or beyond the issue pointer", 633,235 states | r1 (G0) accepts at S4 while r2 (G2) is in S1. r2 goes on to S2, and the issue pointer returns to r2, which would issue twice |
| a retry does not squash S2 (engine PLANTED = 2) | invariant "probe pipeline out of FIFO order", 1,232,125 states | r2 (G1) retries from G0's way, and r3 moves to S3 ahead of it |
| an evict sets the issue pointer to S4 index + 1 (engine PLANTED = 3) | invariant "issue pointer passed a row that is neither in flight nor retired", 956,625 states | r2 (G1) finds the set and the overflow store full, evicts and is skipped |
| the token leaves when the issue pointer reaches it (engine PLANTED = 4) | assertion "end token left ahead of a row", 221 states | one row and the token, and the row is still in S1 |
| a squashed row advances the retire pointer at S4 (engine PLANTED = 5) | invariant "retire pointer passed a row that has not taken effect", 282,976 states | r0 allocates and r1 is squashed in S3. As a bubble at S4 it moves the retire pointer to 2 |
| `in_ready` counts entries from the issue pointer (engine PLANTED = 6) | assertion "input FIFO overflow", 23,466 states | four rows and the token arrive back to back, and the token is written over r0 while r0 is still in the probe pipeline |
| an accept sets the issue pointer to S4 index (engine PLANTED = 7) | invariant "issue pointer behind the retire pointer", 632,925 states | the accepted row retires and would issue again |
| a read error retires the row as a reject (engine PLANTED = 8) | assertion "kept rows differ from the top N sent", 202,733 states | the only row of G0 has a read error, so G0 ends with no row |
| the directory write reaches the RAM two cycles after S4 (engine PLANTED = 9) | invariant "every live heap has exactly one way", 597,921 states | r0 (G0) takes way 0 of set 0, r1 (G2) reads the old word in S1 and takes way 0 as well |
| a miss ignores the pool at S3 (engine PLANTED = 10, two sets) | assertion "allocation from an empty heap pool", 1,096,454 states | G0 and G1 hold both heaps, and G2 finds the free way of set 1 |
| a reject does not advance the retire pointer (engine PLANTED = 11, no read error) | liveness "end token leaves", 601,740 states | the retire pointer never reaches the token |
| an eviction leaves the victim's way valid (engine PLANTED = 12) | invariant "every way points at a live heap of its set and tag", 1,100,767 states | the way points at a heap back in the pool |
| S2 does not match the overflow store (engine PLANTED = 13) | invariant "one heap per group", 1,514,084 states | G2 in the overflow way misses its heap, evicts G0 from way 0 and takes a second heap |
| a row may issue in the write cycle of an accept or allocation (engine PLANTED = 14) | invariant "every live heap has exactly one way", 630,798 states | r0 (G0) allocates way 0, and r1 (G0) issues in the write cycle, reads the empty word and takes a second heap |
| a row may issue in the cycle after an eviction decision (engine PLANTED = 15) | assertion "eviction decided while another is pending or in progress", 1,294,289 states | r0 (G0) takes way 0 and r1 (G2) the overflow way. r2 (G1) evicts, issues again in the next cycle and reaches S4 while the eviction waits for the probe pipeline, so it decides a second eviction |
| a row may issue in the cycle after a read error (engine PLANTED = 16) | assertion "repair overwrites a word changed since its read", 632,178 states | r0 (G0) reads with an error, issues again in the next cycle and allocates way 0 while the repair waits, so the directory word the repair holds is stale |

The state counts are from `make model-planted` on fc71058. The counterexamples of variants 1 to 13 were read on earlier models and were not read again on this one.

The second planted bug passed at first. The liveness check could complete a query through a retrain, which repairs the leaked credit, and so hid the leak. The "faults stop" event and the credit invariant were added, and the bug is now caught.

Variant 16 has no counterpart in the model as it was before fc71058, which wrote the repair at S4. Its memories hold true values, so a row that issued in the cycle after a read error read the same words as one that waited, and the variant would have passed. With the repair made when the pipelines are empty, the row that issues early can change the words before they are written back, and that is what the variant shows.

## Not checked

The models leave out the following, and the results above say nothing about them:

* the CRC burst count and the frame-count mismatch abort (the model asserts the count always matches), frames of more than one FIFO entry, the second link half and the deskew of 16 blocks
* the rollback of the sift pipeline, uncorrectable errors and more than one read error per query
* a bad word that stays in a memory until its repair. The error belongs to one read, so a row that reads the same word again before the repair has landed reads a good word in the model.
* the cycle in which the repair's writes reach the memories. In the engine the directory write is made in the cycle after repairing ends. Up to b66e535 that was also the first cycle in which the repeated row could issue, so its directory read of the same set met the write. The engine bench (`make -C tb/unit/engine engine`, seed 1, RTL of b66e535) counted 2 corrected events for a single flip in the directory and 1 for a flip in each other memory. A copy of that bench with a monitor added, which is not committed, showed the repeated row reading set 223 in the cycle of the repair write, taking a second correctable error on the old word and, after a second repair, reading the set once more. Since ec87fef no row issues in the cycle of the directory write, and the same bench counts 1 corrected event for each memory. The model still cannot show the collision.
* the S4 registers that hold an evicting row through cycle t+1. The model takes the victim case and set from S4 in cycle t.
* drain read-out, clear, flush, and a spill side that is slow to grant
* more than 4 rows, heaps larger than N = 2 with sifts of more than two stages, and more than one way per set. Only the end token ever waits for a free FIFO entry.
* the eviction and the repair in hardware take several cycles. The model takes each between two clocks, which is only exact because issue is stopped and both pipelines are empty.
* that the scoreboard and the eviction's wait for the sift pipeline are needed (section Replay from the input FIFO)

A link model with a forward depth of 1 passed in 80 s with 1,881,456 states. It is not part of `make model`.
