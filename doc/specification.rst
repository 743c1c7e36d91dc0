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

Within a group, row A ranks above row B when A has the higher value, or the same
value and the lower row id. The engines store the 64-bit rank word
``rank = {value, ~row_id}``, so that an unsigned compare of rank words gives the
order. Two rows with equal rank words are equal in every output bit, so ties between
equal rank words need no rule.

A query has a limit N from 1 to 31. A heap holds N slots that start as sentinels of
rank word zero, and a fill count f (0 to N) of real rows. A row is accepted into its
group's heap when f < N or when its rank word is greater than the root's. An accepted
row replaces the root and is sifted down. A real row can have rank word zero
(value 0, row id 0xFFFFFFFF), which is why f is kept and travels with every
fragment.

The result of a query is one record per group that received at least one row. A
record holds the key, f and the f best rows in descending rank. Record content is a
function of the multiset of rows sent, so it must equal the reference model bit for
bit. The order of records in the result is free.

Link
----

Physical layer
~~~~~~~~~~~~~~

Each half has eight data pairs at 600 Mb/s and a forwarded 300 MHz clock, centre
aligned. The clock enters a PCLK pin, drives ECLKSYNCB and is divided by CLKDIVF to
the 150 MHz half clock (SCLK). Every data pair goes through DELAYF and IDDRX2F, so
the half receives one 32-bit link word per SCLK cycle.

Lane i (0 to 7) carries bits ``W[4i+3:4i]`` of link word W, sent in the time order
``W[4i+3], W[4i+2], W[4i+1], W[4i]``. The halves are independent and are never
deskewed against each other.

Training
~~~~~~~~

While the receiver requests training, the transmitter repeats the training block of
four link words 0x88888888, 0x00000000, 0xFFFFFFFF, 0x00000000. Each lane therefore
sees the 16-bit sequence 1000 0000 1111 0000. The receiver finds, for each lane, the
bit offset (0 to 15) at which this sequence starts on a block boundary, which
removes lane skew of up to seven bit times either way and fixes the word boundary.
After it requests training, the receiver ignores the link for 1,024 SCLK cycles
(6.8 us) before it looks for the training block. The wait is longer than a
back-channel word and the forward flight time together, so every block it then
counts was sent by a transmitter that has seen the request. Without it, a receiver
that retrains soon after aligning can align on stale blocks still in flight and then
accept a frame of the aborted query. The half is aligned when every lane has decoded
the block at its offset for 16 consecutive blocks. The receiver then clears the training request and sets the
aligned flag in the back channel. The transmitter finishes its current block and
starts the first frame with sequence number 0.

Training resets, on both ends, the frame sequence number, the acknowledgment, the
credit count, the row-frame count of the current query and the row FIFO. The
transmitter drops every frame it still holds. Training does not end the query at the
source, which the run rule of the back channel does.

The receiver requests training:

* after its own reset ends,
* after an abort of a query (both halves),
* after a reset of the core domain, whether or not a query is running (both halves),
* after a loss of alignment.

Alignment is lost when four consecutive link words outside a frame are neither
IDLE, a valid header nor part of the training block. A loss of alignment while a
query runs aborts it with the status code of that half (0x14 or 0x15), before the
counters are reset.

Frames
~~~~~~

Between frames the transmitter sends the IDLE word 0xC5C5C5C5. A frame is a header
word, a body and a CRC word.

====== ============== =====================================================
Bits   Field          Meaning
====== ============== =====================================================
31:28  type           1 row frame, 2 end frame; other values are not headers
27:24  count          row frame: rows in the body, 1 to 8; end frame: 0
23:16  tag            query tag
15:0   sequence       frame sequence number, modulo 65,536
====== ============== =====================================================

A row frame's body is four words per row: ``key[63:32]``, ``key[31:0]``, ``value``,
``row_id``. An end frame's body is one word holding, in bits 15:0, the number of row
frames the half sent in this query. The CRC word is CRC-32/MPEG-2 (polynomial
0x04C11DB7, initial value 0xFFFFFFFF, no reflection, no final inversion) over the
header and body words, each word most significant bit first.

