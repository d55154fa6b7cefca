{
  "top": "btb_bank",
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
    "rtl/bank/btb_bank_walker.sv"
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
    "top": "btb_tb",
    "files": [
      "rtl/btb_pkg.sv",
      "rtl/lib/btb_clock_gate.sv",
      "rtl/lib/btb_sram.sv",
      "rtl/lib/btb_sync.sv",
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
      "rtl/top/btb_walker_ctl.sv",
      "model/btb_model.sv",
      "model/btb_model_bank.sv",
      "model/btb_model_indirect.sv",
      "tb/btb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_bank0",
    "plusargs": [
      "+test=workload",
      "+test=same_bank",
      "+test=update_hazards",
      "+test=sweep",
      "+test=saturate",
      "+test=context",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=registers",
      "+test=indirect",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": null,
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/btb_bank/config.mk",
    "sdc": [
      "constraints/btb_bank.func.sdc",
      "constraints/btb_bank.shift.sdc"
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
