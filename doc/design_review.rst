Design review
=============

The rows R1 to R14 are the findings of the plan's design review. A second reading of
the plan and the requirements added the cases S1 to S5. The rows L1 to L4 are the
findings of the review of the later change, the lowest order and the row count of
each group, to which R14 belongs as well. The rows A1 to A4 review the heap engine's
accept rule (section Accept rule of the heap engine). Each row gives the failing
case, its severity, the fix now in the specification and the test or run that covers
it. A row stays open until its test exists and passes.

.. list-table::
   :header-rows: 1
   :widths: 5 7 34 26 20 8

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
     - Status
   * - R1
     - high
     - Two rows of a new group reach one engine on consecutive clocks. The second
       reads the directory before the first one's allocation is written and takes a
       second heap. On a hit, the second row compares against a root the first is
       about to replace (N = 1, root 10, rows 20 then 15 leave 15).
     - Speculative probe in strict order. Every allocation, eviction or read error
       squashes all younger rows, an accept squashes the younger rows of its set, and
       the input FIFO replays them from the oldest squashed row. A scoreboard holds a
       row while its group's sift is in flight.
     - Engine pipeline model with its replay variants; top-level cases
       ``burst_new_group``, ``burst_accept`` and ``key_sorted``; long case
       ``rate_hot``; engine replay bench scenarios of accepts with rows of the same
       and other groups behind, new groups back to back and a row squashed while
       more than 21 newer rows pass.
     - passes
   * - R2
     - high
     - A half sends 13 rows. The second frame needs three padding rows and every
       128-bit pattern is a legal row, so padding becomes data.
     - The frame header carries a row count from 1 to 8.
     - Top-level case ``odd_totals``.
     - passes
   * - R3
     - high
     - The end frame bypasses the row FIFO. Credits derived from the read pointer lose
       one frame per query and the 33rd query hangs, and the end event can overtake
       the last rows.
     - The end frame is a FIFO marker that takes a credit and becomes an end token at
       every engine. The query ends when both halves' tokens have left all engines.
     - Link protocol model; top-level cases ``queries_40`` and ``end_after_full``;
       the model's counterexamples as top-level cases ``abort_after_training``,
       ``abort_before_rows`` and ``retrain_early``.
     - passes
   * - R4
     - medium
     - With unique tags per set, two hot groups of equal set and tag evict each other
       on every other row.
     - Tags may repeat. Every matching way is checked against the key store.
     - Engine pipeline model; top-level case ``same_set_tag``; engine unit scenario of
       two groups on one set and tag.
     - passes
   * - R5
     - medium
     - N = 4, rows of value 9 and 7 leave slots [S, 7, S, 9] with f = 2. Re-injecting
       the first f slots merges a sentinel, re-injecting only non-zero slots drops a
       real rank-zero row.
     - The merge re-injects every non-zero slot, then as many zero entries as f
       exceeds that count.
     - Spill unit bench scenario of groups holding real rank-zero rows with f < N.
     - passes
   * - R6
     - high
     - Half A loses its clock and the query aborts. Clearing half B's FIFO drops its
       credit limit while its transmitter keeps counting, so it overruns the FIFO or
       stalls until reconfiguration.
     - An abort and a half's return from reset retrain the half. Training resets the
       sequence, acknowledgment and credit counters on both ends.
     - Link protocol model; top-level cases ``clock_loss_a``, ``clock_loss_b`` and
       ``reset_link_a_armed``.
     - passes
   * - R7
     - high
     - The clock monitor's toggle is held in reset with its half, so after the clock
       returns the reset is never released.
     - The toggle, ECLKSYNCB and CLKDIVF are outside the half's reset. The reset is
       released after the toggle has run for 64 core clocks.
     - Top-level cases ``clock_loss_a`` and ``clock_loss_b``.
     - passes
   * - R8
     - high
     - A reset of the SDRAM domain alone drops a queued fragment write, and the merge
       later uses a stale fragment.
     - A reset of a link half, the core or the SDRAM domain alone during a query aborts
       it with a status naming the domain. The SDRAM controller repeats its
       initialization.
     - Top-level cases ``reset_link_a``, ``reset_link_b``, ``reset_core``,
       ``reset_sdram``, ``reset_eth_rx``, ``reset_eth_tx``, and ``reset_sdram_merge``
       and ``reset_core_merge`` during a merge, each followed by a spilling query.
     - passes; the merge
       resets land while no SDRAM read is due
   * - R9
     - medium
     - The host drops result frame 17 of 40. Its groups were already cleared, so the
       query must be streamed again.
     - Cumulative acknowledgment, retention of unacknowledged frames and resend. A
       repeated register request gets the stored response.
     - Top-level cases ``drop_result`` and ``drop_response``.
     - passes
   * - R10
     - high
     - 768 groups spread by hash leave the fullest engine with about 142 groups,
       evicting about 1.2 M times per second.
     - 768 is a ceiling. The specification gives the spill-free figure.
     - Top-level case ``groups_700`` (expects spill, merge and exact results).
     - passes
   * - R11
     - high
     - No EBR port is wider than 36 bits, so the plan's 21 EBRs per engine do not hold
       its words.
     - 27 EBRs per engine for the directory, keys and levels, one more for the heap
       metadata, small FIFOs in distributed RAM.
     - Utilization of the full-size placement and routing run, per unit.
     - passes: 28 EBRs per
       engine, 188 of 208 in
       the routed card, each
       engine's placed one by
       one in sift order, the
       metadata RAM beside
       the key store (756949b,
       run record of the
       release run on
       756949b); 29 per
       engine and 194 in the
       pack since the row
       count store
   * - R12
     - medium
     - The guaranteed spill capacity ignored the 768 resident heaps spilled at query
       end.
     - 256,256 evictions guaranteed, with the arithmetic against the external figure.
     - Spill unit bench scenario at a store of 10 chunks: no overflow at exactly
       4 x CHUNKS - 3P - R evictions with every tail chunk holding one fragment,
       overflow with one more.
     - passes at 10 chunks
       and at the full 65,024
       in the spill unit
       bench (6b2dd69); not
       run at the top level
   * - R13
     - medium
     - A sift step that first finds the lower child and then compares it with the
       moving entry takes about 12.6 ns of the 11.43 ns period.
     - Three compares in parallel, engines placed along the EBR rows.
     - Out-of-context engine run at 117 MHz; full-size run at 87.5 MHz.
     - open: the
       engine reaches 102.2
       and 102.7 MHz out of
       context (b66e535, EBRs
       in sift order, run
       record S4 decision),
       limited by the sift
       step; the routed card
       meets 87.5 MHz on the
       committed seed 4 and on
       seed 3 of d48ba4e
       (90.65 and 89.18 MHz),
       not on seeds 1 and 2
       (86.71 and 87.44 MHz),
       limited by the sift
       step and the sift's
       rollback test; run
       record of the
       fourteenth to
       sixteenth full-size
       placement
   * - R14
     - medium
     - With a per-group row count, every row updates its group, so a hot group would
       squash every younger row and run at half rate.
     - Every final decision at S4 (reject, accept, allocation) writes the count
       through the count store's own port, and the three decisions before a row are
       forwarded to it by heap, so no row is squashed for a count.
     - Engine pipeline model with the count and its forwarding (``make model``),
       checking that each group's count equals the rows retired for it, and its
       planted variant that counts a squashed pass (``make model-planted``); engine
       unit scenario of one heap rejected on consecutive cycles; long case
       ``rate_hot`` after the change, at the rate it has today.
     - passes: engine bench
       hot group of 2,000
       rows in 2,000 cycles;
       rate_hot 70.59 M rows/s
       in both orders; engine
       model on 9acbf2f
       (run record of the
       order and row count
       integration)
   * - S1
     - high
     - Rows of two new groups in one set, with different tags, enter the probe on
       consecutive clocks. Both see the same free way and the second allocation
       overwrites the first, so the first group's heap loses its directory entry.
     - An allocation or eviction squashes every younger row, whatever its set and tag
       (the pipeline model showed that the same race exists across sets for the last
       free heap).
     - Engine pipeline model (planted variant that squashes on set and tag fails);
       top-level case ``same_set_new_groups``; engine unit scenario.
     - passes
   * - S2
     - high
     - Two accepted rows of one group sit just ahead of the last end token. The second
       is squashed and waits while the token leaves, so the query ends without it.
     - An end token stops issue and leaves only when every row before it has retired
       and the sift pipeline is empty.
     - Engine pipeline model; top-level case ``accept_before_token``; engine unit
       scenario of two rows of a new group and the token behind.
     - passes
   * - S3
     - medium
     - With 256 sets, 600 groups leave about 8% of queries with a set of five or more
       groups, which evicts while heaps are free and can exhaust the spill store.
     - 512 sets in the same three EBRs and an overflow store of eight ways per
       engine. The spill-free figure is recomputed with both limits.
     - Engine unit scenario of a full set and a full overflow store; top-level case
       ``same_set_tag``.
     - passes
   * - S4
     - high
     - Lane alignment is lost in mid-query and training zeroes the sequence counters.
       Resuming replays accepted frames as duplicates, dropping the rest hangs the
       query.
     - A loss of alignment during a query aborts it with the half's status before the
       counters are reset.
     - Top-level case ``align_loss``.
     - passes
   * - S5
     - high
     - The core alone is reset between queries. The FIFO's read pointer returns to
       zero while the transmitter keeps counting, so the next query hangs.
     - Both halves retrain after every core reset, and a query leaves armed only when
       both are aligned.
     - Top-level case ``reset_core_idle``.
     - passes
   * - L1
     - high
     - A chunk header of six SDRAM words at word 6c puts chunk 1,621's header at
       column 510. Its read crosses the row, wraps to columns 0 to 3 and returns chunk
       1,536's link and fill words as chunk 1,621's counts, for about 500 chunks of
       the store and with no error raised.
     - The header keeps two words at 2c. The count is the fragment's last word at N of
       30 or less and a count table of four words per chunk at N = 31. A command of
       at most 2^j words starts at a multiple of 2^j, so none leaves its row.
     - Top-level cases ``spill_count_n30`` and ``spill_count_n31`` of the long set,
       each filling at least 600 chunks with groups of several fragments and
       checking every count against the model; an assertion in the SDRAM model that
       stops the run on a command that crosses a row, seen to fail once on a planted
       crossing.
     - passes:
       spill_count_n30 and
       spill_count_n31 (about
       2,030 fragments in at
       least 630 chunks
       each); SDRAM model row
       check fails on a
       planted crossing (run
       records of the spill
       row count and of the
       integration)
   * - L2
     - medium
     - A hot group at one row per clock. Row r0 writes count c+1 with a flipped bit,
       rows r1 to r3 take forwarded counts up to c+4, and r4 reads r0's word and
       repairs it to c+1 over c+4. The record is three short, and a double flip
       aborts the query although the store holds a clean, newer count.
     - A row with a forwarded count ignores the count word it read and its syndrome.
       A count word is repaired only by a row without a forwarded count, when the
       corrected word is the newest count.
     - Engine pipeline model with an error event on the count word (``make model``)
       and its planted variant that repairs with the old word
       (``make model-planted``); engine unit scenarios of a flipped count word
       followed by rows of its heap one and four cycles later; top-level cases
       ``count_flip_single`` and ``count_flip_double`` (ECC_INJECT memory 8 on a hot
       group), checking the counts, ECC_CORRECTED and the status against the
       interface's rule for count words, with the flip placed so that a row without
       a forwarded count reads it; the engine count bench also flips words that are
       overwritten first or read with a forwarded count.
     - passes:
       count_flip_single,
       count_flip_double, the
       engine count bench
       and its planted
       copies (run record of
       the engine count
       bench)
   * - L3
     - medium
     - Only the order was held through drain. A query with N = 8 spills and enters
       merge, the host writes N = 4 for the next query, and the engines and the chain
       reader parse 10-word fragments where 18 were written.
     - N, the tag and the order are copied together at arm, and every unit uses only
       the copies until the next arm. Writes of the settings are taken in every
       state.
     - Top-level cases ``settings_run``, ``settings_merge`` and ``settings_drain``,
       each writing all three settings in that state, checking that the records of
       the running query are those of its arm and that the next query uses the new
       settings.
     - passes: the three
       cases in the CI set
       (run record of the
       order and row count
       integration)
   * - L4
     - low
     - A count table for every N leaves 64,000 chunks and 252,160 guaranteed
       evictions, 3.0% under the external figure of about 260,000 against 1.4% today,
       although a fragment at N of 30 or less uses at most 62 of its 64 words.
     - Only N = 31 sets aside the count table. At N of 30 or less the store keeps
       65,024 chunks and 256,256 guaranteed evictions, and the specification gives
       both counts against the external figure.
     - ``make test-overflow`` cases ``overflow_below_n30`` and ``overflow_above_n30``
       at N = 30 and ``overflow_below_n31`` and ``overflow_above_n31`` at N = 31,
       at exactly the guaranteed count and beyond it; spill unit bench at 10 chunks
       at both N.
     - open:
       overflow_above_n30
       and
       overflow_above_n31
       pass; the runs at the
       guaranteed counts
       failed in the PLL
       model after 4 h 17 min
       of the release run on
       8a485e4, and have not
       run on the fixed model
       (run record of the
       release 2.0 run)