A full row frame is 34 words, so a half carries 150 MHz x 8 / 34 = 35.3 M rows/s
and the two halves 70.6 M rows/s.

Sequence, acknowledgment and replay
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The receiver keeps the expected sequence number E. A frame whose CRC is good and
whose sequence number S equals E is accepted: its rows, or its end marker, are
written into the row FIFO and E is incremented. Every other frame is dropped:

* a frame with a bad CRC, or with ``(S - E) mod 65,536`` from 1 to 32,767, is a loss.
  If no replay request is pending, the receiver makes one by incrementing its 2-bit
  replay count; the request is then pending.
* a frame with ``(S - E) mod 65,536`` of 32,768 or more is a duplicate and is dropped
  silently.

A pending request is cleared when a frame is accepted, or when 512 SCLK cycles pass
without an accepted frame, so a lost replay is requested again.

The acknowledgment sent back is E, the number of frames accepted since training
(modulo 65,536). The transmitter keeps every sent frame until it is acknowledged.
When the replay count it receives changes, it goes back to the acknowledgment and
sends again from there (go-back-N). It also goes back when the acknowledgment has not
moved for 4,096 of its own clock cycles while frames are outstanding.

Credits
~~~~~~~

Credits count frames, whatever their row count; the end frame takes one too. The
receiver grants the cumulative credit limit ``L = P + 32`` (modulo 65,536), where P
is the number of frames whose last FIFO entry the core has read since training. The
transmitter sends a new frame with sequence number S only while ``(L - S) mod 65,536``
is from 1 to 32,768. Replayed frames use the credit they were first sent with. A
frame uses at most eight FIFO entries, so 32 frames never exceed the 256 entries of
the row FIFO and no row is ever dropped for lack of space.

CRC errors
~~~~~~~~~~

A CRC burst is eight or more frames dropped for a bad CRC within a window of 256
received frames. A CRC burst while a query runs aborts it with the status code of
the half.

End of query
~~~~~~~~~~~~

The end frame enters the row FIFO as a marker entry. The receiver compares the frame
count it carries with the number of row frames accepted in the query; a mismatch
aborts the query with a protocol error. The dispatcher passes the marker to every
engine as an end token. A query has ended when the tokens of both halves have left
all six engines.

Back channel
~~~~~~~~~~~~

Each half drives two LVDS output pairs made by ODDRX1F from its SCLK: a 75 MHz
back-channel clock and a 75 Mb/s data line. Data changes on the falling edge of the
back-channel clock and is sampled on the rising edge. The receiver sends 64-bit
words back to back, most significant bit first.

====== ============ ==================================================
Bits   Field        Meaning
====== ============ ==================================================
63:56  sync         0x5A
55     train        training request
54     aligned      lanes and word boundary aligned
53:52  replay       replay count, incremented for each new replay request
51     run          the query state is run
50:48  reserved     zero
47:32  limit        cumulative credit limit L
31:16  ack          expected sequence number E
15:8   tag          query tag while run is set, otherwise zero
7:0    crc          CRC-8 (polynomial 0x07, initial value 0) over bits 63:8
====== ============ ==================================================

Every field is cumulative or idempotent, so a transmitter discards a word with a bad
CRC-8 and keeps its last good values.

The source makes a new frame of the query with tag t only while its last good word
shows run with tag t. When a good word shows anything else after the source has made
the query's first frame, the rest of the query is dropped. Frames already sent are
kept and replayed until they are acknowledged. Without this rule a transmitter still
finishing its training when a query is armed and aborted never sees the abort, and
sends a frame of the aborted query into the next one. A word takes 0.85 us, and the credit round trip
is under 2 us, about 9 full frames against 32 frames of FIFO space.

Row FIFO
~~~~~~~~

Each half's row FIFO is asynchronous (Gray-coded pointers), 256 entries of 144 bits
in four EBRs, written on SCLK and read on the core clock.

======== ===== ========================================================
Bits     Name  Meaning
======== ===== ========================================================
127:0    data  row ``{key, value, row_id}``, or for a marker the frame count in 15:0
128      end   end marker
129      last  last entry of its frame
137:130  tag   query tag of the frame
143:138        zero
======== ===== ========================================================

