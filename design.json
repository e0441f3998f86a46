{
  "top": "sdf_top",
  "files": [
    "rtl/sync_2ff.v",
    "rtl/reset_sync.v",
    "rtl/clock_gate.v",
    "rtl/sram_flood.v",
    "rtl/sram_table.v",
    "rtl/blk_fifo.v",
    "rtl/blk_front.v",
    "rtl/anger_div.v",
    "rtl/flood_lookup.v",
    "rtl/crystal_corr.v",
    "rtl/blk_decoder.v",
    "rtl/ring_port.v",
    "rtl/ring_node.v",
    "rtl/pair_merge.v",
    "rtl/lane_source.v",
    "rtl/lane_station.v",
    "rtl/sdf_part.v",
    "rtl/lane_buffer.v",
    "rtl/lane_merge.v",
    "rtl/coinc_feeder.v",
    "rtl/ring_master.v",
    "rtl/sdf_top.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.51,
      "target_ns": 8.51
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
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
    "top": "sdf_tb",
    "files": [
      "tb/sdf_model_pkg.sv",
      "tb/sdf_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=resets",
      "+test=ring",
      "+test=drops",
      "+test=epoch",
      "+test=ids",
      "+test=merge",
      "+test=timing",
      "+test=shift"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/sdf_model_pkg.sv",
  "macros": [
    "sdf_part",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/sdf_top/config.mk",
    "sdc": [
      "constraints/sdf_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_events_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "SPI slave register frame of the dirich readout firmware, commit 'Implemented SPI and changed to testboard'"
    ]
  }
}
