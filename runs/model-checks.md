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

models/engine.m is one heap engine, cycle by cycle (section Heap engine). It contains the S2 to S4 registers, the issue mux at S1 with the scoreboard, the re-issue queue (8 entries, input stall below 4 free), the directory, overflow store, key store, metadata, heap slots, free pool, the sift pipeline and the eviction step. The sift writes the root and the heap contents at its first stage. It takes a second stage when the moving entry loses to the child, as a 2-slot heap does in hardware. Inputs are up to 4 rows, one per clock at any gap, of 3 groups with rank words 0 to 2, then the end token. The eviction victim is any heap that the rule allows, so every round-robin position is covered.

| Layout | Groups (set, tag) | Collisions it reaches |
|---|---|---|
| one set | G0 (0, 0), G1 (0, 0), G2 (0, 1) | repeated tag and retry, same-set allocation, set and overflow full |
| two sets | G0 (0, 0), G1 (0, 1), G2 (1, 0) | allocations in different sets sharing the pool |

Both layouts use N = 2, one way per set, one overflow way and two heaps. Every miss that finds no way or no heap therefore evicts.

## Results

| Command | Configuration | States | Rules fired | Time | Result |
|---|---|---|---|---|---|
| make model | link | 5,209,514 | 34,096,621 | 244 s | no error |
| make model | engine, one set | 842,400 | 1,613,959 | 57 s | no error |
| make model | engine, two sets | 1,443,528 | 2,624,071 | 87 s | no error |
| make model-planted | all nine variants below | | | 134 s in total | each caught |

The properties checked are listed below.

| Model | Property | Kind |
|---|---|---|
| link | rows reach the core once each, in order, with the end marker last and the query's tag | assertions at the FIFO read |
| link | a frame is never written to a full row FIFO, and frames accepted minus frames read equals the FIFO occupancy | assertion, invariant |
| link | the transmitter never holds more than the credit window | invariant |
| link | after training both ends count from the same point | invariant, and assertions on every back-channel word |
| link | a query completes from every state once faults stop | liveness |
| engine | every live heap has one way, every way points at a live heap of its set and tag, one heap per group | invariants |
| engine | rows of one group commit in arrival order, each once | assertions at S4 |
| engine | when the token leaves, every row has committed and each group's kept rows plus its spilled fragments are the top N of its rows | assertions at token exit |
| engine | no allocation from an empty pool, no queue or sift overflow | assertions |
| engine | the token leaves from every state | liveness |

## Protocol errors found

The rules as first written fail in five ways. The models carry the corrected rules, which the specification does not yet state. Each superseded rule stays selectable by a constant and is run by `make model-planted`.

Training completes on stale blocks (TRAINING_WAIT = 0). The transmitter sends training blocks for a round trip after the receiver aligns. A receiver that requests training again soon after can align at once on the tail and accept a frame of the aborted query:

    Rule "query aborts" fired.          rx_mode:RX_TRAINING  card:ABORT
    Rule "rx takes forward message"     stale block, rx_mode:RX_ALIGNED
    Rule "rx takes forward message"     row 0 of the aborted query accepted, fifo_count:1
    Assertion failed: entry of another query

The fix is a wait of 1,024 SCLK cycles after each training request before blocks are counted. That is longer than a back-channel word and the forward flight time together. The model expresses the wait as "nothing sent before the transmitter saw the request is left in either channel".

A transmitter that is still training when a query is armed and aborted never sees the abort, and sends the aborted query afterwards. Dropping the query whenever training starts is no cure, because it drops a query that was armed before its first frame and leaves the card armed for ever. The fix adds the query state to the back channel. Bit 51 (run) and bits 15:8 (query tag) are taken from the reserved fields. The source makes frames of query t only while the last good word shows run with tag t. Once it has made the first frame, it drops the rest of the query when a word shows anything else. A reset or clock loss of a half then aborts an armed query as well as a running one, and an abort ends only when both halves are aligned again.

