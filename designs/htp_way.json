{
  "top": "htp_way",
  "files": [
    "rtl/htp_pkg.sv",
    "rtl/htp_way.sv",
    "rtl/htp_hash.sv",
    "rtl/htp_layout_table.sv",
    "rtl/htp_sram.sv",
    "rtl/htp_slot_align.sv",
    "rtl/htp_slot_compare.sv",
    "rtl/htp_slot_select.sv",
    "rtl/htp_word_update.sv",
    "rtl/htp_mbist.sv",
    "rtl/htp_icg.sv",
    "rtl/htp_isolate.sv",
    "rtl/htp_lockup.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "htp_way_tb",
    "files": [
      "tb/htp_way_tb_model_pkg.sv",
      "tb/htp_way_tb_pkg.sv",
      "tb/htp_way_tb_if.sv",
      "tb/htp_way_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=operations",
      "+test=layouts",
      "+test=hash",
      "+test=reset",
      "+test=bist",
      "+test=cell_faults",
      "+test=rising_couplings",
      "+test=falling_couplings",
      "+test=bypass",
      "+test=stream +seed=1",
      "+test=stream +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/htp_way_tb_model_pkg.sv",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/htp_way/func.sdc"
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