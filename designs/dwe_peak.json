{
  "top": "dwe_peak",
  "files": [
    "rtl/common/dwe_check_arm.sv",
    "rtl/common/dwe_clock_gate.sv",
    "rtl/common/dwe_sync.sv",
    "rtl/common/dwe_reset_sync.sv",
    "rtl/common/dwe_sram_256x32.sv",
    "rtl/peak/*.sv"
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
      "rtl/common/dwe_sram_256x128.sv",
      "rtl/common/dwe_sram_256x64.sv",
      "rtl/lane/*.sv",
      "rtl/top/*.sv",
      "tb/dwe_tb_common_pkg.sv",
      "tb/dwe_tb_pkg.sv",
      "tb/dwe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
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
  "model": "model/dwe_model.py",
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