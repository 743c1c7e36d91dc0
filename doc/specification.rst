Query offload card specification
================================

The card keeps the N best rows of every group of a row stream. Rows arrive on two
LVDS link halves, are hashed on their group key and are dispatched to one of six
heap engines in an LFE5U-85F-8 (CABGA381). Each engine holds 128 resident groups as
min-heaps in block RAM and rejects most rows with a single compare against the
group's root. At the end of a query the engines are read out in rank order and the
result drain sends one record per group to the host over gigabit Ethernet, which
also carries the register bus. Heaps that do not fit on chip are spilled to SDRAM
and merged at query end.

The formats and rules seen at the ports and registers are given in the Query offload
card interface. The pin sites are in the Pinout document.

======================= ===== ====================== =========== ==============================
Unit                    Count Module                 Clock       Job
======================= ===== ====================== =========== ==============================
link receiver half      2     ``link_rx_half``       half SCLK,  capture, alignment, frames,
                                                     core        replay, credits, back channel
hash and dispatch       1     ``dispatcher``         core        merge of the halves, hash,
                                                                 route to the engines
heap engine             6     ``heap_engine``        core        directory, probe, sift,
                                                                 scoreboard, eviction, read-out
spill and merge         1     ``spill_merge``        core        fragment store, partition
                                                                 chains, merge passes
SDRAM controller        1     ``sdram_controller``   SDRAM, core 32-bit SDR SDRAM
result drain            1     ``result_drain``       core        records, result frames, window
Ethernet port           1     ``ethernet_port``      Ethernet,   RGMII MAC, register requests,
                                                     core        MDIO, PHY reset
control                 1     ``query_control``,     core        query state, registers
                              ``register_file``
reset controller        1     ``reset_controller``   oscillator  domain resets, RESET_CAUSE
clock generation        1     ``clock_generator``    oscillator  two PLLs
flash access            1     ``flash_access``       core        SPI master on the boot flash
======================= ===== ====================== =========== ==============================

Rows and rank order
-------------------

A row is 128 bits.

========== ====== ========================================
Field      Bits   Meaning
========== ====== ========================================
key        64     group key
value      32     sort value, unsigned
row_id     32     row identifier, unsigned, not unique
========== ====== ========================================

A query keeps either the highest or the lowest rows of each group, as its order
(QUERY_ORDER) says. In the highest order row A ranks above row B when A has the higher
value, and in the lowest order when A has the lower value. In both orders equal
values rank by the lower row id. The dispatcher turns every row into a 64-bit rank
word once, so that an unsigned compare of rank words gives the order of the query:

======== ========================= ===================================
Order    Rank word                 Real row of rank word zero
======== ========================= ===================================
highest  ``{value, ~row_id}``      value 0, row id 0xFFFFFFFF
lowest   ``{~value, ~row_id}``     value 0xFFFFFFFF, row id 0xFFFFFFFF
======== ========================= ===================================

The heaps, the sift, every compare, the fragments in the SDRAM and the entries that
the merge re-injects carry rank words only, and only the drain turns them back into
value and row id. Two rows with equal rank words are equal in every output bit, so
ties between equal rank words need no rule.

A query has a limit N from 1 to 31. A heap holds N slots that start as sentinels of
rank word zero, and a fill count f (0 to N) of real rows. A row is accepted into its
group's heap when f < N or when its rank word is greater than the root's. An accepted
row replaces the root and is sifted down. A real row can have rank word zero in
either order, which is why f is kept and travels with every fragment. Every heap also
keeps the row count of its group, the number of rows of the query that reached it,
rejected rows included, which saturates at 2^32 - 1.

N, the tag and the order are copied at arm (Control, Query control), and every unit
uses only the copies until the next arm.

The result of a query is one record per group that received at least one row. A
record holds the key, f, the row count with its saturation flag and the f best rows,
best first. Record content is a function of the multiset of rows sent, so it must
equal the reference model bit for bit. The order of records in the result is free.

Link receiver half
------------------

Each half (``link_rx_half``) holds its I/O primitives and ``link_rx_core``, which
holds all of its fabric logic so that the fabric can be placed out of context. The
wire protocol that the half implements is given in the Query offload card interface,
section Link.

Clocking and capture
~~~~~~~~~~~~~~~~~~~~

The forwarded clock enters a PCLK pin and drives ECLKSYNCB (STOP low), and CLKDIVF
(DIV 2.0, RST and ALIGNWD low) divides it to SCLK. Every data pair passes DELAYF in
mode ECLK_CENTERED with its fixed delay, loaded at each reset of the half through
LOADN, and IDDRX2F with RST and ALIGNWD low. There is no eye scan, and the word
boundary is found in the fabric. The back-channel clock and data leave through two
ODDRX1F on SCLK with equal data inputs.

Sampling window
~~~~~~~~~~~~~~~

Every lane is sampled through one fixed DELAYF tap. For mode ECLK_CENTERED,
nextpnr-ecp5 0.11 packs the DELAYF with delay value 11 of the range 0 to 127 (run
record 2026-12-22-link-window). That delay matches the data path to the insertion
delay of the edge clock, so a clock that is centred at the pins stays centred at the
IDDRX2F. The lane delay of the aligner moves whole bits and never the sampling
point.

The setup and hold of the centred DDRX2 input with its clock on a PCLK pin
(GDDRX2_RX.ECLK.Centered) are 0.320 ns each, for the interface at its maximum speed
of 400 MHz. The figure is the one that the ECP5 and ECP5-5G High-Speed I/O Interface
technical note uses in its example of input setup and hold constraints for a receive
centred interface, just ahead of its section Receive Aligned Interface. The note
refers to the ECP5 and ECP5-5G Family Data Sheet, section External Switching
Characteristics, for the current figure, and that table was not read. The DELAYF step
could not be found in either document and is assumed to be 25 ps, which gives 0 to
3.175 ns over the 128 taps.

The table gives the window of one lane in ns. The skew and jitter figures bound every
lane of a half, so the result holds for all sixteen lanes.

=============================================== ========== ========= ==================
Figure                                          Setup side Hold side Source
=============================================== ========== ========= ==================
half of the 1.667 ns unit interval              0.833      0.833     600 Mb/s
IDDRX2F setup and hold at the pins              0.320      0.320     technical note
transmitter clock-to-data skew                  0.100      0.100     assumed
transmitter lane-to-lane skew within a half     0.100      0.100     assumed
board skew of a data pair against the clock     0.050      0.050     assumed
jitter against the clock, 0.150 ns peak-to-peak 0.075      0.075     assumed
margin                                          0.188      0.188
=============================================== ========== ========= ==================

One fixed tap leaves 0.188 ns on each side of every lane, so the receiver has no eye
scan. The design relies on these conditions:

* the transmitter centres its forwarded clock in the data eye and keeps the data
  edges of each lane within the two transmitter skews of the table,
* the board matches every data pair to the clock pair of its half within 0.050 ns
  (about 7 mm of trace),
* the jitter of the data against the forwarded clock stays within 0.150 ns peak to
  peak,
* the tap that nextpnr packs for ECLK_CENTERED is the one for which the window of the
  technical note holds. A tap that is n steps off takes n x 25 ps from one side, so
  the margin covers 7 steps.

If a transmitter cannot meet its skew figures, the LOADN, MOVE and DIRECTION ports of
each DELAYF allow a per-lane centring during training, which would take the 0.250 ns
of static skew out of the table. It is not built.

The IDDRX2F simulation model checks the 0.320 ns setup and hold at its pins on every
edge of ECLK and ends the simulation at a violation, which fails the case. It adds no
insertion delay and no DELAYF delay, because the two cancel. The static offsets that
the window allows are 0.513 ns either side of the centre. The lane_offset case places
the data edges of lanes up to 0.250 ns early or late against the clock, in both
halves together with whole-bit lane skew, and passes. A copy with one lane 0.550 ns
late fails the check, and one with 0.500 ns passes (run record
2026-12-22-link-window). Jitter is not simulated.

Back-channel timing
~~~~~~~~~~~~~~~~~~~

Both back-channel pins change only at a rising SCLK edge. The data pin changes with
the falling edge of the back-channel clock, one SCLK period before the rising edge at
which the transmitter samples it and one period before the next change. All figures
are in ns.

=============================================== ========== ========= ==================
Figure                                          Setup side Hold side Source
=============================================== ========== ========= ==================
one SCLK period                                 6.667      6.667     150 MHz
skew between ODDRX1F outputs on one clock       0.500      0.500     assumed
board skew of the data pair against the clock   0.100      0.100     assumed
transmitter input setup and hold                1.000      1.000     assumed
margin                                          5.067      5.067
=============================================== ========== ========= ==================

Alignment
~~~~~~~~~

Each lane keeps 23 bits of history. In a window of four SCLK cycles the aligner
looks for the 16-bit training sequence at four bit offsets per cycle, which gives
the lane's offset (0 to 15) against a common block counter. The lane's delay is lane
0's bit phase plus 8, plus the lane's signed distance from lane 0 (-8 to +7), so
each delay is 0 to 18 bits and stays out of the neighbouring blocks. The delay
is applied as a whole-cycle select followed by a bit select, in two register stages.

Frames and commit
~~~~~~~~~~~~~~~~~

The deframer classifies each word, checks headers and computes the CRC-32 one word
per SCLK cycle with flat XOR trees. The rows of the frame being received are written
beyond a commit pointer into a 16-entry ring of 138-bit entries in distributed RAM.
An accepted frame moves the commit pointer and a dropped frame is simply
overwritten, so the row FIFO only receives committed frames. A row that would
overwrite an entry not yet moved into the FIFO marks its frame unusable, and the
frame is treated as a loss. The protocol block keeps the expected sequence number,
the replay count and its timeout, the end-frame count and the CRC window.

Row FIFO and credits
~~~~~~~~~~~~~~~~~~~~

Each half's row FIFO is an ``async_fifo`` of 256 entries of 144 bits, written on SCLK
and read on the core clock. No EBR port is wider than 36 bits, so the 144-bit entry
takes four EBRs side by side, where the plan counted two per half.

======== ===== ========================================================
Bits     Name  Meaning
======== ===== ========================================================
127:0    data  row ``{key, value, row_id}``, or for a marker the frame count in 15:0
128      end   end marker
129      last  last entry of its frame
137:130  tag   query tag of the frame
143:138        zero
======== ===== ========================================================

The FIFO is reset on both sides while the core is in reset, for eight core cycles
after each retrain request, and while the half is not aligned. The core counts the
entries it reads with ``last`` set (P) and passes P to SCLK as a 16-bit Gray code.
The half registers ``L = P + 32`` for the back channel.

Statistics
~~~~~~~~~~

The counts of bad-CRC frames, replay requests and accepted frames are kept on SCLK
and restart with the half's reset. The core copies them by a four-phase handshake.
The core raises a request, and SCLK copies the three counts into a holding register
and raises its acknowledge. The core takes the holding register one cycle after it
sees the acknowledge and drops the request, and SCLK drops the acknowledge in turn.
The holding register is outside the half's reset and is written only while the
acknowledge is low, so the core never takes it while it changes. The half's reset
clears the counts at once on SCLK, which is why they do not cross as Gray codes. A
round trip takes about 14 core cycles (0.16 us). While the half is in reset, as seen
through a two-flop synchronizer on the core clock, the core drops its request and the
copies read 0, and after a core reset they read 0 until the first copy. A simulation check
stops the run when the core takes a count that changed in more than one bit in the
core cycle before.

Clock monitor
~~~~~~~~~~~~~

A toggle flop on SCLK, outside the half's reset together with ECLKSYNCB and CLKDIVF,
is sampled in the core domain (``link_rx_monitor``). The clock is lost when the toggle
has not changed for 64 core cycles. It is present again when the toggle has changed
in each of 64 consecutive windows of four core cycles. ``clock_present`` is set by
the core reset, so that a core reset alone does not hold the half in reset. The half's
reset input is the AND of its domain reset and ``clock_present``, released through a
synchronizer on SCLK. The query state and tag reach SCLK through a level synchronizer
for the back channel only. The tag does not change while the state is run, because it
is the copy taken at arm, more than a thousand core cycles before the state is run.

Hash and dispatch
-----------------

Each half's row port ends in two two-entry side registers (``dispatch_side``) in
series, one placed beside the half's link FIFO and one beside the take logic. Each has
its ``row_ready`` from a flop, so that no path runs across the die and back in one
cycle. The side registers fill whenever they have room. The dispatcher takes one entry per core clock from them, alternating when both
halves have one, and only while the query state is run. After a half's end marker it
takes nothing more from that half until the next arm. An entry whose tag is not the
query tag is dropped and raises the protocol error.

As an entry is taken, its tag is checked, and a row is given the rank word of the
query's order (``query_order``), ``{value ^ {32{query_order}}, ~row_id}``, and a
count field of 1. An end marker gets rank word 0 and count field 0. The entry then
passes one register, four hash rounds and one cycle that forms the engine, set and
tag fields, and enters a 16-entry FIFO and the register that drives all six engines.
An entry is counted from its take until an engine accepts it, or for one cycle when
it is dropped for its tag, and no entry is taken while 16 are counted. The hash
pipeline therefore never stalls, and the dispatcher sustains one entry per core
clock.

The group hash is a four-round Feistel network on the two 32-bit halves of the key,
so it is a bijection on 64-bit keys. With ``(l, r) = (key[63:32], key[31:0])`` each
round i computes

::

    f = ((r + K[i]) ^ rotl(r, 7)) + rotl(r, 19)
    (l, r) = (r, l ^ f)

with ``K = {0x9E3779B9, 0x7F4A7C15, 0x85EBCA6B, 0xC2B2AE35}``, all arithmetic
modulo 2^32, and the hash is ``h = {l, r}`` after round 3. One round is one pipeline
stage. The engine number ``h[15:0] mod 6`` is formed without a divider as
``2 x ((h[15:1]) mod 3) + h[0]``, where the residue mod 3 is the sum of the base-4
digits of ``h[15:1]``.

========== =============== ===========================================
Field      Bits of h       Use
========== =============== ===========================================
engine     h[15:0] mod 6   heap engine 0 to 5
set        h[24:16]        directory set, 512 sets
tag        h[40:25]        directory tag
partition  h[50:41]        spill partition, 1,024 partitions
sub-pass   h[51] upwards   merge sub-pass filter, one more bit per split
========== =============== ===========================================

The partition and sub-pass fields are used by the spill and merge unit. In the merge
state (input ``merge``) the dispatcher takes re-injected entries from that unit
(``merge_valid``, ``merge_ready``, ``merge_end``, ``merge_key``, ``merge_rank``,
``merge_count``) in place of the halves, one per core clock while fewer than 16
entries are counted, and without a tag check. A re-injected entry keeps its rank word
as it is and takes its count field from ``merge_count``. ``merge_ready`` comes from a
flop that counts the entries after the current cycle, so an entry taken in the first
cycle of a flush is dropped with the pipeline. An entry carries its rank word, and an
entry with ``merge_end`` becomes an end token with key 0 and count field 0. It passes
the hash rounds like a row, and at the last stage an entry whose hash fails the
sub-pass filter (``merge_mask``, ``merge_pattern``, Spill and merge) is dropped, its
count with it. Re-injected entries are not counted in ROWS_IN. A ``merge_flush``
pulse empties the hash pipeline, the FIFO and the output register, but not the side
registers.

================== ================== ====== ===== ====== =========
Key                h                  engine set   tag    partition
================== ================== ====== ===== ====== =========
0x0000000000000000 0xACE82224F8BB33EC 2      187   0x127C 17
0x0000000000000001 0xBA8E406FF1D4F411 3      468   0x37F8 800
0xFFFFFFFFFFFFFFFF 0xEB1B1453E912A116 0      274   0x29F4 394
0x0123456789ABCDEF 0x6B1F96D785632DDD 5      355   0x6BC2 971
0x8000000000000000 0xACE842C465E6E30D 3      486   0x6232 33
================== ================== ====== ===== ====== =========

Rows go to a 16-entry input FIFO in each engine. A full engine FIFO stalls the
dispatcher. An end marker becomes an end token with the half in bit 0 of the key.
The output register holds a token until every engine has taken it. The token is
offered to each engine that has not yet taken it, an engine takes it in the first cycle
in which its ``in_ready`` is high, and the entries behind the token wait. No
``in_valid`` depends on an ``in_ready``, so no combinational path runs from one engine
to another through the dispatcher.

Engine input entry:

======== ====== =============================================
Field    Bits   Meaning
======== ====== =============================================
token    1      end token (half in bit 0 of key)
key      64     group key
rank     64     rank word in the order of the query
count    32     added to the row count at the entry's final
                decision: 1 for a row, a fragment's count or 0
                for a re-injected entry, 0 for an end token
set      9      directory set
tag      16     directory tag
======== ====== =============================================

Heap engine
-----------

Memories
~~~~~~~~

Every block RAM word carries a SEC-DED code: an extended Hamming code with one
overall parity bit (72,64 for 64-bit data). Data bit i is placed at the i-th Hamming
position that is not a power of two (3, 5, 6, 7, 9 and so on), check bit j is the
parity of the positions that have bit j set, and the top check bit is the parity of
the whole word. A syndrome with odd parity points at the flipped position, and the
bit is corrected unless the pointer lies past the last used position. A non-zero
syndrome with even parity is uncorrectable.

============== ========= ================================ ======
Memory         Words     Word                             EBRs
============== ========= ================================ ======
directory      512       4 x {valid, tag 16, heap 7},     3
                         96 data bits and 8 check bits
key store      128       key, 64 + 8                      2
metadata       128       {valid, f 5, set 9, overflow,    1
                         way 3}, 19 + 6
row count      128       row count, 32 + 7                1
level 0        128       root rank, 64 + 8                2
level 1        2 x 128   left and right children          4
level 2        2 x 256                                    4
level 3        2 x 512                                    4
level 4        2 x 1,024                                  8
============== ========= ================================ ======

That is 29 EBRs per engine and 174 for six. The row count store has a write port of
its own, so that a reject can write it without taking the write cycle of an accept.
Its code bits 35 to 0 are kept in one EBR (512 x 36, 128 words used) and bits 38 to
36 in a 128 x 3 distributed RAM beside it, which the same port writes at the same
address and which is read at S2 with the EBR word, so that the store takes one EBR
instead of two.
The input FIFO and the free-heap pool are in distributed RAM. An overflow store of
eight fully associative ways per engine, each ``{valid, set 9, tag 16, heap 7}``, is
held in registers.

