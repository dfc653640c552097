{
  "top": "twe_lane",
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
    "rtl/lane/twe_lane.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "holm_twe_tb",
    "files": [
      "build/eco/drain_order/src/rtl/common/twe_reset_sync.v",
      "build/eco/drain_order/src/rtl/common/twe_sync.v",
      "build/eco/drain_order/src/rtl/top/twe_drain_arbiter.v",
      "build/eco/drain_order/src/rtl/top/twe_drain_chain.v",
      "build/eco/drain_order/src/rtl/top/twe_drain.v",
      "build/eco/drain_order/src/rtl/top/twe_header_builder.v",
      "build/eco/drain_order/src/rtl/top/twe_staging.v",
      "build/eco/drain_order/src/rtl/top/twe_staging_ram.v",
      "build/eco/drain_order/src/rtl/top/twe_ring_node.v",
      "build/eco/drain_order/src/rtl/top/twe_ring_regs.v",
      "build/eco/drain_order/src/rtl/top/twe_tile_sequencer.v",
      "build/eco/drain_order/src/rtl/top/twe_axi_writer.v",
      "build/eco/drain_order/src/rtl/top/holm_twe.v",
      "build/eco/drain_order/src/tb/twe_bench_pkg.sv",
      "build/eco/drain_order/src/tb/holm_twe_tb.sv"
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
    ],
    "instance": "dut.u_lane0"
  },
  "spec": "doc/interface.rst",
  "model": "model/twe_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/twe_lane.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
