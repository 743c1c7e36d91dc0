Query offload card interface
============================

The card is seen through two LVDS link halves, which carry rows in from the storage
controller and flow control back to it, and a gigabit Ethernet port, which carries
register requests in and responses and query results out. A query is armed through
registers, receives rows on both halves until each half has sent its end frame, and
returns one record per group in result frames that the host acknowledges. The SDRAM,
the PHY management lines and the configuration flash are the remaining ports. This
document gives what a testbench or a host needs at these ports. The internal
structure is in the Query offload card specification.

Ports
-----

Pin sites and banks are in the Pinout document. LVDS inputs use the on-chip 100 ohm
termination. A clock given as "both edges" carries one bit on each edge.

Link half A (bank 7, left side):

============== ===== ======= ============ ==============================================
Port           Dir   Width   I/O standard Clock
============== ===== ======= ============ ==============================================
link_a_clk     in    1 pair  LVDS         forwarded clock, 300 MHz, centre aligned
link_a_data    in    8 pairs LVDS         link_a_clk, both edges (600 Mb/s)
link_a_bc_clk  out   1 pair  LVDS         75 MHz, link_a_sclk divided by 2
link_a_bc_data out   1 pair  LVDS         75 Mb/s, changes on the falling edge of
                                          link_a_bc_clk
============== ===== ======= ============ ==============================================

Link half B (bank 2, right side) has the same ports with ``link_b`` in place of
``link_a``.

SDRAM and oscillator (banks 0 and 1, top side):

============ ===== ===== ============ ==============================================
Port         Dir   Width I/O standard Clock
============ ===== ===== ============ ==============================================
clk_osc      in    1     LVCMOS33     25 MHz
sdram_clk    out   1     LVCMOS33     clk_sdram inverted, 100 MHz
sdram_cke    out   1     LVCMOS33     clk_sdram, sampled on the rising edge of
                                      sdram_clk
sdram_cs_n   out   1     LVCMOS33     as sdram_cke
sdram_ras_n  out   1     LVCMOS33     as sdram_cke
sdram_cas_n  out   1     LVCMOS33     as sdram_cke
sdram_we_n   out   1     LVCMOS33     as sdram_cke
sdram_ba     out   2     LVCMOS33     as sdram_cke
sdram_a      out   13    LVCMOS33     as sdram_cke
sdram_dqm    out   4     LVCMOS33     as sdram_cke
sdram_dq     inout 32    LVCMOS33     clk_sdram_capture in both directions
============ ===== ===== ============ ==============================================

Ethernet PHY (bank 6, left side):

============= ===== ===== ============ ==================================================
Port          Dir   Width I/O standard Clock
============= ===== ===== ============ ==================================================
rgmii_txc     out   1     LVCMOS25     clk_eth_tx, 125 MHz, 2 ns after the data
rgmii_tx_ctl  out   1     LVCMOS25     clk_eth_tx, both edges
rgmii_txd     out   4     LVCMOS25     clk_eth_tx, both edges
rgmii_rxc     in    1     LVCMOS25     125 MHz from the PHY
rgmii_rx_ctl  in    1     LVCMOS25     rgmii_rxc, both edges
rgmii_rxd     in    4     LVCMOS25     rgmii_rxc, both edges
mdio_mdc      out   1     LVCMOS25     clk_core divided by 36 (2.43 MHz)
mdio_io       inout 1     LVCMOS25     changes just after the falling edge of mdio_mdc
phy_reset_n   out   1     LVCMOS25     clk_core, low for 2^20 cycles (12.0 ms) after
                                       configuration, then high
============= ===== ===== ============ ==================================================

The 2 ns of rgmii_txc is the output delay of its I/O cell, 80 steps at an assumed
25 ps per step, so it must be measured on the card and the step count set to suit the
PHY. No output or input delay of the RGMII pins is constrained in the timing run. The
timing budgets of the Ethernet pins and the flash pins are given in the Query offload
card specification, sections Ethernet port and Flash access and boot.

Configuration flash (bank 8, bottom side):

========== ===== ===== ============ ==================================================
Port       Dir   Width I/O standard Clock
========== ===== ===== ============ ==================================================
flash_cs_n out   1     LVCMOS33     clk_core
flash_mosi out   1     LVCMOS33     SPI mode 0, clock clk_core divided by 8 (10.9 MHz)
flash_miso in    1     LVCMOS33     as flash_mosi
========== ===== ===== ============ ==================================================

The flash clock leaves on the dedicated configuration clock pin through USRMCLK and
has no port. The flash pins are configuration pins that are released to
user logic after configuration.

Reconfiguration (bank 1, top side):

============= ===== ===== ============ ==================================================
Port          Dir   Width I/O standard Clock
============= ===== ===== ============ ==================================================
reconfigure_n out   1     LVCMOS33     clk_core, driven low or released (high-Z), never
                                       driven high
============= ===== ===== ============ ==================================================

The board is assumed to wire reconfigure_n to the PROGRAMN pin of the device, with a
pull-up to 3.3 V, as the Pinout document records.

Link
----

Physical layer
~~~~~~~~~~~~~~

Each half has eight data pairs at 600 Mb/s and a forwarded 300 MHz clock. The half
receives one 32-bit link word per cycle of its 150 MHz half clock (SCLK). Lane i (0
to 7) carries bits ``W[4i+3:4i]`` of link word W, sent in the time order
``W[4i+3], W[4i+2], W[4i+1], W[4i]``. The halves are independent streams and are
not deskewed against each other.

The transmitter centres its forwarded clock in the data eye at its pins. The receiver
samples every lane through one fixed delay and trains no sampling point, so each lane
must meet the skew and jitter figures of the sampling window in the Query offload
card specification, section Link receiver half.

Training
~~~~~~~~

While the receiver requests training, the transmitter repeats the training block of
four link words 0x88888888, 0x00000000, 0xFFFFFFFF, 0x00000000, so each lane sees the
16-bit sequence 1000 0000 1111 0000. After it requests training, and after its
reset, the receiver ignores the link for 1,024 SCLK cycles (6.8 us) before it looks
for the training block. The wait is longer than a back-channel word and the forward
flight time together, so the blocks it then counts was sent by a transmitter that
has seen the request. Without it, a receiver that retrains soon after aligning can
align on stale blocks still in flight and accept a frame of the aborted query.

The receiver measures each lane's bit offset against lane 0, which removes lane skew
of up to seven bit times either way and fixes the word boundary. It then checks the
aligned words against the training block, starting at a word 0x88888888. The half is
aligned after 16 consecutive correct blocks, and a wrong word restarts the search.
The receiver then clears the training request and sets the aligned flag in the back
channel. The transmitter finishes its current block and starts the first frame with
sequence number 0. While training is requested the receiver ignores frames. Once it
is aligned, the words 0x88888888, 0x00000000 and 0xFFFFFFFF outside a frame count as
part of the training block and are ignored.

