{
  "top": "mprp_top",
  "files": [
    "rtl/common/mpr_pkg.sv",
    "rtl/common/mpr_clock_gate.sv",
    "rtl/common/mpr_clock_mux.sv",
    "rtl/common/mpr_lockup.sv",
    "rtl/common/mpr_sync.sv",
    "rtl/common/mpr_reset_sync.sv",
    "rtl/common/mpr_sram_256x32.sv",
    "rtl/common/mpr_sram_256x34.sv",
    "rtl/common/mpr_sram_256x256.sv",
    "rtl/part/mpr_bank_schedule.sv",
    "rtl/part/mpr_miss_queue.sv",
    "rtl/part/mpr_plane_stepper.sv",
    "rtl/part/mpr_brick_tags.sv",
    "rtl/part/mpr_reorder_window.sv",
    "rtl/part/mprp_brick_cache.sv",
    "rtl/part/mpr_trilinear.sv",
    "rtl/part/mpr_slab_accumulator.sv",
    "rtl/part/mprp_part.sv",
    "rtl/top/mpr_clock_reset.sv",
    "rtl/top/mpr_cmd_decoder.sv",
    "rtl/top/mpr_plane_setup.sv",
    "rtl/top/mpr_miss_arbiter.sv",
    "rtl/top/mpr_axi_reader.sv",
    "rtl/top/mpr_staging.sv",
    "rtl/top/mpr_fill_bus.sv",
    "rtl/top/mpr_async_fifo.sv",
    "rtl/top/mpr_output_merge.sv",
    "rtl/top/mprp_top.sv"
  ],
  "inc": [
    "rtl/part",
    "rtl/top"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": null,
      "target_ns": 0.83
    },
    {
      "port": "pix_clk",
      "period_ns": null,
      "target_ns": 1.666
    },
    {
      "port": "scan_clk_top",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "scan_clk_p0",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "scan_clk_p1",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "scan_clk_p2",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "scan_clk_p3",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "pix_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mpr_top_shift_tb",
    "files": [
      "tests/benches/mprp_top_binding.sv",
      "tb/mpr_top_shift_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=shift"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/mpr_ref_pkg.sv",
  "macros": [
    "fakeram7_256x256",
    "fakeram7_256x32",
    "fakeram7_256x34",
    "mprp_part"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mpr_top/config.mk",
    "sdc": [
      "constraints/mpr_top/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hit_samples_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
