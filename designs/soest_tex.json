{
  "top": "soest_tex",
  "files": [
    "rtl/common/tex_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/cluster_bank.sv",
    "rtl/common/march_engine.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/secded_pkg.sv",
    "rtl/common/secded_decode.sv",
    "rtl/common/secded_encode.sv",
    "rtl/common/sync_bit.sv",
    "rtl/common/table_ram.sv",
    "rtl/sector/best_select.sv",
    "rtl/sector/engine_fifo.sv",
    "rtl/sector/engine_register.sv",
    "rtl/sector/geometry_table.sv",
    "rtl/sector/lane_buffer.sv",
    "rtl/sector/link_rx.sv",
    "rtl/sector/pair_core.sv",
    "rtl/sector/pair_engine.sv",
    "rtl/sector/pair_lane.sv",
    "rtl/sector/point_convert.sv",
    "rtl/sector/point_fifo.sv",
    "rtl/sector/sector.sv",
    "rtl/sector/sector_config.sv",
    "rtl/sector/sector_mbist.sv",
    "rtl/sector/sensor_list.sv",
    "rtl/sector/sensor_loader.sv",
    "rtl/sector/shift_fifo.sv",
    "rtl/sector/u_reader.sv",
    "rtl/top/config_decode.sv",
    "rtl/top/config_register.sv",
    "rtl/top/event_admission.sv",
    "rtl/top/event_queue.sv",
    "rtl/top/jtag_tap.sv",
    "rtl/top/match_lane.sv",
    "rtl/top/merge_fifo.sv",
    "rtl/top/point_merge.sv",
    "rtl/top/point_slice.sv",
    "rtl/top/revision_field.sv",
    "rtl/top/roi_former.sv",
    "rtl/top/soest_tex.sv",
    "rtl/top/status_counters.sv",
    "rtl/top/top_mbist.sv",
    "rtl/top/track_extrapolate.sv",
    "rtl/top/track_fifo.sv",
    "rtl/top/track_match.sv",
    "rtl/top/track_refit.sv",
    "rtl/top/track_rx.sv",
    "rtl/top/track_store.sv",
    "rtl/top/window_fill.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.352,
      "target_ns": 7.352
    },
    {
      "port": "trk_clk",
      "period_ns": 7.874,
      "target_ns": 7.874
    },
    {
      "port": "jtag_tck",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "trk_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "jtag_trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "soest_tex_tb",
    "files": [
      "model/sector_model_pkg.sv",
      "model/tex_model_pkg.sv",
      "tb/tex_stim_pkg.sv",
      "tb/stuck_bit_pkg.sv",
      "tb/soest_tex_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=quarter",
      "+test=barrier",
      "+test=offset",
      "+test=timeout",
      "+test=ecc",
      "+test=bist",
      "+test=reset",
      "+test=stall",
      "+test=backlog",
      "+test=packet_reset,skip_run,bist_reset,track_reset,bist_request_reset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tex_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "sector"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/soest_tex/settings.tcl",
    "sdc": [
      "flow/sdc/soest_tex.sdc"
    ]
  },
  "goal": {
    "figure": "event_latency_over_bound",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
