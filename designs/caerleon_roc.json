{
  "top": "caerleon_roc",
  "files": [
    "rtl/lib/roc_clock_gate.sv",
    "rtl/lib/roc_clock_mux.sv",
    "rtl/lib/roc_reset_sync.sv",
    "rtl/lib/roc_sram_1p_256x64.sv",
    "rtl/lib/roc_sram_2p_256x32.sv",
    "rtl/lib/roc_sync2.sv",
    "rtl/lib/roc_sync3.sv",
    "rtl/slot/roc_slot.sv",
    "rtl/slot/slot_carrier.sv",
    "rtl/slot/slot_code.sv",
    "rtl/slot/slot_ctrl.sv",
    "rtl/slot/slot_direct.sv",
    "rtl/slot/slot_drain.sv",
    "rtl/slot/slot_map.sv",
    "rtl/slot/slot_model.sv",
    "rtl/top/caerleon_roc.sv",
    "rtl/top/roc_adc_capture.sv",
    "rtl/top/roc_apb_slave.sv",
    "rtl/top/roc_cic.sv",
    "rtl/top/roc_clk_rst.sv",
    "rtl/top/roc_coef_store.sv",
    "rtl/top/roc_drain_arb.sv",
    "rtl/top/roc_reg_bridge.sv",
    "rtl/top/roc_regs.sv",
    "rtl/top/roc_sample_bcast.sv",
    "rtl/top/roc_sample_cdc.sv",
    "rtl/top/roc_slot_regs.sv",
    "rtl/top/roc_slot_run.sv",
    "rtl/top/roc_slot_sts.sv",
    "rtl/top/roc_sticky_count.sv",
    "rtl/top/roc_thru_bus.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.142,
      "target_ns": 7.142
    },
    {
      "port": "clk_adc",
      "period_ns": 48.828,
      "target_ns": 48.828
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "clk_sys",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "test_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_adc_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_sys_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "caerleon_roc_tb",
    "files": [
      "tb/roc_ref_pkg.sv",
      "tb/roc_sb_pkg.sv",
      "tb/roc_tb_pkg.sv",
      "tb/roc_drain_pkg.sv",
      "tb/caerleon_roc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=3",
      "+test=allclose",
      "+test=xstart",
      "+test=cubic",
      "+test=resets",
      "+test=reset_all +seed=7",
      "+test=frontoff",
      "+test=overrun",
      "+test=stopmid",
      "+test=regs +seed=5",
      "+test=vectors"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/roc/__init__.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "roc_slot"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/caerleon_roc.func.sdc"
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