Hash and dispatch
-----------------

The dispatcher takes one entry per core clock from the two row FIFOs, alternating
when both have one, and only while the query state is run. An entry whose tag is not
the query tag aborts the query with a protocol error. The two FIFO outputs are
registered near their own side before they cross the die.

The group hash is a four-round Feistel network on the two 32-bit halves of the key,
so it is a bijection on 64-bit keys. With ``(l, r) = (key[63:32], key[31:0])`` each
round i computes

::

    f = ((r + K[i]) ^ rotl(r, 7)) + rotl(r, 19)
    (l, r) = (r, l ^ f)

with ``K = {0x9E3779B9, 0x7F4A7C15, 0x85EBCA6B, 0xC2B2AE35}``, all arithmetic
modulo 2^32, and the hash is ``h = {l, r}`` after round 3. One round is one pipeline
stage.

========== =============== ===========================================
Field      Bits of h       Use
========== =============== ===========================================
engine     h[15:0] mod 6   heap engine 0 to 5
set        h[24:16]        directory set, 512 sets
tag        h[40:25]        directory tag
partition  h[50:41]        spill partition, 1,024 partitions
sub-pass   h[51] upwards   merge sub-pass filter, one more bit per split
========== =============== ===========================================

Rows go to a 16-entry input FIFO in each engine. A full engine FIFO stalls the
dispatcher. An end marker is written to all six engine FIFOs as an end token, and
waits until all six have space.

Engine input entry:

======== ====== =============================================
Field    Bits   Meaning
======== ====== =============================================
token    1      end token (half in bit 0 of key)
key      64     group key
rank     64     ``{value, ~row_id}``
set      9      directory set
tag      16     directory tag
======== ====== =============================================

Heap engine
-----------

Memories
~~~~~~~~

Every block RAM word carries a SEC-DED code: an extended Hamming code with one
overall parity bit (72,64 for 64-bit data).

============== ========= ================================ ======
Memory         Words     Word                             EBRs
============== ========= ================================ ======
directory      512       4 ways x {valid, tag 16, heap 7}, 2
                         96 data bits and 8 check bits    3
key store      128       key, 64 + 8                      2
level 0        128       root rank, 64 + 8                2
level 1        2 x 128   left and right children          4
level 2        2 x 256                                    4
level 3        2 x 512                                    4
level 4        2 x 1,024                                  8
============== ========= ================================ ======

That is 27 EBRs per engine and 162 for six. The heap metadata (valid, f) and the
free-heap pool are in distributed RAM and registers, the metadata with its own
SEC-DED code. An overflow store of eight fully associative ways per engine, each
``{valid, set 9, tag 16, heap 7}``, is held in registers.

Heap slot i (0 to N-1) is at level ``L = floor(log2(i + 1))``, position
``p = i + 1 - 2^L`` within the level. Its children are at level L+1, positions 2p
(left sub-bank) and 2p+1 (right sub-bank), both at sub-bank address
``heap * 2^L + p``, so both are read in one cycle. A child whose slot index is N or
more is absent and never wins a compare.

Probe pipeline
~~~~~~~~~~~~~~

The probe pipeline takes one row per clock in four stages.

===== ===============================================================
Stage Work
===== ===============================================================
S1    issue: the directory set is read
S2    the four ways and the overflow store are matched on the tag; the
      key, root and metadata of the first matching heap are read
S3    key compare, rank compare against the root, f < N; decision
S4    commit: directory, key store and metadata writes, sift launch
===== ===============================================================

A write made at S4 in cycle t is seen by every read issued in cycle t+1 or later.

The decision at S3 is one of:

* reject: the key matches and the row is not accepted. Nothing changes.
* accept: the key matches and the row is accepted. f becomes ``min(f+1, N)`` and a
  sift with the row as the moving entry is launched.
* miss: no matching way holds the key. A heap is taken from the free pool and a way
  from the set, or from the overflow store when the set is full. The key is written,
  f becomes 1 and a sift of the row into the heap of sentinels is launched.
