{
  "top": "harq",
  "files": [
    "rtl/harq_pkg.sv",
    "rtl/harq_sync.sv",
    "rtl/harq_reset_sync.sv",
    "rtl/harq_clock_gate.sv",
    "rtl/harq_sram.sv",
    "rtl/harq_fifo.sv",
    "rtl/harq_row_walk.sv",
    "rtl/harq_issue_arbiter.sv",
    "rtl/harq_lane_front.sv",
    "rtl/harq_lane_control.sv",
    "rtl/harq_combine.sv",
    "rtl/harq_clear_engine.sv",
    "rtl/harq_readout.sv",
    "rtl/harq_banks.sv",
    "rtl/harq_lane.sv",
    "rtl/harq_skid.sv",
    "rtl/harq_setup.sv",
    "rtl/harq_dispatch.sv",
    "rtl/harq_status_merge.sv",
    "rtl/harq_regs.sv",
    "rtl/harq_apb_bridge.sv",
    "rtl/harq.sv"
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
      "tb/harq_model.sv",
      "tb/harq_tb.sv"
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
      "+test=readout_bank",
      "+test=clear_overlap",
      "+test=restore",
      "+test=rows"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "tb/harq_model.sv",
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
