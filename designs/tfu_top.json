{
  "top": "tfu_top",
  "files": [
    "rtl/tfu_pkg.sv",
    "rtl/tfu_clock_gate.sv",
    "rtl/tfu_sample_buffer.sv",
    "rtl/tfu_fold.sv",
    "rtl/tfu_tag_head.sv",
    "rtl/tfu_tag_array.sv",
    "rtl/tfu_return_buffer.sv",
    "rtl/tfu_etc_rgb_parse.sv",
    "rtl/tfu_etc_eac_parse.sv",
    "rtl/tfu_etc_texel.sv",
    "rtl/tfu_etc_decoder.sv",
    "rtl/tfu_sram.sv",
    "rtl/tfu_cache.sv",
    "rtl/tfu_filter.sv",
    "rtl/tfu_slice.sv",
    "rtl/tfu_sync.sv",
    "rtl/tfu_reset_sync.sv",
    "rtl/tfu_apb_interface.sv",
    "rtl/tfu_register_engine.sv",
    "rtl/tfu_request_credits.sv",
    "rtl/tfu_result_fifo.sv",
    "rtl/tfu_result_collect.sv",
    "rtl/tfu_result_port.sv",
    "rtl/tfu_fetch_queue.sv",
    "rtl/tfu_block_address.sv",
    "rtl/tfu_fetch_arbiter.sv",
    "rtl/tfu_return_path.sv",
    "rtl/tfu_mbist_controller.sv",
    "rtl/tfu_load_return_bus.sv",
    "rtl/tfu_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "pclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tfu_tb",
    "files": [
      "tb/tfu_tb_pkg.sv",
      "tb/tfu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=corners",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=both_resets +seed=4",
      "+test=descriptor",
      "+test=mbist +sram_fault=5.2 +sram_fault_ns=6000",
      "+test=registers",
      "+test=misses"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/tfu_model.py",
  "macros": [
    "fakeram7_64x256",
    "tfu_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tfu_top/config.mk",
    "sdc": [
      "constraints/tfu_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hit_footprints_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Khronos Data Format Specification, ETC2 Compressed Texture Image Formats"
    ]
  }
}
