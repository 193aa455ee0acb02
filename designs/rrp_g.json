{
  "top": "rrp",
  "files": [
    "build/step_g/src/rtl/rrp_sram_256x32.v",
    "build/step_g/src/rtl/rrp_sram_512x32.v",
    "build/step_g/src/rtl/rrp_clock_gate.v",
    "build/step_g/src/rtl/rrp_clock_mux.v",
    "build/step_g/src/rtl/rrp_reset_sync.v",
    "build/step_g/src/rtl/rrp_sync.v",
    "build/step_g/src/rtl/rrp_intake.v",
    "build/step_g/src/rtl/rrp_sequencer.v",
    "build/step_g/src/rtl/rrp_accept_queue.v",
    "build/step_g/src/rtl/rrp_fill.v",
    "build/step_g/src/rtl/rrp_merge.v",
    "build/step_g/src/rtl/rrp_peak.v",
    "build/step_g/src/rtl/rrp_object_store.v",
    "build/step_g/src/rtl/rrp_narrow.v",
    "build/step_g/src/rtl/rrp_aligner.v",
    "build/step_g/src/rtl/rrp_regs.v",
    "build/step_g/src/rtl/rrp.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.7,
      "target_ns": 12.7
    },
    {
      "port": "bx_clk",
      "period_ns": 24.95,
      "target_ns": 24.95
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "bx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "s_axi_aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rrp_tb",
    "files": [
      "build/eco_f/src/tb/rrp_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco_f/cases"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=normal",
      "+test=workload",
      "+test=hazards",
      "+test=errors",
      "+test=objects",
      "+test=regs",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=reset_bx",
      "+test=reset_edges",
      "+test=sums",
      "+test=capture"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco_f/src/model/rrp_model.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/settings_g.tcl",
    "sdc": [
      "constraints/rrp_func.sdc"
    ]
  },
  "goal": {
    "figure": "setup_slack_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Development of algorithms for real time track selection in the TOTEM experiment"
    ]
  }
}
