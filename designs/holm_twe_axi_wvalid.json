{
  "top": "holm_twe",
  "files": [
    "build/eco/axi_wvalid/src/rtl/common/twe_clock_gate.v",
    "build/eco/axi_wvalid/src/rtl/lane/twe_lane_input.v",
    "build/eco/axi_wvalid/src/rtl/lane/twe_lane_reservation.v",
    "build/eco/axi_wvalid/src/rtl/lane/twe_lane_equality.v",
    "build/eco/axi_wvalid/src/rtl/lane/twe_lane_select.v",
    "build/eco/axi_wvalid/src/rtl/lane/twe_lane_pair_merge.v",
    "build/eco/axi_wvalid/src/rtl/lane/twe_lane_packer.v",
    "build/eco/axi_wvalid/src/rtl/lane/twe_lane_fifo.v",
    "build/eco/axi_wvalid/src/rtl/lane/twe_lane_output.v",
    "build/eco/axi_wvalid/src/rtl/lane/twe_lane_mask.v",
    "build/eco/axi_wvalid/src/rtl/lane/twe_lane.v",
    "build/eco/axi_wvalid/src/rtl/common/twe_reset_sync.v",
    "build/eco/axi_wvalid/src/rtl/common/twe_sync.v",
    "build/eco/axi_wvalid/src/rtl/top/twe_drain_arbiter.v",
    "build/eco/axi_wvalid/src/rtl/top/twe_drain_chain.v",
    "build/eco/axi_wvalid/src/rtl/top/twe_drain.v",
    "build/eco/axi_wvalid/src/rtl/top/twe_header_builder.v",
    "build/eco/axi_wvalid/src/rtl/top/twe_staging.v",
    "build/eco/axi_wvalid/src/rtl/top/twe_staging_ram.v",
    "build/eco/axi_wvalid/src/rtl/top/twe_ring_node.v",
    "build/eco/axi_wvalid/src/rtl/top/twe_ring_regs.v",
    "build/eco/axi_wvalid/src/rtl/top/twe_tile_sequencer.v",
    "build/eco/axi_wvalid/src/rtl/top/twe_axi_writer.v",
    "build/eco/axi_wvalid/src/rtl/top/holm_twe.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "holm_twe_tb",
    "files": [
      "build/eco/axi_wvalid/src/tb/twe_bench_pkg.sv",
      "build/eco/axi_wvalid/src/tb/holm_twe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 60,
    "plusargs": [
      "+test=uniform_stream",
      "+test=distinct_stream",
      "+test=power_virus",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=errors",
      "+test=ring",
      "+test=reset_clk",
      "+test=reset_ring",
      "+test=short_reset",
      "+test=vectors",
      "+test=lopsided_stream"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/twe_model.py",
  "macros": [
    "fakeram_256x128",
    "twe_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/holm_twe.sdc"
    ]
  },
  "goal": {
    "figure": "bench_uniform_tile_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
