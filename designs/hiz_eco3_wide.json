{
  "top": "hiz",
  "files": [
    "build/hiz_eco3/src/rtl/hiz_pkg.sv",
    "build/hiz_eco3/src/rtl/hiz_clock_gate.sv",
    "build/hiz_eco3/src/rtl/hiz_revision.sv",
    "build/hiz_eco3/src/rtl/wide/hiz_sram_256x128.sv",
    "build/hiz_eco3/src/rtl/hiz_sram_256x64.sv",
    "build/hiz_eco3/src/rtl/hiz_slice_port.sv",
    "build/hiz_eco3/src/rtl/hiz_plane_eval.sv",
    "build/hiz_eco3/src/rtl/hiz_resident_buffer.sv",
    "build/hiz_eco3/src/rtl/hiz_bank_ctrl.sv",
    "build/hiz_eco3/src/rtl/hiz_slice_ctrl.sv",
    "build/hiz_eco3/src/rtl/hiz_slice.sv",
    "build/hiz_eco3/src/rtl/hiz_sync2.sv",
    "build/hiz_eco3/src/rtl/hiz_reset_sync.sv",
    "build/hiz_eco3/src/rtl/hiz_prim_queue.sv",
    "build/hiz_eco3/src/rtl/hiz_raster_setup.sv",
    "build/hiz_eco3/src/rtl/hiz_raster_walk.sv",
    "build/hiz_eco3/src/rtl/hiz_spine_pair.sv",
    "build/hiz_eco3/src/rtl/hiz_spine.sv",
    "build/hiz_eco3/src/rtl/hiz_readout.sv",
    "build/hiz_eco3/src/rtl/hiz_apb_regs.sv",
    "build/hiz_eco3/src/rtl/hiz_core_ctrl.sv",
    "build/hiz_eco3/src/rtl/hiz.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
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
      "build/hiz_eco3/src/model/hiz_model.sv",
      "build/hiz_eco3/src/tb/hiz_stimulus.sv",
      "build/hiz_eco3/src/tb/hiz_bench_if.sv",
      "build/hiz_eco3/src/tb/hiz_bench.sv",
      "build/hiz_eco3/src/tb/hiz_tb.sv"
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
  "model": "build/hiz_eco3/src/model/hiz_model.sv",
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