A squashed row is overtaken by a younger row of its group (BUBBLE_BLOCKS = 0). A squashed row enters the re-issue queue only at S4, so for three cycles the scoreboard sees neither a sift nor a queued row:

    clock   r0 (G0) ALLOCATE at S4, r1 (G2, same set, other tag) squashed at S1
    clock   r2 (G2) issues, no sift for set 0 tag 1 and the queue is empty
    clock   r2 ALLOCATE at S4 while r1 is a bubble at S4
    Assertion failed: rows of one group committed out of order

The fix blocks issue while a squashed row of the same set is in S2, S3 or S4.

Allocations in different sets share the last heap (SQUASH_EVERY_SET = 0). The same-set squash does not protect the free pool or the overflow store, which every set shares. A row of set 0 that decides at S3 in the cycle a set-1 row allocates at S4 reaches S4 with an empty pool:

    clock   r1 (G2, set 1) ALLOCATE at S4, r2 (G1, set 0) decides ALLOCATE at S3
    clock   r2 at S4, free[0] and free[1] both false
    Assertion failed: allocation from an empty heap pool

The fix is that an allocation or an eviction squashes every row in S1 to S3, whatever its set.

The re-issue queue loses order (QUEUE_BY_AGE = 0). A row that re-issues from the head and is squashed again returns to the tail, behind younger rows of its own group. The fix inserts squashed rows in arrival order, using a 5-bit arrival number carried with each row.

| Rule | Before | After |
|---|---|---|
| training | link fails after 4,137 states | passes, 5,209,514 states |
| query end at the source | link fails after 12,629 states | passes |
| scoreboard and squashed rows | engine one set fails after 395,622 states | passes, 842,400 states |
| allocation squash | engine two sets fails after 361,134 states | passes |
| re-issue order | engine two sets fails after 1,008,867 states | passes, 1,443,528 states |

## Planted bugs

| Variant | Failure | Counterexample |
|---|---|---|
| a replayed frame takes a new credit (link PLANTED = 1) | invariant "transmitter holds at most the credit window", 3,959 states | two replays carry the credit counter round the modulus, so the credit check passes again and the transmitter holds three frames against two credits |
| the end marker returns no credit (link PLANTED = 2) | invariant "credit count matches the row FIFO", 10,266 states | after the first query's end marker is read, the FIFO is empty but one credit is still out |
| training resets only the receiver (link PLANTED = 3) | invariant "both ends count from the same training", 8,574 states | after an abort the receiver expects 0 while the transmitter resumes at 1 |
| allocation squashes only the same set and tag (engine PLANTED = 1) | invariant "every live heap has exactly one way", 58,277 states | G0 and then G2, new and back to back, both take way 0 of set 0, and G0's heap loses its way |
| the token ignores the re-issue queue (engine PLANTED = 2) | assertion "end token left ahead of a row", 135,697 states | two rows of a new group and the token. The second row is in the queue when the token leaves |

The second planted bug passed at first. The liveness check could complete a query through a retrain, which repairs the leaked credit, and so hid the leak. The "faults stop" event and the credit invariant were added, and the bug is now caught.

## Not checked

The models leave out the following, and the results above say nothing about them:

* the CRC burst count and the frame-count mismatch abort (the model asserts the count always matches), frames of more than one FIFO entry, the second link half and the deskew of 16 blocks
* ECC stalls of the sift pipeline and the probe's correctable-error squash
* drain read-out, clear, and a spill unit that is not ready
* more than 4 rows, heaps larger than N = 2, more than one way per set. The input FIFO never fills, and the 4-entry reserve of the re-issue queue is never reached.
* the eviction step in hardware takes several cycles. The model takes it between two clocks, which is only exact because issue is stopped and both pipelines are empty.

A link model with a forward depth of 1 passed in 80 s with 1,881,456 states. It is not part of `make model`.
