{
  "top": "merge_engine",
  "files": [
    "rtl/common/merge_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sync_2ff.sv",
    "rtl/common/sram_256x32.sv",
    "rtl/common/sram_256x64.sv",
    "rtl/common/sram_256x256.sv",
    "rtl/plane/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.892,
      "target_ns": 0.892
    },
    {
      "port": "clk_isp",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_isp_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "merge_engine_tb",
    "files": [
      "tb/models/asap7_cells.sv",
      "tb/models/fakeram7_256x32.v",
      "tb/models/fakeram_256x64.v",
      "tb/models/fakeram7_256x256.v",
      "tb/merge_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 6,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=mixed_bursts",
      "+test=random_stalls +seed=1",
      "+test=random_stalls +seed=2",
      "+test=stall_sweep",
      "+test=core_reset",
      "+test=isp_reset",
      "+test=reset_phases",
      "+test=configuration",
      "+test=extremes",
      "+test=end_of_image"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/merge_model.py",
  "macros": [
    {
      "name": "fakeram7_256x32",
      "model": "tb/models/fakeram7_256x32.v"
    },
    {
      "name": "fakeram_256x64",
      "model": "tb/models/fakeram_256x64.v"
    },
    {
      "name": "fakeram7_256x256",
      "model": "tb/models/fakeram7_256x256.v"
    },
    {
      "name": "merge_plane"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top.mk",
    "sdc": [
      "constraints/merge_engine.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tile_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
