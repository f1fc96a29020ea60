{
  "top": "marietta_hpp",
  "files": [
    "rtl/hpp_capture.sv",
    "rtl/hpp_cfg_control.sv",
    "rtl/hpp_cfg_request.sv",
    "rtl/hpp_cfg_response.sv",
    "rtl/hpp_clock_gate.sv",
    "rtl/hpp_crossbar.sv",
    "rtl/hpp_delay_line.sv",
    "rtl/hpp_engine.sv",
    "rtl/hpp_flush_sync.sv",
    "rtl/hpp_head_resolve.sv",
    "rtl/hpp_just_counters.sv",
    "rtl/hpp_line_input.sv",
    "rtl/hpp_pointer_pass.sv",
    "rtl/hpp_pointer_table.sv",
    "rtl/hpp_position.sv",
    "rtl/hpp_reset_ctrl.sv",
    "rtl/hpp_reset_sync.sv",
    "rtl/hpp_slot_map.sv",
    "rtl/hpp_spe_tracker.sv",
    "rtl/hpp_sram_1p_64x64.sv",
    "rtl/hpp_sram_2p_256x32.sv",
    "rtl/hpp_sync_bit.sv",
    "rtl/hpp_table_lane.sv",
    "rtl/hpp_walk.sv",
    "rtl/hpp_word_fifo.sv",
    "rtl/marietta_hpp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "sys_clk",
      "period_ns": 7.142,
      "target_ns": 7.142
    },
    {
      "port": "line_clk",
      "period_ns": 12.86,
      "target_ns": 12.86
    }
  ],
  "reset": {
    "port": "sys_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "line_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "marietta_hpp_tb",
    "files": [
      "tb/marietta_hpp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=full_rate",
      "+test=concat",
      "+test=pointer_events",
      "+test=reset_line",
      "+test=reset_sys",
      "+test=alignment",
      "+test=config",
      "+test=swap_stopped",
      "+test=alarms",
      "+test=squelch",
      "+test=squelch_resets"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/hpp_model.py",
  "macros": [
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/marietta_hpp.sdc"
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
