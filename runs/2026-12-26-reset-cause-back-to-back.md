# RESET_CAUSE reads back to back through a core reset

The Query offload card interface (Reset registers) requires each cause to be returned by
exactly one read. A read in the delay of a RESET_CONTROL core reset returns 0 and takes
nothing, and requests in flight are executed and answered in the order they arrive. The
reset controller keeps the bits of a take in `lent_bits` and gives them back when the
core reset starts. It clears them only in an oscillator cycle in which no RESET_CAUSE
response is pending and no take is asked for or acknowledged. `cause_response_pending`
of the Ethernet port is one flag for every RESET_CAUSE response in the card, and the
read of the next request raises it before the response of the one before has left. With
reads back to back the flag seldom falls, so the bits of a response that left long
before are given back at the reset and returned a second time.

Two cases of the `ci` set, `reset_cause_back_to_back` and `reset_cause_lock_loss`, make
this at the pins with the host command `cause_burst` (commits 74e5127 and 11b9654). The
RTL was not changed here. Every figure below is from Verilator on the RTL of 2baad8f,
which the branch head 80dc1ab carries unchanged.

## Rounds

Each round reads RESET_CAUSE (0 expected), writes the Ethernet receive bit of
RESET_CONTROL (cause bit 18), and 3 us later sends one request that reads RESET_CAUSE
and writes the core bit. Lone RESET_CAUSE reads follow it until the core reset is due,
40.96 us after the first byte of that request, with up to three requests unanswered and
0 to 400 ns drawn between the end of one frame and the start of the next. The access of a
domain reset follows 3 us after the reset is due, then one RESET_CAUSE read, which must
return exactly 0x000400. `reset_cause_lock_loss` sends the first request without the core
bit and holds PLL 1 unlocked for 2 us from the same instant instead, and the read after
the lock must return exactly 0x002200. Its first response leaves the card about 40 us
before the lock loss, far outside the 0.26 us that the interface allows after a PLL 1
lock loss.

## First attempt

The first version of the host waited for the response of the first request before it
sent the lone reads. All 16 rounds of `reset_cause_back_to_back` then returned 0x000400
after the reset, and the case passed. A probe of the reset controller, added to the
testbench for that run and not kept, showed the bits cleared about 1.2 us after the
take, when the first response had left and before the first lone read arrived:

    39060000 ps: probe: lent_bits 000000 -> 040000, response_pending 1
    40220000 ps: probe: lent_bits 040000 -> 000000, response_pending 0
    90712000 ps: host: round 0: RESET_CAUSE 040000, then 48 reads, 48 answered and 0 lost (first sent 0 ns before the reset), then 000400

The host now starts the lone reads behind the frame of the first request and counts that
request among the three in flight, as the fault needs. With the same seeds the probe
then showed the bits still lent when the reset started, 41.2 us after the take (the probe
line is cut after its second flag):

    39060000 ps: probe: lent_bits 000000 -> 040000, response_pending 1
    80260000 ps: probe: give_back, lent_bits 040000, response_pending 1

## Result on 2baad8f

`python3 scripts/run_tests.py --jobs 2 reset_cause_back_to_back reset_cause_lock_loss`
on 80dc1ab, 2 min 56 s in all with the build:

    FAIL reset_cause_back_to_back: tb: FAIL, 15 errors, at 1076.8 us: 90712000 ps: host: ERROR the Ethernet receive cause returned before the core reset was returned again after it () (log build/tb/verilator/reset_cause_back_to_back/case.log)
    FAIL reset_cause_lock_loss: tb: FAIL, 8 errors, at 615.7 us: 92720000 ps: host: ERROR the Ethernet receive cause returned before the core reset was returned again after it () (log build/tb/verilator/reset_cause_lock_loss/case.log)
    0 passed, 2 failed

    90712000 ps: host: round 0: RESET_CAUSE 040000, then 49 reads (3 in flight at most), all answered, then 040400
    90712000 ps: host: ERROR the Ethernet receive cause returned before the core reset was returned again after it
    92720000 ps: host: round 0: RESET_CAUSE 040000, then 52 reads (3 in flight at most), 51 answered and 1 lost from 728 ns before the reset, then 042200

The simulations took 15.7 s and 16.1 s of wall time, run side by side. Every error is the
one above, once per failing round. Every round reached three requests in flight, and every
answered lone read returned 0.

