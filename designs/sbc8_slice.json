{
  "top": "sbc_slice",
  "files": [
    "rtl/sbc_pkg.sv",
    "rtl/sbc_clock_gate.sv",
    "rtl/sbc_sram_64x256.sv",
    "rtl/sbc_sram_256x64.sv",
    "rtl/sbc_link_rx.sv",
    "rtl/sbc_link_tx.sv",
    "rtl/sbc_window_table.sv",
    "rtl/sbc_classify.sv",
    "rtl/sbc_gather.sv",
    "rtl/sbc_scatter.sv",
    "rtl/sbc_merge.sv",
    "rtl/sbc_store_arb.sv",
    "rtl/sbc_slice_ctrl.sv",
    "rtl/sbc_slice.sv"
  ],
  "inc": [],
  "defines": [
    "SBC_SLICES=8"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "sbc_tb",
    "files": [
      "rtl/sbc_station.sv",
      "rtl/sbc_reset_tree.sv",
      "rtl/sbc_cfg_decode.sv",
      "rtl/sbc_window_master.sv",
      "rtl/sbc_top.sv",
      "model/macros/fakeram7_64x256.sv",
      "model/macros/fakeram_256x64.sv",
      "model/cells/ICGx2_ASAP7_75t_L.sv",
      "model/sbc_model_pkg.sv",
      "tb/sbc_tb.sv"
    ],
    "inc": [],
    "defines": [
      "SBC_SLICES=8"
    ],
    "data": [],
    "seconds": 40,
    "instance": "dut.g_slice[0].u_slice",
    "plusargs": [
      "+test=workload",
      "+test=partial",
      "+test=config",
      "+test=backpressure",
      "+test=reset",
      "+test=order",
      "+test=hazard",
      "+test=stride",
      "+test=unexpected",
      "+test=drain",
      "+test=loadhold",
      "+test=mergecredit"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/sbc_model_pkg.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/sbc_slice/setup.tcl",
    "sdc": [
      "constraints/sbc_slice.func.sdc"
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
