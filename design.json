{
  "top": "rdo_core",
  "files": [
    "rtl/clock_gate.v",
    "rtl/cluster_fifo.v",
    "rtl/cluster_slice.v",
    "rtl/config_regs.v",
    "rtl/config_ring.v",
    "rtl/crossing_timer.v",
    "rtl/domain_ready.v",
    "rtl/encoder_8b10b.v",
    "rtl/event_buffer.v",
    "rtl/free_list.v",
    "rtl/gated_register.v",
    "rtl/hit_stage.v",
    "rtl/latency_pipeline.v",
    "rtl/link_arbiter.v",
    "rtl/link_fifo.v",
    "rtl/link_tx.v",
    "rtl/packet_builder.v",
    "rtl/packet_queue.v",
    "rtl/rdo_core.v",
    "rtl/read_scheduler.v",
    "rtl/request_queue.v",
    "rtl/reset_sync.v",
    "rtl/sram_sp_512x64.v",
    "rtl/sram_tp_256x32.v",
    "rtl/sync_2ff.v",
    "rtl/tag_table.v",
    "rtl/tmr_reg.v",
    "rtl/vote3.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "link_clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "ring_clk",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "link_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rdo_core_tb",
    "files": [
      "model/rdo_model_pkg.sv",
      "tb/line_code_pkg.sv",
      "tb/rdo_core_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=edges",
      "+test=triggers",
      "+test=bcr",
      "+test=core_reset",
      "+test=link_reset,link_up",
      "+test=ring_reset",
      "+test=config",
      "+test=dense,queue_room",
      "+test=priority",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rdo_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/rdo_core_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_link_busy_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "FE-I4B Integrated Circuit Guide"
    ]
  }
}