| Case | Seed | Round | Lone reads | Lost in the reset | Read after the reset |
|---|---|---|---|---|---|
| reset_cause_back_to_back | 2749 | 0 to 3 | 49, 51, 52, 51 | 0, 1, 1, 1 | 0x040400 in each |
| reset_cause_back_to_back | 51413 | 0 to 3 | 51, 52, 51, 51 | 1 each | 0x040400 in each |
| reset_cause_back_to_back | 90001 | 0 to 3 | 51, 52, 52, 50 | 1, 1, 0, 0 | 0x040400, 0x040400, 0x000400, 0x040400 |
| reset_cause_back_to_back | 7177 | 0 to 3 | 51, 51, 52, 52 | 1 each | 0x040400 in each |
| reset_cause_lock_loss | 3319 | 0 to 3 | 52, 51, 53, 53 | 1, 2, 2, 2 | 0x042200 in each |
| reset_cause_lock_loss | 60493 | 0 to 3 | 49, 51, 51, 51 | 2, 2, 2, 3 | 0x042200 in each |

The first lost read of a round was sent 40 to 608 ns before the core reset was due, and
728 to 1,592 ns before the lock loss. Bit 18 was returned twice in 15 of 16 rounds to a RESET_CONTROL
core reset and in 8 of 8 rounds to a PLL 1 lock loss. The one clean round (seed 90001,
round 2) was not probed. The result records of query 0 of both cases, which the runner
does not compare once the testbench has failed, were compared by hand with
`model.frames2results` and `model.check`, and both passed.

The four cases whose commands the host shares, run on 80dc1ab with `python3
scripts/run_tests.py --jobs 4 reset_cause_cut reset_cause_delay reset_cause_race
ack_cause`, all passed (4 passed, 0 failed, 3 min 15 s with the build, `reset_cause_cut`
86 s).

The whole `ci` set on 80dc1ab (`python3 scripts/run_tests.py --set ci --jobs 4`, 4 min 3 s
with the build) gave 85 passed and 2 failed, the two new cases, with `lock_loss_eth` a
known miss as before.

## Checks of the host seen failing

Three copies of the tree under `build/copies/`, each with one host model changed, ran
`reset_cause_back_to_back` on 74e5127. Each new error of `cause_burst` was printed at
least once.

| Copy of the host | Errors printed |
|---|---|
| the read before each round sent without waiting, the sixth and every later lone read sent with the sequence number of the fifth, the 4 us bound cut to 0.05 us | a register response matches no request in flight (16), a second response to one register request (733), nothing from the bound, because no request was left without a response |
| the response of the ninth lone read of each round ignored, 0x040000 added to the value of the eleventh and 0x000100 to that of the thirteenth | responses of requests in flight missing or out of order (593), a RESET_CAUSE read sent 4 us or more before the reset got no response (16), a RESET_CAUSE read behind the take returned the Ethernet receive cause again (16), a RESET_CAUSE read behind the take returned a cause (16), and the fault itself in 9 rounds |
| RESET_CONTROL written with 0x11 before the take and 0x06 behind it | the read before the reset did not return exactly the Ethernet receive cause (16), the first RESET_CAUSE read after the core reset did not return exactly its cause (16), register response does not match its request (16), and the fault itself in 15 rounds |

Two checks were not seen failing: a RESET_CAUSE read between two rounds that returns a
cause, and a first request without a response before the reset. A missing response to
the read after the reset is reported by the host's usual retry check, which was not run
on a bad input here.

## Result with the held causes

The same command on 7b8e419, which merges the held RESET_CAUSE bits (run record of the
causes held per response) with these cases, passed both:

    PASS reset_cause_lock_loss (9 s)
    PASS reset_cause_back_to_back (13 s)
    2 passed, 0 failed

## Not run

The cases were not run in Icarus. The testbench of 80dc1ab was compiled with `iverilog
-g2005` without error, and nothing more. The host's gap
is counted from the byte time in which its last byte leaves, and gaps under the 12-byte
inter-frame gap (96 ns) give that gap, so the gaps at the pins run from 96 to 400 ns.

With gaps of 0 to 600 ns the fault did not show. A copy of `reset_cause_back_to_back`
with 600 in place of 400, run by hand with the Verilator binary of the `ci` run of
80dc1ab and the case's row files, returned 0x000400 after the reset in all 16 rounds
(44 to 49 lone reads each, three in flight at most) and ended with `tb: PASS at 1076.8
us`. The case therefore keeps the 400 ns of the fault's input, and a mend that only
shortens the time a response is pending could pass it without keeping the rule for
longer gaps or other phases.
