{
  "top": "sector",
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
    "rtl/sector/u_reader.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.352,
      "target_ns": 7.352
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "packet_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sector_tb",
    "files": [
      "model/sector_model_pkg.sv",
      "tb/stuck_bit_pkg.sv",
      "tb/sector_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=ghost",
      "+test=limits",
      "+test=ecc",
      "+test=reset",
      "+test=mask",
      "+test=unloaded",
      "+test=bist"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/sector_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/sector/settings.tcl",
    "sdc": [
      "flow/sdc/sector.sdc"
    ]
  },
  "goal": {
    "figure": "pair_cycles_at_8_lanes",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
