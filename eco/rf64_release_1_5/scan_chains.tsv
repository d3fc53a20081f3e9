chain	clock	length	lockups	first	last	last_is_first_stage
0	clk	1258	4	u_ingress.aw_spare_addr\[34\]$_DFF_P_	u_egress_memory.m_axi_wdata\[28\]$_DFF_P_	no
1	clk	1260	3	u_egress_memory.m_axi_wdata\[41\]$_DFF_P_	u_egress_stash.gen_entry\[0\].entry_beat\[131\]$_DFF_P_	no
2	clk	1260	2	u_egress_stash.gen_entry\[0\].entry_beat\[25\]$_DFF_P_	u_egress_stash.gen_entry\[2\].entry_beat\[69\]$_DFF_P_	no
3	clk	1238	1	u_egress_stash.gen_entry\[3\].entry_beat\[69\]$_DFF_P_	u_egress_system_cache.gen_entry\[0\].entry_beat\[21\]$_DFF_P_	no
4	clk	1238	1	u_egress_system_cache.gen_entry\[3\].entry_beat\[105\]$_DFF_P_	u_egress_system_cache.gen_entry\[2\].entry_beat\[90\]$_DFF_P_	no
5	clk	1256	1	u_egress_memory.gen_entry\[0\].entry_beat\[82\]$_DFF_P_	u_egress_memory.gen_entry\[1\].entry_beat\[17\]$_DFF_P_	no
6	clk	1257	37	u_staging_buffer.gen_link\[124\].link_next\[5\]$_DFF_P_	u_staging_buffer.gen_write_column\[1\].column_word\[56\]$_DFF_P_	no
7	clk	1238	85	u_descriptor_table.g_entry\[4\].limit\[22\]$_SDFF_PP0_	u_egress_system_cache.gen_entry\[1\].entry_beat\[94\]$_DFF_P_	no
8	clk	1247	2	u_egress_system_cache.gen_entry\[1\].entry_beat\[95\]$_DFF_P_	u_egress_memory.gen_entry\[3\].entry_beat\[119\]$_DFF_P_	no
9	clk	1242	15	u_egress_memory.gen_entry\[3\].entry_beat\[123\]$_DFF_P_	u_fence_release.g_entry\[10\].recorded_q\[9\]$_DFF_P_	no
10	clk	1254	102	u_fence_release.g_entry\[4\].recorded_q\[10\]$_DFF_P_	u_staging_buffer.gen_link\[47\].link_next\[6\]$_DFF_P_	no
11	clk	1248	86	u_staging_buffer.gen_link\[87\].link_next\[4\]$_DFF_P_	g_tracker\[0\].u_ack_tracker.g_entry\[11\].bytes_q\[5\]$_DFF_P_	no
12	clk	1238	80	g_tracker\[0\].u_ack_tracker.g_entry\[4\].bytes_q\[8\]$_DFF_P_	u_fence_release.g_entry\[10\].total_q\[40\]$_DFF_P_	no
13	clk	1260	10	u_fence_release.g_entry\[4\].total_q\[40\]$_DFF_P_	u_egress_system_cache.sc_req_strb\[63\]$_DFF_P_	no
14	clk	1260	6	u_egress_system_cache.sc_req_data\[499\]$_DFF_P_	u_ingress.aw_head_user\[1\]$_DFF_P_	no
15	pclk	126	3	u_apb_slave.limit_low\[30\]$_DFF_P_	u_apb_slave.base_low\[30\]$_DFF_P_	no
