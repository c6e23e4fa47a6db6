{
  "top": "lectoure_rlc",
  "files": [
    "build/eco/src/rtl/common/sync_2ff.sv",
    "build/eco/src/rtl/common/clock_gate.sv",
    "build/eco/src/rtl/common/sram_sp_128x64.sv",
    "build/eco/src/rtl/common/sram_2c_128x64.sv",
    "build/eco/src/rtl/rlc_window/*.sv",
    "build/eco/src/rtl/lectoure_rlc/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lectoure_rlc_tb",
    "files": [
      "macros/fakeram7_128x64.sv",
      "macros/fakeregfile_128x64.sv",
      "build/eco/src/tb/model/rlc_model_pkg.sv",
      "build/eco/src/tb/top/status_pdu_pkg.sv",
      "build/eco/src/tb/top/window_scoreboard_pkg.sv",
      "build/eco/src/tb/top/ring_master.sv",
      "build/eco/src/tb/lectoure_rlc_tb.sv"
    ],
    "inc": [
      "build/eco/src/tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=parser",
      "+test=full",
      "+test=poll",
      "+test=resets",
      "+test=ring",
      "+test=ordering",
      "+test=wrap",
      "+test=holes",
      "+test=probes"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/tb/model/rlc_model_pkg.sv",
  "macros": [
    "fakeram7_128x64",
    "fakeregfile_128x64",
    "rlc_window"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lectoure_rlc/config.mk",
    "sdc": [
      "constraints/lectoure_rlc.func.sdc",
      "constraints/lectoure_rlc.shift.sdc"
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