Heap slot i (0 to N-1) is at level ``L = floor(log2(i + 1))``, position
``p = i + 1 - 2^L`` within the level. Its children are at level L+1, positions 2p
(left sub-bank) and 2p+1 (right sub-bank), both at sub-bank address
``heap * 2^L + p``, so both are read in one cycle. A child whose slot index is N or
more is absent and never wins a compare.

Probe pipeline
~~~~~~~~~~~~~~

The probe pipeline takes one row per clock in four stages, and an accept or an
allocation adds a write cycle after S4.

===== ===============================================================
Stage Work
===== ===============================================================
S1    the four ways of the set are matched on the tag, and the match of
      the overflow store, made in the cycle of issue, comes with the row
S2    the key, root, metadata and row count of the matching heap are read; with
      several matching ways the first pass reads at the OR of their
      heap numbers and the row goes back from S3 to try them in order
S3    key compare, rank compare against the root, f < N, allocation
      test; each result is registered
S4    decision from the registered S3 results, squash, retry, new row
      count of a final decision
write directory, key store and overflow store writes of an
      allocation from the S4 registers, metadata write and sift launch
      of an accept or an allocation from the write registers, and the
      row count write of every final decision from the newest
      forwarding register
===== ===============================================================

The directory read of a row is made in its cycle of issue, so that its word is in S1
and the heap address of S2 comes from a register. An accept or an allocation decided
at S4 in cycle t makes its writes in the write cycle t+1. The directory, key store
and overflow store writes of an allocation come from the S4 registers, which hold
it for that cycle. The metadata write and the sift launch of either come from write
registers loaded from S4 at the end of cycle t, so that S4 can take the row behind
an accept in cycle t+1. No row issues in the write cycle, because its directory read
would meet the write, so every read issued in cycle t+2 or later sees it. The sift is
launched in the write cycle, or in the first later cycle without a sift hold, and
issue stays closed and the free heap register holds until the launch is taken. An
allocation, and an accept with a row of its own set in S3, leave S4 empty for five
cycles: the three squashed stages, the write cycle and the refill of S1. Any other
accept leaves S4 empty for one cycle, the one that the write cycle issues no row in,
and the rows behind it go on (Squash and replay). A reject costs nothing.
The key store, the root, the metadata and the row count are read at S2 at one heap
address, and their words reach S3 together. A read in the cycle of a write to the
same heap can return the old word. Except for the row count, no bypass is needed:
every other probe write belongs to an allocation, which squashes every younger row,
or to an accept, which squashes every younger row of its set, and the writes of a
repair, an eviction or a clear are made only while the probe pipeline is empty and
no launch waits. A reject writes the row count and
squashes nothing, so the newest count is forwarded instead (Row count). A repair
writes in the cycle after it ends, and no row issues in that cycle, since the row
that failed would read the directory word being written. A row carries its FIFO
index, set and tag through the stages, and its key and rank are read from the input
FIFO at its index at S3.

The write cycle writes the whole directory word, built from the word the row read at issue with
its own way changed. The free way is chosen at S3 from that word, or from the
overflow store as read at S2. The free-heap pool is a FIFO of heap numbers, filled in heap
order by the clear and refilled by evictions, and an allocation takes its head at
S4. The pool pointer moves in the cycle after the allocation decision.

The decision at S4, made from the results registered at S3, is one of:

* reject: the key matches and the row is not accepted. Only the row count changes.
* accept: the key matches and the row is accepted. f becomes ``min(f+1, N)``, the
  row count is added to and a sift with the row as the moving entry is launched.
* miss: no matching way holds the key. A heap is taken from the free pool and a way
  from the set, or from the overflow store when the set is full. The key is written,
  f becomes 1, the row count starts at the entry's count and a sift of the row into
  the heap of sentinels is launched.
* evict: a miss that finds no free heap, or no free way in the set or the overflow
  store, starts an eviction (below).
* retry: the key does not match but another way matched the tag; the row goes back
  to S2 with the next matching way. A row whose first pass found several matching
  ways goes back from S3; a row whose key differs from its way while a later way
  matches goes back from S4, since the key compare is registered at the end of S3.

Squash and replay
~~~~~~~~~~~~~~~~~

The probe is speculative and strictly in order. The input FIFO is also the replay
buffer. It has a write pointer, an issue pointer and a retire pointer, and an entry is
freed only when its row retires at S4. Every row in the probe pipeline carries its
FIFO index.

A decision at S4 in cycle t that changes state squashes every row in S1, S2 and S3,
whatever its set and tag, and moves the issue pointer back so that those rows issue
again in their order. An accept does so only when the row in S3 is of its own set:

=============== ============================= ======================================
Decision at S4  S4 row                        Issue pointer after cycle t
=============== ============================= ======================================
reject          retires                       unchanged
accept          retires, sift launched        S4 index + 1, or unchanged (below)
allocate        retires, sift launched        S4 index + 1
evict           kept, eviction started        S4 index
read error      kept, corrected words queued  S4 index
=============== ============================= ======================================

A retry at S3 squashes the rows in S1 and S2 and moves the issue pointer to the S3
index + 1, while the S3 row goes back to S2 with its next way. A retry at S4 squashes
the rows in S1 to S3 and moves the issue pointer to the S4 index + 1, while the S4 row
goes back to S2. A squash at S4 in the same cycle overrides a retry at S3, and a read
error at S4 takes precedence over a retry at S4: the row is kept, its corrected words
are queued and it issues again, so a way is never tried on a word that was not
checked. No row issues in a cycle with a squash. An eviction or a read error decided at
S4 in cycle t reaches the eviction and repair sequencers in cycle t+1, from flops
loaded at the end of cycle t and from the S4 registers, which hold an evicting row
through cycle t+1. The uncorrectable test of a read error is also made from those
flops, so it stays off the S4 decision. No row issues and no end token leaves in cycle
t+1, and a repair or an eviction then stops issue until it ends. Squashed rows
go on as bubbles and do nothing at S4. An allocation or an eviction can change the
directory, the free-heap pool or the overflow store of any later row, so every
younger row is redone. An accept changes only its own heap (root, slots, f and row
count), which no row of another set reads, so only the younger rows of its set are
redone. A hot group whose rows are rejected at the root never squashes, and stays at
one row per clock, because its row count is forwarded from row to row.

An accept whose S3 row is of another set leaves the rows behind it, and they are
squashed in its write cycle instead, from the oldest row of its set. In the first
cycle after the accept without a sift hold, which is the cycle of its launch, the
oldest row in S1, S2 or S3 of the accepted row's set is squashed with every row
behind it, and the issue pointer moves back to that row's index. A squash at S4 in
that cycle overrides it, and it overrides a retry at S3 when the S3 row is of the
set. A row in S2 that is back from a retry at S3 is not compared, since it was the S3
row of the accept and so is of another set. Whether the S3 row shares the set of the
S4 row is compared as the two rows enter those stages and comes to S4 from a
register. Sets are compared rather than groups, so a younger row of another group in
the same set issues again as well, which costs cycles but never changes a result.

Row count
~~~~~~~~~

Reject, accept and allocation are the final decisions of a row. A row adds its
entry's count field k to its heap's row count exactly once, at its final decision at
S4. A pass that is squashed, sent back to S2 by a retry, kept for an eviction or kept
for a read error adds nothing. Every row of the query is therefore counted once, and
a re-injected entry adds what the merge gives it (Spill and merge, Merge). A final
decision at S4 in cycle t computes the new count ``min(b + k, 2^32 - 1)`` from the
row's base count b, and writes it in cycle t+1 through the write port of the row
count store, for a reject too.

The word that a row reads at S2 in cycle t-2 shows every count write made up to cycle
t-3, that is of final decisions at S4 up to cycle t-4. The final decisions at S4 in
cycles t-1, t-2 and t-3 are held in three forwarding registers, each with its heap
and its new count. The base count b of a reject or an accept is the count of the
newest forwarding register of the same heap, or the word read when none matches. The
base of an allocation is 0, whatever word was read. These cycles are cycles in which
the probe pipeline advances. A sift hold stalls the whole probe pipeline, its reads
included, and the forwarding registers hold their contents through it. The heap
matches are made at S3 and registered, one against the S4 row and one against each of
the first two forwarding registers, so that S4 only joins them with the registers'
valid bits. The count path then runs from flops through the base select, a 33-bit add
and the clamp into flops, with no block RAM output on it.

A row of a hot group at one row per clock thus takes the count of the row just ahead
of it, and no row is squashed for a count. Heaps change owner only through an
eviction or a clear. A clear empties the forwarding registers. An eviction empties
the probe pipeline and lasts more than three cycles in which the probe advances, so
every final decision on the victim has left the forwarding registers before the heap
is allocated again. A forwarding register therefore never refers to another group
than the row that matches it.

A row whose base is forwarded ignores the count word it read and that word's
syndrome. The word raises no read error, and an uncorrectable syndrome in it does not
abort the query, because the store already holds or is about to hold a newer count. A
row whose base is the word read treats the count word like the key, root and
metadata: a correctable error is a read error at S4, and the repair writes the
corrected count word. No newer count of that heap can be in flight then, because a
final decision on it in the three cycles before would have given the row a forwarded
base and the read error squashes every younger row, so the repair writes the newest
count and never the corrected word over a newer one. The repair writes the count word
only when that word raised the read error, so a repair started by another word does
not write it, whether the row's base was forwarded or not. A repair writes while the
probe pipeline is empty, so its count write never meets that of a final decision. An
uncorrectable count word in a row without a forwarded base aborts the query with the
ECC status code. A row that uses no count ignores the count word and its syndrome.
That is an allocation, and any row whose key differs from that of its way (a retry
or an eviction). An eviction, a flush and a read-out read a count word only after
every count write to its heap has been made, and treat its errors like those of the
key and the metadata.

The count saturates at 2^32 - 1 (0xFFFFFFFF), which one group reaches after about
61 s at the full row rate. A saturated count stays there, and the drain marks it in
the record (Result drain, Frame store). The saturation needs no flag in the store,
because a sum that includes a saturated count saturates again.

Scoreboard
~~~~~~~~~~

A row may issue at S1 only when no sift is in flight for its set and tag. The
scoreboard records set and tag when the sift is launched and clears them in the
cycle after the sift has written its last level. A row that may not issue holds the
issue pointer, so rows are never reordered. An older row of the same group still in
the probe pipeline needs no check, because its accept squashes every younger row of
its set.

The set and tag of the row at the issue pointer are compared with the scoreboard in
the cycle of issue, and the result travels with the row into S1. A row found busy is
dropped in S1 before it reaches S2, and the issue pointer returns to its index, which
takes one cycle from any row issued behind it. No row issues from the accept's write
cycle until its launch is taken, and a row that issued in the cycle of the accept's
decision is in S1 in the write cycle and is squashed there when it is of the accepted
set. The scoreboard as it stood at the start of the cycle of issue is therefore
enough, and the compare stays off the issue enable.

End token
~~~~~~~~~

An end token stops issue. It leaves the engine, and the engine reports it, when every
row before it has retired (the retire pointer has reached the token), the sift
pipeline is empty and no eviction, repair, read-out or clear is in progress. Issue
then resumes behind it. A token therefore never leaves ahead of a row that was sent
before it.

Sift pipeline
~~~~~~~~~~~~~

An accepted row replaces the root and moves down one level per stage. Stage L (0 to
3) holds the moving entry m at position p of level L. It reads both children at
level L+1, and in one cycle compares the left child with the right, the left with m
and the right with m, writes the smallest of the three at level L position p, and
passes m to stage L+1 at the position of the child that won, or ends the sift when m
won. When m equals the winning child, m wins and the sift ends. Stage 4 writes m at
level 4. The stages of different heaps run concurrently, and the scoreboard entry of
a sift is cleared in the cycle after its last write.

The compares use the raw words while the syndromes are computed in parallel. A
non-zero syndrome in any word a stage read stalls the whole sift pipeline and starts
a rollback. The sift has one corrector, so the held words are corrected and written
back one per cycle in word order (level 1 left, level 1 right, level 2 left and so on
up to level 4 right), and a rollback takes ten cycles before the words are read again
and the step is repeated. Whether the query is aborted is decided in the first
rollback cycle from the eight syndromes, and a word with an uncorrectable error is not
written back. An uncorrectable error aborts the query with the ECC status code. The
probe handles a correctable error in the directory, key store, root, metadata or a
row count word that the row uses (Row count) by squashing the row and every younger
row, writing the corrected word back at S4 and re-issuing.

The corrector's syndrome is selected into a register at the edge that loads the held
words, from the word syndromes while the sift runs, so the decode runs beside the
select of the held word instead of behind it. The word select and the syndrome
register take their select from a flop loaded a cycle ahead, and the engine's slot
select comes from a flop of its own, also loaded a cycle ahead from the eviction
state. Two simulation checks stop the run when the syndrome register differs from the
held syndrome of the select, or when the early slot select differs from the one
decoded from the eviction step.

Eviction
~~~~~~~~

An eviction stops issue. The row that started it stays at the issue pointer and the
younger rows are squashed (Squash and replay). When the probe and sift pipelines are
empty, the engine raises ``spill_request`` and waits for the start of its fragment.
The victim is a way of the row's set when the set and the overflow store are full,
and any of its four ways will do, since each holds a live heap of that set. The
engine takes the way at the two low bits of its victim pointer. Otherwise the victim
is the heap at the victim pointer as it stands in cycle t+1 of an eviction decided at
S4 in cycle t. The victim's key, f, row count and N slots are read and sent as one
fragment, the slots are written back as sentinels, the way is freed and the heap
returns to the pool. Issue then resumes at the row that started the eviction.
``event_evict`` is high for one cycle, in cycle t+2.

The pointer follows a clock rule, so that heaps which rows keep finding are not
evicted. Each heap has a reference bit, which is set in the cycle after a row at S4
has found the heap's key, whatever the row's decision. The pointer steps by one with
every eviction that a row starts. Between evictions it moves on from a heap whose bit
is set and clears that bit, one heap in two cycles, and it stays at the first heap
whose bit is clear. An eviction does not wait for this walk, so the heap at the
pointer is taken even if its bit is set. The bits are held in a 128 x 1 distributed
RAM with one write port. The clear writes zeros there first, a set comes next, and
the pointer moves on only in a cycle without a set. The evictions of a flush do not
step the pointer.

The read begins in the cycle after the start. The victim's slots are read one per
cycle through the sift's corrector. Slot k (1 to N-1) is addressed at step k of the
read and leaves the corrector at step k + 4, and the root (slot 0), the key, f and
the row count are taken from the corrected S4 registers of the probe. The last count
write to the victim was made long before, because the eviction waits for the probe
pipeline to empty. The header beat follows step 3, the root beat step 4 and the beat
of slot k step k + 4, so a fragment has no gaps and its last beat follows step N + 3.
The read ends at step N + 3, or at step 12 when N is 9 or less, and the write-back of
the sentinels takes eight more cycles. An error is reported once for each slot word
that has one.

A flush stops issue and walks the heaps in heap order. The metadata of each heap is
read through the probe, and a valid heap is evicted as above without
``event_evict``. ``flush_done`` pulses once the walk has passed heap 127.

Read-out
~~~~~~~~

At drain, the engine reads out its valid heaps one at a time. For each heap it pops
the root N times: each pop reads the root and launches a sift with the all-ones rank
as moving entry, and waits for the sift to end before the next pop. The pops come
out in ascending rank. The first N - f are sentinels, or real rows equal to them in
every bit, and are not sent. The engine sends a header beat (key, f and the row count,
read and corrected through the S4 registers of the probe) and then the f remaining
entries, and the drain reverses them.

The sift keeps a launched entry in its seven entry places whatever level it ends at,
and a pop waits until the sift is empty, so pops are launched 12 cycles apart: eight
cycles of wait from the launch, two for the root read, one for the beat and one for
the launch. From the last launch of one heap to the first of the next the engine
takes 20 cycles (eight of wait, four for the metadata, three for the key and the
header beat, and five as for a pop), and it passes over a heap that is not valid in
5 cycles. A heap is therefore read out in 12(N - 1) + 20 cycles, whatever its f,
when the drain takes every beat at once. The header beat and each row beat wait
while the beat before them is still held.

Clear
~~~~~

A clear writes sentinels to every level, invalidates every directory way, the
overflow store and the metadata, clears the reference bits and fills the free pool.
It does not write the row count store, because an allocation starts its heap's count
without reading it and every other use of a count word follows the allocation's
write. It takes 1,026 core cycles and runs at arm, after an abort and after the
engine's reset. A clear request may arrive while the engine is busy. It abandons any
read-out, eviction or flush and any fragment in flight, empties the input FIFO (all
three pointers return to zero) and the probe and sift pipelines, and drops any end
token not yet reported. ``in_ready`` comes from a flop that drives the port alone. A
second flop with the same next state gates the FIFO write, so that each can be placed
beside its loads, and a simulation check stops the run when the two differ.
``in_ready`` is low from the engine's reset and from the cycle after a clear request
until the clear has finished. A row offered in the cycle of the request is dropped
with the rest of the FIFO. The card offers a row in that cycle only at an abort, when
the dispatcher is flushed in the same cycle. Outside a clear, ``in_ready`` is high
when the FIFO was not full at the start of the cycle, counting the retires of the
cycle before it, so an entry freed by a retire is offered to the port one cycle later
than it could be.

Spill and merge
---------------

The spill and merge unit (``spill_merge``) keeps the heaps that the engines evict in
SDRAM and merges them back into records at query end. During run it takes each
fragment from the engines' spill ports, finds its partition from the group hash of
the key and appends the fragment to that partition's chain of chunks. A query that
has spilled moves to the merge state at its end. The unit then flushes every engine,
so that every group of the query is in the store, and merges the store in passes. A
pass re-injects the fragments of one or more partitions through the dispatcher into
the empty engines, has the drain read the engines out and clears them. A query that
has not spilled is read out by the drain directly.

Spill store
~~~~~~~~~~~

The SDRAM is divided into 65,536 chunks of 1 KB (256 words). Chunk c starts at word
256c and has four fragment slots of 64 words, slot i at word 256c + 64i. Chunks 0 to
511 hold the chunk header table. At N of 30 or less chunks 512 to 65,535 hold
fragments. A query with N = 31 also needs a count table, which takes the top 1,024
chunks, so that its fragments use chunks 512 to 64,511.

