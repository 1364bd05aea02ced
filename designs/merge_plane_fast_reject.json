{
  "top": "merge_plane",
  "files": [
    "build/reject/src/rtl/common/merge_pkg.sv",
    "build/reject/src/rtl/common/clock_gate.sv",
    "build/reject/src/rtl/common/reset_sync.sv",
    "build/reject/src/rtl/common/sram_256x32.sv",
    "build/reject/src/rtl/common/sram_256x64.sv",
    "build/reject/src/rtl/plane/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.892,
      "target_ns": 0.892
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "merge_engine_tb",
    "files": [
      "build/reject/src/rtl/common/sync_2ff.sv",
      "build/reject/src/rtl/common/sram_256x256.sv",
      "build/reject/src/rtl/top/*.sv",
      "build/reject/src/tb/models/asap7_cells.sv",
      "build/reject/src/tb/models/fakeram7_256x32.v",
      "build/reject/src/tb/models/fakeram_256x64.v",
      "build/reject/src/tb/models/fakeram7_256x256.v",
      "build/reject/src/tb/merge_engine_tb.sv"
    ],
    "instance": "dut.u_plane0",
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 6,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +case=workload_reject",
      "+test=mixed_bursts",
      "+test=random_stalls +seed=1",
      "+test=random_stalls +seed=2",
      "+test=stall_sweep",
      "+test=core_reset",
      "+test=isp_reset",
      "+test=reset_phases",
      "+test=configuration",
      "+test=extremes",
      "+test=end_of_image",
      "+test=reject"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/merge_model.py",
  "macros": [
    {
      "name": "fakeram7_256x32",
      "model": "build/reject/src/tb/models/fakeram7_256x32.v"
    },
    {
      "name": "fakeram_256x64",
      "model": "build/reject/src/tb/models/fakeram_256x64.v"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/plane.mk",
    "sdc": [
      "constraints/merge_plane.sdc"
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
