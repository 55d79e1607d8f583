{
  "top": "filter_bank",
  "files": [
    "rtl/sf_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/mbist_march.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/secded_decode.sv",
    "rtl/common/secded_encode.sv",
    "rtl/common/sync_bits.sv",
    "rtl/bank/bank_sequencer.sv",
    "rtl/bank/dir_ram.sv",
    "rtl/bank/filter_bank.sv",
    "rtl/bank/rebuild_select.sv",
    "rtl/bank/way_select.sv",
    "rtl/bank/way_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "bank_reset",
    "active": "high",
    "sync": true
  },
  "more_resets": [],
  "bench": {
    "top": "snoop_filter_tb",
    "files": [
      "rtl/common/scan_lockup.sv",
      "tb/lockup_latch_model.sv",
      "rtl/top/bank_issue.sv",
      "rtl/top/biq_ram.sv",
      "rtl/top/completion_queue.sv",
      "rtl/top/config_regs.sv",
      "rtl/top/priority_select.sv",
      "rtl/top/race_table.sv",
      "rtl/top/rebuild_sequencer.sv",
      "rtl/top/request_ingress.sv",
      "rtl/top/result_stage.sv",
      "rtl/top/ring_node.sv",
      "rtl/top/round_robin_arbiter.sv",
      "rtl/top/snoop_filter.sv",
      "rtl/top/snoop_port.sv",
      "rtl/top/snoop_queue.sv",
      "rtl/top/staging_buffer.sv",
      "rtl/top/staging_ram.sv",
      "rtl/top/tap_controller.sv",
      "tb/sf_tb_pkg.sv",
      "tb/directory_scoreboard.sv",
      "tb/home_agent.sv",
      "tb/l2_agent.sv",
      "tb/ring_master.sv",
      "tb/snoop_filter_tb.sv",
      "tb/tap_driver.sv"
    ],
    "inc": [],
    "instance": "dut.u_bank_0",
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=pairing",
      "+test=races",
      "+test=ecc",
      "+test=credits",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_tap",
      "+test=reset_min +verilator+rand+reset+2 +verilator+seed+11",
      "+test=mbist",
      "+test=stress"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/snoop_filter_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/filter_bank/config.mk",
    "sdc": [
      "constraints/filter_bank_flow.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
