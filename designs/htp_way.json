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
    "top": "htp_tb",
    "files": [
      "rtl/htp_ahb_slave.sv",
      "rtl/htp_bist_ctrl.sv",
      "rtl/htp_cand_merge.sv",
      "rtl/htp_clk_mux.sv",
      "rtl/htp_key_ingress.sv",
      "rtl/htp_move_engine.sv",
      "rtl/htp_reset_sync.sv",
      "rtl/htp_stash.sv",
      "rtl/htp_sync.sv",
      "rtl/htp_tap.sv",
      "rtl/htp_top.sv",
      "tb/htp_model_pkg.sv",
      "tb/htp_tb_pkg.sv",
      "tb/htp_tb_if.sv",
      "tb/htp_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_way0",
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