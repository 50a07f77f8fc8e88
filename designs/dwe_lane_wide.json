{
  "top": "dwe_lane",
  "files": [
    "build/eco/revb/src/rtl/common/dwe_check_arm.sv",
    "build/eco/revb/src/rtl/common/dwe_clock_gate.sv",
    "build/eco/revb/src/rtl/common/dwe_sync.sv",
    "build/eco/revb/src/rtl/common/dwe_reset_sync.sv",
    "build/eco/revb/src/rtl/common/dwe_sram_256x128.sv",
    "build/eco/revb/src/rtl/lane/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "dwe_lane_tb",
    "files": [
      "build/eco/revb/src/tb/dwe_tb_common_pkg.sv",
      "build/eco/revb/src/tb/lane/dwe_lane_tb_pkg.sv",
      "build/eco/revb/src/tb/lane/dwe_lane_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/revb/src/tests/cases/lane"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=tiles",
      "+test=fullscale",
      "+test=extremes",
      "+test=close",
      "+test=resets",
      "+test=bubbles",
      "+test=mixed"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "build/eco/revb/src/model/dwe_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dwe_lane/config.mk",
    "sdc": [
      "constraints/dwe_lane.sdc"
    ]
  },
  "goal": {
    "figure": "cell_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