Training resets, on both ends, the frame sequence number, the acknowledgment, the
credit count and the row-frame count of the end-frame check, and it empties the row
FIFO. The transmitter drops the frames it still holds. Training does not reset the
replay count, and it does not end the query at the source, which the run rule of the
back channel does.

The receiver requests training:

* after its reset ends, including the return of its forwarded clock,
* after an abort of a query (both halves),
* after a reset of the core domain, whether or not a query is running (both halves),
* after a loss of alignment.

Alignment is lost when four consecutive link words outside a frame are neither IDLE,
a valid header nor a training word. The count restarts at each good word. A
loss of alignment while a query is active aborts it with the status code of that
half (0x14 or 0x15) before the counters are reset.

Frames
~~~~~~

Between frames the transmitter sends the IDLE word 0xC5C5C5C5. A frame is a header
word, a body and a CRC word. Frames may also follow each other without IDLE words.

====== ============== =====================================================
Bits   Field          Meaning
====== ============== =====================================================
31:28  type           1 row frame, 2 end frame
27:24  count          row frame: rows in the body, 1 to 8; end frame: 0
23:16  tag            query tag
15:0   sequence       frame sequence number, modulo 65,536
====== ============== =====================================================

A valid header is a word of type 1 with a count from 1 to 8, or of type 2 with a
count of 0. The receiver does not check the tag, which is checked in the core. A row
frame's body is four words per row: ``key[63:32]``, ``key[31:0]``, ``value``,
``row_id``. An end frame's body is one word whose bits 15:0 hold the number of row
frames the half sent in the query modulo 65,536, with bits 31:16 zero. The CRC word
is CRC-32/MPEG-2 (polynomial 0x04C11DB7, initial value 0xFFFFFFFF, no reflection, no
final inversion) over the header and body words, each word most significant bit
first.

The row frame with tag 0x01, sequence number 0 and the single row (key
0x0123456789ABCDEF, value 5, row id 7), and the end frame with tag 0x5A, sequence
number 3 and a count of 2, are sent as these link words:

=========== ======================================================
Frame       Link words
=========== ======================================================
row frame   11010000 01234567 89ABCDEF 00000005 00000007 C7CC0785
end frame   205A0003 00000002 7B8CDF60
=========== ======================================================

Sequence, acknowledgment and replay
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The receiver keeps the expected sequence number E. A frame whose CRC is good and
whose sequence number S equals E is accepted. Its rows, or its end marker, are
written into the row FIFO and E is incremented. Every other frame is dropped.

* A frame with a bad CRC, or with ``(S - E) mod 65,536`` from 1 to 32,767, is a loss.
  If no replay request is pending, the receiver makes one by incrementing its 2-bit
  replay count, and the request is then pending.
* A frame with ``(S - E) mod 65,536`` of 32,768 or more is a duplicate and is dropped
  without a replay request.

A pending request is cleared when a frame is accepted, or 512 SCLK cycles after it
was made, so a lost replay is requested again. The replay count is reset only by the
half's own reset.

The acknowledgment sent back is E. The transmitter keeps each sent frame until it is
acknowledged. When the replay count it receives changes, it goes back to the
acknowledgment and sends again from there (go-back-N). It also goes back when the
acknowledgment has not moved for 4,096 of its clock cycles while a sent frame is
unacknowledged. When an acknowledgment passes the next frame the transmitter would
send, it continues from the acknowledgment.

Credits
~~~~~~~

Credits count frames, whatever their row count, and the end frame takes one too. The
receiver grants the cumulative credit limit ``L = P + 32`` (modulo 65,536), where P
is the number of frames whose last FIFO entry the core has read since training. The
transmitter sends a new frame with sequence number S only while ``(L - S) mod 65,536``
is from 1 to 32,768. Replayed frames use the credit they were first sent with. A
frame takes at most eight entries of the 256-entry row FIFO, so 32 frames always fit
and no row is dropped for lack of space. A frame that finds no room in the receiver's
frame buffer is treated as a loss, which the credit limit prevents.

CRC errors
~~~~~~~~~~

A CRC burst is eight or more frames dropped for a bad CRC within a window of 256
received frames. A received frame is any frame whose CRC word was checked,
duplicates included. The window slides by one frame and restarts empty at training.
A burst is reported once when the count reaches eight, and again only after the
count has fallen below eight. A CRC burst while a query is active aborts it with the
status code of the half (0x12 or 0x13).

End of query
~~~~~~~~~~~~

The end frame enters the row FIFO behind the rows sent before it. The receiver
compares the frame count it carries with the number of row frames accepted since
training or since the previous accepted end frame, modulo 65,536, and a mismatch
aborts the query with the protocol error 0x21. A query has ended when the end
markers of both halves have passed all rows ahead of them through all six heap
engines. A half can carry no rows in a query and then sends only its end frame, with
a count of 0.

Back channel
~~~~~~~~~~~~

Each half sends 64-bit words back to back on its back-channel pair, most
significant bit first, from the end of the half's reset. One bit lasts two SCLK
cycles. The data line changes on the falling edge of the back-channel clock and is
sampled on the rising edge. Both outputs are low while the half is in reset with its
forwarded clock running, and keep their last level while the forwarded clock is
stopped.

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

For example, the word with aligned set, replay count 1, limit 0x0020 and
acknowledgment 0 is 0x5A500020000000E3. While train is set, limit and ack carry no
meaning, and a word with train set can still hold the values from before the
training, for example after a core reset. The transmitter takes limit and ack from
the first good word with train clear and aligned set, which carries a limit of 32
and an ack of 0. Every field is cumulative or idempotent, so a transmitter discards
a word with a bad CRC-8 and keeps its last good values. The word in flight at a
reset of the half is cut short, and the transmitter must hunt for the sync byte with
a good CRC-8 again.

Source rules
~~~~~~~~~~~~

The source makes a new frame of the query with tag t only while its last good
back-channel word shows run with tag t. When a good word shows anything else after
the source has made the query's first frame, the rest of the query is dropped.
Frames already sent are kept and replayed until they are acknowledged. Without this
rule a transmitter that is still finishing its training when a query is armed and
aborted does not see the abort, and sends a frame of the aborted query into the next
one.

After a reset the transmitter sends nothing until it sees the training request. It
then sends training blocks and leaves training on the first good word with the
request clear and the aligned flag set, from which it takes the replay count, the
credit limit and the acknowledgment. A reset of the transmitter stops its forwarded
clock for at least 2 us, longer than the receiver's loss detection, so the receiver
is held in reset and retrains when the clock returns.

