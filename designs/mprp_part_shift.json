{
  "top": "mprp_part",
  "files": [
    "rtl/common/mpr_pkg.sv",
    "rtl/common/mpr_clock_gate.sv",
    "rtl/common/mpr_sram_256x34.sv",
    "rtl/part/mpr_bank_schedule.sv",
    "rtl/part/mpr_miss_queue.sv",
    "rtl/part/mpr_plane_stepper.sv",
    "rtl/part/mpr_brick_tags.sv",
    "rtl/part/mpr_reorder_window.sv",
    "rtl/part/mprp_brick_cache.sv",
    "rtl/part/mpr_trilinear.sv",
    "rtl/part/mpr_slab_accumulator.sv",
    "rtl/part/mprp_part.sv"
  ],
  "inc": [
    "rtl/part"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "mpr_part_shift_tb",
    "files": [
      "tests/benches/mprp_part_binding.sv",
      "tb/mpr_part_shift_tb.sv"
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
    "fakeram7_256x34"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mpr_part/config.mk",
    "sdc": [
      "constraints/mpr_part/func.sdc"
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