* evict: a miss that finds no free heap, or no free way in the set or the overflow
  store, starts an eviction (below).
* retry: the key does not match but another way matched the tag; the row goes back
  to S2 with the next matching way, and S1 and S2 hold for one cycle.

Squash and re-issue
~~~~~~~~~~~~~~~~~~~

The probe is speculative. When a row commits at S4 in cycle t:

* an accept squashes every row in S1, S2 and S3 in cycle t with the same set and tag.
* an allocation or an eviction squashes every row in S1, S2 and S3 in cycle t,
  whatever its set and tag. The free-heap pool and the overflow store are shared by
  every set, so a younger miss in another set could otherwise take the heap or way
  that this allocation used. An allocation happens once per group and query, so the
  cost is a few cycles per new group.

A squashed row goes on as a bubble and is put into the re-issue queue (eight
entries) when it reaches S4. Every row carries its arrival number from the input
FIFO (5 bits), and a squashed row is inserted in arrival order, so the head of the
queue is always the oldest squashed row even when a re-issued row is squashed again.
Rows of other groups go on after an accept.

Scoreboard
~~~~~~~~~~

A row may issue at S1 only when:

* no sift is in flight for its set and tag (the scoreboard records set and tag at S4
  and clears them when the sift has written its last level), and
* no row with the same set is in the re-issue queue, unless it is the head of that
  queue, and
* no squashed row of its set is in S2, S3 or S4 on its way to the queue.

The head of the re-issue queue issues ahead of the input FIFO whenever it may issue.
A row at the head of the input FIFO that may not issue is held, and a held row stalls
the input FIFO, so rows of one group are never reordered. The input FIFO also stalls
while the re-issue queue has fewer than four free entries.

End token
~~~~~~~~~

An end token stops issue from the input FIFO. It leaves the engine, and the engine
reports it, when the probe pipeline, the re-issue queue and the sift pipeline are all
empty. Issue from the input FIFO then resumes. A token therefore never leaves ahead
of a row that was sent before it, squashed or not.

Sift pipeline
~~~~~~~~~~~~~

An accepted row replaces the root and moves down one level per stage. Stage L (0 to
3) holds the moving entry m at position p of level L. It reads both children at
level L+1, and in one cycle compares the left child with the right, the left with m
and the right with m, writes the smallest of the three at level L position p, and
passes m to stage L+1 at the position of the child that won, or ends the sift when m
won. Stage 4 writes m at level 4. The stages of different heaps run concurrently.

The compares use the raw words while the syndromes are computed in parallel. A
non-zero syndrome in any word a stage read stalls the whole sift pipeline for one
cycle. The stage repeats its step with the corrected words and writes the corrected
word back. An uncorrectable error aborts the query with the ECC status code. The
probe handles a correctable error in the directory, key store, root or metadata by
squashing the row and every younger row, writing the corrected word back at S4 and
re-issuing.

Eviction
~~~~~~~~

An eviction stops issue, squashes the row that started it and every younger row into
the re-issue queue, and waits until the sift pipeline is empty. The victim is a way
of the row's set when the set and the overflow store are full, otherwise the heap at
the engine's round-robin victim pointer. The victim's key, f and N slots are read,
the slots are written back as sentinels, the way is freed and the heap returns to the
pool. The fragment is handed to the spill unit, and issue resumes.

Read-out
~~~~~~~~

At drain, the engine reads out its valid heaps one at a time. For each heap it pops
the root N times: each pop reads the root and launches a sift with the all-ones rank
as moving entry, and waits for the sift to end before the next pop. The pops come
out in ascending rank. The first N - f are sentinels, or real rows equal to them in
every bit, and are not sent. The engine sends a header beat (key, f) and then the f
remaining entries, and the drain reverses them.

Clear
~~~~~

A clear writes sentinels to every level, invalidates every directory way, the
overflow store and the metadata, and fills the free pool. It takes 1,024 core
cycles and runs at arm, after an abort and after the engine's reset.

Spill and merge
---------------