A back-channel word takes 0.85 us. The credit round trip is under 2 us, about nine
full frames against the 32 frames of the credit limit.

Ethernet
--------

MAC
~~~

The port runs RGMII at 1,000 Mb/s. Multi-byte fields are big-endian, and each
payload starts with a one-byte kind. The card's MAC address is held in MAC_LOW and
MAC_HIGH (reset value 02:00:00:00:00:01), and the EtherType is 0x88B5.

A received frame is accepted when it starts with any number of preamble bytes (0x55)
and the SFD (0xD5) after RX_DV has been low, its FCS is good, RX_ER is not asserted
in any byte from the first preamble byte to the last FCS byte, it is at least 64
bytes long with the FCS, and the receive FIFO
(2,048 bytes) has room for it. There is no upper length limit, but only the first
1,024 bytes are kept. A frame is a register request when its destination is the
card's address or the broadcast address, its EtherType is 0x88B5 and its kind is
0x01. Every other frame is dropped.

A transmitted frame has seven preamble bytes and the SFD, is padded with zero bytes
to 60 bytes before the FCS, and is followed by at least 12 idle byte times. A frame
is sent only when all its words are in the transmit FIFO. Whole frames are taken in
turn, and a waiting register response goes before the next result frame. A payload
shorter than 46 bytes therefore arrives with zero padding, and a host takes the
length of a response or result frame from its content.

A frame that the card cuts after its first preamble byte ends with one byte with both
TX_EN and TX_ER asserted (TX_CTL high at the rising TXC edge and low at the falling
edge), and TX_EN is low from the next byte on. The data of that byte carry no
meaning. The PHY sends it as an error, so the partner drops the frame. A core reset
and an Ethernet transmit reset cut a frame this way. Every frame whose TX_EN falls
without that byte is complete, at least 64 bytes with a good FCS. The one exception
is a loss of PLL 2 lock that stops TXC inside a frame. TX_EN then falls at the first
TXC edge after the clock returns, without the error byte.

========= ============================================================
Kind      Frame
========= ============================================================
0x01      register request, host to card
0x02      register response, card to host
0x10      result data, card to host
0x11      result end, card to host
========= ============================================================

Register requests
~~~~~~~~~~~~~~~~~

======= ===== ==========================================================
Offset  Bytes Field
======= ===== ==========================================================
0       1     kind
1       1     status (response: 0 good, 1 malformed request); request: ignored
2       2     request sequence number
4       2     operation count, 1 to 64
6       8n    operations: op (1 byte, 0 read, 1 write), zero byte,
              address (2 bytes), data (4 bytes)
======= ===== ==========================================================

Operations are issued to the register bus one at a time, in the order of the
request. The response repeats the operations with the read data filled in, and
writes echo their data. The zero byte of an operation is ignored, and the response
repeats that byte as received. Any bytes after the last operation are ignored. The
longest request is 14 + 6 + 64 x 8 = 532 bytes.

A request is malformed when any of these holds:

* its operation count is 0 or more than 64,
* the frame is shorter than 20 + 8n bytes without the FCS, where n is the count,
* one of its n op bytes is neither 0 nor 1,
* one of its n addresses is above 0x0FFF.

A malformed request executes no operation and is answered with kind 0x02, status 1,
its own sequence number and an operation count of 0. It is not stored, does not
change the host address, and its sequence number may be used again by the next
request.

The source address of the latest good request is the host address, to which
responses and results are sent. A response is sent from the card's address at the
time the response was built. The sequence number is compared before the request is
checked. A request whose sequence number equals that of the last good request gets
the stored response again, whatever the new request holds, and no operation is
repeated. The response is sent to the source of the new request and is otherwise
identical byte for byte. The new request also becomes the latest good request for
the host address.
After a reset of the core domain no response is stored and no host is known, so the
first request always executes.

Result frames
~~~~~~~~~~~~~

Result data frame:

======= ===== ==========================================================
Offset  Bytes Field
======= ===== ==========================================================
0       1     kind 0x10
1       1     query tag
2       2     frame sequence number
4       1     record count
5       1     zero
6             records
======= ===== ==========================================================

Every group that received at least one row of the query gives one record. The rows
of a group are ranked in the order of the query (QUERY_ORDER). In the highest order a
row ranks above another when its value is higher, and in the lowest order when its
value is lower. In both orders equal values rank by the lower row id. Rows equal in
value and row id are equal in every output bit, so their order needs no rule. A
record holds the f best rows of its group, where f is the smaller of N and the number
of rows the group received.

Group record:

======= ===== ==========================================================
Offset  Bytes Field
======= ===== ==========================================================
0       8     group key
8       1     f, 1 to 31
9       1     flags: bit 0 saturated, bits 7:1 zero
10      2     zero
12      4     row count
16      8f    f rows, best first, each a value (4 bytes) and a row id
              (4 bytes)
======= ===== ==========================================================

The row count is the number of rows of the query with the group's key, those that
are not among the f rows included. It is at least f. It stops at 0xFFFFFFFF, and
saturated is set exactly when the row count is 0xFFFFFFFF, so a saturated group
received 2^32 - 1 rows or more. One group reaches that after about 61 s of rows at
the full link rate. A row that the link drops and the source replays is counted once.

A record is 16 + 8f bytes, and its multi-byte fields are big-endian like every other
field. A data frame holds at least one record and at most 1,350 payload bytes, which
is up to five records of 31 rows (1,326 bytes). The limit comes from the drain's
frame store, which holds three frames of at most 341 words (1,364 bytes from the
destination address) in two block RAMs. Three frames of the Ethernet maximum would
need 1,137 words.

The engines hold a row as a 64-bit rank word, whose unsigned order is the rank order
of the query. No link or Ethernet port shows it. It appears in the SDRAM, in the
fragments that the card writes there (Query offload card specification, Spill and
merge).

======== =========== ===================== ===================================
Order    QUERY_ORDER Rank word             Row of rank word 0
======== =========== ===================== ===================================
highest  0           ``{value, ~row_id}``  value 0, row id 0xFFFFFFFF
lowest   1           ``{~value, ~row_id}`` value 0xFFFFFFFF, row id 0xFFFFFFFF
======== =========== ===================== ===================================

The row of rank word 0 ranks last in its order, and its rank word is also that of an
empty heap slot. It is returned like any other row whenever it is among the f best.

Result end frame:

======= ===== ==========================================================
Offset  Bytes Field
======= ===== ==========================================================
0       1     kind 0x11
1       1     query tag
2       2     frame sequence number
4       1     status
5       1     zero
6       4     group count
10      4     row count
14      4     record CRC
======= ===== ==========================================================

