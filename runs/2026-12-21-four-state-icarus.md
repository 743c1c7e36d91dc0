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