Accept rule of the heap engine
------------------------------

Since a0f9c42 an accept squashes the rows behind it only when its S3 row is of its
set, and the launch cycle takes back the younger rows of that set. The rows A1 to A4
are the review of that change. Its cases were worked through cycle by cycle against
the RTL of 7c18bb5 and the specification of 8f188b5, and the runs below name the
bench commit. No fault was found in the squash rule itself. The faults found are in
what a row kept behind an accept can now meet (A2, A3) and in one table of the
specification (A4), and each is fixed.

.. list-table::
   :header-rows: 1
   :widths: 5 7 34 26 20 8

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
     - Status
   * - A1
     - none
     - No failing case. Worked through: rows of the accepted set in S1, S2 and S3 of
       the launch cycle, with and without a sift hold before it, a retry at S3 in
       the cycle of the accept, a bounced S1 row, a row of the accepted group issued
       in the accept's cycle or arriving in the write cycle, and two accepts of
       different sets in consecutive cycles. Behind an accept, a row of another set
       that allocates, evicts (the victim can be the accepted heap, read after its
       sift and its metadata and count writes), takes a read error and its repair,
       or goes round on several matching ways, and rows of the overflow store. Also
       the free heap register, the row count forwarding, two launches in
       consecutive cycles and their requeue in a rollback, end tokens, a clear in
       the accept's cycle and in the write cycle, the read-out and the flush. A
       retry at S4 cannot meet a launch cycle, because only a row that went round
       from S3 reaches S4 with a later way, and S4 is empty while it is in S3.
     - None needed.
     - ``pipeline_tb`` checks of the accepts that keep the rows behind them.
       ``engine_tb`` on 0fab2ac, seeds 1 to 15, on the default layout and with
       ``+sets``/``+tags`` of 4/2, 8/1, 16/2, 32/1 and 64/4, scenarios 0, 1, 2, 11,
       15, 16, 19 and the rising-rank scenarios 20 to 22 (``+only``): 900 runs,
       30,510 passed, 0 failed. They counted 5,546,784 accepts keeping the rows
       behind, 846,266 launch cycles that squash, 742 cycles of a launch waiting
       out a sift hold and 1,455,436 launch cycles with a row at S4 (1,196,371 accepts, 38,718
       allocations, 173,522 evictions, 263 read errors).
     - passes
   * - A2
     - low
     - At N = 2 an accept of group 600 sifts through a level 1 word with a single
       flip, and three rejected rows behind it a row of group 603, whose key word
       has a single flip, reaches S4 in the first cycle of the rollback hold. The
       read error stays at S4 through the ten cycles of the hold, ``error_next``
       is raised in each, and the one key flip is corrected 11 times, so
       ECC_CORRECTED counts 12 for two flipped words. Before a0f9c42 the accept
       left S4 empty through its own rollback, and on c108ad5, main before its
       merge, the same case counts 2 at every offset.
     - ``error_next`` is raised only in a cycle without a sift hold, as the
       eviction flop is, so that a read error is decided once, when its row
       leaves S4.
     - ``engine_tb`` scenario 23 (default run, or ``+only=23``), 0 to 9 rows
       between the accept and the row with the flipped key, check "a probe read
       error is corrected once, also in a sift hold".
     - fixed: fails on
       42cbac7 (3 rows
       between: 11
       corrections),
       passes on 65145c2
   * - A3
     - low
     - The same case with two rows between puts the sift's correction and the
       probe's in one cycle. ``event_ecc_fixed`` is the OR of the sift, probe and
       control corrections, so two corrected words give one pulse and
       ECC_CORRECTED counts 1.
     - The engine counts the corrections of each cycle and sends them as one
       pulse per cycle, up to seven waiting, so the register file's port stays
       one bit wide.
     - ``engine_tb`` scenario 23, check "two corrected words give two
       event_ecc_fixed pulses".
     - fixed: fails on
       42cbac7 (2 rows
       between: 1 pulse),
       passes on 65145c2
   * - A4
     - low
     - The stage table of the specification (Heap engine, Probe pipeline) gives
       the S4 registers as the source of every write of the write stage and of the
       launch. Since a0f9c42 S4 takes the next row in the write cycle of an
       accept, and the metadata write and the launch come from the write
       registers and the row count write from the newest forwarding register, as
       the text below the table says.
     - The table names the write registers and the forwarding register.
     - Reading only.
     - fixed in 65145c2