The spill store and the SDRAM controller are specified by the plan and are not yet
built. Until they are, the spill port of every engine is taken by a stub that
discards the fragment and marks the query. The query then runs to its end frames as
usual, and its end frame carries status 0x03 (eviction needed, spill not built) and
no records.

Ethernet
--------

The RGMII port runs at 1,000 Mb/s. Frames for the card carry the card's MAC address
(register MAC_LOW and MAC_HIGH, reset value 02:00:00:00:00:01) as destination, or
the broadcast address, and the EtherType 0x88B5. The MAC checks and strips the FCS,
pads short frames to 60 bytes before the FCS, and drops frames with a bad FCS or
another destination or EtherType. Every multi-byte field is big-endian. The payload
starts with a one-byte kind.

========= ============================================================
Kind      Frame
========= ============================================================
0x01      register request, host to card
0x02      register response, card to host
0x10      result data, card to host
0x11      result end, card to host
========= ============================================================

Register request and response:

======= ===== ==========================================================
Offset  Bytes Field
======= ===== ==========================================================
0       1     kind
1       1     status (response: 0 good, 1 malformed request); request: 0
2       2     request sequence number
4       2     operation count, 1 to 64
6       8n    operations: op (1 byte, 0 read, 1 write), zero byte,
              address (2 bytes), data (4 bytes)
======= ===== ==========================================================

Operations are done in order. A response repeats the operations with the read data
filled in (writes echo their data). The source address of the latest good request
becomes the host address, to which responses and results are sent. A request whose
sequence number equals the previous request's gets the stored previous response
again and no operation is repeated.

Result data frame: kind (1), query tag (1), frame sequence number (2), record count
(1), zero (1), then whole records. A record is key (8), f (1), three zero bytes, and
f rows of value (4) and row id (4), in descending rank. A frame carries at most 1,500
payload bytes, so up to five full records.

Result end frame: kind (1), query tag (1), frame sequence number (2), status (1),
zero (1), group count (4), row count (4), record CRC (4). The record CRC is the
Ethernet CRC-32 over all record bytes of the query in frame sequence order.

The drain keeps every result frame until the host acknowledges it. The host writes
the cumulative acknowledgment RESULT_ACK (the number of frames received in order),
and the drain sends frame s only while ``s < RESULT_ACK + 3``, the frames its buffer
holds. A write of RESULT_RESEND = s sends again from frame s. The query leaves the
drain state when the end frame is acknowledged.

Registers
---------

Registers are 32 bits at word addresses.

======= =============== ==== ==========================================================
Address Name            Kind Meaning
======= =============== ==== ==========================================================
0x000   ID              RO   0x514F4331; bit 0 of IMAGE tells golden (0) or update (1)
0x001   IMAGE           RO   running image, 0 golden, 1 update
0x002   SCRATCH         RW   no effect
0x004   QUERY_CONTROL   WO   bit 0 arm, bit 1 abort
0x005   QUERY_LIMIT     RW   N, 1 to 31, written while idle or done
0x006   QUERY_TAG       RW   bits 7:0 query tag, written while idle or done
0x008   QUERY_STATE     RO   state code
0x009   QUERY_STATUS    RO   status code of the current or last query
0x00A   ROWS_IN         RO   rows dispatched in the current or last query
0x00B   GROUPS_OUT      RO   records sent
0x00C   ROWS_OUT        RO   rows sent in records
0x00D   EVICTIONS       RO   evictions in the current or last query
0x00E   ECC_CORRECTED   RO   corrected errors since reset
0x010   LINK_A_STATUS   RO   bit 0 aligned, bit 1 clock present, bit 2 training
0x011   LINK_A_CRC      RO   frames dropped for a bad CRC since reset
0x012   LINK_A_REPLAY   RO   replay requests since reset
0x013   LINK_A_FRAMES   RO   frames accepted since reset
0x018   LINK_B_STATUS   RO   as half A
0x019   LINK_B_CRC      RO
0x01A   LINK_B_REPLAY   RO
0x01B   LINK_B_FRAMES   RO
0x020   RESULT_ACK      RW   cumulative result frame acknowledgment
0x021   RESULT_RESEND   WO   resend from this frame sequence number
0x022   RESULT_NEXT     RO   next result frame sequence number to be made
0x028   RESET_CONTROL   WO   bit 0 link A, 1 link B, 2 core, 3 SDRAM, 4 Ethernet
                             receive, 5 Ethernet transmit: pulse that domain's reset
