# stash credits from 16 to 12: metal-only patch on the release 1.1 spares
# each row moves one pin from one net to another; - is no net, and a net
# that the layout lacks is created
# the 1.1 next-state nets keep their drivers, which now feed the spares
instance	pin	from	to	function
spare_30_ao22_0	A1	spare_30_tie_low	net5915	stash_credit[4] next state, rst low
spare_30_ao22_0	A2	spare_30_tie_low	u_egress_stash._04422_	stash_credit[4] next state, the 1.1 next state (reset value 1)
spare_30_ao22_0	Y	-	eco_stash_credit_next_4	stash_credit[4] next state, rst low and the 1.1 next state (reset value 0)
u_egress_stash.stash_credit\[4\]$_SDFFE_PP1P_	D	u_egress_stash._04422_	eco_stash_credit_next_4	stash_credit[4] takes the new next state
spare_30_ao22_1	A1	spare_30_tie_low	net5759	stash_credit[3] next state, rst
spare_30_ao22_1	A2	spare_30_tie_low	net5759	stash_credit[3] next state, rst
spare_30_ao22_1	B1	spare_30_tie_low	u_egress_stash._04417_	stash_credit[3] next state, the 1.1 next state (reset value 0)
spare_30_ao22_1	B2	spare_30_tie_low	u_egress_stash._04417_	stash_credit[3] next state, the 1.1 next state (reset value 0)
spare_30_ao22_1	Y	-	eco_stash_credit_next_3	stash_credit[3] next state, rst or the 1.1 next state (reset value 1)
u_egress_stash.stash_credit\[3\]$_SDFFE_PP0P_	D	u_egress_stash._04417_	eco_stash_credit_next_3	stash_credit[3] takes the new next state
spare_30_nor2_1	A	spare_30_tie_low	net5759	stash_credit[2] next state, rst
spare_30_nor2_1	B	spare_30_tie_low	u_egress_stash._04410_	stash_credit[2] next state, the 1.1 next state (reset value 0)
spare_30_nor2_1	Y	-	eco_stash_credit_next_2_n	stash_credit[2] next state, inverted
spare_30_inv_0	A	spare_30_tie_low	eco_stash_credit_next_2_n	stash_credit[2] next state, inverted
spare_30_inv_0	Y	-	eco_stash_credit_next_2	stash_credit[2] next state, rst or the 1.1 next state (reset value 1)
u_egress_stash.stash_credit\[2\]$_SDFFE_PP0P_	D	u_egress_stash._04410_	eco_stash_credit_next_2	stash_credit[2] takes the new next state
