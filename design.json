{
  "top": "rch_top",
  "files": [
    "rtl/rch_pkg.sv",
    "rtl/rch_reset_sync.sv",
    "rtl/rch_clock_gate.sv",
    "rtl/rch_sram_512x32.sv",
    "rtl/rch_sram_256x16.sv",
    "rtl/rch_bank_replica.sv",
    "rtl/rch_bank_lanes.sv",
    "rtl/rch_bank_dump.sv",
    "rtl/rch_bank_best.sv",
    "rtl/rch_bank.sv",
    "rtl/rch_carrier_nco.sv",
    "rtl/rch_mix_dump.sv",
    "rtl/rch_store_fill.sv",
    "rtl/rch_replay_reader.sv",
    "rtl/rch_frontend.sv",
    "rtl/rch_code_nco.sv",
    "rtl/rch_correlators.sv",
    "rtl/rch_loop_update.sv",
    "rtl/rch_tracking.sv",
    "rtl/rch_regen.sv",
    "rtl/rch_window_gen.sv",
    "rtl/rch_search_seq.sv",
    "rtl/rch_codegen.sv",
    "rtl/rch_regfile.sv",
    "rtl/rch_packet_rx.sv",
    "rtl/rch_packet_tx.sv",
    "rtl/rch_packet.sv",
    "rtl/rch_top.sv",
    "views/rch_conv.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.695,
      "target_ns": 8.695
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "rch_tb",
    "files": [
      "tb/rch_conv_pkg.sv",
      "tb/rch_tb_pkg.sv",
      "tb/rch_tb_monitor.sv",
      "tb/rch_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=replays",
      "+test=code_end",
      "+test=doppler",
      "+test=result_hold",
      "+test=reset",
      "+test=backpressure",
      "+test=chip_limit"
    ],
    "defines": {
      "RCH_LAYOUT_REVISION": "6"
    }
  },
  "spec": "doc/specification.rst",
  "model": "model/rch_model.py",
  "macros": [
    "rch_bank",
    "rch_conv",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/rch_top/config.mk",
    "sdc": [
      "constraints/rch_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_dwell_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "defines": {
    "RCH_LAYOUT_REVISION": "6"
  }
}
