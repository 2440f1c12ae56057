{
  "top": "pcg",
  "files": [
    "rtl/axi_read_master.v",
    "rtl/batch_timer.v",
    "rtl/cfg_decoder.v",
    "rtl/clock_gate.v",
    "rtl/descriptor_link.v",
    "rtl/doorbell_batcher.v",
    "rtl/expander_lane.v",
    "rtl/iommu_port.v",
    "rtl/pcg.v",
    "rtl/queue_poller.v",
    "rtl/sram_context.v",
    "rtl/sram_staging.v",
    "rtl/sram_template.v",
    "rtl/sram_translation.v",
    "rtl/staging_buffer.v",
    "rtl/sync_bit.v",
    "rtl/sync_reset.v",
    "rtl/template_store.v",
    "rtl/translation_cache.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "ref_clk",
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
      "port": "ref_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pcg_tb",
    "files": [
      "tb/pcg_model.sv",
      "tb/pcg_bench_pkg.sv",
      "tb/axi_memory_model.sv",
      "tb/iommu_model.sv",
      "tb/transport_model.sv",
      "tb/cfg_master.sv",
      "tb/pcg_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=single",
      "+test=long_latency",
      "+test=latency,fetch_boundary",
      "+test=core_reset",
      "+test=ref_reset",
      "+test=index_race",
      "+test=credits",
      "+test=miss",
      "+test=sweep,poll_interval",
      "+test=restart,packed_rings",
      "+test=config"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/pcg_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/pcg_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_descriptors_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
