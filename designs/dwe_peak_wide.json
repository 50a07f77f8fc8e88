{
  "top": "dwe_peak",
  "files": [
    "build/eco/revb/src/rtl/common/dwe_check_arm.sv",
    "build/eco/revb/src/rtl/common/dwe_clock_gate.sv",
    "build/eco/revb/src/rtl/common/dwe_sync.sv",
    "build/eco/revb/src/rtl/common/dwe_reset_sync.sv",
    "build/eco/revb/src/rtl/common/dwe_sram_256x32.sv",
    "build/eco/revb/src/rtl/peak/*.sv"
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
    "top": "dwe_tb",
    "files": [
      "build/eco/revb/src/rtl/common/dwe_sram_256x128.sv",
      "build/eco/revb/src/rtl/common/dwe_sram_256x64.sv",
      "build/eco/revb/src/rtl/lane/*.sv",
      "build/eco/revb/src/rtl/top/*.sv",
      "build/eco/revb/src/tb/dwe_tb_common_pkg.sv",
      "build/eco/revb/src/tb/dwe_tb_pkg.sv",
      "build/eco/revb/src/tb/dwe_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/revb/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=fullscale",
      "+test=aiding",
      "+test=corners",
      "+test=tagerrors",
      "+test=tagrecover",
      "+test=resets",
      "+test=resetwindow",
      "+test=registers",
      "+test=mixed"
    ],
    "instance": "dut.u_peak",
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "build/eco/revb/src/model/dwe_model.py",
  "macros": [
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dwe_peak/config.mk",
    "sdc": [
      "constraints/dwe_peak.sdc"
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