0x029   RESET_CAUSE     RO   bits set by the last reset of each domain, cleared on read
0x030   MDIO_CONTROL    RW   bit 31 start, bit 30 write, 25:21 PHY, 20:16 register,
                             15:0 write data
0x031   MDIO_STATUS     RO   bit 31 busy, 15:0 read data
0x038   FLASH_CONTROL   RW   flash access, see Boot
0x039   FLASH_DATA      RW
0x03A   FLASH_STATUS    RO
0x040   MAC_LOW         RW   MAC address bits 31:0
0x041   MAC_HIGH        RW   MAC address bits 47:32
0x050   ECC_INJECT      RW   error injection, see below
======= =============== ==== ==========================================================

ECC_INJECT makes the next write to one memory of one engine store a word with one or
two bits flipped, so that the error is found when the word is next read. The
register clears its arm bit when the write has happened.

======= =============== ==========================================================
Bits    Field           Meaning
======= =============== ==========================================================
2:0     engine          0 to 5
6:4     memory          0 directory, 1 key store, 2 level 0, 3 level 1, 4 level 2,
                        5 level 3, 6 level 4, 7 metadata
8       arm             set by the host, cleared by the card after the write
9       double          flip the second bit too
23:16   first           bit position of the first flip in the stored code word
31:24   second          bit position of the second flip
======= =============== ==== ==========================================================

A read of an unused address returns 0. A write to QUERY_LIMIT or QUERY_TAG while a
query is armed or running is ignored.

Query states and status codes
-----------------------------

===== ======== ===============================================================
Code  State    Meaning
===== ======== ===============================================================
0     idle     after reset
1     armed    engines clearing, waiting for both halves aligned
2     run      rows are dispatched
3     merge    spilled fragments are merged
4     drain    records are sent
5     done     query ended, status valid
6     abort    engines, FIFOs and spill store are being cleared
===== ======== ===============================================================

A write of arm in idle or done moves to armed. The engines clear, and once both
halves are aligned the state is run. When both end tokens have left all engines the
state is drain (merge first if anything was spilled), and after the end frame is
acknowledged, done. An abort from any state but idle and done moves to abort, which
clears the engines, the row FIFOs and the spill store, retrains both halves and
moves to done with the status code once both halves are aligned again. A reset or a
clock loss of a half, or a loss of alignment, aborts a query that is armed as well as
one that runs. The Ethernet domains and the registers stay up.

====== ==================================
Status Meaning
====== ==================================
0x00   query running or none yet
0x01   done
0x02   spill store overflow
0x03   eviction needed, spill not built
0x10   link A forwarded clock lost
0x11   link B forwarded clock lost
0x12   link A CRC burst
0x13   link B CRC burst
0x14   link A alignment lost
0x15   link B alignment lost
0x20   uncorrectable ECC error
0x21   protocol error (tag, frame count)
0x30   host abort
0x40   link A reset
0x41   link B reset
0x42   core reset
0x43   SDRAM reset
====== ==================================

After an abort the status is kept until the next arm. An aborted query sends no end
frame, so the host learns of it from QUERY_STATE and QUERY_STATUS. A query that ends
normally sends its records and an end frame with status 0x01, or with 0x02 or 0x03
and no records.

Clocks
------

