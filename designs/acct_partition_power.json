{
  "top": "acct_partition",
  "files": [
    "rtl/acct_pkg.sv",
    "rtl/acct_clock_gate.sv",
    "rtl/acct_ecc_encode.sv",
    "rtl/acct_ecc_decode.sv",
    "rtl/acct_counter_ram.sv",
    "rtl/acct_lane_input.sv",
    "rtl/acct_bank_queue.sv",
    "rtl/acct_bank_sched.sv",
    "rtl/acct_bank_rmw.sv",
    "rtl/acct_part_response.sv",
    "rtl/acct_partition.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "acct_power_tb",
    "files": [
      "rtl/acct_reset_sync.sv",
      "rtl/acct_desc_fifo.sv",
      "rtl/acct_fifo_ram.sv",
      "rtl/acct_compactor_pick.sv",
      "rtl/acct_compactor_lane.sv",
      "rtl/acct_compactor.sv",
      "rtl/acct_distributor.sv",
      "rtl/acct_lane_relay.sv",
      "rtl/acct_ctl_port.sv",
      "rtl/acct_core_ctl.sv",
      "rtl/ambleside_acct.sv",
      "models/fakeram_backdoor_pkg.sv",
      "tb/acct_power_tb.sv"
    ],
    "inc": [],
    "data": [],
    "instance": "dut.u_part0",
    "seconds": 5,
    "plusargs": [
      "+test=idle",
      "+test=quarter",
      "+test=history_gap",
      "+test=bad_forward",
      "+test=fail_index",
      "+test=inject_pairs"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/acct_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/acct_partition.func.sdc"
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