The frame sequence number starts at 0 in each query and runs without a gap, modulo
65,536, up to the end frame, which is the last frame of the query. The record CRC is
the CRC-32 of Ethernet over all record bytes of the query in frame sequence order. It
is written big-endian like the other fields, which is not the byte order of an FCS.
The group and row counts equal the records sent.

A query that ends with status 0x01 sends its records and an end frame with status
0x01. A query without records, and one that ends with status 0x02, sends
only the end frame, with sequence number 0, counts 0 and record CRC 0x00000000. An
aborted query sends no end frame, and the host learns of it from QUERY_STATE and
QUERY_STATUS.

The same row as the only record of query 0x01 gives these payloads in either order:

=========== ====================================================================
Frame       Payload bytes
=========== ====================================================================
data        10 01 0000 01 00 0123456789ABCDEF 01 00 0000 00000001 00000005
            00000007
end         11 01 0001 01 00 00000001 00000001 5FF3515C
=========== ====================================================================

Query 0x02 with N = 2 in the lowest order, whose only group (key 0x0123456789ABCDEF)
receives the rows (value 5, row id 7), (3, 9) and (3, 2), gives these payloads. In the
highest order the record would hold (5, 7) and then (3, 2).

=========== ====================================================================
Frame       Payload bytes
=========== ====================================================================
data        10 02 0000 01 00 0123456789ABCDEF 02 00 0000 00000003 00000003
            00000002 00000003 00000009
end         11 02 0001 01 00 00000001 00000002 93608947
=========== ====================================================================

The row count of the end frame and ROWS_OUT count the rows in the records (the sum of
f), not the row counts of the groups.

Acknowledgment and resend
~~~~~~~~~~~~~~~~~~~~~~~~~

Sequence numbers are compared modulo 65,536, and frame a is before frame b when
``(a - b) mod 65,536`` is 32,768 or more. The host writes the cumulative
acknowledgment RESULT_ACK, the number of frames of the query it has received in
order. A write that is before the current RESULT_ACK in this order is refused. It leaves
RESULT_ACK unchanged and increments RESULT_REFUSED, because the frames between the two
values have been dropped and their slots reused. A write equal to RESULT_ACK has no
effect. The card keeps each result frame until RESULT_ACK has passed it. It builds
frame s only while ``s < RESULT_ACK + 3`` and sends frame s when it has been built
and ``RESULT_ACK <= s < RESULT_ACK + 3``, in sequence order and each frame whole. A
send pointer that falls behind RESULT_ACK moves up to it.

A write of RESULT_RESEND = s takes effect once the drain has read the frame being
sent, if any, from its frame store. Sending then continues from s, or from
RESULT_ACK when s is before it. When s has not been built yet, the card waits for
it. The frame being sent is the one that the drain reads from its store, which can
follow the frame on the wire, so that frame can arrive twice. For example,
RESULT_RESEND 3 and then 2, written while frame 1 is on the wire and the drain reads
frame 2, give frames 2, 2 and 3 after frame 1. A write outside merge and drain is
ignored, and the next drain starts from frame 0.

A frame sent again is identical byte for byte to its first copy, except for the
destination address after a request from a new host address. The query leaves the
drain state when RESULT_ACK has passed the end frame.

A full result frame takes 1,388 byte times on the wire with preamble, FCS and gap
(11.1 us). Frame s + 3 can be built only after RESULT_ACK has passed frame s, so the
window holds the drain back when the host's turnaround (from the end of frame s on
the wire to its RESULT_ACK write) is longer than the time the drain takes to build
frames s + 1 and s + 2, less the time frame s takes to leave once it is built. A full
frame passes into the transmit FIFO in 5.9 us (two words every three core cycles)
and then takes 11.1 us on the wire, and the fastest build of a full frame is 12.8 us
(f = 1, below), so a turnaround of up to 8.6 us never holds the drain back.

The line limits the result rate by the record size. A frame of r records of f rows
each is 20 + r(16 + 8f) bytes from the destination address, and 24 byte times more
on the wire for FCS, preamble and gap, at 8 ns per byte time on the 1 Gb/s line.
These are the line limits when every record holds f rows:

=== ================= ============= ========= ======== ============ ==============
f   Records per frame Payload bytes Wire time Frames/s Records/s    Result rows/s
=== ================= ============= ========= ======== ============ ==============
1   56                1,350         11.10 us  90,058   5.04 M       5.04 M
4   28                1,350         11.10 us  90,058   2.52 M       10.1 M
8   16                1,286         10.59 us  94,411   1.51 M       12.1 M
16  9                 1,302         10.72 us  93,284   840,000      13.4 M
30  5                 1,286         10.59 us  94,411   472,000      14.2 M
31  5                 1,326         10.91 us  91,642   458,000      14.2 M
=== ================= ============= ========= ======== ============ ==============

The records per frame are ``floor(1,344 / (16 + 8f))``, since the payload header
takes 6 of the 1,350 bytes. At f = 31 the 1,326 payload bytes use 97.2% of the wire
time of the frame.

The read-out of the engines is slower than the line at every f, so it sets the rate
that the card reaches. An engine reads a heap out in 12(N - 1) + 20 core cycles,
whatever the heap's f, because it pops the root N times and each pop waits for its
sift (Query offload card specification, Heap engine, Read-out). The drain writes a
record of f rows into a frame in 4 + 2f cycles and takes the next beat only after
that, so a record of f = N rows takes 12(N - 1) + max(20, 2N + 8) cycles. A frame
adds up to 7 cycles for its header, and each heap of an engine that holds no group
adds 5 cycles, less what the drain's write hides. These are the read-out limits when
every record holds f = N rows, every heap holds a group and the host acknowledges
at once:

=== ================= ============ ==============
f   Cycles per record Records/s    Result rows/s
=== ================= ============ ==============
1   20                4.38 M       4.38 M
4   56                1.56 M       6.25 M
8   108               810,000      6.48 M
16  220               398,000      6.36 M
30  416               210,000      6.31 M
31  430               203,000      6.31 M
=== ================= ============ ==============

The cycle counts are derived from the RTL of b6c9c16 cycle by cycle. The top-level
case rate_random (N = 8 and f = 8 in all of its 500 groups, run on b6c9c16 with
``python3 scripts/run_tests.py --run-options +trace rate_random``) received its data
frames of 16 records 19.83 us apart while the drain read one engine, which is
807,000 records/s and 108.4 cycles per record with the header of each frame. Over
the whole query they came 20.23 us apart (791,000 records/s), because an engine
hands out its heaps in order after a clear, so its unused heaps come last in its
read-out and add 2 to 3 us at each change of engine. In merge each pass reads the
engines out at the same rates, and no record is built while a pass reads its
fragments, sends them through the engines and clears them (1,026 cycles), so a merge
sends its records in bursts at these rates and more slowly on average.