===================== =====================================================
Words                 Content
===================== =====================================================
0 to 1,023            not used
1,024 to 131,071      chunk header table, words 2c and 2c + 1 of chunk c
131,072 to 16,515,071 data chunks 512 to 64,511
16,515,072 to         data chunks 64,512 to 65,535 at N of 30 or less, the
16,777,215            count table at N = 31
===================== =====================================================

A fragment of a query with limit N of 30 or less is written as 3 + 2N words from the
start of its slot, with the row count as its last word. At N = 31 the fragment fills
its 64-word slot and its row count goes to the count table. The rest of a slot is not
written.

========== ===================================================
Word       Content
========== ===================================================
0          key bits 63:32
1          key bits 31:0
2 + 2k     rank word of slot k, bits 63:32
3 + 2k     rank word of slot k, bits 31:0
2 + 2N     row count, at N of 30 or less
========== ===================================================

The header of chunk c holds the chain link and the f of each fragment. Bits not
listed are written as 0.

========= ====== ===================================================
Word      Bits   Content
========= ====== ===================================================
2c        15:0   previous chunk of the partition, 0 for its oldest
2c        20:16  f of fragment 0
2c + 1    4:0    f of fragment 1
2c + 1    9:5    f of fragment 2
2c + 1    14:10  f of fragment 3
========= ====== ===================================================

Word 2c is written once, with fragment 0. Word 2c + 1 is written again with each of
fragments 1 to 3, and then holds the f of that fragment and of those before it in the
chunk. The merge uses only the fields of fragments that the chunk holds, so header
bits left from an earlier query are never used.

