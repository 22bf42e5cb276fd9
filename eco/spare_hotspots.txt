# level  hot spot  kind  registers (regular expression on instance names with escapes removed)
lane pipe0_stage9 plain ^g_pipe\[0\]\.u_pipe\.(u_color_interpolate\.u_stage9|u_tag_stage9)\.
lane pipe0_stage10 stage10 ^g_pipe\[0\]\.u_pipe\.(u_color_interpolate\.u_stage10|u_tag_stage10)\.
lane pipe0_stage5_tag plain ^g_pipe\[0\]\.u_pipe\.u_tag_stage5\.
lane pipe1_stage9 plain ^g_pipe\[1\]\.u_pipe\.(u_color_interpolate\.u_stage9|u_tag_stage9)\.
lane pipe1_stage10 stage10 ^g_pipe\[1\]\.u_pipe\.(u_color_interpolate\.u_stage10|u_tag_stage10)\.
lane pipe1_stage5_tag plain ^g_pipe\[1\]\.u_pipe\.u_tag_stage5\.
top apb_descriptors plain ^u_config\.u_apb_descriptors\.
top apb_control plain ^u_config\.(u_apb_slave|u_apb_state|u_core_state)\.
top counters plain ^u_config\.(u_core_counters|u_count_crossing\.snapshot_copy)
top desc_crossing crossing ^u_config\.u_desc_crossing\.(u_sync_|request|acknowledge|pending|loaded)
top count_crossing crossing ^u_config\.u_count_crossing\.(u_sync_|request|acknowledge|pending)
top inval_crossing crossing ^u_config\.u_inval_crossing\.(u_sync_|request|acknowledge|pending|sweep)
top dispatch plain ^u_dispatch\.
top collect_control plain ^u_collect\.(clear|clear_slot|collect_valid|head|out_valid|release_pulse)(\[[0-9]+\])*\$
