# Unit timing out of context

Every unit except the heap engine, the dispatcher and the spill unit was placed and
routed alone on seeds 1 and 2, with each clock constrained a third above its
frequency. The source is the working tree over commit
f91c2fa2272a0987c99147c37488eb289130e2a3, with the changes of this record.

| Clock | Frequency | Target out of context |
|---|---|---|
| clk_core | 87.5 MHz | 117 MHz |
| link SCLK | 150 MHz | 200 MHz |
| clk_sdram, clk_sdram_capture | 100 MHz | 133 MHz |
| clk_eth_tx, rgmii_rxc | 125 MHz | 167 MHz |
| clk_osc | 25 MHz | 33.3 MHz |

## Flow

`--freq 117` only sets the default constraint, and `make ooc UNIT=reset_controller`
reports all three of its clocks at 117 MHz. No unit has a PLL or clock divider of its
own once it is out of context, so no log has a `Derived frequency constraint` line.
Each clock of a unit with more than one clock is therefore named in a pre-pack script
under flow/ooc/ (`ctx.addClock`). A constraints file cannot be used, because nextpnr
then asks for a site for every port.

Three units do not pack out of context, since nextpnr places I/O registers and delays
only next to a top-level port:

```
link_rx_half:     ERROR: DELAYF 'lanes[7].delay' must be connected directly to top level input or output
ethernet_port:    ERROR: DELAYG 'txc_delay' must be connected directly to top level input or output
sdram_controller: ERROR: ODDRX1F 'io.output_flops[9].output_flop' Q output must be connected only to a top level output
```

The link half is timed through `link_rx_core`, which holds all of its fabric. The
Ethernet port and the SDRAM controller are synthesized with flow/ooc/io.tcl, which
swaps ODDRX1F, IDDRX1F and DELAYG for the fabric stand-ins of flow/ooc/io_standin.v,
so the fabric end of every pin path is kept. The first stand-in ODDRX1F joined its two
flops with an XOR, which cancels the usual D0 = D1, and the SDRAM controller came out
with one EBR instead of two (the write FIFO and the data path to DQ were gone). Its
IDDRX1F took both outputs on the rising edge, and the two equal flops made `rx_er` of
the Ethernet port a constant. Those runs were discarded, and both units were run again
with an OR and a falling-edge flop behind Q1.

## Results

LUT4 is TRELLIS_COMB of the nextpnr report, and the counts are the same on both seeds.

| Unit | Clock | Target MHz | Seed 1 before | Seed 2 before | Seed 1 after | Seed 2 after | LUT4 | FF | EBR |
|---|---|---|---|---|---|---|---|---|---|
| result_drain | clk_core | 117 | 143.91 | 145.43 | 143.91 | 145.43 | 2,108 | 510 | 2 |
| register_file | clk_core | 117 | 205.38 | 202.80 | 195.50 | 198.49 | 851, after 901 | 380 | 0 |
| query_control | clk_core | 117 | 233.59 | 231.59 | 233.59 | 231.59 | 128 | 47 | 0 |
| reset_controller | clk_osc | 33.3 | 284.01 | 301.66 | 284.01 | 301.66 | 149 | 159 | 0 |
| | clk_core | 117 | 378.79 | 440.92 | 378.79 | 440.92 | | | |
| | clk_sdram | 133 | 1,412.43 | 1,406.47 | 1,412.43 | 1,406.47 | | | |
| flash_access | clk_core | 117 | 219.54 | 240.04 | 219.54 | 240.04 | 89 | 44 | 0 |
| ethernet_port | clk_core | 117 | 145.22 | 146.65 | 145.22 | 146.65 | 1,449 | 1,131 | 3 |
| | clk_eth_tx | 167 | 195.43 | 195.69 | 195.43 | 195.69 | | | |
| | rgmii_rxc | 167 | 198.97 | 202.63 | 198.97 | 202.63 | | | |
| sdram_controller | clk_core | 117 | 182.45 | 170.85 | 182.45 | 170.85 | 560 | 676 | 2 |
| | clk_sdram | 133 | 178.35 | 172.74 | 178.35 | 172.74 | | | |
| link_rx_core | clk_core | 117 | 168.80 | 161.81 | 163.51 | 166.86 | 2,551, after 2,394 | 1,539, after 1,540 | 4 |
| | SCLK | 200 | 199.52 | 196.73 | 200.36 | 201.37 | | | |

