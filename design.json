{
  "top": "hasp_arb",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/synchronizer.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/voq_ram.sv",
    "rtl/class_select.sv",
    "rtl/voq_bank.sv",
    "rtl/link_input.sv",
    "rtl/slot_timer.sv",
    "rtl/index_decoder.sv",
    "rtl/round_robin_half.sv",
    "rtl/round_robin_arbiter.sv",
    "rtl/match_engine.sv",
    "rtl/ungranted_counts.sv",
    "rtl/grant_issue.sv",
    "rtl/ahb_slave.sv",
    "rtl/event_counters.sv",
    "rtl/hasp_arb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.2,
      "target_ns": 1.2
    },
    {
      "port": "hclk",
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
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hasp_arb_tb",
    "files": [
      "tb/hasp_arb_model.sv",
      "tb/hasp_arb_scoreboard.sv",
      "tb/hasp_arb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=latency",
      "+test=review",
      "+test=core_reset",
      "+test=ahb_reset",
      "+test=registers",
      "+test=enables",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=drain",
      "+test=snapshot"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/hasp_arb_model.sv",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_grants_per_slot",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Low-Latency Pipelined Crossbar Arbitration"
    ]
  }
}
