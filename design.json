{
  "top": "ddc_pool",
  "files": [
    "rtl/ddc_pkg.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/history_ram.sv",
    "rtl/coefficient_ram.sv",
    "rtl/rx_port.sv",
    "rtl/nco_table.sv",
    "rtl/mixer.sv",
    "rtl/cic.sv",
    "rtl/hist_wr.sv",
    "rtl/sample_index.sv",
    "rtl/shadow_sched.sv",
    "rtl/admission.sv",
    "rtl/context_banks.sv",
    "rtl/prime_ctrl.sv",
    "rtl/out_queue.sv",
    "rtl/reg_file.sv",
    "rtl/sched.sv",
    "rtl/apb_cross_dsp.sv",
    "rtl/apb_regs.sv",
    "rtl/mac.sv",
    "rtl/sum_tree.sv",
    "rtl/out_align.sv",
    "rtl/ddc_pool.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "dsp_clk",
      "period_ns": 7.234,
      "target_ns": 7.234
    },
    {
      "port": "apb_clk",
      "period_ns": 20,
      "target_ns": 20
    }
  ],
  "reset": {
    "port": "dsp_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ddc_pool_tb",
    "files": [
      "tb/ddc_pool_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+scenario=tests/cases/workload",
      "+scenario=tests/cases/single_carrier",
      "+scenario=tests/cases/four_carriers",
      "+scenario=tests/cases/two_replacements",
      "+scenario=tests/cases/add_drop",
      "+scenario=tests/cases/refusals",
      "+scenario=tests/cases/backlog",
      "+scenario=tests/cases/odd_positions +apb_period_ns=20.01",
      "+scenario=tests/cases/resets_traffic",
      "+scenario=tests/cases/resets_minimum",
      "+scenario=tests/cases/engine_drop",
      "+scenario=tests/cases/overload +test_mode=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ddc_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
