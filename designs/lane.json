{
  "top": "update_lane",
  "files": [
    "rtl/mcs_pkg.sv",
    "rtl/charge_queue.sv",
    "rtl/clock_gate.sv",
    "rtl/credit_pending.sv",
    "rtl/credit_test.sv",
    "rtl/carry_save_adder.sv",
    "rtl/deficit_operands.sv",
    "rtl/deficit_update.sv",
    "rtl/lowest_select.sv",
    "rtl/sram_64x64.sv",
    "rtl/update_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clock",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "reset",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "mcs_tb",
    "files": [
      "rtl/cfg_regs.sv",
      "rtl/class_pick.sv",
      "rtl/class_round_robin.sv",
      "rtl/copy_serializer.sv",
      "rtl/credit_fifo.sv",
      "rtl/credit_intake.sv",
      "rtl/elig_arb.sv",
      "rtl/fanout.sv",
      "rtl/grant_out.sv",
      "rtl/mcs_top.sv",
      "rtl/reset_stage.sv",
      "rtl/reset_sync.sv",
      "rtl/sram_128x64.sv",
      "rtl/sram_256x64.sv",
      "rtl/sync_2ff.sv",
      "rtl/token_counter.sv",
      "rtl/token_refill.sv",
      "rtl/west_intake.sv",
      "model/mcs_model.sv",
      "tb/mcs_reset_monitor.sv",
      "tb/mcs_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.g_lane[0].u_lane",
    "plusargs": [
      "+test=workload",
      "+test=fanout,copy_debt,copy_turns,copy_headless",
      "+test=latency,head_rhythm,headless_bound",
      "+test=reset_east,core_reset,short_reset +verilator+rand+reset+2 +verilator+seed+1",
      "+test=fab_reset,credit_pair",
      "+test=config",
      "+test=shares,quantum_shares",
      "+test=debt",
      "+test=tokens",
      "+test=refill",
      "+test=rounds,reset_audit,late_refresh",
      "+test=sweep"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/mcs_model.sv",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lane/setup.tcl",
    "sdc": [
      "constraints/lane_func.sdc"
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
