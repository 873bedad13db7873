{
  "top": "dir_bank",
  "files": [
    "rtl/dir_pkg.sv",
    "rtl/ecc_encode.sv",
    "rtl/ecc_decode.sv",
    "rtl/victim_buffer.sv",
    "rtl/dir_pipe.sv",
    "rtl/bist_check.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_2p_128x64.sv",
    "rtl/bank_collar.sv",
    "rtl/bank_init.sv",
    "rtl/bank_regs.sv",
    "rtl/dir_bank.sv"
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
    "top": "dir_slice_tb",
    "files": [
      "rtl/tracker_pkg.sv",
      "rtl/first_one.sv",
      "rtl/onehot_index.sv",
      "rtl/onehot_mux.sv",
      "rtl/round_robin.sv",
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
      "rtl/dir_tracker.sv",
      "rtl/reset_pipe.sv",
      "rtl/ingress.sv",
      "rtl/dispatch.sv",
      "rtl/egress_queue.sv",
      "rtl/egress.sv",
      "rtl/cfg_decoder.sv",
      "rtl/bist_sequencer.sv",
      "rtl/dir_slice.sv",
      "tb/bench_pkg.sv",
      "tb/dir_slice_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/directed_walk.vec"
    ],
    "seconds": 40,
    "instance": "dut.u_bank0",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=bist",
      "+test=bist_fault +stuck_macro=u_bank2.*u_sram_d1 +stuck_bit=18 +stuck_value=1 +stuck_index=21",
      "+test=bist_fault +stuck_macro=u_payload_device +stuck_bit=62 +stuck_value=0 +stuck_index=33",
      "+test=bist_fault +stuck_macro=u_bank0.*u_sram_h1 +stuck_bit=23 +stuck_value=1 +stuck_index=1",
      "+test=bist_fault +stuck_macro=u_bank3.*u_sram_d2 +stuck_bit=18 +stuck_value=1 +stuck_index=30",
      "+test=reset",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=races",
      "+test=config"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/refmodel.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dir_bank/config.mk",
    "sdc": [
      "flow/dir_bank/dir_bank.sdc"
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