clk_sdram_capture has no register-to-register path inside the SDRAM controller, so it
has no fmax. The RTL of the register file is unchanged. Its netlist grew by 50 LUT4
because Yosys reads every file of flow/rtl.f before it picks the top, and the changed
link files move the names that ABC orders its work by. A synthesis of the pristine tree
gives the earlier netlist again.

## Link SCLK

Only the link's SCLK fell short. On seed 1 the worst path was the CRC check of the
deframer, a 32-bit compare of the CRC register with the CRC word that ABC built as a
chain of six LUTs. On seed 2 it ran from the flop of that check through `accept` into
the sequence logic of the protocol block.

```
Info: Critical path report for clock 'sclk' (posedge -> posedge):
Info:   clk-to-q  0.40  0.40 Source deframe.current_TRELLIS_FF_Q_18.Q
Info:      setup  0.00  5.01 Source protocol.bad_crc_LUT4_Z_D_TRELLIS_FF_Q.DI
Info: 1.48 ns logic, 3.54 ns routing
ERROR: Max frequency for clock       'sclk': 199.52 MHz (FAIL at 200.00 MHz)
```

A 32-bit word moves the CRC as the zero word moves the CRC XORed with that word, so
the deframer now keeps `crc_sum`, the CRC register XORed with the current word, in
place of the CRC register. Each next bit is one XOR of 12 to 17 bits of `crc_sum`
instead of up to 34 bits, and the check of the last word is a test of `crc_sum` for
zero. `frame_crc_good` became a pulse with `frame_done`, which takes one input off
`accept`. The deframer also keeps `remaining == 0` as a flop (`body_last`), and the
commit block makes its two pointer compares for both outcomes of `accept`, which then
only selects. None of this changes a cycle at the ports of the half. A testbench in
the build folder, not kept, ran the old and the new deframer, protocol and commit
blocks side by side on random frames, idle words, junk and broken CRCs for about
49,000 SCLK cycles on each of seeds 1 to 3 (about 1,150 accepted frames and 420 CRC
drops each) and found no difference in any output. On seed 1 it reported 49,149
differing cycles when the new CRC check compared with 1 instead of 0, and 49,583 when
the commit block's hold compares were swapped.

| Step | Seed 1 SCLK | Seed 2 SCLK |
|---|---|---|
| before | 199.52 | 196.73 |
| CRC XOR word registered beside the CRC register | 185.74 | 174.76 |
| `crc_sum` in place of the CRC register | 197.98 | 196.73 |
| `body_last`, both-outcome compares (after) | 200.36 | 201.37 |

The second row put the compare into the CRC's own XOR tree and made it longer. The
worst SCLK paths after the change are a row-fit check in the commit block (seed 1,
4.99 ns, from `deframe.frame_end` through a carry chain of the row-fit check to the
enable of `skipped`) and the half's reset fan-out (seed 2, 4.97 ns, from the
`reset_sclk_n` flop to an LSR in the protocol block). The margin is 0.2% and 0.7%.

## Commands

```
UNIT=<unit> yosys -q -l build/ooc/<unit>/synth.log -c flow/ooc.tcl
UNIT=<unit> yosys -q -l build/ooc/<unit>/synth.log -c flow/ooc/io.tcl    (ethernet_port, sdram_controller)
nextpnr-ecp5 -q --85k --package CABGA381 --speed 8 --json build/ooc/<unit>/<unit>.json --out-of-context \
    --freq 117 --placer static --threads 1 --seed <1|2> [--pre-pack flow/ooc/<unit>.py] \
    --report <run>/report.json -l <run>/pnr.log
make ooc UNIT=reset_controller      (and link_rx_half, ethernet_port, sdram_controller, which fail to pack)
make lint
make -C tb/unit/link test
python3 scripts/mutants.py run M3 M8
python3 scripts/run_tests.py --set ci --simulator verilator --jobs 4 --work build/tb/verilator
```

Lint passed, the link testbench passed 49 of 49 checks, M8 was caught (M3 is listed
as equivalent and not run), and the top-level CI set passed 42 of 42 cases.

## Not checked

The I/O cells themselves (DELAYF, IDDRX2F, ECLKSYNCB and CLKDIVF of the link half, the
RGMII and SDRAM I/O registers) are not placed, so the pin paths and the link's edge
clock are not timed here. Crossings between clocks are reported by nextpnr but not
bounded out of context. nextpnr-ecp5 0.11 does not analyse hold. scripts/pnr_report.py
was not run on these runs, because its `--target` gives every clock one target and
its card targets do not know the port names of a unit. Only seeds 1 and 2 were run, and
there is no full-size run with the changed link.