============== ========= ==================================================
Clock          Frequency Source
============== ========= ==================================================
link_a_eclk    300 MHz   forwarded clock A through ECLKSYNCB
link_a_sclk    150 MHz   CLKDIVF (divide by 2) of link_a_eclk
link_b_eclk    300 MHz   as half A
link_b_sclk    150 MHz   as half A
clk_core       87.5 MHz  PLL 1, 25 MHz / 2 x 7, VCO 700 MHz, CLKOP divide 8
clk_sdram      100 MHz   PLL 1, CLKOS divide 7
clk_sdram_capture 100 MHz PLL 1, CLKOS2, phase-shifted read capture
clk_eth_tx     125 MHz   PLL 2, 25 MHz x 5, VCO 500 MHz, CLKOP divide 4
clk_eth_tx90   125 MHz   PLL 2, CLKOS, 90 degrees after clk_eth_tx
clk_eth_rx     125 MHz   RGMII receive clock from the PHY
============== ========= ==================================================

Resets
------

Every clock domain has its own active-low reset, asserted asynchronously and
released synchronously through two flops of that domain. A reset controller on the
25 MHz oscillator clock, which no register resets, produces each domain's reset from
power-up, its PLL's lock and the RESET_CONTROL pulse (16 oscillator cycles). No port
accepts a transfer while the logic behind it is in reset, and an asynchronous FIFO is
reset on both sides together.

=============== ===============================================================
Domain reset    Effect
=============== ===============================================================
link half       its receiver, row FIFO and back channel restart and request
                training; a running query aborts with 0x40 or 0x41
core            query state to done with status 0x42, engines cleared, both halves
                retrained; the Ethernet domains keep running
SDRAM           a running query aborts with 0x43; the controller repeats its
                initialization before it accepts a command
Ethernet rx/tx  frames in flight are dropped; the host recovers by request retry and
                result resend
=============== ===============================================================

A link half is also held in reset while its forwarded clock is missing. A toggle
flop on the half's SCLK, outside the half's reset together with ECLKSYNCB and
CLKDIVF, is sampled in the core domain. The clock is lost when the toggle has not
changed for 64 core cycles, and present again when it has changed in each of 64
consecutive windows of 4 core cycles; the half's reset is then released through a
synchronizer on SCLK. A loss during a query aborts it with 0x10 or 0x11.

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
================= ===== ===== ==========================================

Dispatcher to engine e (core clock): ``in_valid``, ``in_ready`` and the engine input
entry of the hash and dispatch section.

Engine to control (core clock):

================= ===== ===== ==========================================
Port              Dir   Bits  Meaning
================= ===== ===== ==========================================
query_limit       in    5     N
clear             in    1     pulse, start a clear
busy              out   1     clear, read-out or eviction in progress
token_out         out   1     pulse, an end token left the engine
drain_start       in    1     pulse, start read-out
drain_done        out   1     pulse, read-out finished
event_evict       out   1     pulse, an eviction started
event_ecc_fixed   out   1     pulse, a correctable error was fixed
event_ecc_fatal   out   1     pulse, uncorrectable error
================= ===== ===== ==========================================

Engine error injection (core clock, from the register file): ``inject_arm`` (held
until ``inject_done``), ``inject_memory`` (3), ``inject_double``, ``inject_first`` (8),
``inject_second`` (8), and ``inject_done`` (pulse) from the engine. Each engine gets
its own ``inject_arm``.

Control to drain (core clock): ``drain_go`` (pulse, query ended), ``drain_status`` (8,
status for the end frame), ``query_tag`` (8), ``result_ack`` (16), ``resend`` (pulse)
with ``resend_sequence`` (16), ``abort`` (level, drop everything); from the drain
``drain_finished`` (pulse, end frame acknowledged), ``next_sequence`` (16),
``groups_sent`` and ``rows_sent`` (32 each). The drain reads out the engines itself
through their ``drain_start`` and ``drain_done`` ports, one engine at a time.

Engine read-out to drain: ``out_valid``, ``out_ready``, ``out_header`` (1 for the
header beat), ``out_key`` (64), ``out_fill`` (5), ``out_rank`` (64). A header beat
carries key and f; each following entry beat carries one rank word, f of them in
ascending rank.

Engine eviction to spill: ``spill_valid``, ``spill_ready``, ``spill_header`` (1 for
the header beat), ``spill_key`` (64) and ``spill_fill`` (5) on the header beat, then
exactly N beats of ``spill_rank`` (64), slot 0 first in heap array order.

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
