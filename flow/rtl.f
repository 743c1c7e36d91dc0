rtl/lib/sync_bits.v
rtl/lib/sync_reset.v
rtl/lib/sync_pulse.v
rtl/lib/sync_fifo.v
rtl/lib/secded_correct.v
rtl/lib/secded_encode.v
rtl/lib/secded_syndrome.v
rtl/lib/async_fifo.v
rtl/lib/group_hash_round.v
rtl/link/link_rx_align.v
rtl/link/link_rx_back.v
rtl/link/link_rx_commit.v
rtl/link/link_rx_deframe.v
rtl/link/link_rx_monitor.v
rtl/link/link_rx_protocol.v
rtl/link/link_rx_core.v
rtl/link/link_rx_half.v
rtl/dispatch/dispatch_side.v
rtl/dispatch/dispatcher.v
rtl/engine/engine_ram.v
rtl/engine/engine_flip.v
rtl/engine/engine_sift.v
rtl/engine/engine_match.v
rtl/engine/engine_equal.v
rtl/engine/engine_group_equal.v
rtl/engine/heap_engine.v
rtl/drain/result_drain.v
rtl/sdram/sdram_io.v
rtl/sdram/sdram_sequencer.v
rtl/sdram/sdram_controller.v
rtl/eth/ethernet_frame_filter.v
rtl/eth/ethernet_crc_step.v
rtl/eth/ethernet_rx_mac.v
rtl/eth/ethernet_transmit_arbiter.v
rtl/eth/ethernet_tx_mac.v
rtl/eth/mdio_master.v
rtl/eth/register_request.v
rtl/eth/ethernet_port.v
rtl/control/clock_generator.v
rtl/control/flash_access.v
rtl/control/query_control.v
rtl/control/register_file.v
rtl/control/reset_controller.v
rtl/spill/spill_writer.v
rtl/spill/spill_reader.v
rtl/spill/spill_merge.v
rtl/card_top.v