The result rows leave at most at about 6.5 M/s, less than half of what the line
carries and a tenth of the 70.6 M rows/s that the link halves deliver, so a query
whose groups keep many rows each can take longer to send than to receive.

Registers
---------

Registers are 32 bits at word addresses. A read of an unused address, of a
write-only register or of an unused bit returns 0. A write to a read-only register or
an unused address has no effect. A register access takes two core cycles, except
a read of IMAGE, which takes three, and the waits given for FLASH_DATA, RESET_CONTROL
and RESET_CAUSE.

======= =============== ==== ============= ================================================
Address Name            Kind Reset         Meaning
======= =============== ==== ============= ================================================
0x000   ID              RO   0x514F4331    card identity
0x001   IMAGE           RO   see Images    identity of the running image
0x002   SCRATCH         RW   0             no effect
0x004   QUERY_CONTROL   WO                 bit 0 arm, bit 1 abort
0x005   QUERY_LIMIT     RW   1             bits 4:0 N, 1 to 31
0x006   QUERY_TAG       RW   0             bits 7:0 query tag
0x007   QUERY_ORDER     RW   0             bit 0 order, 0 highest, 1 lowest
0x008   QUERY_STATE     RO                 state code
0x009   QUERY_STATUS    RO                 status code of the current or last query
0x00A   ROWS_IN         RO   0             rows accepted by an engine, cleared at arm
0x00B   GROUPS_OUT      RO   0             records written into result frames
0x00C   ROWS_OUT        RO   0             rows written into result records
0x00D   EVICTIONS       RO   0             evictions, cleared at arm
0x00E   ECC_CORRECTED   RO   0             corrected errors since the core reset
0x010   LINK_A_STATUS   RO                 bit 0 aligned, bit 1 clock present,
                                           bit 2 training (the inverse of bit 0)
0x011   LINK_A_CRC      RO   0             frames dropped for a bad CRC
0x012   LINK_A_REPLAY   RO   0             replay requests
0x013   LINK_A_FRAMES   RO   0             frames accepted
0x018   LINK_B_STATUS   RO                 as half A
0x019   LINK_B_CRC      RO   0             as half A
0x01A   LINK_B_REPLAY   RO   0             as half A
0x01B   LINK_B_FRAMES   RO   0             as half A
0x020   RESULT_ACK      RW   0             bits 15:0 result frame acknowledgment,
                                           cleared at arm, a write before it refused
0x021   RESULT_RESEND   WO                 bits 15:0 resend from this sequence number,
                                           a write outside merge and drain ignored
0x022   RESULT_NEXT     RO   0             bits 15:0 result frames built
0x023   RESULT_REFUSED  RO   0             RESULT_ACK writes refused, cleared at arm
0x028   RESET_CONTROL   WO                 bits 5:0 domains to reset
0x029   RESET_CAUSE     RO   0x111111      causes of the last resets, cleared on read
0x030   MDIO_CONTROL    RW   0             PHY management operation
0x031   MDIO_STATUS     RO                 bit 31 busy, bits 15:0 last read data
0x038   FLASH_CONTROL   RW   0             bit 0 select
0x039   FLASH_DATA      RW   0             bits 7:0 byte to send or byte received
0x03A   FLASH_STATUS    RO                 bit 0 busy, bit 1 refused
0x03B   RECONFIGURE     RW   0             write 0x424F4F54 to reload the device, read
                                           bit 0 pending, bit 1 refused
0x040   MAC_LOW         RW   0x00000001    card MAC address bits 31:0
0x041   MAC_HIGH        RW   0x00000200    bits 15:0 card MAC address bits 47:32
0x050   ECC_INJECT      RW   0             error injection
======= =============== ==== ============= ================================================

Query registers
~~~~~~~~~~~~~~~

Both bits of QUERY_CONTROL may be written together. Arm is taken only in the states
idle and done, and abort only while a query is active (armed, run, merge or drain).
QUERY_LIMIT, QUERY_TAG and QUERY_ORDER are the settings of the next query. A write of
them is taken in every state, and a read returns the value last written. The arm
copies all three together, and the query uses only those copies from its arm until
the next arm, so the host can write the settings of the next query while the results
of the current one are still being sent (Query settings, below). A QUERY_LIMIT write
of 0 or of a value above 31 is ignored, and so are bits 31:8 of a QUERY_TAG write and
bits 31:1 of a QUERY_ORDER write.

GROUPS_OUT, ROWS_OUT and RESULT_NEXT are set to 0 when the query enters merge or
drain and keep their values after it ends or is aborted. At the end of a query
GROUPS_OUT and ROWS_OUT equal the counts of the end frame.

The link counters count since the half's reset, which includes a loss of its
forwarded clock, and keep counting through a retrain. The core copies all three from
the half by a handshake, a new copy about every 0.16 us, so a read returns a value
that the half held. They read 0 only while the half is in reset and after a core
reset, in both cases until the first copy.

Reset registers
~~~~~~~~~~~~~~~

A write of RESET_CONTROL pulses the reset of each domain whose bit is set, for 16
cycles of the 25 MHz oscillator. A write with bits 5:0 all zero does nothing. The
core reset starts 1,024 oscillator cycles (40.96 us) after the write, so that the
response of the write leaves the card first. A RESET_CONTROL write completes at the
earliest 32 core cycles after the previous one.

===== ======================
Bit d Domain
===== ======================
0     link half A
1     link half B
2     core
3     SDRAM
4     Ethernet receive
5     Ethernet transmit
===== ======================

RESET_CAUSE has four bits per domain, at bits 4d+3 to 4d.

====== ======================================================================
Bit    Cause
====== ======================================================================
4d     power-up
4d+1   clock lost: PLL 1 unlocked (core, SDRAM), PLL 2 unlocked (Ethernet
       transmit), forwarded clock absent (link halves)
4d+2   RESET_CONTROL
4d+3   zero
====== ======================================================================

A cause is set when its reset starts, which for a core reset asked for by
RESET_CONTROL is at the end of the delay. A read of RESET_CAUSE takes the bits from
the reset controller, which runs on the oscillator clock, and waits for them for up
to 0.4 us. It returns every cause set before the take and clears those bits. A cause
set in the oscillator cycle of the take or later stays set for the next read, so each
cause is returned by exactly one read. A core reset loses the responses still in the
card, and the causes that they carry are set again, so the next read returns them as
well. The causes of responses that have left the card are not set again, whatever
later reads are in flight. A response lost in an Ethernet transmit reset counts as
still in the card until the next response has left, which is the stored one when the
host retries. A read made during the delay of a core reset asked for by RESET_CONTROL
returns 0 and takes nothing, so the first read after the reset returns every cause. A
cause is still returned by two reads when the core reset starts, or a lock loss of
PLL 1 stops the core clock, less than 54 ns after the response that carried it has
left the card.

