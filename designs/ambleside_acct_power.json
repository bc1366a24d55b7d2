{
  "top": "ambleside_acct",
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
    "rtl/acct_partition.sv",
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
    "rtl/ambleside_acct.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "ctl_clk",
      "period_ns": 1.666,
      "target_ns": 1.666
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ctl_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "acct_power_tb",
    "files": [
      "models/fakeram_backdoor_pkg.sv",
      "tb/acct_power_tb.sv"
    ],
    "inc": [],
    "data": [],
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
    "fakeregfile_64x64",
    "fakeram_256x128",
    "acct_partition"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/ambleside_acct.func.sdc"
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
