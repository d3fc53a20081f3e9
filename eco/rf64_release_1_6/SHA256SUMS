7b4b5cbf0a00aa58eae8077f78a3d627ba6d5982b4e3c99bc97bd51a41a026cd  cowlitz_asr.def
f7e175f657be7ad40f70bce38e645d16f2f6c001881304fb18c399c1255fcae2  cowlitz_asr_synth.v
67ff68b047813999a0a15925ee06cdc50f15853117b72af92197403caa2c0b10  floorplan.def
4183f242b2ae315c7ac79ba4fb85ae006ed3d19eb342ef7a9845eefd2e60da2c  place_gp.def
b80703c73635a8963da31e4839f5bfc6e9d36958da69e8dc32371b3a5d7e08b2  scan_chains.tsv
e3bc7fa978b9a0e298f3f90d628f579d07a0d3ddacdf2a7930cef60b33aa63a8  scan_order.tsv
