chain	clock	length	lockups	first	last	last_is_first_stage
0	clk	1241	3	u_ingress.g_w_entry\[0\].data\[58\]$_DFF_P_	u_staging_buffer.free\[103\]$_SDFFE_PP1P_	no
1	clk	1238	10	u_staging_buffer.free\[29\]$_SDFFE_PP1P_	u_descriptor_table.g_entry\[16\].base\[32\]$_SDFF_PP0_	no
2	clk	1238	53	u_descriptor_table.g_entry\[16\].base\[25\]$_SDFF_PP0_	u_egress_memory.burst_address\[40\]$_DFF_P_	no
3	clk	1238	1	u_egress_system_cache.gen_entry\[0\].entry_beat\[100\]$_DFF_P_	u_egress_system_cache.gen_entry\[1\].entry_beat\[301\]$_DFF_P_	no
4	clk	1260	3	u_egress_memory.gen_entry\[2\].entry_beat\[328\]$_DFF_P_	u_egress_stash.gen_entry\[1\].entry_beat\[53\]$_DFF_P_	no
5	clk	1260	2	u_egress_stash.gen_entry\[1\].entry_beat\[17\]$_DFF_P_	u_egress_memory.gen_entry\[0\].entry_beat\[240\]$_DFF_P_	no
6	clk	1260	2	u_egress_memory.gen_entry\[0\].entry_beat\[220\]$_DFF_P_	u_egress_stash.gen_entry\[2\].entry_beat\[191\]$_DFF_P_	no
7	clk	1251	105	u_egress_stash.gen_entry\[2\].entry_beat\[132\]$_DFF_P_	g_tracker\[0\].u_ack_tracker.g_entry\[16\].bytes_q\[6\]$_DFF_P_	no
8	clk	1260	76	g_tracker\[0\].u_ack_tracker.g_entry\[12\].bytes_q\[6\]$_DFF_P_	u_egress_system_cache.gen_entry\[2\].entry_beat\[351\]$_DFF_P_	no
9	clk	1250	2	u_egress_system_cache.gen_entry\[2\].entry_beat\[350\]$_DFF_P_	u_egress_stash.gen_entry\[3\].entry_beat\[566\]$_DFF_P_	no
10	clk	1250	2	u_egress_stash.gen_entry\[3\].entry_beat\[557\]$_DFF_P_	u_egress_memory.gen_entry\[3\].entry_beat\[588\]$_DFF_P_	no
11	clk	1249	2	u_egress_memory.gen_entry\[3\].entry_beat\[438\]$_DFF_P_	u_egress_stash.st_data\[330\]$_DFF_P_	no
12	clk	1253	95	u_egress_stash.st_data\[381\]$_DFF_P_	g_tracker\[0\].u_ack_tracker.g_entry\[8\].bytes_q\[12\]$_DFF_P_	no
13	clk	1244	51	g_tracker\[0\].u_ack_tracker.g_entry\[10\].bytes_q\[12\]$_DFF_P_	u_fence_release.g_entry\[13\].recorded_q\[16\]$_DFF_P_	no
14	clk	1252	32	u_fence_release.g_entry\[14\].recorded_q\[16\]$_DFF_P_	u_tile_table.tile_error\[74\]$_SDFF_PP0_	no
15	pclk	126	3	u_apb_slave.apb_prdata\[7\]$_DFF_P_	u_apb_slave.pending_word\[1\]$_DFFE_PP_	no
