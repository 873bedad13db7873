{
  "top": "dir_tracker",
  "files": [
    "rtl/dir_pkg.sv",
    "rtl/tracker_pkg.sv",
    "rtl/first_one.sv",
    "rtl/onehot_index.sv",
    "rtl/onehot_mux.sv",
    "rtl/round_robin.sv",
    "rtl/bist_check.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_2p_64x64.sv",
    "rtl/payload.sv",
    "rtl/addr_match.sv",
    "rtl/txn_table.sv",
    "rtl/tracker_issue.sv",
    "rtl/snoop_fanout.sv",
    "rtl/ack_collect.sv",
    "rtl/txn_finish.sv",
    "rtl/evict_slots.sv",
    "rtl/tracker_regs.sv",
    "rtl/dir_tracker.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "tracker_tb",
    "files": [
      "tests/tracker/tracker_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "defines": [
      "PORTS_ONLY"
    ],
    "plusargs": [
      "+test=workload",
      "+test=lane_turns",
      "+test=reset_evict",
      "+test=bist +stuck_macro=u_payload_host +stuck_bit=60 +stuck_value=0",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=same_line",
      "+test=snoop",
      "+test=retry",
      "+test=unexpected",
      "+test=evict",
      "+test=uncorrectable"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/refmodel.py",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dir_tracker/config.mk",
    "sdc": [
      "flow/dir_tracker/dir_tracker.sdc"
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
