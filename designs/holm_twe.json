{
  "top": "holm_twe",
  "files": [
    "rtl/common/twe_clock_gate.v",
    "rtl/lane/twe_lane_input.v",
    "rtl/lane/twe_lane_reservation.v",
    "rtl/lane/twe_lane_equality.v",
    "rtl/lane/twe_lane_select.v",
    "rtl/lane/twe_lane_pair_merge.v",
    "rtl/lane/twe_lane_packer.v",
    "rtl/lane/twe_lane_fifo.v",
    "rtl/lane/twe_lane_output.v",
    "rtl/lane/twe_lane_mask.v",
    "rtl/lane/twe_lane.v",
    "rtl/common/twe_reset_sync.v",
    "rtl/common/twe_sync.v",
    "rtl/top/twe_drain_arbiter.v",
    "rtl/top/twe_drain_chain.v",
    "rtl/top/twe_drain.v",
    "rtl/top/twe_header_builder.v",
    "rtl/top/twe_staging.v",
    "rtl/top/twe_staging_ram.v",
    "rtl/top/twe_ring_node.v",
    "rtl/top/twe_ring_regs.v",
    "rtl/top/twe_tile_sequencer.v",
    "rtl/top/twe_axi_writer.v",
    "rtl/top/holm_twe.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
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
      "tb/twe_bench_pkg.sv",
      "tb/holm_twe_tb.sv"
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
      "+test=vectors"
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
