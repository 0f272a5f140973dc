{
  "top": "udc_remap",
  "files": [
    "rtl/udc_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_256x48.sv",
    "rtl/sram_256x32.sv",
    "rtl/pix_in.sv",
    "rtl/lbuf_bank.sv",
    "rtl/lattice_seq.sv",
    "rtl/window.sv",
    "rtl/classifier.sv",
    "rtl/coef_bank.sv",
    "rtl/kernel_lane.sv",
    "rtl/emit_stage.sv",
    "rtl/apb_regs.sv",
    "rtl/table_port.sv",
    "rtl/udc_remap.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_pix",
      "period_ns": 7.246,
      "target_ns": 7.246
    },
    {
      "port": "clk_apb",
      "period_ns": 20.833,
      "target_ns": 20.833
    }
  ],
  "reset": {
    "port": "rst_pix_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_apb_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "udc_remap_tb",
    "files": [
      "tb/udc_remap_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases",
      "tests/repairs"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=edges",
      "+test=resets",
      "+test=malformed",
      "+test=tables",
      "+test=order",
      "+test=testmode",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+cases=tests/repairs +test=sweep_queue"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/udc_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/udc_remap_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_line_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
