{
  "top": "harq",
  "files": [
    "build/eco/src/rtl/harq_pkg.sv",
    "build/eco/src/rtl/harq_sync.sv",
    "build/eco/src/rtl/harq_reset_sync.sv",
    "build/eco/src/rtl/harq_clock_gate.sv",
    "build/eco/src/rtl/harq_sram.sv",
    "build/eco/src/rtl/harq_fifo.sv",
    "build/eco/src/rtl/harq_row_walk.sv",
    "build/eco/src/rtl/harq_issue_arbiter.sv",
    "build/eco/src/rtl/harq_lane_front.sv",
    "build/eco/src/rtl/harq_lane_control.sv",
    "build/eco/src/rtl/harq_combine.sv",
    "build/eco/src/rtl/harq_clear_engine.sv",
    "build/eco/src/rtl/harq_readout.sv",
    "build/eco/src/rtl/harq_banks.sv",
    "build/eco/src/rtl/harq_lane.sv",
    "build/eco/src/rtl/harq_skid.sv",
    "build/eco/src/rtl/harq_setup.sv",
    "build/eco/src/rtl/harq_dispatch.sv",
    "build/eco/src/rtl/harq_status_merge.sv",
    "build/eco/src/rtl/harq_regs.sv",
    "build/eco/src/rtl/harq_apb_bridge.sv",
    "build/eco/src/rtl/harq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "pclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "harq_tb",
    "files": [
      "build/eco/src/tb/harq_model.sv",
      "build/eco/src/tb/harq_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=directed",
      "+test=errors +counter_carry=1",
      "+test=apb",
      "+test=reset_core +seed=3",
      "+test=reset_apb +seed=5",
      "+test=reset_both +seed=7",
      "+test=stalls +seed=2",
      "+test=readout_bank,clear_overlap",
      "+test=restore",
      "+test=rows",
      "+test=erased_new_data"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/tb/harq_model.sv",
  "macros": [
    "fakeram_256x128",
    "harq_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/harq_func.sdc"
    ]
  },
  "goal": {
    "figure": "setup_slack_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
