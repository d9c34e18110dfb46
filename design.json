{
  "top": "calabar_ors",
  "files": [
    "rtl/ors_pkg.sv",
    "rtl/ors_sync.sv",
    "rtl/ors_reset_sync.sv",
    "rtl/ors_clock_gate.sv",
    "rtl/ors_sram_state.sv",
    "rtl/ors_sram_desc.sv",
    "rtl/ors_sram_link.sv",
    "rtl/ors_sram_leaf.sv",
    "rtl/ors_state_bank.sv",
    "rtl/ors_desc_bank.sv",
    "rtl/ors_link_bank.sv",
    "rtl/ors_xbar_fifo.sv",
    "rtl/ors_state_xbar.sv",
    "rtl/ors_desc_xbar.sv",
    "rtl/ors_link_xbar.sv",
    "rtl/ors_enqueue.sv",
    "rtl/ors_completion.sv",
    "rtl/ors_tag_status.sv",
    "rtl/ors_finder_pending.sv",
    "rtl/ors_ready_finder.sv",
    "rtl/ors_release_engine.sv",
    "rtl/ors_credit.sv",
    "rtl/ors_apb_regs.sv",
    "rtl/ors_config_sync.sv",
    "rtl/ors_tag_read.sv",
    "rtl/ors_rule_checks.sv",
    "rtl/calabar_ors.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "pclk",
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ors_tb",
    "files": [
      "tb/ors_ref_model.sv",
      "tb/ors_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=traffic +seed=1",
      "+test=out_of_order +seed=2",
      "+test=one_domain +seed=3",
      "+test=drr +seed=4",
      "+test=tag_reuse +seed=5",
      "+test=errors +seed=6",
      "+test=reset_core +seed=7",
      "+test=reset_apb +seed=8",
      "+test=reset_both +seed=9",
      "+test=reset_crossing +seed=10",
      "+test=apb +seed=11",
      "+test=workload +seed=12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/ors_ref_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x34",
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/sdc/calabar_ors.sdc"
    ]
  },
  "goal": {
    "figure": "bench_release_permille",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
