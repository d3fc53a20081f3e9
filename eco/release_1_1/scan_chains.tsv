chain	clock	length	lockups	first	last	last_is_first_stage
0	clk	1249	113	u_descriptor_table.g_entry\[15\].base\[12\]$_SDFF_PP0_	u_descriptor_table.readback_limit\[14\]$_DFF_P_	no
1	clk	1250	178	u_descriptor_table.readback_base\[16\]$_DFF_P_	u_descriptor_table.readback_base\[19\]$_DFF_P_	no
2	clk	1249	150	u_descriptor_table.acknowledge$_SDFFE_PP0P_	u_ingress.burst_page\[21\]$_DFF_P_	no
3	clk	1250	99	u_ingress.burst_page\[7\]$_DFF_P_	u_staging_buffer.staged_meta\[13\]$_DFF_P_	no
4	clk	1250	92	u_ingress.burst_page\[28\]$_DFF_P_	u_ingress.burst_page\[25\]$_DFF_P_	no
5	clk	1249	97	u_staging_buffer.staged_meta\[32\]$_DFF_P_	u_egress_memory.gen_entry\[3\].entry_beat\[284\]$_DFF_P_	no
6	clk	1250	95	u_staging_buffer.staged_meta\[30\]$_DFF_P_	u_egress_stash.gen_entry\[2\].entry_beat\[218\]$_DFF_P_	no
7	clk	1249	96	u_egress_memory.gen_entry\[3\].entry_beat\[436\]$_DFF_P_	u_egress_stash.gen_entry\[2\].entry_beat\[378\]$_DFF_P_	no
8	clk	1250	119	u_egress_stash.gen_entry\[2\].entry_beat\[424\]$_DFF_P_	g_tracker\[1\].u_ack_tracker.g_entry\[0\].bytes_q\[0\]$_DFF_P_	no
9	clk	1250	147	g_tracker\[1\].u_ack_tracker.g_entry\[3\].bytes_q\[1\]$_DFF_P_	g_tracker\[1\].u_ack_tracker.g_entry\[29\].bytes_q\[0\]$_DFF_P_	no
10	clk	1249	158	g_tracker\[1\].u_ack_tracker.g_entry\[26\].bytes_q\[4\]$_DFF_P_	u_staging_buffer.staged_meta\[46\]$_DFF_P_	no
11	clk	1250	139	g_tracker\[1\].u_ack_tracker.entry_error\[25\]$_DFFE_PP_	u_tile_table.acked_sum_q\[58\]$_DFF_P_	no
12	clk	1249	181	u_tile_table.acked_sum_q\[50\]$_DFF_P_	u_fence_release.g_entry\[11\].total_q\[57\]$_DFF_P_	no
13	clk	1250	125	u_fence_release.g_entry\[13\].total_q\[57\]$_DFF_P_	u_fence_release.g_entry\[6\].total_q\[61\]$_DFF_P_	no
14	clk	1250	131	u_fence_release.g_entry\[13\].total_q\[46\]$_DFF_P_	u_fence_release.g_entry\[1\].total_q\[49\]$_DFF_P_	no
15	pclk	126	12	u_apb_slave.limit_low\[9\]$_DFF_P_	u_apb_slave.apb_pslverr$_DFF_P_	no
