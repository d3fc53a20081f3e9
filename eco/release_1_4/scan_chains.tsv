chain	clock	length	lockups	first	last	last_is_first_stage
0	clk	1250	4	u_ingress.g_w_entry\[0\].data\[77\]$_DFF_P_	u_ingress.aw_head_addr\[1\]$_DFF_P_	no
1	clk	1249	25	u_ingress.aw_head_addr\[29\]$_DFF_P_	u_egress_system_cache.gen_entry\[2\].entry_beat\[95\]$_DFF_P_	no
2	clk	1250	2	u_egress_system_cache.gen_entry\[2\].entry_beat\[10\]$_DFF_P_	u_egress_system_cache.sc_req_data\[127\]$_DFF_P_	no
3	clk	1247	26	u_egress_system_cache.beat_address\[35\]$_DFF_P_	g_tracker\[2\].u_ack_tracker.g_entry\[7\].tile_q\[4\]$_DFF_P_	no
4	clk	1252	22	g_tracker\[2\].u_ack_tracker.g_entry\[17\].tile_q\[2\]$_DFF_P_	u_egress_stash.gen_entry\[0\].entry_beat\[198\]$_DFF_P_	no
5	clk	1254	56	u_egress_stash.gen_entry\[0\].entry_beat\[168\]$_DFF_P_	u_staging_buffer.gen_link\[17\].link_next\[5\]$_DFF_P_	no
6	clk	1245	15	u_descriptor_table.g_entry\[9\].limit\[0\]$_SDFF_PP0_	g_tracker\[1\].u_ack_tracker.entry_error\[3\]$_DFFE_PP_	no
7	clk	1249	75	g_tracker\[1\].u_ack_tracker.entry_error\[2\]$_DFFE_PP_	g_tracker\[0\].u_ack_tracker.g_entry\[16\].bytes_q\[12\]$_DFF_P_	no
8	clk	1248	77	g_tracker\[0\].u_ack_tracker.g_entry\[15\].bytes_q\[12\]$_DFF_P_	u_tile_table.written_bytes_q\[1\]$_DFF_P_	no
9	clk	1256	62	g_tracker\[0\].u_ack_tracker.g_entry\[13\].tile_q\[6\]$_DFF_P_	u_fence_release.g_entry\[4\].total_q\[29\]$_DFF_P_	no
10	clk	1246	65	u_fence_release.g_entry\[0\].total_q\[58\]$_DFF_P_	u_egress_memory.gen_entry\[1\].entry_beat\[292\]$_DFF_P_	no
11	clk	1258	3	u_egress_memory.gen_entry\[1\].entry_beat\[319\]$_DFF_P_	u_staging_buffer.gen_write_column\[3\].column_word\[20\]$_DFF_P_	no
12	clk	1247	1	u_egress_system_cache.gen_entry\[0\].entry_beat\[253\]$_DFF_P_	u_egress_memory.gen_entry\[0\].entry_beat\[50\]$_DFF_P_	no
13	clk	1247	1	u_egress_memory.gen_entry\[2\].entry_beat\[50\]$_DFF_P_	u_egress_stash.gen_entry\[2\].entry_beat\[50\]$_DFF_P_	no
14	clk	1246	2	u_egress_stash.gen_entry\[3\].entry_beat\[50\]$_DFF_P_	u_egress_memory.m_axi_wdata\[61\]$_DFF_P_	no
15	pclk	126	3	u_apb_slave.apb_prdata\[5\]$_DFF_P_	u_apb_slave.limit_low\[14\]$_DFF_P_	no
