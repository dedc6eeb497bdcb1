{
  "top": "occ",
  "files": [
    "rtl/occ_pkg.sv",
    "rtl/sky130/occ_clock_gate.sv",
    "rtl/sky130/occ_sram_512x32.sv",
    "rtl/occ_sync.sv",
    "rtl/occ_reset_sync.sv",
    "rtl/occ_booth_mult.sv",
    "rtl/occ_min3.sv",
    "rtl/occ_data_cost.sv",
    "rtl/occ_trans_cost.sv",
    "rtl/occ_acs.sv",
    "rtl/occ_decoder.sv",
    "rtl/occ_config.sv",
    "rtl/occ_row_ctrl.sv",
    "rtl/occ_traceback.sv",
    "rtl/occ_label_fifo.sv",
    "rtl/occ_label_out.sv",
    "rtl/occ.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 13.333,
      "target_ns": 13.333
    },
    {
      "port": "vclk",
      "period_ns": 14.993,
      "target_ns": 14.993
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "vrst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "occ_tb",
    "files": [
      "tb/occ_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=config",
      "+test=backpressure",
      "+test=extreme",
      "+test=core_reset",
      "+test=core_reset +seed=3",
      "+test=vector_reset",
      "+test=resets",
      "+test=latency",
      "+test=scan_mode"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/occ_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/occ_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
