{
  "top": "hiz",
  "files": [
    "rtl/hiz_pkg.sv",
    "rtl/hiz_clock_gate.sv",
    "rtl/hiz_revision.sv",
    "rtl/hiz_sram_256x128.sv",
    "rtl/hiz_sram_256x64.sv",
    "rtl/hiz_slice_port.sv",
    "rtl/hiz_plane_eval.sv",
    "rtl/hiz_resident_buffer.sv",
    "rtl/hiz_bank_ctrl.sv",
    "rtl/hiz_slice_ctrl.sv",
    "rtl/hiz_slice.sv",
    "rtl/hiz_sync2.sv",
    "rtl/hiz_reset_sync.sv",
    "rtl/hiz_prim_queue.sv",
    "rtl/hiz_raster_setup.sv",
    "rtl/hiz_raster_walk.sv",
    "rtl/hiz_spine_pair.sv",
    "rtl/hiz_spine.sv",
    "rtl/hiz_readout.sv",
    "rtl/hiz_apb_regs.sv",
    "rtl/hiz_core_ctrl.sv",
    "rtl/hiz.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "apb_clk",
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
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hiz_tb",
    "files": [
      "build/bench/model/hiz_model.sv",
      "build/bench/tb/hiz_stimulus.sv",
      "build/bench/tb/hiz_bench_if.sv",
      "build/bench/tb/hiz_bench.sv",
      "build/bench/tb/hiz_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=latency",
      "+test=frame",
      "+test=update",
      "+test=resident",
      "+test=commands",
      "+test=core_reset",
      "+test=snapshot_apb_reset",
      "+test=snapshot_window",
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3 +full"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/bench/model/hiz_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "hiz_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/hiz.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hit_quads_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
