chain	clock	length	lockups	first	last	last_is_first_stage
0	clk	1255	6	u_ingress.g_w_entry\[0\].data\[29\]$_DFF_P_	u_staging_buffer.staged_meta\[38\]$_DFF_P_	no
1	clk	1260	143	u_staging_buffer.staged_meta\[32\]$_DFF_P_	g_tracker\[0\].u_ack_tracker.g_entry\[8\].tile_q\[5\]$_DFF_P_	no
2	clk	1255	101	g_tracker\[0\].u_ack_tracker.g_entry\[30\].tile_q\[1\]$_DFF_P_	g_tracker\[2\].u_ack_tracker.g_entry\[22\].bytes_q\[11\]$_DFF_P_	no
3	clk	1251	40	g_tracker\[2\].u_ack_tracker.g_entry\[23\].bytes_q\[11\]$_DFF_P_	u_fence_release.g_entry\[6\].total_q\[63\]$_DFF_P_	no
4	clk	1238	6	u_fence_release.g_entry\[9\].total_q\[63\]$_DFF_P_	u_egress_stash.gen_entry\[2\].entry_beat\[337\]$_DFF_P_	no
5	clk	1243	3	u_egress_stash.gen_entry\[2\].entry_beat\[307\]$_DFF_P_	u_egress_stash.gen_entry\[3\].entry_beat\[342\]$_DFF_P_	no
6	clk	1255	2	u_egress_stash.gen_entry\[3\].entry_beat\[339\]$_DFF_P_	u_egress_system_cache.gen_entry\[3\].entry_beat\[370\]$_DFF_P_	no
7	clk	1260	3	u_egress_system_cache.gen_entry\[3\].entry_beat\[358\]$_DFF_P_	u_egress_system_cache.gen_entry\[0\].entry_beat\[429\]$_DFF_P_	no
8	clk	1260	24	u_egress_system_cache.gen_entry\[0\].entry_beat\[435\]$_DFF_P_	u_fence_release.g_entry\[7\].total_q\[63\]$_DFF_P_	no
9	clk	1238	17	u_fence_release.g_entry\[5\].total_q\[63\]$_DFF_P_	u_egress_memory.gen_entry\[0\].entry_beat\[304\]$_DFF_P_	no
10	clk	1238	2	u_egress_memory.gen_entry\[0\].entry_beat\[367\]$_DFF_P_	u_egress_memory.gen_entry\[2\].entry_beat\[379\]$_DFF_P_	no
11	clk	1243	43	u_egress_memory.gen_entry\[2\].entry_beat\[288\]$_DFF_P_	u_staging_buffer.gen_link\[115\].link_next\[2\]$_DFF_P_	no
12	clk	1243	35	u_staging_buffer.gen_link\[118\].link_next\[4\]$_DFF_P_	u_descriptor_table.readback_base\[13\]$_DFF_P_	no
13	clk	1260	11	u_descriptor_table.g_entry\[10\].limit\[33\]$_SDFF_PP0_	u_ingress.g_w_entry\[1\].data\[505\]$_DFF_P_	no
14	clk	1255	2	u_ingress.g_w_entry\[1\].data\[507\]$_DFF_P_	u_egress_system_cache.sc_req_data\[76\]$_DFF_P_	no
15	pclk	126	3	u_apb_slave.base_low\[31\]$_DFF_P_	u_apb_reset.second_stage$_DFF_P_	no
