{
  "top": "hrt_top",
  "files": [
    "rtl/hrt_pkg.sv",
    "rtl/top/hrt_spine_pkg.sv",
    "rtl/lib/hrt_clamp.sv",
    "rtl/lib/hrt_clock_gate.sv",
    "rtl/lib/hrt_registered_clock_gate.sv",
    "rtl/lib/hrt_reset_sync.sv",
    "rtl/lib/hrt_sram_256x128.sv",
    "rtl/lib/hrt_sync.sv",
    "rtl/bank/hrt_bank_aging.sv",
    "rtl/bank/hrt_bank_arbiter.sv",
    "rtl/bank/hrt_bank_copy.sv",
    "rtl/bank/hrt_bank_cpu_response.sv",
    "rtl/bank/hrt_bank_cpu_slot.sv",
    "rtl/bank/hrt_bank_decide.sv",
    "rtl/bank/hrt_bank_events.sv",
    "rtl/bank/hrt_bank_input.sv",
    "rtl/bank/hrt_bank_learn_queue.sv",
    "rtl/bank/hrt_bank_operation.sv",
    "rtl/bank/hrt_bank_output.sv",
    "rtl/bank/hrt_bank_pending.sv",
    "rtl/bank/hrt_bank_select.sv",
    "rtl/bank/hrt_bank_sweep.sv",
    "rtl/bank/hrt_bank_way.sv",
    "rtl/bank/hrt_bank.sv",
    "rtl/top/hrt_dispatch.sv",
    "rtl/top/hrt_event_queue.sv",
    "rtl/top/hrt_ingress.sv",
    "rtl/top/hrt_learn_input.sv",
    "rtl/top/hrt_power.sv",
    "rtl/top/hrt_regs.sv",
    "rtl/top/hrt_regs_core_side.sv",
    "rtl/top/hrt_regs_file.sv",
    "rtl/top/hrt_regs_reg_side.sv",
    "rtl/top/hrt_result.sv",
    "rtl/top/hrt_spine_segment.sv",
    "rtl/top/hrt_table_hash.sv",
    "rtl/top/hrt_table_op.sv",
    "rtl/hrt_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "clk_reg",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "pwr_sw_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hrt_tb",
    "files": [
      "model/hrt_ref_model.sv",
      "tb/hrt_tb.sv"
    ],
    "inc": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reset_core,reset_core_window",
      "+test=reset_reg",
      "+test=reset_switched,table_read_error",
      "+test=power_cycle",
      "+test=mobility",
      "+test=aging_wrap,aging_switched_resets,aging_reset_rounds,aging_long_reset,aging_reset_in_round,aging_reset_edges,aging_round_sum",
      "+test=forward_lock,table_same_key",
      "+test=hot_bucket,workload_upper_off",
      "+test=sweep_copy,clear_transitions,aging_sweep_round",
      "+test=event_backpressure,event_stall_table",
      "+test=sweep_reset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/hrt_ref_model.sv",
  "macros": [
    "hrt_bank",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/hrt_top/config.mk",
    "sdc": [
      "constraints/hrt_top.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}