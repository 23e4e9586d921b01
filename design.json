{
  "top": "gnss_acq",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_256x64.sv",
    "rtl/gold_gen.sv",
    "rtl/nco_adder.sv",
    "rtl/seq_mult.sv",
    "rtl/corr_acc.sv",
    "rtl/fe_decim.sv",
    "rtl/sample_ring.sv",
    "rtl/nco_rf.sv",
    "rtl/nco_update.sv",
    "rtl/epoch_store.sv",
    "rtl/pass_ctrl.sv",
    "rtl/sample_bcast.sv",
    "rtl/corr_lane.sv",
    "rtl/dump_path.sv",
    "rtl/fll.sv",
    "rtl/trim_eval.sv",
    "rtl/host_word.sv",
    "rtl/host_bus.sv",
    "rtl/host_regs.sv",
    "rtl/host_if.sv",
    "rtl/gnss_acq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.666,
      "target_ns": 6.666
    },
    {
      "port": "hclk",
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
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gnss_acq_tb",
    "files": [
      "tb/gnss_acq_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=fit",
      "+test=registers",
      "+test=reset_compute",
      "+test=directed",
      "+test=sense",
      "+test=negated"
    ],
    "timescale": "1ns/1ps",
    "defines": [
      "FUNCTIONAL"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/gnss_model/system.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_pass_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
