8dadfcf87facb200089dd208e0c354fa8a7a2c4fe3e18a54617282b440c6f36d  cowlitz_asr.def
c1e65d2713455cec83b97c6a700aa652a143b3a054ce796c5df5d8dd2b04b157  cowlitz_asr_synth.v
951904fc553d7660a311ac7a2ab5eb7e679fa3bc990599125bfe5746cd0a9c4f  floorplan.def
cc890279ebeacc62d8d441edfd3710f612a960fcc02ebf75e5dcfc230f3ded28  place_gp.def
4d84780d08c00b9c596c2c2f15708c49aac458bfa72afe594510911fffed7839  scan_chains.tsv
ebaa031787b99fb68a56a1d15883fa88e0264a5a439453af7776f30ea1c0dc1f  scan_order.tsv