PHY management
~~~~~~~~~~~~~~

======= ====== ==================================================================
Bits    Field  Meaning
======= ====== ==================================================================
31      start  1 starts the operation, reads as 0
30      write  1 write, 0 read
25:21   phy    PHY address
20:16   reg    register address
15:0    data   write data
======= ====== ==================================================================

This is MDIO_CONTROL. A write while MDIO_STATUS shows busy is ignored. The operation
is a clause 22 frame with a preamble of 32 ones. Busy is high from the start to the
end of the frame, and the read data keeps the last value read.

Flash access
~~~~~~~~~~~~

The host drives the configuration flash one byte at a time. Writing select 1 starts
a command, and the chip select is asserted with its first byte. Each FLASH_DATA write
while select is 1 sends bits 7:0. A read of FLASH_DATA returns the byte received
during the last byte sent. A FLASH_DATA access completes only after the byte before
it has been sent, so a request may list whole commands without polling. Writing
select 0 ends the command and raises the chip select once the byte being sent has
left, even when select is written 1 again before that, and the chip select then
stays high for at least 8 core cycles. FLASH_STATUS shows busy until then.

The first byte of a command is its opcode. Only these opcodes are sent: 0x03, 0x0B
(read), 0x05, 0x35 (status), 0x9F, 0x90, 0xAB, 0x4B, 0x5A (identification), 0x06,
0x04 (write enable and disable), 0x66, 0x99 (reset), 0x02 (page program) and 0x20,
0x52, 0xD8 (erase). For program and erase the first address byte must be 0x40 or
more, which places the address in the update image at 0x400000 and above. A refused
opcode is not sent. A refused address byte is not sent either, and the chip select
is raised after the opcode, so the flash drops the command. A refusal sets refused,
and further FLASH_DATA writes are ignored until select is written 0 and then 1, which
clears refused.

Images
~~~~~~

The flash holds two images of one routing, which differ in the identity word that
IMAGE returns and in the USERCODE that the device returns to the JTAG USERCODE
instruction. A configuration that has not been through ``make flash``, such as the
output of place and route loaded over JTAG, and the RTL in simulation return the
unpatched word.

================ ================= ========== ==========
Image            Flash addresses   IMAGE      USERCODE
================ ================= ========== ==========
golden           0x000000-0x3FFFFF 0x514F4347 0x514F4347
update           0x400000-0x7FFFFF 0x514F4355 0x514F4355
unpatched                          0xBB2AAFDE
================ ================= ========== ==========

Reconfiguration
~~~~~~~~~~~~~~~

A write of the key 0x424F4F54 to RECONFIGURE requests a reconfiguration. Any other
value written has no effect. A request that is taken sets pending and clears refused.
4,096 core cycles (46.8 us) after the write, so that its response has left the card,
reconfigure_n is driven low for 1,024 core cycles (11.7 us) and then released, and
pending falls. The device then loads the image that the running image names (the
update image from the golden one, and the golden image from the update one), and
IMAGE tells the host which one runs once the card answers again, which is the golden
image after a failed load of the update. A reload starts the card as at power-up, so
RESET_CAUSE reads 0x111111 after it. A card that answers after the pulse with pending
clear and without those causes has no PROGRAMN connection, or the device did not act
on the pulse.

A request is refused, and refused is set, while FLASH_CONTROL select is 1 or
FLASH_STATUS shows busy. While a request is pending, FLASH_DATA writes send nothing,
so no flash command can start or continue before the device takes the flash. A key
write while a request is pending changes nothing. A core reset cancels a pending
request and releases reconfigure_n at once.

reconfigure_n is released (high-Z) whenever no pulse is being driven, in particular
during configuration, while the core is in reset and after power-up, so only the
board pull-up sets its level then. It is never driven high.

Error injection
~~~~~~~~~~~~~~~

ECC_INJECT makes the next write to one memory of one engine store a word with one or
two bits flipped, so that the error is found when the word is next read. The card
clears the arm bit when the write has happened.

======= =============== ==========================================================
Bits    Field           Meaning
======= =============== ==========================================================
2:0     engine          0 to 5
7:4     memory          0 directory, 1 key store, 2 level 0, 3 level 1, 4 level 2,
                        5 level 3, 6 level 4, 7 metadata, 8 row count store
8       arm             set by the host, cleared by the card after the write
9       double          flip the second bit too
23:16   first           bit position of the first flip in the stored code word
31:24   second          bit position of the second flip
======= =============== ==========================================================

The stored code word holds the data in its low bits and the check bits above them.
It is 104 bits wide in the directory, 72 in the key store and the levels, 25 in the
metadata and 39 in the row count store. A position at or past the width flips
nothing, so a double flip with one such position acts as a single flip.

A write while arm is set is ignored. A write that sets arm with engine 6 or 7, or
with memory 9 to 15, stores the other fields and leaves arm clear. The flip lands on
the first write of the chosen memory that is made four or more core cycles after the
ECC_INJECT write is taken. That can be a write of the clear that arm starts, so an
injection meant for a query's data is written once the state is run.

The engine also passes the newest row count of a heap from row to row, so a flipped
word of the row count store can be overwritten by a newer count before any row uses
it. The flip then raises no correction and no error, and the row count of the record
is exact. A flipped count word that the engine uses before it is overwritten gives
the outcome of the other memories: a single flip is corrected and counted in
ECC_CORRECTED, and a double flip aborts the query with 0x20.

Query states and status codes
-----------------------------

===== ======== ===============================================================
Code  State    Meaning
===== ======== ===============================================================
0     idle     after power-up
1     armed    engines clearing, waiting for both halves aligned
2     run      rows are dispatched
3     merge    spilled fragments are merged and their records sent
4     drain    records are sent
5     done     query ended, status valid
6     abort    engines, FIFOs and spill state are being cleared
===== ======== ===============================================================

A write of arm in idle or done moves to armed, copies the query settings and sets
QUERY_STATUS, ROWS_IN, EVICTIONS, RESULT_ACK and RESULT_REFUSED to zero. The engines
clear, and the state is run once the clear has finished, both halves report aligned
and 64 core cycles have passed since the last retrain request. When both end markers
have left all six engines the state is merge if the query has spilled without
overflow, and drain otherwise. In merge the records are sent while the spilled groups
are merged, and the state is drain once the last of them has been read out. When
RESULT_ACK has passed the end frame it is done.

