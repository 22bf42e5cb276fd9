{
 "top": "txd_top",
 "files": [
  "build/eco/rtl/lib/txd_clock_gate.v",
  "build/eco/rtl/lib/txd_reset_sync.v",
  "build/eco/rtl/lib/txd_sram_256x128.v",
  "build/eco/rtl/lib/txd_sram_64x256.v",
  "build/eco/rtl/lib/txd_sram_64x28.v",
  "build/eco/rtl/lib/txd_sync2.v",
  "build/eco/rtl/lane/txd_block_cem_decode.v",
  "build/eco/rtl/lane/txd_block_color_ise.v",
  "build/eco/rtl/lane/txd_block_color_range.v",
  "build/eco/rtl/lane/txd_block_color_unquant.v",
  "build/eco/rtl/lane/txd_block_decoder.v",
  "build/eco/rtl/lane/txd_block_endpoint_finish.v",
  "build/eco/rtl/lane/txd_block_endpoint_prepare.v",
  "build/eco/rtl/lane/txd_block_mode.v",
  "build/eco/rtl/lane/txd_block_quint_decode.v",
  "build/eco/rtl/lane/txd_block_scale.v",
  "build/eco/rtl/lane/txd_block_trit_decode.v",
  "build/eco/rtl/lane/txd_block_weight_bits.v",
  "build/eco/rtl/lane/txd_block_weight_ise.v",
  "build/eco/rtl/lane/txd_block_weight_unquant.v",
  "build/eco/rtl/lane/txd_lane.v",
  "build/eco/rtl/lane/txd_lane_crossbar.v",
  "build/eco/rtl/lane/txd_lane_feed_buffer.v",
  "build/eco/rtl/lane/txd_lane_gated_register.v",
  "build/eco/rtl/lane/txd_lane_store.v",
  "build/eco/rtl/lane/txd_texel_corner_select.v",
  "build/eco/rtl/lane/txd_texel_endpoint_select.v",
  "build/eco/rtl/lane/txd_texel_grid.v",
  "build/eco/rtl/lane/txd_texel_infill.v",
  "build/eco/rtl/lane/txd_texel_interpolate.v",
  "build/eco/rtl/lane/txd_texel_partition_hash.v",
  "build/eco/rtl/lane/txd_texel_pipe.v",
  "build/eco/rtl/lane/txd_texel_simplex.v",
  "build/eco/rtl/lane/txd_texel_weight_select.v",
  "build/reset/rtl/top/txd_apb_descriptors.v",
  "build/reset/rtl/top/txd_apb_slave.v",
  "build/reset/rtl/top/txd_block_data.v",
  "build/reset/rtl/top/txd_cache_sweep.v",
  "build/reset/rtl/top/txd_collect.v",
  "build/reset/rtl/top/txd_config.v",
  "build/reset/rtl/top/txd_core_counters.v",
  "build/reset/rtl/top/txd_count_crossing.v",
  "build/reset/rtl/top/txd_desc_crossing.v",
  "build/reset/rtl/top/txd_dispatch.v",
  "build/reset/rtl/top/txd_first_select.v",
  "build/reset/rtl/top/txd_intake.v",
  "build/reset/rtl/top/txd_inval_crossing.v",
  "build/reset/rtl/top/txd_lookup.v",
  "build/reset/rtl/top/txd_miss_control.v",
  "build/reset/rtl/top/txd_reset_state_crossing.v",
  "build/reset/rtl/top/txd_tag_store.v",
  "build/reset/rtl/top/txd_top.v",
  "build/reset/rtl/top/txd_wave_plan.v"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_core",
   "period_ns": 1.176,
   "target_ns": 1.176
  },
  {
   "port": "pclk",
   "period_ns": 10.0,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "presetn",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "txd_top_tb",
  "files": [
   "build/reset/tb/txd_apb_master.sv",
   "build/reset/tb/txd_l1_model.sv",
   "build/reset/tb/txd_port_checker.sv",
   "build/reset/tb/txd_scoreboard.sv",
   "build/reset/tb/txd_texel_sink.sv",
   "build/reset/tb/txd_top_tb.sv"
  ],
  "inc": [],
  "data": [
   "build/reset/tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload +cases=build/reset/tests/cases/",
   "+test=traffic +seed=1 +cases=build/reset/tests/cases/",
   "+test=protocol +seed=2 +cases=build/reset/tests/cases/",
   "+test=decode +cases=build/reset/tests/cases/",
   "+test=apb +seed=3 +cases=build/reset/tests/cases/",
   "+test=reset_core +seed=4 +cases=build/reset/tests/cases/",
   "+test=reset_apb +seed=5 +cases=build/reset/tests/cases/",
   "+test=reset_min +seed=6 +reset_edge +cases=build/reset/tests/cases/",
   "+test=reset_sweep +seed=7 +cases=build/reset/tests/cases/",
   "+test=lanes +cases=build/reset/tests/cases/",
   "+test=null +seed=8 +cases=build/reset/tests/cases/",
   "+test=null +seed=9 +desc_edge +cases=build/reset/tests/cases/"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/interface.rst",
 "model": "build/reset/model/astc.py",
 "macros": [
  "fakeram_256x128",
  "fakeram7_64x28",
  "fakeram7_64x256",
  "txd_lane"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/top/config.mk",
  "sdc": [
   "constraints/txd_top_func.sdc",
   "constraints/txd_top_shift.sdc"
  ]
 },
 "goal": {
  "figure": "area",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
