087da6ba87823656b01e3415c1eee689474d032137e73976d3c6312dd08c0c63  cowlitz_asr.def
f7e175f657be7ad40f70bce38e645d16f2f6c001881304fb18c399c1255fcae2  cowlitz_asr_synth.v
df83c8a240d388bc7247a2885e81cea7210368d37d517ef9055ed94c74ff8fe6  floorplan.def
f9c5a2c591a06a02cce3de70135c597232d3a86286e51499d0c0dfd979ace5db  place_gp.def
b80703c73635a8963da31e4839f5bfc6e9d36958da69e8dc32371b3a5d7e08b2  scan_chains.tsv
e3bc7fa978b9a0e298f3f90d628f579d07a0d3ddacdf2a7930cef60b33aa63a8  scan_order.tsv
