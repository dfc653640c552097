rtl/common/twe_clock_gate.v
rtl/common/twe_reset_sync.v
rtl/common/twe_sync.v
rtl/top/twe_drain_arbiter.v
rtl/top/twe_drain_chain.v
rtl/top/twe_drain.v
rtl/top/twe_header_builder.v
rtl/top/twe_staging.v
rtl/top/twe_staging_ram.v
rtl/top/twe_ring_node.v
rtl/top/twe_ring_regs.v
rtl/top/twe_tile_sequencer.v
rtl/top/twe_axi_writer.v
rtl/top/holm_twe.v
