{
  "top": "bisha_ksg",
  "files": [
    "rtl/ksg_pkg.sv",
    "rtl/ksg_clock_mux.sv",
    "rtl/ksg_clock_delay.sv",
    "rtl/ksg_clock_gate.sv",
    "rtl/ksg_sync.sv",
    "rtl/ksg_reset_sync.sv",
    "rtl/ksg_sram_bank.sv",
    "rtl/ksg_sram_account.sv",
    "rtl/ksg_sram_symbol.sv",
    "rtl/ksg_sram_queue.sv",
    "rtl/ksg_flags.sv",
    "rtl/ksg_verdict.sv",
    "rtl/ksg_kill_manager.sv",
    "rtl/ksg_live_bank.sv",
    "rtl/ksg_live_table.sv",
    "rtl/ksg_sweeper.sv",
    "rtl/ksg_cancel_port.sv",
    "rtl/ksg_ring_node.sv",
    "rtl/ksg_counters.sv",
    "rtl/ksg_mbist.sv",
    "rtl/ksg_tap.sv",
    "rtl/bisha_ksg.sv"
  ],
  "inc": [
    "tb/models"
  ],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.969697,
      "target_ns": 0.969697
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "scan_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "tap_tck",
      "period_ns": 20.0,
      "target_ns": 20.0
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
    },
    {
      "port": "tap_trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ksg_tb",
    "files": [
      "tb/ksg_tb_pkg.sv",
      "tb/ksg_tb.sv"
    ],
    "inc": [
      "tb",
      "tb/models"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=shift_power",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_tap",
      "+test=bist",
      "+test=bist_fault +sram_fault=2",
      "+test=one_bank",
      "+test=reuse",
      "+test=release",
      "+test=rmw",
      "+test=starve"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/ksg_ref.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x256",
    "fakeram7_64x256",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "kill_sweep_efficiency",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
