# Ethernet and reset fault cases

Three faults of the RTL of b6c9c16 show at the card's pins and registers. Each has a case
of the ci set that fails on that RTL for its fault and is meant to pass once the RTL
keeps the rule. The RTL was not changed here. The testbench commands that the cases
need (`core_cut`, `cause_cut` and `rx_error`) and the pin monitor's use of earlier whole
frames came in 52c0ef7, and the cases in 57c4b43. Every figure below is from Verilator.

## Core reset cut with two error bytes (core_reset_cut)

The Query offload card interface (Ethernet, MAC) requires a frame that the card cuts to
end with exactly one byte with TX_EN and TX_ER, and TX_EN low from the next byte on,
also for a core reset. On a core reset `tx_path_up` clears the transmit FIFOs at once,
while the transmit MAC sees it two clk_eth_tx flops later. In between the MAC can find
its word register empty in DATA and send an underrun byte with TX_EN and TX_ER, and the
flush then adds its own cut byte.

The case runs 26 queries. In each the host writes no RESULT_ACK until the third result
frame has begun, writes the core bit of RESET_CONTROL, and sends RESULT_RESEND 0 a lead
before the core reset is due (40.96 us after the first byte of the write on the receive
pins). The reset then cuts the resent first frame, 1,352 bytes long and already received
whole once. The leads run every 8 ns from 6,000 to 6,160 ns, the 160 ns after which the
phases of the FIFO word, the core clock and the oscillator edge of the reset repeat, and
then 9,000, 12,000, 15,000, 16,300 and 16,420 ns. The pin monitor fails a cut frame whose
error byte is followed by a byte with TX_EN, and one that ends without an error byte
unless it is whole with a good FCS. A 27th query runs clean.

    1056266000 ps: pins: byte 45 after the error byte at 44, TX_ER 1
    1056266000 ps: pins: ERROR TX_EN not low in the byte after the error byte
    1056274000 ps: pins: frame cut with TX_ER at byte 44, kind 10
    1056274000 ps: pins: cut 5 is the head of an earlier whole frame of 1352 bytes
    pins: 342 frames, 26 cut with TX_ER, 26 expected
    tb: FAIL, 7 errors, at 4604.5 us

Seven of the 26 cuts end with two error bytes, always at an error byte whose index is a
multiple of four (the first byte of a FIFO word), and not at every such index:

| Lead (ns) | Error byte | Error bytes on b6c9c16 |
|---|---|---|
| 6,000 to 6,032 | 43, 43, 42, 46, 47 | 1 each |
| 6,040 and 6,048 | 44, 48 | 2 each |
| 6,056 to 6,072 | 50, 48, 52 | 1 each |
| 6,080 | 52 | 2 |
| 6,088 to 6,144 | 52, 55, 56, 55, 58, 58, 58, 62 | 1 each |
| 6,152 and 6,160 | 60, 60 | 2 each |
| 9,000 | 418 | 1 |
| 12,000 and 15,000 | 792, 1,164 | 2 each |
| 16,300 and 16,420 | 1,331, 1,344 | 1 each |

The error byte is counted from 0 at the first preamble byte, so the data run from byte
8 to byte 1,347 and every cut is in the data.

No lead tried placed a cut on an index of 4k + 1 (the second byte of a FIFO word), so
that phase is not covered, and the cause was not looked for. No cut on b6c9c16 ended
without an error byte.

## RESET_CAUSE read lost in a core reset (reset_cause_cut)

The interface (Registers, Resets) requires every cause to be returned by exactly one
read, and the taken bits to be set again when a core reset starts before the read has
been answered. The reset controller gives the bits back only while `clear_acknowledge`
is high, which ends about 0.2 us after the read starts, while the response is still
built and queued. A core reset in that time loses the response and the bits.

Before query 0 the case makes 99 rounds. Each reads RESET_CAUSE to clear it, writes the
Ethernet receive bit of RESET_CONTROL (cause bit 18), writes the core bit 3 us later,
and sends one RESET_CAUSE read a lead before the core reset is due, every 8 ns from 120
to 904 ns. The host does not wait for that response. 3 us after the reset is due it
makes the access of a domain reset and reads RESET_CAUSE twice. The core cause (bit 10)
must be in the first read after the reset and not in the timed read, bit 18 in exactly
one of the timed read (when answered) and the first read after, and neither bit in the
last read.

    251304000 ps: host: RESET_CAUSE read 287 sent 144 ns before the core reset is due
    259200000 ps: host: RESET_CAUSE read before the reset unanswered, 000400 and 000000 after it
    259200000 ps: host: ERROR the Ethernet receive cause taken by a read cut by the core reset was lost
    tb: FAIL, 87 errors, at 5790.0 us

| Lead (ns) | Timed read | Reads after the reset | b6c9c16 |
|---|---|---|---|
| 120 to 136 | no response | 0x040400, 0 | passes |
| 144 to 808 | no response | 0x000400, 0 | fails, bit 18 lost |
| 816, 832, 848 | 0x040000 | 0x000400, 0 | passes |
| 824, 840, 856 | no response | 0x000400, 0 | fails, bit 18 lost |
| 864 to 904 | 0x040000 | 0x000400, 0 | passes |

Below 144 ns the read is taken after the reset has started and the bits stay set for
the next read. From 816 to 856 ns the outcome changes with every 8 ns step, as the
response leaves the card before the reset starts or not.

The lead counts from the first byte of each request on the pins to 40.96 us after the
first byte of the core write. The window found with it is 144 to 856 ns, and the case
covers it with 40 ns or more on each side.

