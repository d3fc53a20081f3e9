8a4f6acc418645bdf855c98ec94a700b8df0ae59689c94cd96e17b416f7124a2  cowlitz_asr.def
171ffe161b0482df8ff1354d8614a18b58403ff2bb9c4f518b8e4f2761fe255a  cowlitz_asr_synth.v
0d3fbc27fa48fe1350d9e300090b82c96cd3666cec9bc9856dd3d7b9423bcf51  floorplan.def
e1e5d3b8ad1756d7e71475f8a2d724bd1b423ab8316aa3d7c1cdad51ebe56659  place_gp.def
7b7618fa34f5842b4029c1f1e7020fb583f3343804dc88f5d79c1d920d770dd2  scan_chains.tsv
d508f297092da42f34a9cfd8e3597fdffc46965c82bc625212a03f31a2a6569e  scan_order.tsv
