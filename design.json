{
  "top": "btb_top",
  "files": [
    "rtl/btb_pkg.sv",
    "rtl/lib/btb_clock_gate.sv",
    "rtl/lib/btb_sram.sv",
    "rtl/lib/btb_sync.sv",
    "rtl/bank/btb_bank.sv",
    "rtl/bank/btb_bank_buffer.sv",
    "rtl/bank/btb_bank_compare.sv",
    "rtl/bank/btb_bank_grant.sv",
    "rtl/bank/btb_bank_plru.sv",
    "rtl/bank/btb_bank_update.sv",
    "rtl/bank/btb_bank_walker.sv",
    "rtl/top/btb_cfg_port.sv",
    "rtl/top/btb_context.sv",
    "rtl/top/btb_event_counter.sv",
    "rtl/top/btb_indirect.sv",
    "rtl/top/btb_indirect_buffer.sv",
    "rtl/top/btb_indirect_engine.sv",
    "rtl/top/btb_indirect_walker.sv",
    "rtl/top/btb_lookup_in.sv",
    "rtl/top/btb_merge.sv",
    "rtl/top/btb_regs.sv",
    "rtl/top/btb_reset_sync.sv",
    "rtl/top/btb_top.sv",
    "rtl/top/btb_update_in.sv",
    "rtl/top/btb_walker_ctl.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "cfg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "btb_tb",
    "files": [
      "model/btb_model.sv",
      "model/btb_model_bank.sv",
      "model/btb_model_indirect.sv",
      "tb/btb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=same_bank",
      "+test=update_hazards",
      "+test=sweep",
      "+test=saturate",
      "+test=context",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=power_up",
      "+test=indirect",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/btb_model.sv",
  "macros": [
    "fakeram_256x128",
    "btb_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/btb_top/config.mk",
    "sdc": [
      "constraints/btb_top.func.sdc",
      "constraints/btb_top.shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lookups_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