An abort cause while a query is active moves to abort. Causes outside an active
query are ignored, and so are all causes while the state is abort. Abort clears the
engines, the row FIFOs and the dispatcher, retrains both halves, drops the results,
and moves to done once the engines have cleared and both halves are aligned again.
When several causes occur in one cycle, the status is the lowest of their codes.
After an abort the status is kept until the next arm. The Ethernet domains and the
registers stay up throughout.

====== ===========================================================================
Status Meaning
====== ===========================================================================
0x00   query running, or none since power-up
0x01   done
0x02   spill store overflow, which does not occur below 256,256 evictions at N of
       30 or less and 252,160 at N = 31
0x10   link A forwarded clock lost
0x11   link B forwarded clock lost
0x12   link A CRC burst
0x13   link B CRC burst
0x14   link A alignment lost
0x15   link B alignment lost
0x20   uncorrectable ECC error
0x21   protocol error: wrong tag at the dispatcher or end frame count mismatch
0x30   host abort
0x40   link A reset by RESET_CONTROL
0x41   link B reset by RESET_CONTROL
0x42   core reset
0x43   SDRAM reset by RESET_CONTROL
====== ===========================================================================

After a core reset the state is done with status 0x42, whether or not a query was
running, and both halves retrain. This already reads so in the first cycle after the
reset ends. Only the power-up reset leaves the state idle with status 0x00. A link
half that loses its forwarded clock is reset and aborts an active query with 0x10 or
0x11. A loss of PLL 1 lock resets the core and the SDRAM domain, which reads as a
core reset.

Ordering and concurrency
------------------------

Rows and end frames
~~~~~~~~~~~~~~~~~~~

========================================= ===========================================================
Case                                      Outcome
========================================= ===========================================================
two rows of one group on one half         processed in the order sent. The record holds the N best
                                          of the rows sent and their count, and does not depend on
                                          their order.
two rows of one group, one on each half   the order between the halves is free. The record is the
                                          same for either order, because rows with equal rank words
                                          are equal in every output bit.
an end frame and the rows before it       every row accepted before the half's end frame is in the
                                          result. The end marker travels behind those rows through
                                          the row FIFO and each engine.
end frame of one half, rows of the other  the other half's rows are still taken and are in the
                                          result. The query ends only after both end markers have
                                          left all six engines.
entries of a half after its end frame     held until the next arm. An entry whose tag is not that
                                          query's tag then aborts it with 0x21.
========================================= ===========================================================

Results
~~~~~~~

========================================= ===========================================================
Case                                      Outcome
========================================= ===========================================================
order of records in the result            free. It depends on hash placement and eviction history.
                                          The rows within a record are best first.
resend written while a frame is sent      the frame runs to its last word. Sending then continues
                                          from the resend number, or from RESULT_ACK when that is
                                          later.
two resends while a frame is sent         the later one is taken once the drain has read the frame
                                          being sent, which can be the frame after the one on the
                                          wire, so that frame can arrive twice.
RESULT_ACK past the frames received       the frames in between are skipped, because the send
                                          pointer moves up to RESULT_ACK. The host must write only
                                          the count of frames it has received in order.
RESULT_ACK lower than its last value      refused and counted in RESULT_REFUSED. RESULT_ACK keeps
                                          its value, and no frame that it has passed is sent again.
                                          A resend from a number before RESULT_ACK continues from
                                          RESULT_ACK.
RESULT_ACK written outside a query        taken, and cleared again at the next arm. It sends and
                                          builds nothing.
RESULT_ACK written in armed or run        taken, so the drain later skips the frames below it, as
                                          for a RESULT_ACK past the frames received.
request from a new host address           every frame that leaves after the response to that
                                          request goes to the new address, frames built earlier
                                          and frames sent again included.
========================================= ===========================================================

Query settings
~~~~~~~~~~~~~~

N, the tag and the order of a query are the values of QUERY_LIMIT, QUERY_TAG and
QUERY_ORDER in the cycle of its arm. Every use during the query takes these copies:
the tag check of the dispatcher, the tag of the back channel, the rank words and
the N slots of the heaps, the fragments written and read in the SDRAM, the decoding
of the rank words and the tag of every result frame. A write of a setting therefore
never changes the query that runs, and the next arm takes it.

========================================= ===========================================================
Case                                      Outcome
========================================= ===========================================================
setting written in idle or done           taken. The next arm uses it.
setting and arm in one request            the arm uses the values written before it in the request.
                                          A write after the arm is kept for the next query.
setting written in armed or run           taken. The query keeps its copies, so entries are still
                                          checked against the tag of its arm and rows are ranked in
                                          the order of its arm.
setting written in merge                  taken. The flush and the merge read every fragment with
                                          the N of the arm, which is the N it was written with, so
                                          the records are those of the query's own settings.
setting written in drain                  taken. The records, their order of rows and the tag of
                                          every frame, the end frame included, stay those of the
                                          arm, also for frames sent again by RESULT_RESEND.
setting written in abort                  taken. The next arm uses it.
QUERY_LIMIT of 0 or above 31              ignored in every state. The register keeps its value.
========================================= ===========================================================

Abort and the end of a query
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A query has ended when RESULT_ACK passes its end frame, or when it is aborted. The
host sees the end in QUERY_STATE. After the end the query no longer takes an abort
cause, so its status can only change at the next arm or at a core reset.

========================================= ===========================================================
Case                                      Outcome
========================================= ===========================================================
abort in armed or run                     the query moves to abort with the status of the cause. The
                                          row FIFOs and the dispatcher are emptied, rows still sent
                                          for the query are dropped by the source rules, and no
                                          result frame is built.
abort in merge or drain                   building stops and every frame that has not begun to leave
                                          is dropped. A frame has begun to leave once the drain reads
                                          it from its frame store, and it is sent whole. It can reach
                                          the host after the response to an abort written by the
                                          host, and it can be the end frame, which the host drops as
                                          for an abort before RESULT_ACK passes the end frame. No end
                                          frame is built after the abort, and the state moves to done
                                          with the abort status.
abort before RESULT_ACK passes end frame  the query is aborted, also after its end frame was sent.
                                          The host must drop the end frame it holds and take the
                                          status from QUERY_STATUS.
abort after RESULT_ACK passed end frame   ignored, also when it follows the RESULT_ACK write in the
                                          same request. The status stays that of the end frame.
                                          This holds for every abort cause, the links included.
abort as both end markers leave engines   the abort is taken and no result is sent.
arm and abort written together            in idle or done the query is armed and then aborted, and
                                          it ends in done with 0x30 without taking a row. In an
                                          active query the arm is ignored and the abort is taken.
abort and a core reset                    the core reset ends every query with 0x42, also one that
                                          an abort has already ended in the 40.96 us before the
                                          reset.
