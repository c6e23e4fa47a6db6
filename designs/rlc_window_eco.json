{
  "top": "rlc_window",
  "files": [
    "build/eco/src/rtl/common/sync_2ff.sv",
    "build/eco/src/rtl/common/clock_gate.sv",
    "build/eco/src/rtl/common/sram_sp_128x64.sv",
    "build/eco/src/rtl/common/sram_2c_128x64.sv",
    "build/eco/src/rtl/rlc_window/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "rlc_window_tb",
    "files": [
      "macros/fakeram7_128x64.sv",
      "macros/fakeregfile_128x64.sv",
      "build/eco/src/tb/model/rlc_model_pkg.sv",
      "build/eco/src/tb/rlc_window_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=stall",
      "+test=segments",
      "+test=holes",
      "+test=release",
      "+test=window",
      "+test=bank",
      "+test=wrap",
      "+test=reset",
      "+test=regs"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/tb/model/rlc_model_pkg.sv",
  "macros": [
    "fakeram7_128x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rlc_window/config.mk",
    "sdc": [
      "constraints/rlc_window.func.sdc",
      "constraints/rlc_window.shift.sdc"
    ]
  },
  "goal": {
    "figure": "retx_rate",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "doc/specification.rst",
      "doc/interface.rst"
    ]
  }
}