At N = 31 the row count of fragment i of chunk c is word 16,515,072 + 4c + i of the
count table, the 24-bit word address ``{6'b111111, c[15:0], i[1:0]}``. Each count
word is written once, with its fragment, and the merge reads the four words of a
chunk with one command and uses those of the fragments the chunk holds. The table
has four words for every chunk number, 1 MB in all, and the words of chunks 0 to 511
and 64,512 to 65,535 are never used.

The SDRAM controller wraps a command that runs past the end of its row to column 0 of
the same row, and does not check for it (SDRAM controller, Command and data paths). A
row of one bank is the 512 words whose address bits 23:9 agree, so a command of at
most 2^j words that starts at a multiple of 2^j, with j of 9 or less, never leaves
its row. Every command of the unit is of that form, written or read:

=========================== =================== ================== =========
Command                     First word          Words              Alignment
=========================== =================== ================== =========
fragment, N of 30 or less   256c + 64i          3 + 2N, at most 63 64
fragment, N = 31            256c + 64i          64                 64
header word write           2c or 2c + 1        1                  1
header read                 2c                  2                  2
count word write, N = 31    16,515,072 + 4c + i 1                  1
count read, N = 31          16,515,072 + 4c     4                  4
=========================== =================== ================== =========

The alignment is the power of two of which the first word is a multiple, and
16,515,072 is a multiple of 512. A record whose stride is not a power of two breaks
this rule. A header of six words at word 6c, for example, puts chunk 1,621's header
at words 9,726 to 9,731. Word 9,726 is column 510 of its row, so the read wraps to
columns 0 to 3 and returns words of chunk 1,536 without any error being raised.
The SDRAM device model of the testbenches therefore stops the simulation on a burst
that wraps inside its row.

Partition table and chunks
~~~~~~~~~~~~~~~~~~~~~~~~~~

A fragment belongs to the partition h[50:41] of the group hash of its key (Hash and
dispatch). The unit computes the hash itself from the header beat, one Feistel round
per cycle, because the dispatcher is busy with rows during run and the four rounds
cost less than a second port on it.

A partition's chain runs from its newest chunk back to its oldest. The order in which
a partition's fragments are merged does not change the result, so the chain needs no
head. The partition table has one entry per partition in two EBRs.

====== ====== ===================================================
Field  Bits   Content
====== ====== ===================================================
tail   15:0   newest chunk of the partition, 0 when it is empty
count  17:16  fragments in the tail chunk, less one
fill 1 22:18  f of fragment 1 of the tail chunk
fill 2 27:23  f of fragment 2 of the tail chunk
====== ====== ===================================================

Chunks are handed out in increasing order from chunk 512 by a counter, and none is
freed during a query. A fragment takes a new chunk when its partition is empty or its
tail chunk holds four fragments, and the new chunk's link is the old tail. At arm, at
abort and after the unit's reset the counter returns to 512 and the table is cleared,
which takes 1,024 cycles and frees every chunk. The parameter CHUNKS sets the number
of data chunks (65,024). The counter hands out C data chunks, chunks 512 to 511 + C,
where C is CHUNKS at N of 30 or less and the smaller of CHUNKS and 64,000 at N = 31,
so that the count table is never handed out.

Write path
~~~~~~~~~~

``spill_grant`` is a register. The write path holds at most two fragments: one being
sent to the SDRAM controller, and one being received, placed or waiting to be sent.
The unit raises one grant at a time when it holds no fragment that is being received,
placed or waiting, the table is not being cleared, ``initialized`` is high and no merge
pass runs. The grant goes to the first requesting engine after the engine served
last, in the order 0 to 5 and around, and stays until that engine starts. All grants
are low from the cycle after the start until the fragment's write command is first
presented to the controller, or until the fragment is dropped. A grant can therefore
rise while the fragment before is still being sent.

The unit takes a beat of the started engine in every cycle in which its
``spill_valid`` is high, the start cycle included, up to the beat with
``spill_last``. Beat 0 carries the key, f and the row count, and beat k + 1 carries
slot k. The beat is taken into flops first and goes a cycle later into the free one
of two fragment buffers of 32 words of 64 bits. Both buffers are halves of one
64-word memory in two EBRs. The row count and f of each buffer are held in flops
beside it.

The hash is computed while the beats arrive. After the last beat the table entry of
the partition is read and written back, so fragments are placed in the order of their
starts. A placed fragment waits until every command of the fragment before has been
accepted and all its words taken. The unit then sends its write commands with their
words in the same order. At N of 30 or less these are the fragment (3 + 2N words at
its slot, the row count last) and one header word (word 2c for fragment 0, word
2c + 1 otherwise). At N = 31 they are the fragment (64 words), the header word and
the count word of the fragment in the count table. Fragments therefore reach the
controller in the order of their starts, and the words of two fragments never
interleave.

A fragment reaches the controller only once it is complete and placed, and it is then
sent to its last word even through a clear. A clear drops the fragment that is being
received or placed or that waits to be sent. The controller holds a write command
until all its words have arrived, so a write cut short would take the words of the
next one.

At N = 31 the receiving side needs about 42 core cycles per fragment: a cycle for the
grant and one for the start, four more to the engine's header beat, 32 beats, the
beat register, 3 cycles of lookup and placement and one to hand the fragment over.
Sending takes about 68 cycles, 65 words after two cycles of buffer read-ahead and a
cycle to hand the next fragment over. The two overlap, and in the top-level testbench
the write path took a fragment every 70 cycles while all engines were flushing, 1.25
M fragments per second (run record of the row rate under eviction with two fragment
buffers, 2026-12-22). The SDRAM writes a fragment in 69 cycles and its header word
in 7, 1.3 M per second at 100 MHz, so during the run the two limits are close. Over
the whole query a fragment also costs 68 SDRAM cycles for its read at merge and a
quarter of the 7-cycle header read of its chunk, 146 cycles in all. With refresh that
is 679,000 evictions per second, above the requirement's 540,000. These figures are
those of the fragment without its row count.

The row count changes the SDRAM cycles per fragment as follows, from the command
timing of the SDRAM controller (n + 5 cycles for a write of n words and n + 4 for a
read, at least 7) and the 7 of every 780 cycles that refresh takes. The figures are
derived and have not been run.

=============================== =========== =========== ===========
Cycles per fragment             N = 31      N = 30      before
=============================== =========== =========== ===========
fragment write                  69          68          69
header word write               7           7           7
count word write                7           0           0
fragment read                   68          67          68
quarter of the header read      1.75        1.75        1.75
quarter of the count read       2           0           0
total                           154.75      143.75      145.75
evictions per second            640,000     689,000     679,000
run limit, writes only          1.19 M/s    1.32 M/s    1.30 M/s
=============================== =========== =========== ===========

At N = 31 the SDRAM then takes 83 cycles per fragment during the run, 1.19 M
fragments per second, which is below the 1.25 M that the core side of the write path
delivered, so in the run the SDRAM sets the limit. The sending side needs about one
cycle more for the count word's command. Both figures stay above the requirement's
540,000 evictions per second.

Merge
~~~~~

When both tokens have left every engine, a query that has spilled and not overflowed
moves to merge and the unit receives ``merge_start``. It pulses ``flush_start`` to
all six engines, takes their fragments as in run and waits for ``flush_done`` of each
and for its last write. Every group of the query is then in the store, and every
engine is empty.

The merge then runs in passes. A pass starts at the lowest partition not yet merged
and takes the following partitions, skipping empty ones, until the fragments it has
read reach the pass limit or it has taken partition 1,023. The limit starts at 512.
For each partition the unit reads the chain from the tail chunk. It reads the two
header words of a chunk, at N = 31 the chunk's four count words with one command,
and then each fragment in slot order (3 + 2N words at N of 30 or less, 64 at N = 31),
and sends the reads of the previous chunk once the header words have arrived. Each
fragment gives the dispatcher's merge input these entries, all with the fragment's
key:

1. the rank word of every slot that is not zero, in slot order,
2. then as many zero rank words as f exceeds the number of those slots.

A zero slot is either a sentinel or a real row of rank word zero, and only f tells
how many of them are real. The last entry of a fragment carries the fragment's row
count in ``merge_count`` and every other entry carries 0, so the engine adds the
count once and counts no re-injected entry as a row. A fragment has at least one
entry, because f is at least 1. Every non-zero slot holds a real row, so the slot
that brings the number of non-zero slots up to f is the last entry, and no later
slot is non-zero. When fewer slots than f are non-zero, the last of the zero entries
is the last entry. At N = 31 the count is known before the fragment is read. At N of
30 or less the count word follows the last slot, so the reader holds a last entry
that comes from a slot until the count word has been parsed and passes over the zero
slots after it. Every other entry leaves at once, the entries keep their order and
the parse rate stays one word per cycle. A group's row count in the result is then
the sum of the counts of its fragments, saturated at 2^32 - 1. After the last
fragment of the pass the unit sends an entry with ``merge_end`` high, which becomes
an end token for all six engines. The dispatcher hashes the entries, applies the sub-pass filter and
routes them to the engines, which take them like rows. When every engine has reported
the token, the unit pulses ``pass_go``, the drain reads the six engines out (Result
drain) and answers with ``pass_done``, and the unit pulses ``pass_clear``, which
clears the engines and the dispatcher pipeline. The next pass starts when ``busy`` of
every engine is low and at least 16 cycles after the clear. The unit joins the six
busy flags in one flop and takes that again into a flop of its own, so it sees them
two cycles late; the clear reaches the engines about four cycles after
``pass_clear``, and their busy flags reach the unit's flop two cycles after that,
inside the wait of 16. After the pass that takes partition 1,023, or when a pass
finds no fragment left, the unit pulses ``merge_done``, the state moves to drain and
the drain sends the end frame.

A pass takes several partitions because each pass costs an engine clear of 1,026
cycles and a read-out of all six engines. The row counts of a pass live in the
engines' heaps, so the clear at its end leaves nothing to carry into the next pass.
512 fragments are at most 512 groups, about 85 per engine against 128 heaps, so a
full pass is not expected to evict. A group's fragments all lie in one partition and
share one hash, so every group is merged in exactly one completed pass.

Abandoned passes
~~~~~~~~~~~~~~~~

An engine that must evict during a pass raises ``spill_request``, which is never
granted in a pass and so stays high until the clear. The unit joins the six requests
in one flop and takes that again into a flop of its own, so it sees a request two cycles
after it is raised, and it sends ``pass_go`` only when the tokens of all six engines are
in and both flops are low. An engine does not pass its token while it evicts, so its
tokens and a pending request of its own do not meet; the wait on the two flops keeps
the read-out from starting inside the two cycles in any case. The unit
then abandons the pass. It stops reading, discards the
read words still due, pulses ``pass_clear`` and, once the engines have cleared,
repeats the work in smaller parts:

* A pass that read fragments of two or more partitions is repeated from its first
  non-empty partition with half the limit. At a limit of 1 a pass takes one
  partition.
* A pass of one partition is repeated as two sub-passes, filtered on the next hash
  bit. Each sub-pass reads the whole chain again, and the dispatcher drops every
  entry whose hash does not match.

Every completed pass doubles the limit again, up to 512. Sub-pass bits are taken in
the order h[51] to h[63] and then h[0] to h[40]. The dispatcher passes an entry when
``(g ^ merge_pattern) & merge_mask`` is zero, with ``g = {h[40:0], h[63:51]}``.
``merge_mask`` holds ones in its lowest d bits at split depth d, and is zero outside
a split. A split adds the next mask bit with pattern bit 0. After a sub-pass has
completed, the highest mask bit is removed, together with its pattern bit, for as
long as that pattern bit is 1. When the mask is then zero the partition is merged,
otherwise the pattern bit of the highest mask bit is set and the next sub-pass runs.
At depth 54 all 64 hash bits are fixed, so a sub-pass admits a single key, which an
engine always holds, and the merge always ends. Splits happen only when one partition
holds more groups than an engine, a directory set or the overflow store can take,
and each costs one more read of that partition's chain.

The sums of row counts that an abandoned pass has made are lost with the engine
clear, and its groups are summed again from their fragments in the passes that
repeat it. Every entry of a group shares the group's hash, so a group's counts are
either all dropped by a sub-pass filter or all summed in one completed pass.

Overflow
~~~~~~~~

A fragment that needs a new chunk when all C data chunks are taken sets the overflow
mark. That fragment and every later one of the query are taken from the engines and
dropped, so that the engines never wait for the port and rows are still consumed until
both end frames. A query with the mark at the end of run moves to drain with status
0x02 and sends no records. An overflow during the flush ends the merge before its first
pass with the same status. The mark is cleared at arm and at abort.

Capacity
~~~~~~~~

The 64 MB hold 65,536 chunks, and the header table takes 8 bytes per chunk (512 KB,
512 chunks). At N of 30 or less that leaves 65,024 data chunks and 260,096 fragment
slots, the external figure of about 260,000. At N = 31 the count table takes 4 words
per chunk (1 MB, 1,024 chunks) as well, which leaves 64,000 data chunks and 256,000
slots. The tail chunk of each partition can leave three slots unused, and up to 768
resident heaps are flushed at query end. In general 4C - 3P - R evictions are
guaranteed before overflow, for C data chunks, P partitions in use and R heaps
flushed:

=========== =========== ================================ =========== ==============
N           Data chunks Guaranteed evictions             Value       Below 260,000
=========== =========== ================================ =========== ==============
30 or less  65,024      260,096 - 1,024 x 3 - 768        256,256     1.4%
31          64,000      256,000 - 1,024 x 3 - 768        252,160     3.0%
=========== =========== ================================ =========== ==============

Both are short of the external figure of about 260,000 fragments, and the external
figure is kept as the requirement. A count table for every N would leave the figure
of N = 31 for every query, so only N = 31 has one. Overflow is to be tested at
exactly the guaranteed count of each case, arranged so that every partition's tail
chunk holds one fragment after the flush, and with one eviction more.

With all 1,024 partitions in use every tail chunk then has three free slots, so the
fewest fragments that overflow are four more than the guaranteed count. The top-level
testbench ran both at N = 8 through the SDRAM controller and devices: 256,256
evictions and 768 flushed heaps (257,024 fragments) ended without overflow and with
exact records, and 256,260 evictions raised the overflow in the flush (run record of
the spill store overflow at full size on the whole card, 2026-12-22). That run was
made without the row count, and neither count of the table above has been run since.

Resets
~~~~~~

A core reset resets the unit together with the engines, the dispatcher, the drain and
the whole SDRAM controller, and the query reads done with 0x42. The store is lost with
it, which does no harm because no query outlives the reset. After the reset the unit
clears its table and grants nothing until ``initialized`` is high, 201 us later.

A reset of the SDRAM domain alone comes only from RESET_CONTROL, and the write aborts
an active query with 0x43 before the reset reaches the controller. The abort clears
the unit. A fragment not yet sent to the controller is dropped, and one being sent is
finished unless ``initialized`` falls first, in which case its remaining words are
dropped too, because the controller has lost the earlier ones. Read words still due
are discarded, and those lost in the controller are written off when
``initialized`` falls. The next query may run at once, and its first fragment waits
for ``initialized``. Outside a query such a reset loses nothing, because the store is
emptied at arm.

While the unit is in reset, ``spill_grant``, ``merge_valid``, ``command_valid``,
``write_valid``, ``read_ready``, ``pass_go``, ``pass_clear`` and ``flush_start`` are
low.

Resources and timing
~~~~~~~~~~~~~~~~~~~~

Synthesized alone (``make ooc UNIT=spill_merge``, which runs ``yosys synth_ecp5
-nowidelut -abc9`` with top ``spill_merge``, on commit 1bc3d0c), the unit takes 1,663
LUT4, 94 CCU2C (1,851 LUTs), 898 flip-flops, no distributed RAM and 4 EBRs: two for
the partition table and two for the memory of both fragment buffers. Placed and
routed out of context (``nextpnr-ecp5 --85k --package CABGA381 --speed 8
--out-of-context --freq 117 --placer static``) it reaches 121.6 MHz on seed 1 and
129.6 MHz on seed 2 against the 117 MHz target. On both seeds the worst path starts
at the read port of the partition table, and on seed 1 it runs through the merge
sequencer's test of the tail field.

With the row count (commit 8e024a9) the same run gives 1,951 LUT4, 105 CCU2C (2,161
LUTs), 1,141 flip-flops and 4 EBRs, and 130.9 MHz on seed 1 and 131.6 MHz on seed 2.
The 234 flip-flops added are mostly the count of each fragment buffer, the four
count words of a chunk in the reader and the count of the beat register. Most of
the 349 LUTs added over commit 7d28305 (1,812 LUTs in the same run) are the six-way
select of the engines' counts and the reader's count words. The worst paths of these
two runs were not analyzed.

The merge sequencer spends three cycles on each partition it looks up: one for the
read of the partition table, one in which the tail field is tested for zero into a
flop, and one that acts on that test. The table's block RAMs can be placed far from
the sequencer in the card, and the tested flop keeps their output out of its state
logic. A pass over all 1,024 partitions then spends 3,072 cycles on look-ups, about
35 us at 87.5 MHz.

In the routed card the chain reader's path from a read word through the count of
non-zero slots to the zero entries still owed started at the SDRAM read FIFO's block
RAM output and was the worst core path (13.37 ns, fourth full-size run). The chain
reader therefore registers each read word with its zero test before parsing it, and a
skid register behind that stage keeps ``read_ready`` on flops. A read word reaches the
parser one cycle later than before, and the parse rate stays one word per cycle.

SDRAM controller
----------------

Two 256 Mbit x16 SDR SDRAMs share the command and address lines and form one 32-bit
memory of 16,777,216 words (64 MB). The controller (``sdram_controller``) runs on
clk_sdram at 100 MHz with CAS latency 2 and burst length 1. Every command is opened
with ACTIVE, carried out as one READ or WRITE per word on consecutive cycles and
closed with an explicit PRECHARGE of its bank, so no row stays open between commands
and the banks are not interleaved. Commands are carried out one at a time in the
order they were accepted, so a read returns the data of every write accepted before
it. The core side is driven by the spill and merge unit.

========= =======
Word bits SDRAM
========= =======
23:11     row
10:9      bank
8:0       column
========= =======

An aligned 64-word fragment is therefore one burst in one row.

Command and data paths
~~~~~~~~~~~~~~~~~~~~~~

The core side reaches the SDRAM domain through three ``async_fifo`` instances: a
command FIFO of 16 commands and write and read FIFOs of 512 words (one EBR each).
Write words may be sent before or after their command. The write FIFO's full flag is
a flop, because the spill unit that fills it may be placed far from the controller: it
holds whether the FIFO is full after the cycle, found from the read pointer seen in
that cycle. The read pointer only moves on, so the flag may stay high a cycle longer
than the FIFO is full and never shows room that is not there. A write command is held on
the core side until all its words are in the write FIFO, so a write burst does not
wait for data. A read command starts only when the read FIFO has room for 66 words
beyond those already in it or on their way, so no read data is dropped and
``read_ready`` may stay low for any time. A length of 0 or more than 64, or a command
that crosses a row, must not be sent and is not checked. A burst that crosses a row
wraps to column 0 of the same row.

The write FIFO's read register is the read register of its block RAM, whose clock to
output is 4.26 ns, and the RAM may be placed far from the DQ register. The word
therefore passes one fabric register (``data_word`` with ``data_valid``) on its way
to the sequencer, and that register is the only load of the RAM's data outputs. It
takes a word whenever it is empty or the sequencer takes its word, so a burst still
moves one word per cycle.

The register adds one cycle before the first word of a burst. To leave a cycle of
margin after it, a word is counted into ``write_credit`` one clk_core cycle after it
is written, so the last word of a command is written into the FIFO at least two
clk_core cycles (22.86 ns) before the command enters the command FIFO. Both write
pointers cross within 10 ns (S1 and S3 in Clock crossings), so the word pointer is at
its synchronizer at least 12.86 ns, more than a clk_sdram cycle, before the command
pointer is at its own. The word pointer therefore reaches clk_sdram no later than the
command pointer, even when its synchronizer resolves late. The first WRITE is issued
three cycles after the command pointer arrives (the command FIFO's read register,
ACTIVE and tRCD), and the first word is in ``data_word`` two cycles after the word
pointer arrives (the FIFO's read register, then the fabric register). In the worst
case the word is in ``data_word`` one cycle before its WRITE, and otherwise two or
more. Every later word of the burst is already counted in the pointer and follows one
per cycle. The later count adds one clk_core cycle to the latency of a write command
and does not change the word rate of either side.

The margin is least for a single-word write to an idle controller. The SDRAM unit
testbench sends such writes, requires a word in every cycle of every write burst and
checks the two-cycle spacing of every write command from its own count of words.
``make -C tb/unit/sdram proof`` proves the spacing by k-induction for any order of
commands, words and resets, with the FIFOs and the sequencer left free.

Initialization and refresh
~~~~~~~~~~~~~~~~~~~~~~~~~~

A reset of either clk_core or clk_sdram resets the whole controller, both sides of
its FIFOs included, because a command cut off on one side would otherwise consume
data or return words on the other. Every queued command, write word and unread read
word is dropped, and a write cut by the reset leaves its row partly written. After
each reset the controller repeats the power-up sequence before it accepts a command.

======================================= ========== ===============================
Step                                    Cycles     Figure
======================================= ========== ===============================
CKE low, COMMAND INHIBIT                in reset
CKE high, NOP                           20,100     201 us, 200 us with margin
PRECHARGE ALL, then NOP                 2          tRP
8 x (AUTO REFRESH, NOP)                 8 x 7      tRFC
LOAD MODE REGISTER 0x020, then NOP      2          tMRD
======================================= ========== ===============================

Mode 0x020 is burst length 1, sequential, CAS latency 2 and programmed-length write
bursts. DQM is high until the mode register is loaded. ``initialized`` rises two core
clocks after the sequence ends, and ``command_ready`` and ``write_ready`` stay low
until then.

A refresh timer starts when initialization ends and requests one AUTO REFRESH every
780 cycles (7.80 us), so 8,192 refreshes take 63.9 ms of the 64 ms. A request waits
for the current command to finish its PRECHARGE and tRP, and up to three requests are
kept. The gap between two refreshes is at most 780 cycles plus one write command (69
cycles), about 8.5 us, and 7.80 us on average.

========================================= ====== ===============================
Interval                                  Cycles Figure at 100 MHz
========================================= ====== ===============================
ACTIVE to first READ or WRITE             2      tRCD 20 ns
last WRITE to PRECHARGE                   2      tWR 15 ns
last READ to PRECHARGE                    1      CL - 1
ACTIVE to PRECHARGE, at least             5      tRAS 45 ns
PRECHARGE to ACTIVE or AUTO REFRESH       2      tRP 20 ns
ACTIVE to ACTIVE, at least                7      tRC 70 ns
AUTO REFRESH to next command              7      tRFC 70 ns
READ to data in the read FIFO             9      two output stages, the devices,
                                                 IDDRX1F and two flops
========================================= ====== ===============================

A 64-word write takes 69 cycles from ACTIVE to the next ACTIVE and a 64-word read
takes 68. Alternating fragments move 128 words in 137 cycles (93.4%), and refresh
takes 7 of every 780 cycles, which leaves 92.6% of 3.2 Gb/s.

I/O structure
~~~~~~~~~~~~~

======================================== ============================================ ===================
Pins                                     Register                                     Clock
======================================== ============================================ ===================
commands, address, DQM, CKE              ODDRX1F, D0 = D1                             clk_sdram
sdram_clk                                ODDRX1F, D0 = 0, D1 = 1                      clk_sdram
sdram_dq output                          ODDRX1F, D0 = D1, from a flop on the falling clk_sdram_capture
                                         edge of clk_sdram
sdram_dq enable                          fabric flop, no reset                        clk_sdram
sdram_dq input                           IDDRX1F, Q0 only, then a fabric flop on      clk_sdram_capture
                                         clk_sdram
======================================== ============================================ ===================

An ECP5 I/O cell has one clock, so the DQ output register uses the capture clock of
the IDDRX1F in the same cell. Every output passes one fabric register stage before
its I/O register. The DQ enable rises one cycle before the first write word and falls
one cycle after the last. It has no reset, so that a reset does not cut a WRITE that is
already in the output registers. clk_sdram_capture lags clk_sdram by 0.75 VCO cycles
(1.07 ns), the centre of the read window below. A 180 degree capture phase places
the edge outside the window and must not be used.

Timing budget
~~~~~~~~~~~~~

Every figure in this table is assumed and must be checked against the parts fitted.
The device figures are those of a common -7/-75 speed grade 256 Mbit x16 SDR SDRAM
at CAS latency 2.

============================================= ===================== ========
Figure                                        Value                 Source
============================================= ===================== ========
tRCD, tRP                                     20 ns                 device
tRC                                           70 ns                 device
tRAS                                          45 ns min, 100 us max device
tWR                                           15 ns                 device
tRFC                                          70 ns                 device
tRRD                                          15 ns                 device
tMRD                                          2 cycles              device
refresh                                       8,192 in 64 ms        device
power-up wait                                 200 us                device
tAC (CL 2), tOH                               6.0 ns, 2.7 ns        device
tLZ, tHZ                                      1.0 ns, 6.0 ns        device
tIS, tIH (command, address, DQM, DQ)          1.5 ns, 0.8 ns        device
ODDRX1F clock to pad                          3.5 to 5.0 ns         FPGA
skew between ODDRX1F outputs on one clock     0.5 ns                FPGA
pad to IDDRX1F, against its clock             1.0 to 2.0 ns         FPGA
IDDRX1F setup and hold                        0.5 ns each           FPGA
phase error of clk_sdram_capture              0.2 ns                PLL
trace delay of any SDRAM net                  0.2 to 0.8 ns         board
============================================= ===================== ========

Commands, address and DQM change at the rising edge of clk_sdram and the devices
sample them at the rising edge of the inverted sdram_clk, 5 ns later. Both leave
through ODDRX1F, so only their skew (0.5 ns) and the trace mismatch (0.6 ns) count.

================================================ ================================ ================================
Path                                             Setup margin                     Hold margin
================================================ ================================ ================================
command, address, DQM at the devices             5.0 - 0.5 - 0.6 - 1.5 = 2.4 ns   5.0 - 0.5 - 0.6 - 0.8 = 3.1 ns
write data at the devices                        5.0 - 1.07 - 0.2 - 0.5 - 0.6 -   5.0 + 1.07 - 0.2 - 0.5 - 0.6 -
                                                 1.5 = 1.13 ns                    0.8 = 3.97 ns
read data at the IDDRX1F                         31.07 - 0.2 - 29.6 - 0.5 =       32.6 - 31.07 - 0.2 - 0.5 =
                                                 0.77 ns                          0.83 ns
falling clk_sdram to the DQ ODDRX1F              6.07 ns less the routed delay    3.93 ns plus the routed delay
IDDRX1F Q0 to the clk_sdram flop                 8.93 ns less the routed delay    1.07 ns plus the routed delay
================================================ ================================ ================================

The pad to IDDRX1F figure is the input delay of the data less the insertion delay of
clk_sdram_capture, and nextpnr reports neither delay. If the insertion is the larger,
the read window arrives earlier against the capture edge by the difference, and the
capture phase must be moved earlier in steps of 0.179 ns to follow it.

The read window is counted from the clk_sdram edge at which the READ leaves its
ODDRX1F. The devices see that edge at 5 ns plus clock to pad plus trace, put the word
out at most tAC after the next edge and hold it until tOH after the one after that.
At the IDDRX1F the word is stable from 5 + 5.0 + 0.8 + 10 + 6.0 + 0.8 + 2.0 = 29.6 ns
at the latest until 5 + 3.5 + 0.2 + 20 + 2.7 + 0.2 + 1.0 = 32.6 ns at the earliest.
Less 0.5 ns of setup and of hold, the capture edge must fall between 30.1 and 32.1
ns, that is 0.1 to 2.1 ns after a clk_sdram edge. The centre is 1.1 ns, and 1.07 ns
is the nearest PLL step (0.179 ns).

The bus turns around without overlap. After a read the devices release DQ by 36.8 ns
after the last READ left its register, and the controller drives DQ no earlier than
40 ns after it. After a write the controller releases DQ a cycle after the last word,
and the next READ is at least 60 ns later.

Result drain
------------

The drain (``result_drain``) reads the engines out, builds result records and frames
into a frame store, and sends the frames inside the acknowledgment window given in
the Query offload card interface, section Ethernet.

Read-out
~~~~~~~~

The drain reads the engines in the order 0 to 5, one at a time. It pulses an engine's
``drain_start`` for one cycle, takes beats, and moves to the next engine once that
engine has pulsed ``drain_done``. The pulse is remembered from the cycle after
``drain_start``, and a valid beat is always taken first, so ``drain_done`` may come
before or with the last beat. A header beat with f = 0 makes no record.
``out_ready`` is high while the drain waits for a beat, and low while it writes a
record (4 + 2f cycles) or waits for the window to open a frame. With a drain status
other than 0x01 no engine is read out and only the end frame is sent.

When ``drain_merge`` is high with ``drain_go``, the drain reads the six engines once
for every ``pass_go`` pulse of the spill unit and answers each with a ``pass_done``
pulse after engine 5. Between passes it keeps the open frame, the counters and the
record CRC. A ``merge_end`` pulse then takes the drain status again, closes the open
frame and sends the end frame. Both pulses are remembered when they arrive before the
drain is ready for them, and an abort forgets them.

Frame store
~~~~~~~~~~~

The f rank beats of a record go into a rank buffer of 32 words of 64 bits in two EBRs.
The record is then written into the frame store one word per cycle: the key in two
words, the word ``{f, flags, 0x00, 0x00}``, the row count, and then the value and row id
of each row from the buffer, highest rank first. The buffer is read one row ahead into
a register, so that its slow output ends in a flop. The row with the highest rank is
read as the record is placed and moves to the row register at the record's first word,
and each later row is read as the row before it moves, two cycles before its first
word is needed. The drain decodes a rank word r with the
order that it took at ``drain_go``, as value ``r[63:32] ^ {32{query_order}}`` and row
id ``~r[31:0]``, and sets bit 0 of the flags when the row count of the header beat is
0xFFFFFFFF. The record CRC is updated from the registered store word. The frame store
holds 1,024 words of 32 bits in two EBRs, divided into three slots of 341 words at
words 0, 341 and 682, and frame s is held in slot s mod 3. A slot of 341 words is
1,364 bytes from the destination address, which leaves 1,350 payload bytes. Three
frames of the Ethernet maximum of 1,514 bytes would need 1,137 words.

Records are placed in read-out order. A record goes into the open frame when the
frame's payload stays at or below 1,350 bytes, otherwise the frame is closed and the
record starts the next one. The record count is written when the frame closes. The
end frame is a frame by itself. Each result frame is a whole number of words (a data
frame is 20 + 16r + 8n bytes for r records of n rows in all, the end frame 32 bytes),
so ``bytes`` is always 0 on the last word. The card address and the query tag are
taken when a frame is written into the store (the card address once per frame as its
header is written, the tag and the order at ``drain_go``). The destination address is
not stored. The sender puts ``host_mac`` into a frame as its first word leaves the
queue and holds the low half for the second word, so a frame built before a host
move, or sent again after it, goes to the new host and is otherwise identical to its
first copy.

The sender finds a frame by the low two bits of its sequence number in a four-entry
table of slot and length, reads it from the store and passes it through a two-word
queue to the result port. The drain does not write into the slot of a frame that is
still being sent.

Counters, abort and reset
~~~~~~~~~~~~~~~~~~~~~~~~~

``next_sequence`` (RESULT_NEXT) is the number of frames written in the current or
last query. ``groups_sent`` and ``rows_sent`` count records and their rows (the sum
of f, not of the row counts) as they are written into a frame. All three are set to 0
at ``drain_go``.

While ``abort`` is high the drain stops building at once, drops all frames and reads
no engine. A frame that the sender has begun to read from the store is sent to its
last word, because the transmit arbiter takes whole frames. A register response that
waits when the arbiter is free goes ahead of it. ``drain_go`` is taken only while
the drain is idle, and when a frame of an aborted query is still leaving, the new
query starts after its last word. A core reset clears the drain. ``result_valid``,
``out_ready`` and ``drain_start`` are low while it is in reset, and a ``drain_go``
in the first cycle after the reset is taken.

Ethernet port
-------------

The Ethernet port (``ethernet_port``) holds the RGMII pins, the MAC in both
directions, the frame filter, the register request processor, the transmit arbiter,
the MDIO master and the PHY reset. The frame formats are given in the Query offload
card interface, section Ethernet.

Receive
~~~~~~~

The receive pins pass IDDRX1F on rgmii_rxc, which is used directly as clk_eth_rx. Q0
is the rising-edge bit and holds the low nibble. The receive MAC on clk_eth_rx finds
the SFD, checks and strips the FCS, drops runts and frames with RX_ER in any byte
from the first preamble byte to the last FCS byte, packs bytes into words and writes
them into an ``async_fifo`` of 512 words of 36 bits (2,048 bytes). A frame that
finds the FIFO full is ended with ``error`` on its last word and dropped. The frame
filter in the core domain registers each FIFO word before its checks, drops each
frame with ``error`` on its last word, and writes a register request into the request
store.

Register requests
~~~~~~~~~~~~~~~~~

The request processor (``register_request``) owns a store of 512 words of 32 bits in
two banks of 256. One bank holds the stored response and the other receives the next
request, and the banks swap when a good request has been answered. The longest
request is 133 words, so each bank holds one. Operations are read from the store,
issued on the register bus one at a time, and the read data are written back in
place. The response header is then written in front, and the frame is passed to the
transmit arbiter from the store. The stored sequence number is compared before the
request is parsed. A retry rewrites the first two header words of the stored response
with its own source address before the response is sent again.

The processor also keeps the card address (``card_address``), a copy of
``card_mac`` that is held while a request executes and taken again once it has
executed. The frame filter, the response header and the drain use this copy, so a
request that writes MAC_LOW and MAC_HIGH changes the address as a whole.

The port holds the RESET_CAUSE bits whose response is still in the card in
``cause_held``, which the reset controller sets again at a core reset (section Reset
controller). The register file passes the bits of each RESET_CAUSE read on
``cause_returned`` in the cycle in which the read completes. The port numbers the
frames of the transmit path with five bits, once as their tokens are written and once
as their frame-sent events arrive. A returned bit is held without a number until the
response of its request is queued, then with the number of that frame, and it is let
go when that frame has been sent. A later read of the same bit numbers it again,
because frames leave in order. At most 17 frames are in the transmit path (16 tokens
and the frame on the wire), so five bits tell them apart. A transmit path reset drops
the queued frames and every number, and the held bits then wait for the next response
queued, which is the stored one when the host retries. A response sent less than 54 ns
before the transmit path goes down is treated as lost in the same way, because its
frame-sent event is lost with the path.

The held flops have no reset, so that they keep their value through a core reset. They
change only while ``core_running`` is set, a flop that the core reset clears at once,
and they are cleared in the first cycle after the core reset. A held flop whose clock
edge meets the assertion of the core reset keeps either its old or its new value, and
the controller reads it only three oscillator cycles later. The units that drive the
held flops are reset by the same core reset, so a pulse that one of them makes as the
reset is asserted could still reach a held flop at that edge. No simulation shows this.

Transmit
~~~~~~~~

The transmit arbiter takes whole frames, a waiting register response before the next
result frame, and writes them into an ``async_fifo`` of 512 words of 35 bits. A second
``async_fifo`` of 16 x 1 carries one token per complete frame to clk_eth_tx. The
transmit MAC starts a frame only when its token has arrived, so the longest frame
(1,514 bytes, 379 words) is in the FIFO before its first byte leaves. It copies each
word into a register and computes the CRC one stage after the byte is chosen. Every
word of a frame is in the FIFO before its token, so the word register is found empty
in mid-frame only when the FIFO has been cleared under the MAC. The MAC then ends the
frame at that byte, which it sends with TX_ER, as described for ``flush`` below. The
data and control pins leave through ODDRX1F on clk_eth_tx, and rgmii_txc through ODDRX1F on
clk_eth_tx with D0 = 1 and D1 = 0 followed by the fixed output delay (DELAYG) of its
I/O cell, set to 80 steps. At the assumed step of 25 ps the TXC edges come 2 ns (90
degrees) after the data. ``result_ready`` is low while the transmit path
is in reset. When the transmit path is reset inside a result frame, the arbiter reads
and drops the rest of that frame from the drain.

The transmit path is reset by the Ethernet transmit reset and by the core reset. Its
reset is a two-flop synchronizer of the transmit reset on the core clock, reset by the
core reset, and it resets both transmit FIFOs and is taken by the arbiter on the clock
edge. ``result_ready`` and ``response_done`` therefore change only on core edges, and
the drain and the request processor never see them fall between two edges, which
could leave the drain and the arbiter disagreeing about where the frame ends and let
the tail of a cut frame go out as a frame of its own. The MAC is reset by the
transmit reset alone. It sees the path reset through a second synchronizer on
clk_eth_tx, and ``stop_eth_tx_n`` from the reset controller through a synchronizer
of its own (``tx_stop_sync``). Either one sets ``flush``. While ``flush`` is set the
MAC takes no token and no word, and a frame that it is sending ends with one byte
with both TX_EN and TX_ER asserted, which puts TX_CTL high at the rising TXC edge
and low at the falling edge. TX_EN is low from the next byte on. The PHY sends that
byte as an error, so the partner drops the frame at any length. A frame whose first
preamble byte has not been staged yet is dropped without a byte on the wire. The
flush also drops a word held from before the reset, which would otherwise start the
next frame, and it cuts a frame in its padding or FCS, where the MAC needs no word.

A core reset clears the transmit FIFOs at once, and ``flush`` follows up to three
clk_eth_tx cycles later through ``tx_path_mac_sync``. A MAC that runs out of words in
that time ends the frame at its first empty byte, and the flush then finds it between
frames and sends nothing. The frame therefore ends with exactly one error byte,
whichever of the two comes first.

``stop_eth_tx_n`` falls two oscillator cycles (80 ns) before the transmit reset, so
the error byte has left the MAC before the reset reaches it, and the reset, still
asserted asynchronously, finds the MAC idle and changes no output. The error byte
reaches the TX_CTL register of the ODDRX1F at most six clk_eth_tx cycles after
``stop_eth_tx_n`` changes at the synchronizer: up to three cycles until the
synchronizer output changes, one for the byte stage, one for the MAC output register
and one for the ODDRX1F. The routed delay of the stop is bounded by 8 ns, like that
of every crossing into clk_eth_tx, and it is taken from the lead in full.

=============================================== =========
Transmit stop figure                            ns
=============================================== =========
lead of ``stop_eth_tx_n`` over the reset        80.0
synchronizer, three clk_eth_tx cycles           24.0
byte stage, output register and ODDRX1F         24.0
routed delay of the stop                        8.0
margin                                          24.0
=============================================== =========

A loss of PLL 2 lock can stop clk_eth_tx at once, as the PLL simulation model does.
The MAC then has no edge on which to send the error byte, and TX_EN falls without
TX_ER at the first TXC edge after the clock returns, so only the FCS marks the frame
as cut. While an unlocked PLL 2 keeps its output running, the frame ends with the
error byte as at any other transmit reset.

The receive FIFO holds one longest frame and more while a request executes. The core
reads it at up to 87.5 M words/s against 31.25 M words/s from the wire.

Management and PHY reset
~~~~~~~~~~~~~~~~~~~~~~~~

The MDIO master runs on the core clock with MDC at the core clock divided by 36. The
top level makes the MDIO tristate from ``mdio_out`` and ``mdio_output_enable``.
``phy_reset_n`` is driven by a counter that starts at configuration from its initial
value and has no reset, so no domain reset takes the PHY down.

Timing budget
~~~~~~~~~~~~~

The PHY must add the RXC delay on receive and expect a delayed TXC on transmit. Its
figures are taken as the RGMII version 2.0 values for integrated delay (TsetupT and
TholdT 1.2 ns at the PHY outputs, TsetupR and TholdR 1.0 ns at its inputs) and are
assumed, because the PHY data sheet rules. The MDIO figures are those of IEEE 802.3
clause 22 (10 ns setup and hold at the PHY, read data driven 0 to 300 ns after the
rising MDC edge) and are assumed for the same reason. The device figures could not
be found in the ECP5 and ECP5-5G Family Data Sheet and are assumed, the I/O register
figures with the values of the SDRAM timing budget. nextpnr does not time the paths
between pins and I/O registers, so no margin here is checked by the flow. All figures
are in ns. Each margin is the first figure of its group less the figures below it,
so a negative entry adds to the margin.

The receive clock reaches the IDDRX1F through the primary clock network. Each of the
five receive inputs passes a DELAYG in mode SCLK_CENTERED on its way to the IDDRX1F,
which nextpnr-ecp5 0.11 packs with delay value 39 (0.975 ns at the assumed 25 ps
step; read from the configuration of a one-pin test design). The sampling point
therefore lags the clock at the pin by the insertion delay of rgmii_rxc, assumed to
be 0.5 to 1.5 ns, less that delay. A lag adds to the setup side and takes from the
hold side.

=============================================== ========== ========= ==================
Receive figure, each RXC edge                   Setup side Hold side Source
=============================================== ========== ========= ==================
PHY output window (TsetupT, TholdT)             1.2        1.2       assumed
board skew of RXD and RX_CTL against RXC        0.1        0.1       assumed
rgmii_rxc insertion less the DELAYG delay       0.475      0.525     assumed
IDDRX1F setup and hold                          0.5        0.5       assumed
margin                                          0.125      0.075
=============================================== ========== ========= ==================

Both margins are positive but small, because the 1.0 ns spread of the assumed
insertion delay counts in full. Without the DELAYG the hold side would be short by
0.9 ns. A PHY whose RXC delay can be trimmed, or a measured insertion delay, would
widen them.

On transmit every pin leaves an ODDRX1F on clk_eth_tx, and rgmii_txc also passes 80
steps of output delay, 2.0 ns at the assumed 25 ps. The next data change follows the
TXC edge by the 4.0 ns half period less that delay.

=============================================== ========== ========= ==================
Transmit figure, each TXC edge                  Setup side Hold side Source
=============================================== ========== ========= ==================
TXC delay, and half period less the delay       2.0        2.0       step assumed
skew between ODDRX1F outputs on one clock       0.5        0.5       assumed
board skew of TXD and TX_CTL against TXC        0.1        0.1       assumed
PHY input setup and hold (TsetupR, TholdR)      1.0        1.0       assumed
margin                                          0.4        0.4
=============================================== ========== ========= ==================

Both transmit margins stay positive for a TXC delay of 1.6 to 2.4 ns, that is a step
of 20 to 30 ps at 80 steps. The step count must be set to suit the measured step.

MDC and MDIO leave fabric flip-flops on clk_core, and each path from flip-flop to
pin is assumed to take 3 to 9 ns. MDIO changes one core cycle after the falling MDC
register edge, so it leads the rising edge by 17 core cycles (194.3 ns) and follows
it by 19 (217.1 ns). On a read, the bit is shifted in at the rising MDC register edge
from the two-flop synchronizer, whose first flip-flop took the pin two core cycles
earlier. That sample is 34 core cycles (388.6 ns) after the previous rising edge and
two cycles (22.9 ns) before the one at which the PHY may change the bit. The input
path is assumed to take 1 to 6 ns and the first flip-flop to need 0.5 ns of setup and
of hold.

=============================================== ========== ========= ==================
MDIO path                                       Setup side Hold side Source
=============================================== ========== ========= ==================
write, MDIO at the PHY                          194.3      217.1     clk_core cycles
write, output path difference of MDC and MDIO   6.0        6.0       assumed
write, board                                    0.2        0.2       assumed
write, PHY setup and hold                       10.0       10.0      assumed
write margin                                    178.1      200.9
read, sample against the rising edges           388.6      22.9      clk_core cycles
read, MDC output path                           9.0        -3.0      assumed
read, PHY output delay                          300.0      0.0       assumed
read, board and input path                      6.4        -1.1      assumed
read, first flip-flop setup and hold            0.5        0.5       assumed
read margin                                     72.7       26.5
=============================================== ========== ========= ==================



Control
-------

Query control
~~~~~~~~~~~~~

``query_control`` holds the query state machine of the Query offload card interface,
section Query states and status codes. A query is active in armed, run, merge and drain.
The loss of a forwarded clock is the change of ``clock_present`` from 1 to 0. The
RESET_CONTROL writes of the link halves and of the SDRAM domain are abort causes
(0x40, 0x41, 0x43). Every abort cause comes from another unit and is taken into a
flop first, so an abort is decided one core cycle after its cause (for a
RESET_CONTROL write, in the cycle after the write). The spill unit's ``clear`` is
registered too and follows the arm or the abort decision by one cycle, in the cycle
in which the state reads armed or abort.

At arm the control copies the settings QUERY_LIMIT, QUERY_TAG and QUERY_ORDER from
the register file, in the cycle in which it takes the arm, and drives
``query_limit``, ``query_tag`` and ``query_order`` to every unit from these copies
until the next arm. The copies are the only settings that a unit sees, so writes of
the registers during a query reach no unit, and in particular the chain reader parses
fragments with the N they were written with. After a core reset the copies read 1, 0
and 0, like the registers. The engines and the spill unit take N through flops of
their own, which follow the copy one cycle later, in the first cycle of armed while
the engines clear. A simulation check of ``card_top`` stops when the copies change
without an arm or when those flops differ from the copy outside armed. At arm the
engines are cleared and the dispatcher again accepts entries from both halves. The
state moves from armed to run when the engines have finished clearing (``busy`` low
and at least eight cycles after the clear pulse), both halves report aligned and 64
core cycles have passed since the last retrain request. The query ends when every
engine has reported two tokens, and ``drain_go`` is then pulsed in every case:

===================================== ======== ============ ===========================
Spill unit at the end of run          Next     Drain status Drain
===================================== ======== ============ ===========================
nothing spilled                       drain    0x01         reads the engines once
overflow                              drain    0x02         sends the end frame only
spilled, no overflow                  merge    0x01         reads once per merge pass
===================================== ======== ============ ===========================

In merge the control pulses ``merge_start`` with the state change and turns each
``pass_clear`` of the spill unit into an engine clear. On ``merge_done`` the state
moves to drain, the drain status becomes 0x02 if the flush overflowed, and
``merge_end`` tells the drain, in the cycle after, to send the end frame.

The drain pulses ``drain_finished`` in the cycle after it finds RESULT_ACK past the end
frame, and the state moves from drain to done on it. An abort cause that is decided in
that cycle reached its flop after the query had ended, so every abort cause is dropped
while ``drain_finished`` is high and the query keeps the status of its end frame.

Abort clears the engines, retrains both halves, flushes the dispatcher, holds the
drain in abort and clears the spill unit. It ends, in done, when the engines have
finished clearing and both halves report aligned, at the earliest 64 core cycles
after the retrain request.

After a core reset the state machine takes idle with status 0x00 when the reset was
the power-up reset (``core_cold`` from the reset controller), and done with 0x42
otherwise. Both already read so in the first cycle after the reset ends. Both halves
are asked to retrain seven core cycles after the reset ends, when their
crossings have left the same reset.

Register file
~~~~~~~~~~~~~

``register_file`` is the slave of the register bus and holds the register map of the
Query offload card interface. It takes writes of QUERY_LIMIT, QUERY_TAG and
QUERY_ORDER in every state and passes their values to the control, which copies them
at arm. A register access takes two core cycles, one for the request and one for
``reg_ready``. The link statistics and status, GROUPS_OUT, ROWS_OUT, RESULT_NEXT and
MDIO_STATUS are read through flops of the register file, so a read returns their
value of the cycle before the request. An access to FLASH_DATA waits until the byte
before it has been sent, and a RESET_CONTROL write waits until 32 core cycles have
passed since the previous one, so that two pulses are not merged on their way to the
oscillator clock. The register file also counts ROWS_IN (one cycle after the engine
takes the row, from a flop of the dispatcher), EVICTIONS and ECC_CORRECTED (each a
cycle after its engine events, which it takes into flops first because the engines
are spread over the die), holds the ECC_INJECT fields and drives one ``inject_arm``
per engine. Its memory field is four bits wide, and a write with memory 9 to 15
leaves arm clear, as one with engine 6 or 7 does. A RESET_CAUSE read raises
``cause_clear_request`` and waits. The reset controller takes the cause bits named by
``cause_clear_mask`` (every defined bit) into a register of its own in one oscillator
cycle, clears them in the same cycle, and raises the acknowledge. Causes that arrive
in that cycle or later are set after the clear, so they stay for the next read. The
register file returns the taken bits two core cycles after it sees the acknowledge
and drops the request, and the next RESET_CAUSE read waits until the acknowledge has
fallen. A read takes about 0.2 us. In the cycle in which the register file drops the
request it passes the returned bits to the Ethernet port on ``cause_returned``, and the
port holds them from then on (Ethernet port, Register requests). The controller keeps
the bits of its last take in ``lent_bits`` until it sees the request fall outside a core
reset request, so every taken bit is held by the controller or by the port at every
moment. A core reset sets the lent bits and the bits that the port holds again (Reset
controller), and no take starts while the core reset is requested, so a read cut by the
core reset loses no cause, and the causes of a response that has left the card are not
set again, whatever later reads are in flight. During the delay of a core reset asked
for by RESET_CONTROL the controller acknowledges a read with no bits and takes nothing,
so its causes stay for the first read after the reset. The port lets a bit go at most
54 ns after the MAC has sent the last byte of its response (one clk_eth_tx cycle for
the frame-sent toggle, three core cycles through its synchronizer and one for the held
flop). A core reset that starts within that time, or a lock loss of PLL 1 that stops
the core clock within it, still sets the bit again, so the cause is returned by two
reads. A
RESULT_ACK write whose value is before RESULT_ACK (the difference modulo 65,536 is
32,768 or more) is refused and counted in RESULT_REFUSED. The drain therefore sees
RESULT_ACK move only forward within a query, and it never sends a frame whose slot it
has given up.

Clock generation
----------------

============================ ========= ====================================================
Clock                        Frequency Source
============================ ========= ====================================================
clk_osc                      25 MHz    oscillator, pin A6
link_a_eclk, link_b_eclk     300 MHz   forwarded clock through ECLKSYNCB
link_a_sclk, link_b_sclk     150 MHz   CLKDIVF (divide by 2) of the edge clock
clk_core                     87.5 MHz  PLL 1, CLKOP
clk_sdram                    100 MHz   PLL 1, CLKOS
clk_sdram_capture            100 MHz   PLL 1, CLKOS2, 1.07 ns after clk_sdram
clk_eth_tx                   125 MHz   PLL 2, CLKOP
clk_eth_rx                   125 MHz   rgmii_rxc from the PHY
============================ ========= ====================================================

``clock_generator`` holds two EHXPLLL, both with feedback from CLKOP (FEEDBK_PATH
CLKOP), so that nextpnr derives their output frequencies from the 25 MHz input.

============= ================= ======== ========= ======= ====== ====== ======
Output        Clock             CLKI_DIV CLKFB_DIV VCO     Divide CPHASE FPHASE
============= ================= ======== ========= ======= ====== ====== ======
PLL 1, CLKOP  clk_core          2        7         700 MHz 8      4      0
PLL 1, CLKOS  clk_sdram         2        7         700 MHz 7      4      0
PLL 1, CLKOS2 clk_sdram_capture 2        7         700 MHz 7      4      6
PLL 2, CLKOP  clk_eth_tx        1        5         500 MHz 4      2      0
============= ================= ======== ========= ======= ====== ====== ======

CPHASE follows the convention of half the divider for zero phase. CLKOS2 of PLL 1
lags CLKOS by 0.75 VCO cycles (CPHASE 4 and FPHASE 6 against CPHASE 4). PLL 1 is placed
at the upper left PLL site (X1/Y4/EHXPLL_UL), which the oscillator pin reaches on
dedicated routing. PLL 2 is fed through the global network.

Eight clocks are on the global network: clk_osc, clk_core, clk_sdram,
clk_sdram_capture, clk_eth_tx, clk_eth_rx and the two link SCLKs. No more may be added.
nextpnr-ecp5 gives a clock that also drives a block RAM clock or a PLL input only one of
the global networks 0 to 7, and it hands these out to the promoted clocks in its own
order, so a ninth clock can leave clk_core on general routing with no warning. This
happened in the first full-size runs, whose transmit clock at the pin was a ninth clock
(a second output of PLL 2, 90 degrees after clk_eth_tx). That clock was replaced by the
output delay of the TXC pin. The pack check fails when more than eight clocks are
promoted, and the report of a routed run fails when a promoted clock is not routed on a
global network.

Clock crossings
---------------

Every crossing is an asynchronous FIFO with Gray-coded pointers, a level
synchronizer (``sync_bits``, two flops) for quasi-static values and Gray codes, a
toggle synchronizer (``sync_pulse``) for events, a reset synchronizer
(``sync_reset``), or a value that its source holds while a synchronized event or
acknowledge crosses. Every ``async_fifo`` also holds one ``sync_reset`` per side and
a two-flop flag per side that keeps it closed until the other side has left reset.
The routed delay of a crossing is bounded by one period of the faster clock of its
pair, except in the rows listed below the table.

The crossing table of the flow (flow/crossings.tsv) holds every crossing with its
bound, and the crossing check compares it with the worst routed path of each clock
pair of the full-size run and with every crossing endpoint of the synthesized
netlist. The table below is written from it by scripts/crossings_table.py, and
``make flowcheck`` fails when the two differ. Rows B1 to B21 of link half B are rows
A1 to A21 with ``link_b`` in place of ``link_a`` and are not printed. Instances are
named from ``card_top``, and bounds are in ns.

.. crossing table generated by scripts/crossings_table.py from flow/crossings.tsv

=== ================= ================= ====================== ============= ======================================= =====
ID  Source            Target            Signal                 Synchronizer  Instances                               Bound
=== ================= ================= ====================== ============= ======================================= =====
A1  link_a_sclk       clk_core          row FIFO entries,      async_fifo    link_a.core.row_fifo                    6.67
                                        write pointer and      144 x 256
                                        write-side flag
A2  clk_core          link_a_sclk       row FIFO read pointer, async_fifo    link_a.core.row_fifo                    6.67
                                        read-side flag and     144 x 256
                                        reset
A3  clk_core          link_a_sclk       frames read P, Gray,   sync_bits     link_a.core.credit_sync                 6.67
                                        16 bits
A4  link_a_sclk       clk_core          statistics, 3 x 32     none, held    link_a.core.statistics_held             6.67
                                        bits, held while the
                                        acknowledge is high
A19 clk_core          link_a_sclk       statistics request     sync_bits     link_a.core.statistics_request_sync     6.67
A20 link_a_sclk       clk_core          statistics acknowledge sync_bits     link_a.core.statistics_acknowledge_sync 6.67
A21 clk_osc           clk_core          half in reset, for the sync_bits     link_a.core.half_down_sync              11.43
                                        statistics
A5  link_a_sclk       clk_core          aligned                sync_bits     link_a.core.aligned_sync                6.67
A6  link_a_sclk       clk_core          CRC burst event        sync_pulse    link_a.core.burst_sync                  6.67
A7  link_a_sclk       clk_core          alignment lost event   sync_pulse    link_a.core.lost_sync                   6.67
A8  link_a_sclk       clk_core          protocol error event   sync_pulse    link_a.core.protocol_sync               6.67
A9  clk_core          link_a_sclk       retrain                sync_pulse    link_a.core.retrain_sync                6.67
A10 clk_core          link_a_sclk       query run and tag      sync_bits     link_a.core.query_sync                  6.67
A11 link_a_sclk       clk_core          clock monitor toggle   sync_bits     link_a.core.monitor.toggle_sync         6.67
A12 clk_osc           link_a_sclk       half reset             sync_reset    link_a.core.half_reset_sync             6.67
A13 clk_core          link_a_sclk       clock present, into    sync_reset    link_a.core.half_reset_sync             6.67
                                        the half reset
A14 clk_core          link_a_sclk       core reset, forces     sync_reset    link_a.core.core_reset_sync             6.67
                                        training
A15 link_a_sclk       clk_core          row FIFO reset, for    sync_reset    link_a.core.read_reset_sync             6.67
                                        the count P
A16 clk_osc           clk_core          half reset, into the   sync_reset    link_a.core.burst_sync,                 11.43
                                        core-side resets of                  link_a.core.lost_sync,
                                        the event                            link_a.core.protocol_sync,
                                        synchronizers                        link_a.core.retrain_sync
A17 clk_osc           link_a_sclk       half reset, into the   sync_reset    link_a.core.burst_sync,                 6.67
                                        SCLK-side resets of                  link_a.core.lost_sync,
                                        the event                            link_a.core.protocol_sync,
                                        synchronizers                        link_a.core.retrain_sync
A18 clk_core          link_a_sclk       core reset, into the   sync_reset    link_a.core.burst_sync,                 6.67
                                        SCLK-side resets of                  link_a.core.lost_sync,
                                        the event                            link_a.core.protocol_sync,
                                        synchronizers                        link_a.core.retrain_sync
R1  pll               clk_osc           PLL 1 and PLL 2 lock   sync_bits     resets.status_sync                      none
R2  clk_core          clk_osc           clock present of both  sync_bits     resets.status_sync                      11.43
                                        halves
R3  clk_core          clk_osc           RESET_CONTROL event    sync_pulse    resets.control_sync                     11.43
R4  clk_core          clk_osc           RESET_CONTROL domain   none, held 32 resets.pulse_domains,                   11.43
                                        mask                   core cycles   resets.pulse_counts,
                                                                             resets.core_delay_count,
                                                                             resets.core_pulse,
                                                                             resets.core_waiting
R5  clk_core          clk_osc           RESET_CAUSE clear      sync_bits     resets.clear_request_sync               11.43
                                        request
R6  clk_core          clk_osc           RESET_CAUSE clear mask none, held    resets.cause_bits                       11.43
                                                               with the
                                                               request
R7  clk_osc           clk_core          RESET_CAUSE clear      sync_bits     resets.acknowledge_sync                 11.43
                                        acknowledge
R8  clk_osc           clk_core          RESET_CAUSE bits       sync_bits     resets.cause_sync                       11.43
R9  clk_osc           clk_core          core_cold              sync_bits, no resets.cold_sync                        11.43
                                                               reset
R10 clk_osc           clk_core          core reset             sync_reset    resets.core_reset_sync                  11.43
R11 clk_osc           clk_sdram         SDRAM reset            sync_reset    resets.sdram_reset_sync,                10.00
                                                                             reset_sdram_n
R12 clk_osc           clk_core          power-up reset, into   sync_reset    resets.control_sync                     11.43
                                        the core-side reset of
                                        the RESET_CONTROL
                                        event synchronizer
R13 clk_core          clk_osc           RESET_CAUSE bits held  sync_bits     resets.held_sync                        11.43
                                        in the card, taken
                                        during a core reset
E1  rgmii_rxc         clk_core          received words, write  async_fifo    ethernet.receive_fifo                   8.00
                                        pointer and write-side 512 x 36
                                        flag
E2  clk_core          rgmii_rxc         receive FIFO read      async_fifo    ethernet.receive_fifo                   8.00
                                        pointer, read-side     512 x 36
                                        flag and core reset
E3  clk_core          clk_eth_tx        transmitted words,     async_fifo    ethernet.transmit_fifo                  8.00
                                        write pointer,         512 x 35
                                        write-side flag and
                                        core reset
E4  clk_eth_tx        clk_core          transmit FIFO read     async_fifo    ethernet.transmit_fifo                  8.00
                                        pointer and read-side  512 x 35
                                        flag
E5  clk_core          clk_eth_tx        frame tokens, write    async_fifo 16 ethernet.token_fifo                     8.00
                                        pointer and core reset x 1
E6  clk_eth_tx        clk_core          token FIFO read        async_fifo 16 ethernet.token_fifo                     8.00
                                        pointer                x 1
E7  clk_eth_tx        clk_core          frame sent event       sync_pulse    ethernet.frame_sent_sync                8.00
E8  async             clk_core          MDIO input             sync_bits     ethernet.management.mdio_in_sync        none
E9  clk_osc           rgmii_rxc         receive reset          sync_reset    ethernet.rx_reset_sync                  8.00
E10 clk_osc           clk_eth_tx        transmit reset         sync_reset    ethernet.tx_reset_sync                  8.00
E11 clk_osc           clk_core          receive path reset     sync_reset    ethernet.rx_path_reset_sync             11.43
E12 clk_osc           clk_core          transmit path up       sync_bits     ethernet.tx_path_sync                   11.43
E13 clk_osc           rgmii_rxc         receive reset, into    sync_reset    ethernet.receive_fifo                   8.00
                                        the receive FIFO
E14 clk_core          clk_eth_tx        transmit path up, MAC  sync_bits     ethernet.tx_path_mac_sync               8.00
                                        flush
E15 clk_osc           clk_eth_tx        transmit stop, MAC     sync_bits     ethernet.tx_stop_sync                   8.00
                                        flush
S1  clk_core          clk_sdram         commands, write        async_fifo 16 sdram.command_fifo                      10.00
                                        pointer and write-side x 32
                                        flag
S2  clk_sdram         clk_core          command FIFO read      async_fifo 16 sdram.command_fifo                      10.00
                                        pointer and read-side  x 32
                                        flag
S3  clk_core          clk_sdram         write data, write      async_fifo    sdram.write_fifo                        10.00
                                        pointer and write-side 512 x 32
                                        flag
S4  clk_sdram         clk_core          write FIFO read        async_fifo    sdram.write_fifo                        10.00
                                        pointer and read-side  512 x 32
                                        flag
S5  clk_sdram         clk_core          read data, write       async_fifo    sdram.read_fifo                         10.00
                                        pointer                512 x 32
S6  clk_core          clk_sdram         read FIFO read pointer async_fifo    sdram.read_fifo                         10.00
                                                               512 x 32
S7  clk_sdram         clk_core          initialized            sync_bits     sdram.initialized_sync                  10.00
S8  clk_sdram         clk_core          controller reset       sync_reset    sdram.core_reset_sync                   10.00
S9  clk_core          clk_sdram         controller reset       sync_reset    sdram.sdram_reset_sync                  10.00
S10 negedge clk_sdram clk_sdram_capture write data to the DQ   fixed phase,  sdram.io.dq_retimed,                    5.50
                                        ODDRX1F                6.07 ns       sdram.io.dq_flops
S11 clk_sdram_capture clk_sdram         captured read data     fixed phase,  sdram.io.input_flops,                   8.40
                                                               8.93 ns       sdram.io.capture_data
P1  async             clk_core          flash MISO             none, sampled flash, flash_miso                       none
                                                               at the SPI
                                                               clock
P2  clk_core          async             flash chip select and  none, output  flash_cs_n, flash_mosi                  none
                                        MOSI                   pin
P3  clk_core          async             MDC, MDIO output and   none, output  mdio_mdc, mdio_io, phy_reset_n          none
                                        PHY reset              pin
P4  clk_sdram         async             DQ output enable       none, fabric  sdram_dq                                none
                                                               flop to the
                                                               pad
P5  clk_core          async             reconfiguration        none, output  reconfigure_n                           none
                                        request                pin
=== ================= ================= ====================== ============= ======================================= =====

Rows whose bound is not one period of the faster clock:

=== ===== ============================================================
ID  Bound Reason
=== ===== ============================================================
R1  none  asynchronous PLL output, not timed
E8  none  asynchronous input pin
S10 5.50  SDRAM timing budget, falling clk_sdram to the DQ ODDRX1F
S11 8.40  SDRAM timing budget, IDDRX1F Q0 to the clk_sdram flop
P1  none  sampled at the rising SPI clock edge, four core cycles after
          the flash drives it (Flash access and boot)
P2  none  output pin, SPI at clk_core divided by 8 (Flash access and
          boot)
P3  none  output pin, MDC at clk_core divided by 36 (Management and
          PHY reset)
P4  none  bus turnaround in the SDRAM timing budget, the enable leads
          and trails the data by one cycle
P5  none  output pin, open drain onto PROGRAMN, low for 1,024 core
          cycles (Flash access and boot, Reconfiguration request)
=== ===== ============================================================

.. end of the generated crossing table

The fixed-phase crossings of the SDRAM controller (S10 and S11) have the tighter
bounds that its timing budget leaves. The rows from ``pll`` and ``async`` start at a
PLL lock output or an input pin, and the rows to ``async`` end at an output pin, so
none of them has a routed bound. nextpnr reports the latter as paths to or from
asynchronous I/O.

The domain mask of RESET_CONTROL has no synchronizer, because the register file
holds it for 32 core cycles while its event crosses (R4). The mask also sets the
RESET_CONTROL causes, so the clk_core paths into ``resets.cause_bits`` (R6) start at
the same held mask. The take mask of RESET_CAUSE is a constant of the register file
(0x777777) and makes no path. The link statistics cross without a synchronizer from
a holding register that does not change while its acknowledge is high (A4), and the
core takes them one cycle after the acknowledge has passed its two flops. The
controller resets of the SDRAM controller come from the AND of the core and SDRAM
resets, so either one resets both sides.

Each ``async_fifo`` also crosses back, with its read pointer and read-side flag, to
its write clock, and the reset of each side enters the other side's reset
synchronizer. The half reset and the core reset enter the reset synchronizers on both
sides of every ``sync_pulse`` of a half (A16 to A18). The core reset enters a half's
crossings from a copy in a flop of the half (``reset_core_local_n``), asserted with
the core reset and released one core cycle after it. On the routed card of c8394ae
the shared core reset net reached the halves' core reset synchronizers at 8.15 and
7.41 ns through one LUT at the centre of the die (run record of the crossings).

Reset controller
----------------

Each clock domain has an active-low reset of its own, asserted asynchronously and
released synchronously through two flops of that domain. The reset controller
(``reset_controller``) runs on the 25 MHz oscillator clock and starts from the
configuration state, which no register resets. It holds all domains in reset for
the first 32 oscillator cycles. The core and SDRAM domains are also held while PLL 1
is unlocked, and the Ethernet transmit domain while PLL 2 is unlocked. A link half
is held in reset while its forwarded clock is missing. The link halves and the
Ethernet domains receive their reset straight from a flop of the controller and
synchronize it themselves. The Ethernet transmit domain also receives
``stop_eth_tx_n``, which falls two oscillator cycles before its reset and rises two
cycles before the reset is released, so that the MAC can end a frame on the wire
with an error byte before it is reset (section Ethernet port, Transmit). The core
and SDRAM resets are released through a synchronizer in the controller. Each heap engine takes the core reset from a copy in
a flop beside it, set with the core reset and released one core cycle after it, as
each engine's clear and query limit come from copies of their own. The engine
accepts no row while it is in reset, and it clears its memories for 1,026 cycles
after every reset.

A RESET_CONTROL write pulses each named domain for 16 oscillator cycles. The core
pulse starts 1,024 oscillator cycles (40.96 us) after the write, so that the register
response of that write has left the card before the core reset clears the Ethernet
FIFOs. The RESET_CONTROL cause of a domain is set when its pulse starts, for the core
at the end of the delay. The longest wait is a full result frame already on the wire (12.3 us)
followed by the longest response (532 bytes, 4.4 us). The controller also keeps the
RESET_CAUSE bits and ``core_cold``, which tells the query control whether the core
left a power-up reset. ``core_cold`` is synchronized outside the core reset, so that
it holds through the reset it describes.

A core reset request lasts at least five oscillator cycles, also for a lock loss of
PLL 1 that the synchronizer shows for one cycle. In its fifth cycle the controller
sets again the RESET_CAUSE bits still in ``lent_bits`` and the bits that the
Ethernet port holds (``cause_held``, through ``held_sync``). The request flop of the
core reset has then been low for three cycles. The last change of a held flop reaches
``held_sync`` about 43 ns after that flop falls: the routed bound of R10, about 8 ns
on the shared core reset net (8.15 ns to the link halves on the routed card of
c8394ae), one core cycle from ``core_running`` to the held flops, which also covers the
last edge that they take, and the routed bound of R13. The first stage of
``held_sync`` samples 80 ns after that flop falls, so both stages hold the still value.
The core leaves its reset only after that cycle. The held bits cross without a
code for the same reason, because they are read only while the core reset keeps them
still.

Resets
------

No port accepts a transfer while the logic behind it is in reset, and an
asynchronous FIFO is reset on both sides together. The table gives what a reset of
one domain alone does. A reset of a link half, the core or the SDRAM domain during a
query aborts it, and a reset of an Ethernet domain does not.

================= =========================================== ====================================
Domain reset      Effect                                      First cycle after the reset
================= =========================================== ====================================
link half         its receiver, row FIFO, back channel and    no row until the half is aligned
                  counters restart, and it requests training. again. The back channel starts with
                  An active query aborts with 0x40 or 0x41    a new word.
                  when the reset was asked for through
                  RESET_CONTROL, and with 0x10 or 0x11 when
                  the forwarded clock was lost.
core              the query state is done with 0x42 and       QUERY_STATE and QUERY_STATUS read
                  the engines, dispatcher, drain, register    done and 0x42, and the drain takes
                  file and Ethernet FIFOs are cleared.        ``drain_go``. An SDRAM command waits
                  Registers return to their reset values,     for ``initialized``.
                  the MAC address too. The stored response
                  and the host address are forgotten, both
                  halves retrain and the SDRAM controller
                  initializes again. A frame on the wire
                  ends with a byte with TX_ER.
SDRAM             queued commands and data are dropped and    a waiting command is accepted only
                  the controller repeats its initialization   after the initialization.
                  (201 us). An active query aborts with
                  0x43 when the reset was asked for
                  through RESET_CONTROL.
Ethernet receive  the frame being received is dropped. The    the first bytes of the next frame
                  stored response and the host address are    are received.
                  kept.
Ethernet transmit the frame on the wire ends with a byte with ``result_ready`` rises, and the next
                  TX_ER, and frames in the transmit FIFO are  result frame is sent whole.
                  lost. A response still being written into
                  the FIFO is written again in full, and the
                  rest of a result frame from the drain is
                  read and dropped.
================= =========================================== ====================================

A loss of PLL 1 lock resets the core and the SDRAM domain together, and a loss of
PLL 2 lock resets the Ethernet transmit domain.

Flash access and boot
---------------------

The boot flash is a 128 Mbit SPI flash with 24-bit addresses, 4 KB sectors and
256-byte pages. It holds the golden image at address 0 and the update image at
0x400000, in the multiboot form of the ECP5. The device configures from address 0 at
power-up, so the golden image runs first. A reconfiguration request (a PROGRAMN
pulse, which the host can start through RECONFIGURE, or REFRESH over JTAG) loads the
image that BOOTADDR of the running image names. The golden image names the update
image, and the update image names the golden image again. Both images come from one
routing and differ only in their identity word, their USERCODE and BOOTADDR, so the
host reads IMAGE to learn which one runs.

Flash map
~~~~~~~~~

======================= ================= ========== ========== ======== ==========================
Region                  Addresses         Identity   USERCODE   BOOTADDR Written through the card
======================= ================= ========== ========== ======== ==========================
golden image            0x000000-0x3FFFFF 0x514F4347 0x514F4347 0x400000 never
update image            0x400000-0x7FFFFF 0x514F4355 0x514F4355 0x000000 yes
unused                  0x800000-0xFFFFFF                                yes
======================= ================= ========== ========== ======== ==========================

ecpmulti writes every bitstream uncompressed, with 256 bytes of 0xFF ahead of it and
the multiboot flag set in control register 0. An uncompressed bitstream of the
LFE5U-85F is 13,294 frames of 145 bytes (142 data, a CRC and one pad byte), which is
1,927,630 bytes, plus 2,318 bytes for each initialized block RAM and 95 bytes of
file header and commands. With all 208 block RAMs initialized that is 2,409,869
bytes, so a 4 MB region holds any image of the device with 1.78 MB to spare. The
routed card of commit c8394ae (187 block RAMs) takes 2,361,443 bytes of its region,
the 256 leading bytes included (run record 2026-12-22-flash-image).

Images
~~~~~~

The identity word lives in a block RAM of the register file, 512 words of 32 bits in
one EBR, whose initial contents are a fixed pattern (word i is the 32-bit MurmurHash3
finalizer of (i + 1) x 0x9E3779B1). The RAM is addressed by bits 8:0 of the register
address, so a read of IMAGE returns word 1, which is 0xBB2AAFDE in the pattern.
Nothing writes the RAM. It is addressed from the bus rather than at a constant word,
so that no optimization can fold a read of known contents at a known address into
constants, which would leave no EBR to patch. Yosys 0.69 keeps a constant-address
read as an EBR too (run record 2026-12-24-image-identity), but that is not promised.

``make flash SEED=n`` takes the routed configuration of that seed and writes two
copies of it with ecpbram, one in which word 1 is the golden identity 0x514F4347 and
one with the update identity 0x514F4355, every other word keeping the pattern.
ecpbram finds the RAM by comparing each 512-bit column of the pattern with every bit
column of every EBR in the configuration, in each of the EBR's data widths. The 32
columns of the pattern are neither constant nor equal to each other, and a column
that also matched elsewhere would make the read-back below fail, because it must find
each column exactly once. ecpbram reports nothing when it finds no column, so every
patched configuration and every bitstream is read back by ``scripts/flash_image.py``
before the images are placed. ecppack then packs each
configuration with its USERCODE, and ecpmulti places the two images. The golden
image and the update image differ only in the identity word, USERCODE, BOOTADDR and
the CRCs over them, and both come from one routing. ``make flash-ooc`` runs the same
steps on the register file placed alone behind a small top
(``flow/ooc/identity_readout.v``), so that the patching can be shown on the current
RTL in under a minute (run record 2026-12-24-image-identity).

The outputs are in ``build/flash/`` and are never committed:

===================== ==========================================================
File                  Content
===================== ==========================================================
identity_pattern.hex  initial contents of the identity RAM
golden_identity.hex   the pattern with the golden identity in word 1
update_identity.hex   the pattern with the update identity in word 1
golden.config         routed configuration patched with the golden identity
update.config         routed configuration patched with the update identity
golden.bit            golden image from ecppack
update.bit            update image from ecppack
card_flash.bin        whole flash image from ecpmulti, golden at 0
update_region.bin     card_flash.bin from 0x400000 on, written in a field update
layout.txt            result of the layout check
===================== ==========================================================

``scripts/flash_image.py`` checks the flash image from its bytes and fails on the
first mismatch. It requires the golden bitstream to start at 0 and the update
bitstream at the update address, each with no byte but 0xFF and its file header
ahead of the preamble within the first 4 KB, and erased bytes between and behind
them. It walks the commands of each bitstream and checks every frame, USERCODE and
block RAM CRC, the IDCODE of the LFE5U-85F, the 13,294 frames, the multiboot flag,
the USERCODE of each image and that they differ. BOOTADDR is decoded from its eight
bits in the EFB1_PICB1 tile, whose positions are read from the Trellis database at
run time, and must be 0x400000 in the golden image and 0 in the update image.

The check also reads the identity word of each image from the block RAM data of its
bitstream. It decodes every EBR write into the EBR's 2,048 nine-bit words, cuts
every bit column out of each EBR in each data width as ecpbram does, and looks up
each column in the pattern with word 1 left out. Each of the 32 pattern columns must
be found exactly once, and word 1 of the columns found gives the identity, which
must be 0x514F4347 in the golden image and 0x514F4355 in the update image. The
identity is read from the bitstream rather than by comparing the patched
configurations, because the flash image is what the device loads. An update packed
from the golden configuration, or a configuration that ecpbram left unpatched, then
fails the check whatever the configuration files say. With ``--config`` the same
reading is applied to a configuration file, which shows what ecpbram wrote.
``--self-test`` builds small images in memory and checks that a good one passes and
each of twelve planted faults fails, and ``make test-model`` runs it.

Flash access
~~~~~~~~~~~~

``flash_access`` is an SPI master in mode 0 on the configuration flash. Its clock is
the core clock divided by 8 (10.9 MHz), driven onto the configuration clock pin
through USRMCLK, and the chip select, MOSI and MISO are the configuration pins
released to user logic. The host drives it one byte at a time through the FLASH
registers. A fall of select is held until the byte being sent has left, so that a
select written 0 and at once 1 again, as in a request that lists two commands, still
raises the chip select between them. The guard decides on the opcode and, for
program and erase, on the first address byte, which must be 0x40 or more. A refused
command has its chip select raised before the refused byte, which makes the flash
drop it. The status register write (0x01) and chip erase (0xC7, 0x60) are not among
the opcodes let through, so the block protection bits of the flash cannot be changed
through the card either. The card does not set them. The golden image therefore
cannot be erased or programmed through the card, but programming the flash over
JTAG through the device bypasses the guard.

Field update
~~~~~~~~~~~~

The host writes a new update image over the register bus as follows, and never
addresses the golden image.

1. Read the identification (0x9F) and compare it with the fitted part.
2. For every 4 KB sector from 0x400000 to the end of ``update_region.bin``, send
   write enable (0x06) and sector erase (0x20), then read the status (0x05) until
   bit 0 (write in progress) is clear.
3. For every 256-byte page of ``update_region.bin``, send write enable and page
   program (0x02), then poll the status in the same way.
4. Read the region back (0x03) and compare it with ``update_region.bin``. A mismatch
   repeats the update from step 2.
5. Read the status until write in progress is clear, write 0x424F4F54 to
   RECONFIGURE and wait for the card to answer again, then read IMAGE to see which
   image runs. The device first reads about 19 Mbit of image from the flash at its
   configuration clock, which the bitstreams leave at the device default, and the
   PHY reset then holds for 12 ms.

An erase or program command that the flash drops after a refusal leaves write enable
set, which is harmless because every erase and program of the procedure starts with
its own write enable. A power loss or a broken link during steps 2 to 4 leaves an
incomplete update image. The card then still configures from the golden image at
power-up, and the procedure is repeated from the golden image.

Reconfiguration request
~~~~~~~~~~~~~~~~~~~~~~~

The register file drives reconfigure_n, which the board is assumed to wire to
PROGRAMN with a pull-up to 3.3 V (Pinout document, assumed board connections). The
pin is an open drain in effect: its output enable comes from one flip-flop, which is
cleared by the core reset, through the single inverter that nextpnr places ahead of
the I/O cell's tristate input, and its output value is always 0. It is therefore
released during configuration, while the core is in reset and in every
cycle without a request, and a configured card can never hold PROGRAMN low, which
would restart configuration without end. Note that a driven high level would fight
any other source on PROGRAMN, such as a button.

A taken request counts 4,096 core cycles and then enables the output for 1,024 core
cycles (11.7 us). The ECP5 data sheet's minimum PROGRAMN low time was not found in
the references at hand. The pulse is therefore made several times longer than the
program pulses that other FPGA families require (250 ns for TPROGRAM in the Kintex
UltraScale+ data sheet, Configuration Switching Characteristics, and 2 us for tCFG in
the Cyclone V device datasheet, Passive Serial Configuration Timing), and the figure
is assumed until it is checked against the ECP5 data sheet, sysCONFIG port timing.
The device may stop the pulse itself, because it releases every user pin when it
leaves user mode. A core reset in the pulse ends it early, and a pulse cut that way
may or may not start a reconfiguration.

The guard keeps the flash free for the device. A request is refused while
``flash_access`` has select set or is busy, and while a request is pending a
FLASH_DATA write sends nothing, so the chip select stays high from the request to the
reload. The key makes a stray write very unlikely to reload the card, and a running
query is not a reason to refuse, because the host that asks for a reload has decided
to drop it.

Fallback
~~~~~~~~

When the update image fails to load after a reconfiguration request (a CRC error, a
missing preamble or an erased region), the configuration logic of the device falls
back to the golden image. This is the dual boot behaviour described in the Lattice
technical note LatticeECP3, LatticeECP2/M, ECP5 and ECP5-5G Dual Boot and Multiple
Boot Feature, section Introduction, which also names the sector lock of the flash as
the protection of the golden pattern.

No simulation here runs the configuration logic, and neither the hand-over on a
reconfiguration request nor the fallback has been seen on a card. The top-level
cases show only that the golden image cannot be changed through the card, and the
layout check shows that the images and BOOTADDR are where this section places them.
ecpmulti, used with the golden image first, writes no jump table at the end of the
flash, so after a failed load the device can find the golden image only at address
0, and whether it reloads from there at once or only at the next reconfiguration
request or power-up is not known. A jump table placed later at the top of the flash
would lie in the writable part and would need a guard of its own.

The SPI clock is the core clock divided by 8, so each half period is four core cycles
(45.7 ns). MOSI and the chip select change at the falling SPI clock register edge and
MISO is taken at the rising one. The clock reaches the configuration clock pin through
USRMCLK, whose delay is not in nextpnr's model and is assumed to be 4 to 12 ns. The
other flash pins are assumed to take 3 to 9 ns from flip-flop to pin and 1 to 6 ns
from pin to flip-flop, with 0.5 ns of setup and of hold at the flip-flop. The flash
figures are those of a common SPI NOR flash and are assumed (3 ns setup and 5 ns hold
of MOSI, 5 ns chip select setup, MISO valid 8 ns after the falling clock and held
0 ns after the next one). All figures are in ns, and a negative entry adds to the
margin.

=============================================== ========== ========= ==================
Flash path                                      Setup side Hold side Source
=============================================== ========== ========= ==================
MOSI, half period to the rising clock           45.7       45.7      clk_core cycles
MOSI, output path difference to the clock pin   5.0        9.0       assumed
MOSI, board                                     0.2        0.2       assumed
MOSI, flash setup and hold                      3.0        5.0       assumed
MOSI margin                                     37.5       31.5
chip select, to the first rising clock          45.7                 clk_core cycles
chip select, output path difference             5.0                  assumed
chip select, board and flash setup              5.2                  assumed
chip select margin                              35.5
MISO, half period from the falling clock        45.7       45.7      clk_core cycles
MISO, clock pin delay                           12.0       -4.0      assumed
MISO, flash output delay                        8.0        0.0       assumed
MISO, board and input path                      6.4        -1.1      assumed
MISO, flip-flop setup and hold                  0.5        0.5       assumed
MISO margin                                     18.8       50.3
=============================================== ========== ========= ==================

The chip select is raised by a register write at least one SPI half period after the
last rising clock edge, and it stays high for at least 8 core cycles (91.4 ns)
between commands.

Derived budgets
---------------

================================ =================================== =======================
Figure                           Derivation                          Value
================================ =================================== =======================
link rate                        2 x 8 x 600 Mb/s                    9.6 Gb/s
row rate after framing           2 x 150 MHz x 8 rows / 34 words     70.6 M rows/s
engine probe load, one hot group 70.6 / 87.5                         81%
SDRAM fragment rate, requirement 3.2 Gb/s x 0.7 / (2 x 2,048 bits)   about 540,000/s
SDRAM fragment rate, controller  3.2 Gb/s x 0.926 / (2 x 2,048 bits) 723,000/s
SDRAM fragment rate, N = 31      99.1 M cycles/s / 154.75 cycles     640,000/s
spill slots, N of 30 or less     65,024 chunks x 4                   260,096
spill slots, N = 31              64,000 chunks x 4                   256,000
spill capacity, N of 30 or less  260,096 - 1,024 x 3 - 768           256,256 evictions
spill capacity, N = 31           256,000 - 1,024 x 3 - 768           252,160 evictions
resident groups                  6 x 128                             768
spill-free groups                binomial tail, below                600 in 99.3% of queries
EBRs                             2 x 4 + 6 x 29 + 4 + 3 + 2 + 4 + 1  196 of 208
user I/O                         22 + 22 + 58 + 15 + 1               118 of 205
================================ =================================== =======================

Link and engine rates
~~~~~~~~~~~~~~~~~~~~~

A half carries 8 x 600 Mb/s = 4.8 Gb/s, one 32-bit word per SCLK cycle. A full row
frame is 34 words for 8 rows, so a half delivers 35.3 M rows/s and the pair 70.6 M
rows/s. The dispatcher takes one entry per core clock, 87.5 M/s. When all rows hit
one group and are rejected at its root, one engine takes the whole stream at 81% of
its clocks, which leaves 19% for retries and squashes. Every reject writes the row
count, and the count is forwarded to the younger rows of the group rather than
squashing them (Heap engine, Row count), so this figure holds with the count.
Accepted rows of one group wait for the sift, and the credits then throttle the
source.

SDRAM and spill store
~~~~~~~~~~~~~~~~~~~~~

A fragment is 256 bytes (2,048 bits), written once during the query and read once
during the merge, so both count against one budget. At the requirement's 70% of 3.2
Gb/s this allows about 540,000 evictions per second, which stays the target. The
controller's unit test measured 92.6% on alternating 64-word fragments with refresh,
which gives about 723,000 evictions per second before the chunk-header traffic of
the spill unit. With that traffic a fragment costs 146 SDRAM cycles and the rate is
679,000 per second (Spill and merge, Write path).

During the run the SDRAM only takes fragment writes. An evicting engine stops issue
while it waits for its grant and reads its fragment out, about 49 cycles per eviction
at N = 31, and once its 16-entry input FIFO is full the dispatcher stalls every
engine. The clock rule of the victim pointer (Heap engine, Eviction) keeps the heaps
that rows keep finding, so a stream of new groups evicts about once per new group. A
busy group is then not evicted, so it does not evict again on its next row and refill
its heap with up to N accepts. In the top-level testbench at N = 31 the row rate is
70.45 M rows/s at 0.56 M evictions per second, with the input FIFOs stalling the
dispatcher in 0.7% of the run's cycles, and 70.50 M rows/s at 0.92 M per second
(run record of the row rate under eviction at N = 31 with a clock victim rule,
2026-12-24). With the round-robin pointer that came before, the same rows as the
first figure gave 61.7 M rows/s at 0.82 M evictions per second, and at N = 8
the row rate stayed within 0.5% of 70.58 M rows/s up to 1.1 M evictions per second
(run record of the row rate under eviction with two fragment buffers, 2026-12-22).
Every result stayed exact, the credits throttling the source.

While the heaps of busy groups are still filling, most of their rows are accepted
rather than rejected at the root. An accept whose S3 row is of another set costs its
engine two cycles (Heap engine, Probe pipeline), so an engine that has just evicted
works off the rows queued behind the eviction before its input FIFO fills. When
every accept cost five cycles, 300 busy groups growing from three rows towards 31
with a new group in every 140th row, about 0.50 M evictions per second, kept the
busiest engines' FIFOs full and the dispatcher waiting on one in up to 10.7% of the
window, and the row rate fell to 69.66 M rows/s. With the accepts that keep the rows
behind them the same draws run at the link rate (run record of the row rate at
N = 31 while the resident heaps fill under eviction, 2026-12-25).

The capacity of the spill store, 256,256 evictions guaranteed at N of 30 or less and
252,160 at N = 31 against the external figure of about 260,000 fragments, is derived
in Spill and merge, Capacity, and the SDRAM cycles of a fragment with its row count
in Spill and merge, Write path.

Resident groups
~~~~~~~~~~~~~~~

Six engines of 128 heaps hold 768 groups, but the engine is chosen by hash, so 768 is
a ceiling. With 512 sets and the eight-way overflow store, 600 groups are spill-free
in 99.3% of queries. The 128-heap limit dominates. From the binomial tail with p =
1/6, an engine receives more than 128 of 600 groups with probability 1.23e-3, and
any of the six with 0.74%. A set with five or more groups occurs with 1.03e-3 per
engine, and the overflow store absorbs all such cases.

Resources
~~~~~~~~~

================== ===== ============== ========= ============ =========
Unit               Count LUTs estimated LUTs each EBRs planned EBRs each
================== ===== ============== ========= ============ =========
link receiver half 2     3,000          2,069     2            4
hash and dispatch  1     2,500          1,328     6            0
heap engine        6     33,000         10,048    21           28
spill and merge    1     3,000          1,838     6            4
SDRAM controller   1     1,500          510       2            2
result drain       1     1,500          1,814     2            2
Ethernet port      1     2,500          1,441     4            3
control and status 1     800            1,227     0            0
total                    47,800         72,584    186          187
================== ===== ============== ========= ============ =========

The estimated LUTs are the customer's figures for all instances of a unit, and the
planned EBRs are the plan's per instance. The synthesized LUTs count LUT4 plus two
per CCU2C, from the synthesis of commit 463106a with the hierarchy kept (``make
synth``). Control and status is the register file, query control, reset controller
and flash access together. The flattened netlist has 68,343 LUTs, 516 distributed-RAM
cells, 38,291 flip-flops and 187 EBRs, and packs into 73,582 of the device's 83,640
logic cells (88.0%). The distributed RAM takes 3,096 of them (nextpnr's RAM and RAMW
LUTs), and the rest of the difference is LUTs that nextpnr adds to pass signals into
flip-flops and carry chains. A heap engine is 1.8 times its estimate. Its error
injection datapath took about 800 logic cells at that commit. It now holds each
memory's flip pattern in flip-flops, so that the flip folds into the write-data LUTs,
and takes about 120 (9,436 packed cells against 9,318 with ``inject_arm`` tied low,
out-of-context packs of ``heap_engine`` at commit 2cc1c86). It had 28 EBRs then, the
memories table without the row count store. The previous engine, with its
re-issue queue, metadata in distributed RAM and a 1,984-bit fragment register, took
11,471 LUTs and 147 distributed-RAM cells, and the card packed into 82,577 cells
(98.7%).

Each link half needs four EBRs rather than the plan's two, because no EBR port is
wider than 36 bits and a row FIFO entry is 144 bits. The dispatcher keeps its FIFO in
distributed RAM, and the Ethernet port needs three EBRs (receive FIFO, transmit FIFO
and request store). The user I/O count leaves out the three configuration pins of
the flash, which the Pinout document counts as well.

The figures above are those of the RTL without the bottom order and the row count.
The change adds to each engine the row count store (one EBR and a 128 x 3
distributed RAM), its encoder and corrector, three forwarding registers of a heap
number and a count, the 33-bit add and clamp, 32 count bits in every input FIFO entry
and the count of the eviction and read-out header beats. It adds to the drain the
rank decoding, the saturation flag and one more word per record, to the dispatcher
the order's XOR and the count field, and to the spill unit the count words of its
buffers, its commands and its reader. The requirements allow the engines and the
drain to grow by under a tenth, so the budget is at most 11,052 LUTs per engine and
1,995 for the drain against the figures of the table, and 29 EBRs per engine. The
card then takes 194 of 208 EBRs, the identity RAM of the register file (Flash access
and boot, Images) included. The drain's rank buffer has since moved from distributed
RAM into two EBRs, so the card takes 196 (Derived budgets).

The engine with the row count was synthesized and placed alone (``make ooc
UNIT=heap_engine`` on 7f5bcb6, seeds 4 and 1) beside the engine of 7d28305, which
has none (run record of the row count in the heap engine):

============================== ============== ===========
Figure                         7d28305        7f5bcb6
============================== ============== ===========
LUTs (LUT4 + 2 per CCU2C)      9,201          9,523
flip-flops                     5,710          6,093
distributed RAM cells          63             79
EBRs                           28             29
packed logic cells             9,817          10,243
fmax on seed 4                 100.95 MHz     100.70 MHz
fmax on seed 1                 96.88 MHz      102.46 MHz
============================== ============== ===========

The engine grows by 322 LUTs (3.5%), within its budget, and stays below the 117 MHz
margin target. Three of the four runs are limited by the sift step, and the engine of
7f5bcb6 on seed 4 by the scoreboard compare from the issue pointer into S1, a path
that the count does not touch.

The routed card of d48ba4e packs into 71,130 of 83,640 logic cells (85.0%, run record
of the fourteenth to sixteenth full-size placement), and a tenth more in the six
engines, about 5,650 cells of their 56,500, and in the drain would take it to about
92%. That is a closure risk for placement and routing, though the budget allows it.

The accepts that keep the rows behind them (Heap engine, Squash and replay) add to
each engine 122 write-register flip-flops, one registered set compare and three set
compares in the write cycle. In the card's synthesis a heap engine takes 10,093 LUTs
against 10,023 before, within the budget of 11,052, and the packed card 75,706 logic
cells (90.5%) against 75,268 (run record of the row rate at N = 31 while the resident
heaps fill under eviction, 2026-12-25).

Floorplan
~~~~~~~~~

The placement constraints are in the pre-place script of the flow. Each link half
and its far side register in the dispatcher are held beside the half's pins (columns
1 to 22 or 104 to 125, rows 8 to 52), and the Ethernet port beside the RGMII pins
(columns 1 to 26, rows 40 to 70). Each heap engine owns a sixth of the die: a third
of its width (columns 2 to 41, 42 to 81 or 82 to 124) and the upper or lower half,
with the EBR rows 22 and 46 or 70 and 82, 34 or 36 EBRs in all. Its 29 EBRs are
placed one by one in the order of the sift. Levels 2, 3 and 4 fill one row, each
level's left RAMs beside its right RAMs, and level 1 sits across from level 2 in the
other row with the root level, the key store, the row count store, the metadata and
the directory. Only the step from level 1 to level 2 then crosses between the rows.
That leaves 5 free EBRs in each sixth of the left and middle thirds and 7 in each
sixth of the right third, 34 in all for the 22 EBRs of the other units. The free EBRs
of each sixth are left at the end that faces the units with EBRs of their own (the
link halves' row FIFOs, the SDRAM FIFOs and spill buffers, the Ethernet FIFOs and
the drain's frame store). The SDRAM FIFOs and the spill unit's partition table are
placed in the four free EBRs of row 22 in the middle third (columns 42 to 49), beside
the SDRAM logic under the top pins, and the two EBRs of the spill writer's fragment
buffer in the middle of rows 46 and 70 (column 42). The placer places the other units'
EBRs. The engine's logic is not
constrained and follows its EBRs. The signals between units that the path estimate
of ``make place`` found on the worst core paths leave a flop and end in a flop, with
a few LUTs at most between, so that such a path crosses the die once.

.. figure:: ../runs/2026-12-24-release-run-placement.png

   Placement of the card by unit, with its engine RAMs in sift order: committed seed 4
   of the release run on 756949b, drawn from the routed netlist by the placement
   picture script (run record of the release run on 756949b).

The requirements' rule that shares an IR-drop limit between the levels of a hierarchy
has no meaning for an FPGA image, whose supply network is fixed by the device.

Unit interfaces
---------------

All unit ports are active high unless named ``_n``. A transfer happens on a clock
edge where valid and ready are both high.

Link half to core (core clock, read side of the row FIFO):

================= ===== ===== ==========================================
Port              Dir   Bits  Meaning
================= ===== ===== ==========================================
row_valid         out   1     entry available
row_ready         in    1     entry taken
row_entry         out   138   FIFO entry bits 137:0
aligned           out   1     half aligned (core clock, synchronized)
clock_present     out   1     forwarded clock present
event_crc_burst   out   1     one-cycle pulse
event_align_lost  out   1     one-cycle pulse
event_protocol    out   1     one-cycle pulse, end frame count mismatch
retrain           in    1     one-cycle pulse, request training
query_run         in    1     query state is run (level)
query_tag         in    8     query tag, stable while query_run is high
crc_errors        out   32    frames dropped for a bad CRC since the half's reset
replay_requests   out   32    replay requests since the half's reset
frames_accepted   out   32    frames accepted since the half's reset
sclk              out   1     the half's SCLK (link_a_sclk or link_b_sclk)
================= ===== ===== ==========================================

Dispatcher to engine e (core clock): ``in_valid``, ``in_ready`` and the engine input
entry of the hash and dispatch section.

Engine to control (core clock):

================= ===== ===== ==========================================
Port              Dir   Bits  Meaning
================= ===== ===== ==========================================
query_limit       in    5     N, the copy of the arm
clear             in    1     pulse, start a clear
busy              out   1     clear, read-out or eviction in progress
token_out         out   1     pulse, an end token left the engine
drain_start       in    1     pulse, start read-out
drain_done        out   1     pulse, read-out finished
event_evict       out   1     pulse, an eviction started
event_ecc_fixed   out   1     one pulse per corrected word; words
                              corrected in one cycle leave in the
                              cycles after it
event_ecc_fatal   out   1     pulse, uncorrectable error
================= ===== ===== ==========================================

Engine error injection (core clock, from the register file): ``inject_arm`` (held
until ``inject_done``), ``inject_memory`` (4, code 8 the row count store),
``inject_double``, ``inject_first`` (8), ``inject_second`` (8), and ``inject_done``
(pulse) from the engine. Each engine gets its own ``inject_arm``.

Control to drain (core clock): ``drain_go`` (pulse, query ended), ``drain_status``
(8, status for the end frame), ``query_tag`` (8), ``query_order`` (1, 1 for the
lowest order), ``result_ack`` (16), ``resend`` (pulse) with ``resend_sequence`` (16),
``abort`` (level, drop everything); from the drain ``drain_finished`` (pulse, end
frame acknowledged), ``next_sequence`` (16), ``groups_sent`` and ``rows_sent`` (32
each). The drain reads out the engines itself through their ``drain_start`` and
``drain_done`` ports, one engine at a time. For a merge the control adds
``drain_merge`` (level, valid with ``drain_go``) and ``merge_end`` (pulse), and the
spill unit ``pass_go`` (pulse), which the drain answers with ``pass_done`` (pulse).

Engine read-out to drain: ``out_valid``, ``out_ready``, ``out_header`` (1 for the
header beat), ``out_key`` (64), ``out_fill`` (5), ``out_count`` (32), ``out_rank``
(64). A header beat carries key, f and the row count; each following entry beat
carries one rank word, f of them in ascending rank.

Engine eviction to spill (core clock). An engine asks for the port with
``spill_request`` and starts its fragment in a cycle where ``spill_request`` and
``spill_grant`` are both high. The spill side grants at most one engine at a time and
keeps every grant low from that start until the fragment's last beat. Beats carry no
ready, so the spill side takes every beat it has granted.

================= ===== ===== ==========================================
Port              Dir   Bits  Meaning
================= ===== ===== ==========================================
spill_request     out   1     a fragment waits, held until its start
spill_grant       in    1     the engine may start a fragment
spill_valid       out   1     beat
spill_first       out   1     header beat, ``spill_data`` is the key
spill_last        out   1     last beat of the fragment
spill_data        out   64    key, then one rank word per beat
spill_fill        out   5     f, valid with the header beat
spill_count       out   32    row count, valid with the header beat
flush_start       in    1     pulse, spill every valid heap
flush_done        out   1     pulse, the flush has ended
================= ===== ===== ==========================================

A fragment is one header beat and then exactly N rank beats, slots 0 to N-1 in slot
order, each a corrected rank word. Slots not filled hold the sentinel (zero). Beats
of a fragment may have gaps. A clear abandons a fragment in flight without its last
beat, and the spill side is cleared at the same time. A flush is started only while
the engine holds no row, and it spills the valid heaps in heap order, each freed as
by an eviction, without raising ``event_evict``.

Frames between the core and the MAC (core clock): ``valid``, ``ready``, ``data``
(32), ``last``, ``bytes`` (2, valid bytes in the last word, 0 meaning 4). Byte 0 of a
frame, the first byte of the destination address, is in bits 31:24 of the first
word. The MAC adds preamble, padding and FCS on transmit and removes the FCS on
receive, where a frame with a bad FCS is marked by ``error`` on its last word.

Register bus (core clock), one master, the register request processor:

================= ===== ===== ==========================================
Port              Dir   Bits  Meaning
================= ===== ===== ==========================================
reg_valid         out   1     request, held until reg_ready
reg_write         out   1     1 write, 0 read
reg_address       out   12    word address
reg_write_data    out   32
reg_ready         in    1     one-cycle completion
reg_read_data     in    32    valid with reg_ready
================= ===== ===== ==========================================

Ethernet port, beyond the frame and register bus ports:

======================================= ===== ========== ======= ===========================================
Port                                    Dir   Bits       Clock   Meaning
======================================= ===== ========== ======= ===========================================
clock_eth_tx                            in    1          clock   125 MHz
reset_eth_tx_n, reset_eth_rx_n          in    1          async   synchronized inside the unit
stop_eth_tx_n                           in    1          async   synchronized inside the unit, falls 80 ns
                                                                 before reset_eth_tx_n
clock_eth_rx                            out   1          clock   rgmii_rxc, used as clk_eth_rx
mdio_out, mdio_output_enable            out   1          core    the top level makes the tristate
mdio_in                                 in    1          async   synchronized inside the unit
phy_reset_n                             out   1          core    low for 2^20 core cycles after
                                                                 configuration
card_mac                                in    48         core    from MAC_LOW and MAC_HIGH
card_address                            out   48         core    ``card_mac``, held while a request
                                                                 executes
host_mac, host_known                    out   48, 1      core    source of the latest good request
mdio_start                              in    1          core    pulse, ignored while busy
mdio_write, mdio_phy, mdio_register     in    1, 5, 5    core    held with mdio_start
mdio_write_data                         in    16         core    held with mdio_start
mdio_busy, mdio_read_data               out   1, 16      core
event_frame_received                    out   1          core    pulse, a register request passed the filter
event_frame_dropped                     out   1          core    pulse, a frame was dropped by the MAC or
                                                                 the filter
event_frame_sent                        out   1          core    pulse, the FCS of a frame has been sent
======================================= ===== ========== ======= ===========================================

The parameters PHY_RESET_CYCLES (2^20) and MDC_HALF_PERIOD (18 core cycles) set the
PHY reset and the MDC period.

SDRAM controller (``command``, ``write`` and ``read`` ports on the core clock):

======================================= ======= ========= ============================================
Port                                    Dir     Bits      Meaning
======================================= ======= ========= ============================================
clock_core, reset_core_n                in      1         core clock and its reset (asynchronous)
command_valid, command_ready            in, out 1         command handshake
command_write                           in      1         1 write, 0 read
command_address                         in      24        first word address
command_length                          in      7         words, 1 to 64, within one 512-word row
write_valid, write_ready                in, out 1         write data handshake
write_data                              in      32        words of the write commands, in command order
read_valid, read_ready                  out, in 1         read data handshake
read_data                               out     32        words of the read commands, in command order
initialized                             out     1         power-up sequence done, commands accepted
clock_sdram, clock_sdram_capture        in      1         clk_sdram and clk_sdram_capture
reset_sdram_n                           in      1         SDRAM domain reset (asynchronous)
sdram_dq_out, sdram_dq_output_enable    out     32, 1     DQ output data and drivers on
sdram_dq_in                             in      32        DQ pins
======================================= ======= ========= ============================================

The pin outputs are those of the top level. ``card_top`` makes the DQ tristate from
``sdram_dq_out`` and ``sdram_dq_output_enable``.

Spill and merge unit (core clock). The engine ports are those of the engine eviction
port above, one per engine, with engine e in bit e, in bits 64e + 63 to 64e of
``spill_data``, in bits 5e + 4 to 5e of ``spill_fill`` and in bits 32e + 31 to 32e of
``spill_count``. The SDRAM ports are the core-side ports of the SDRAM controller.

================= ===== ===== ===============================================================
Port              Dir   Bits  Meaning
================= ===== ===== ===============================================================
clock             in    1     core clock
reset_n           in    1     core reset (asynchronous)
clear             in    1     pulse at arm and abort, empties the store
query_limit       in    5     N, the copy of the arm, stable until the next arm
spilled           out   1     a fragment has started since the last clear
overflow          out   1     a fragment found no chunk since the last clear
merge_start       in    1     pulse, start the flush and the merge
merge_done        out   1     pulse, the merge has ended
spill_request     in    6     engine fragment waits
spill_grant       out   6     at most one bit high
spill_valid       in    6     beat
spill_first       in    6     header beat
spill_last        in    6     last beat
spill_data        in    384   key, then rank words
spill_fill        in    30    f, with the header beat
spill_count       in    192   row count, with the header beat
flush_start       out   1     pulse to all six engines
flush_done        in    6     pulse per engine
token_out         in    6     pulse per engine, an end token left it
engine_busy       in    6     ``busy`` of each engine
pass_clear        out   1     pulse, clear the engines and the dispatcher pipeline
pass_go           out   1     pulse, the drain reads the engines out once
pass_done         in    1     pulse from the drain, read-out finished
merge_valid       out   1     re-injected entry
merge_ready       in    1     the dispatcher takes the entry
merge_end         out   1     the entry is the end marker of a pass
merge_key         out   64    key of the entry
merge_rank        out   64    rank word of the entry, 0 with the end marker
merge_count       out   32    row count of the fragment on its last entry, otherwise
                              0
merge_mask        out   54    sub-pass filter mask, stable during a pass
merge_pattern     out   54    sub-pass filter pattern, stable during a pass
command_valid     out   1     SDRAM command handshake
command_ready     in    1
command_write     out   1     1 write, 0 read
command_address   out   24    first word address
command_length    out   7     words, 1 to 64
write_valid       out   1     SDRAM write data handshake
write_ready       in    1
write_data        out   32    write words, in command order
read_valid        in    1     SDRAM read data handshake
read_ready        out   1
read_data         in    32    read words, in command order
initialized       in    1     the SDRAM controller accepts commands
================= ===== ===== ===============================================================

Build flow
----------

The pin plan and the constraints file are generated from the Trellis database of the
device by the pin plan script, and the Pinout document gives the result. The
constraints file constrains the four clock ports only (clk_osc 25 MHz, link_a_clk and
link_b_clk 300 MHz, rgmii_rxc 125 MHz). nextpnr derives the PLL, ECLKSYNCB and
CLKDIVF output from them, which needs FEEDBK_PATH CLKOP or INT_OP on each EHXPLLL.
With USERCLOCK feedback nextpnr leaves the outputs at its 12 MHz default, and the
timing summary fails. LVDS inputs use the on-chip 100 ohm termination, and the flash
pins are released to user logic after configuration (MASTER_SPI_PORT=DISABLE).

flow/rtl.f lists all RTL files, one path from the repository root per line, leaves
before the modules that instantiate them and rtl/card_top.v last. The ECP5 primitive
models in sim/prim are added for lint and simulation only, and synthesis uses the
primitives built into Yosys. Lint runs Verilator with -Wall on card_top, and any
warning fails it. A waiver is a lint_off and lint_on pair around the lines concerned.
Per-unit utilization comes from a second synthesis that keeps the hierarchy, because
the cells of the flattened netlist can no longer be attributed to a unit. The
flattened netlist is the one placed and routed.

Every clock that nextpnr reports must be one of the clocks of the clock generation
table, clk_osc or rgmii_rxc (the same net as clk_eth_rx). Its constraint must equal
the target within 0.1%, and its fmax must reach the target. A clock without a
register-to-register path has no fmax and is listed as not checked. nextpnr-ecp5 0.11
checks hold on the paths within one clock net, counting the skew of that net's
routing, and between clocks that fabric logic joins, where it applies the clock delay
with the wrong sign. It does not check hold between PLL outputs, CLKDIVF outputs and
input clocks. The report fails on any hold violation that nextpnr prints and on any
pair of clocks joined by fabric logic, which the card must not have. The worst routed
path between each pair of clocks is listed from the report for the crossing bounds.
The committed seed is 4. The seed run places and routes the committed seed and seeds
1 to 4 with the static placer and passes when the committed seed and at least one
other seed meet every clock. An
out-of-context run constrains every clock of the unit a third above its frequency: 117 MHz for clk_core, 200 MHz for a link SCLK, 133 MHz for clk_sdram and
clk_sdram_capture, 167 MHz for clk_eth_tx and rgmii_rxc and 33.3 MHz for clk_osc. A
unit with more than one clock names them in its pre-pack script under flow/ooc. The
link half is timed through link_rx_core, and the Ethernet port and the SDRAM controller
are synthesized with fabric flip-flops in place of their I/O registers and delay,
because nextpnr places those only at a top-level port.