## RX_ER in the preamble or the SFD (receive_error_preamble)

The interface (Ethernet, MAC) accepts a frame only when RX_ER is not asserted in any of
its bytes, and IEEE 802.3 (clauses 22 and 35) makes RX_ER with RX_DV a frame error. The
receive MAC collects RX_ER only after the SFD. The host now sends a request with 0 to 7
preamble bytes and RX_CTL high at the rising and low at the falling RXC edge on one
chosen byte. Each request writes SCRATCH with a new value. It must get no response
within 20 us, and a clean read of SCRATCH right after must be answered without a retry
and return the old value.

    33424000 ps: host: request 261 with 2 preamble bytes and RX_ER on byte 2
    34984000 ps: host: ERROR a request with RX_ER on one of its bytes was answered
    36584000 ps: host: ERROR a request with RX_ER on one of its bytes wrote SCRATCH
    tb: FAIL, 20 errors, at 218.0 us

| Preamble bytes | Byte with RX_ER | b6c9c16 |
|---|---|---|
| 2 | 2 (second 0x55) | answered, SCRATCH written |
| 2 | 1 | answered, SCRATCH written |
| 2 | 3 (SFD) | answered, SCRATCH written |
| 1 | 1 | answered, SCRATCH written |
| 7 | 1 | answered, SCRATCH written |
| 7 | 4 | answered, SCRATCH written |
| 7 | 7 | answered, SCRATCH written |
| 7 | 8 (SFD) | answered, SCRATCH written |
| 3 | 4 (SFD) | answered, SCRATCH written |
| 0 | 1 (SFD) | answered, SCRATCH written |
| 7 | 9 (first data byte) | dropped |
| 7 | last FCS byte | dropped |

## Copies of the RTL

To see that the cases can pass, they were run on copies of rtl/ under build/copies/
(`--rtl-list` and `--work` of the runner). These copies are not the repair of the RTL.
In the first, the transmit MAC ends the frame at its first underrun byte and goes to its
gap, the receive MAC carries RX_ER from the first preamble byte into the frame error,
and the reset controller keeps the give-back open for 18 oscillator cycles after the
take. The other two keep it for 21 and 22 cycles.

| Case | b6c9c16 | copy, 18 cycles | copy, 21 cycles | copy, 22 cycles |
|---|---|---|---|---|
| core_reset_cut | fails, 7 cuts with two error bytes | passes (87 s), the same 26 cut positions with one error byte | not run | not run |
| reset_cause_cut | fails, 87 reads | fails, 17 reads (704 to 808, 824, 840, 856 ns) lose bit 18 | fails, 2 reads (840, 856 ns) lose bit 18 | fails, 3 reads (816, 832, 848 ns) return bit 18 before and after the reset |
| receive_error_preamble | fails, 10 requests answered | passes (8 s) | not run | not run |

A give-back held for a fixed time either misses reads whose response was still in the
card or gives bits back whose response had already left, because whether the response
leaves before the reset changes with the phase of the request within 8 ns. The repair
must therefore follow the response itself.

## Runs

| Command | Tree | Result |
|---|---|---|
| `make test TEST_JOBS=4` | tree of 57c4b43 | unit benches all passed, top-level set 82 passed, 3 failed (the three new cases), lock_loss_eth a known miss; 888 s in all, 215 s for the top-level set |
| same run | tree of 57c4b43 | core_reset_cut 66 s, reset_cause_cut 83 s, receive_error_preamble 3 s |
| `python3 scripts/run_tests.py core_reset_cut reset_cause_cut receive_error_preamble --jobs 3 --rtl-list build/copies/mended/rtl.f --work build/copies/mended/tb` | testbench of 52c0ef7, copy with 18 cycles | 2 passed, 1 failed (218 s) |
| `python3 scripts/run_tests.py reset_cause_cut --jobs 1 --rtl-list build/copies/holdN/rtl.f --work build/copies/holdN/tb` | the same, copies with 21 and 22 cycles | failed, 2 and 3 errors |
| `iverilog -g2005 ...` of the testbench and rtl/ as the runner builds it | tree of 57c4b43 | compiles, no case run |

Every case of the ci set other than the three new ones gives the verdict of the README
figures (82 passed, lock_loss_eth a known miss).

## On the mended RTL

The transmit MAC now ends a frame at its first underrun byte (9a5ba45), the receive MAC
collects RX_ER from the first preamble byte (af13aea), and the reset controller gives
taken RESET_CAUSE bits back until their response has left the card (a7b4588). With
those three, `python3 scripts/run_tests.py core_reset_cut reset_cause_cut
receive_error_preamble` passed core_reset_cut (65 s) and receive_error_preamble (9 s),
and reset_cause_cut failed with 9 errors, "the Ethernet receive cause was returned
before and after the core reset", at the leads where the response had left less than
about 0.26 us before the reset and the give-back had not yet been released. Since
839c8df a read in the delay of a RESET_CONTROL core reset is acknowledged with no bits
and takes nothing, and reset_cause_cut passes (80 s). All three pass in the CI set of
7c18bb5 (run record 2026-12-25-checks-without-layout).

## Not checked

The checks that the core cause is missing after the reset or returned before it, that
the clean request after RX_ER needed a retry, and that a core cut hit a frame other than
a result data frame were never seen failing. The cases were not run in Icarus, which
only compiled the testbench. The lead of the timed requests is measured at the host's
pins, not at the register bus.
