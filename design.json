{
  "top": "htp_top",
  "files": [
    "rtl/htp_pkg.sv",
    "rtl/htp_ahb_slave.sv",
    "rtl/htp_bist_ctrl.sv",
    "rtl/htp_cand_merge.sv",
    "rtl/htp_clk_mux.sv",
    "rtl/htp_hash.sv",
    "rtl/htp_icg.sv",
    "rtl/htp_isolate.sv",
    "rtl/htp_key_ingress.sv",
    "rtl/htp_layout_table.sv",
    "rtl/htp_lockup.sv",
    "rtl/htp_mbist.sv",
    "rtl/htp_move_engine.sv",
    "rtl/htp_reset_sync.sv",
    "rtl/htp_slot_align.sv",
    "rtl/htp_slot_compare.sv",
    "rtl/htp_slot_select.sv",
    "rtl/htp_sram.sv",
    "rtl/htp_stash.sv",
    "rtl/htp_sync.sv",
    "rtl/htp_tap.sv",
    "rtl/htp_top.sv",
    "rtl/htp_way.sv",
    "rtl/htp_word_update.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "tck",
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
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "htp_tb",
    "files": [
      "tb/htp_model_pkg.sv",
      "tb/htp_tb_pkg.sv",
      "tb/htp_tb_if.sv",
      "tb/htp_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=ways",
      "+test=moving",
      "+test=formats",
      "+test=stash",
      "+test=resets",
      "+test=ahb",
      "+test=bist",
      "+test=commands",
      "+test=collide",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/htp_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "htp_way"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/htp_top/func.sdc"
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