the spill store after an abort            empty. Fragments of the aborted query never reach the
                                          result of a later one.
========================================= ===========================================================

Register requests
~~~~~~~~~~~~~~~~~

Requests are executed one at a time in the order they arrive. A request that arrives
while another executes waits in the receive FIFO, and a frame for which the FIFO has
no room is dropped whole. Within a request each operation completes before the next
is issued, so a read sees the writes listed before it.

========================================= ===========================================================
Case                                      Outcome
========================================= ===========================================================
two requests in flight                    executed in the order they arrive, and answered in that
                                          order. The later one sees every write of the earlier.
request sent again, no request between    answered from the stored response, and no operation is
                                          repeated.
request sent again after a later request  executed again, because only the response of the last
                                          good request is stored. A host that may retry a request
                                          must wait for its response before it sends the next.
retry from another source address         the stored response is sent to the source of the retry,
                                          which becomes the host address. Nothing else in the
                                          response changes.
malformed request between two requests    answered with status 1. It is not stored and does not
                                          change the host address, so a retry of the request before
                                          it still gets the stored response.
request during a core reset               lost together with the stored response. A retry executes
                                          again.
========================================= ===========================================================

========================== ===============================================================
Register                   Write during a query
========================== ===============================================================
SCRATCH                    takes effect at once
QUERY_CONTROL              arm is ignored unless the state is idle or done. Abort is taken
                           in armed, run, merge and drain, and ignored in idle, done and
                           abort.
QUERY_LIMIT, QUERY_TAG,    taken at once in every state and used from the next arm. The
QUERY_ORDER                running query keeps the copies of its arm (Query settings)
RESULT_ACK                 takes effect at once in any state, unless it is before RESULT_ACK,
                           when it is refused. It is cleared at arm.
RESULT_RESEND              takes effect once the drain has read the frame being sent. A
                           write outside merge and drain is ignored.
RESET_CONTROL              takes effect in any state. A link or SDRAM bit aborts an active
                           query with 0x40, 0x41 or 0x43, and a core bit ends it with 0x42
                           after the delay. A write with bits 5:0 zero does nothing.
MDIO_CONTROL               ignored while busy, otherwise taken at once. It does not affect
                           the query.
FLASH_CONTROL, FLASH_DATA  taken at once. They do not affect the query.
RECONFIGURE                taken in any state. The query runs on until the pulse, and the
                           reload ends it with no end frame. Results that the host has not
                           received by then are lost.
MAC_LOW, MAC_HIGH          written in one request, they change the card address as a whole
                           once the request has executed. Every frame comes from the address
                           before the request or the one after it, never from a mix of the
                           two, and the response of the request comes from the new address.
                           Frames built earlier keep the source address they were built with,
                           also when they are sent again. The destination filter takes the
                           new address for every frame that arrives after the request.
ECC_INJECT                 ignored while arm is set. Otherwise the flip lands on the first
                           write of the chosen memory four or more core cycles later.
========================== ===============================================================

A host that writes only one of MAC_LOW and MAC_HIGH in a request gives the card an
address made of the new half and the old one until the other half is written.

Flash commands of different requests meet only through select. A command stays open
from one request to the next until select is written 0. Bytes that a later request
sends while it is open, an intended opcode included, continue that command. A core reset raises the chip
select at once, and the flash drops a program or erase cut in a byte.

A reconfiguration request meets a flash command only through the guard of
RECONFIGURE. The request is refused while a command is open or its chip select is
still in its high time, and no byte is sent while a request is pending. The card
cannot see a program or erase that the flash is still executing after its chip select
has risen, so the host must read the flash status (0x05) until write in progress is
clear before it writes the key, because the device reads the flash as soon as it
acts on the pulse.

Resets
~~~~~~

No port accepts a transfer while the logic behind it is in reset. The table gives
the outcome of a reset of one domain alone.

================== ======================================= ==========================================
Domain             During a register request               During a result frame
================== ======================================= ==========================================
link half          the request completes                   no effect on the frame. When the reset
                                                           comes from RESET_CONTROL or a clock loss
                                                           during drain, the query aborts as in
                                                           abort during drain.
core               the request in progress is lost, the    frames in the transmit FIFO are lost, and
                   stored response and the host address    a frame on the wire when the FIFO is
                   are forgotten. A retry executes again.  cleared ends there with a byte with
                                                           TX_ER, so the host drops it. The query
                                                           ends with 0x42 and no end frame.
SDRAM              the request completes. A RESET_CONTROL  the query aborts with 0x43 as in abort
                   write aborts an active query with       during drain.
                   0x43.
Ethernet receive   the frame being received is dropped.    no effect
                   The stored response and the host
                   address are kept, so a retry of an
                   executed request gets the stored
                   response.
Ethernet transmit  a response still being written into     the frame on the wire ends with a byte
                   the FIFO is written again in full       with TX_ER, so the host drops it, and
                   after the reset. A response cut on the  frames in the transmit FIFO are lost. The
                   wire is recovered by a retry, which     rest of a frame the drain is still sending
                   gets the stored response.               is read and dropped. The host recovers
                                                           with RESULT_RESEND.
================== ======================================= ==========================================

A core or Ethernet transmit reset cuts at most one frame, the one on the wire, and
what reaches the host of it is its head. Every later frame leaves whole, with its own
preamble and FCS, so no part of a cut frame arrives as a frame of its own.

After a core reset the first request always executes, because no response is
stored. A RESET_CONTROL write that asks for a core reset is answered before the
reset starts.

Register accesses that meet a reset in progress, or a link counter that meets a
retrain, give these outcomes.

========================================= ===========================================================
Case                                      Outcome
========================================= ===========================================================
RESET_CAUSE read in a reset pulse         the RESET_CONTROL cause of a link half, the SDRAM or an
                                          Ethernet domain is returned, because it is set when the
                                          pulse starts.
RESET_CAUSE read in the core reset delay  it returns 0 and takes nothing. The core cause is set
                                          when the core reset starts, and the first read after the
                                          reset returns it with every other cause.
RESET_CAUSE response lost in a core reset the causes that it carries are set again, so the next read
                                          returns them too. Causes of responses that have left are
                                          not set again, also while later reads are in flight.
second core bit written in the delay      the delay starts again from the second write.
requests in the core reset delay          executed as usual. A response still in the card when the
                                          reset starts is lost.
link counters during a retrain            they keep counting, because a retrain does not reset the
                                          half.
link counters during a reset of the half  they read 0 until the half has left its reset and the
                                          core has taken the first copy.
three link counters in one request        each read returns a copy that the half held. Two reads can
                                          return different copies, so the counters need not agree
                                          with each other.
========================================= ===========================================================
