# Four-state run in Icarus

`make test-icarus` runs the `icarus` set of top-level cases (few_groups and
retrain_early) in Icarus Verilog 13, which keeps X and Z. The testbench watches the
card's control outputs (both back-channel data pins, the SDRAM CKE, CS, RAS, CAS, WE
and DQM pins, RGMII TX_CTL, MDC, the PHY reset and the flash chip select) from the
first frame the card sends, which needs the core and the Ethernet transmit domain out
of reset, and counts a cycle of `clk_osc` or `rgmii_txc` in which any of them is X
or Z as an error.

Before the first frame the SDRAM and Ethernet outputs are X in simulation, because
the PLL models have not locked and the I/O registers have not been clocked yet. That
interval is not checked.

| Run | RTL | Result |
|---|---|---|
| few_groups, retrain_early in Icarus | RTL of commit c910aa6 | both pass, no unknown control output (76 s and 80 s) |
| few_groups in Icarus, flash chip select forced to X after 100 us | same, one line changed in a copy | fails: `tb: ERROR unknown control output 00101111111000x` at 100.0 us |

The second row shows that the check fails on a bad input. Data outputs (SDRAM
address and DQ, RGMII TXD) are not checked, because they carry no meaning while
their control pins are idle.

## Unknown engine control from 463106a

From 463106a on, both cases ran past their wall-clock limit, and few_groups with ten
times the limit reached the testbench's 2,000 us limit without a result. f02d1bf,
the commit before it, passes. 463106a moved the sift's active enable into the carry
chains of its compares and made the probe's late selects choose between two values
made early. In hardware both give a defined result whatever an inactive stage
holds. In a four-state simulator, one unknown bit in an operand of a subtraction
makes the whole difference unknown, so unknown data in an idle stage became
unknown control.

The unknown data came from three places. The sift reads at `access_heap` during
the clear sweep, and the probe reads at `control_heap` and `control_set` while the
control port owns the memories, but these registers have no reset and are loaded
only for an eviction or a read-out. The level memories, the directory and the
metadata return unknown words before the sweep has written them. The input FIFO
entries that S3 reads before the first row arrives have never been written. An
unknown compare made the active bits unknown, these reached the error test through
`raw_used`, and `follow` went unknown. `follow` selects the sift's read addresses,
so from then on every read was unknown and the sift never recovered. Commits then
wrote unknown words into the levels. In engine 3 at 47.5 us a row in S4 read the
unknown root word of heap 0, so `s4_error` and `s4_squash` went unknown and the
issue pointer with them.

The fix gives these sources an initial value of zero, which is what the bitstream
leaves in every flop and RAM: the memory of `engine_ram` (levels, directory and key
store), the metadata memory, the input FIFO, `access_heap`, `control_heap` and
`control_set`. The initial blocks are hidden from synthesis with `SYNTHESIS`,
because the same values as init attributes changed the mapped engine. Each source
was left out in turn from a copy with a probe that reports the first unknown
control signal of the engine and its sift after reset, in few_groups:

| Initial value left out | First unknown engine control | Case |
|---|---|---|
| none | none | passes (85 s) |
| `engine_ram` memories | sift active bits at 1.45 us, during the clear sweep | passes (80 s) |
| input FIFO | sift active bits at 1.45 us, unknown level writes from 13.19 us | stopped after the first reports |
| metadata memory | sift active bits at 1.45 us | stopped after the first report |
| `control_set` | sift active bits at 13.23 us, after the clear | stopped after the first report |
| `control_heap` | sift active bits at 13.21 us, after the clear | stopped after the first report |
| `access_heap` | sift active bits at 1.48 us | stopped after the first report |

The sift's data registers and the probe registers need no initial value, because
they are reloaded from these sources in every cycle.

Results on the working tree of ad83e8c with the initial values above:

| Run | Result |
|---|---|
| `make test-icarus` | both pass, no unknown control output (few_groups 86 s, retrain_early 92 s) |
| few_groups in Icarus, flash chip select forced to X after 100 us, one line added to the testbench in a copy | fails: `tb: ERROR unknown control output 00101111111000x` at 100.0 us |
| Yosys `synth_ecp5 -nowidelut -abc9`, top `heap_engine` | 7,787 LUT4, 567 CCU2C, 5,670 TRELLIS_FF, 28 DP16KD, 55 TRELLIS_DPR16X4, the same as ad83e8c |
| the same with the initial values visible to synthesis | 7,855 LUT4, 570 CCU2C, 5,679 TRELLIS_FF |
| CI set in Verilator | 42 passed, 0 failed |
| CI set in Verilator with random start values (`-x-assign unique -x-initial unique`, `+verilator+rand+reset+2`) on the RTL of ad83e8c | 42 failed, each at the sift's select check at 0.1 us |
| the same with `-DSYNTHESIS` | 42 passed, 0 failed |
| engine unit benches in Verilator | 2,575 passed, 0 failed |
| sift and engine unit benches in Icarus (`make -C tb/unit/engine sift engine`) | 316 passed, 0 failed (sift 8 in 23 s, engine 308 in 12 min 17 s) |

The random start values were run on the RTL without the initial values, because
there they reach every memory and unreset register. They also reach the reset
path, so at 0.1 us, before the core reset is asserted, the engines hold random
states and the simulation-only checks stop the run. With those checks left out
(`-DSYNTHESIS`) every case passes, so the results do not depend on what
configuration leaves in the memories and data registers.
