4d2e3769b7d5da982fc67832a7be61b90c1f4f783c868bc5e52d9af0a23949fd  cowlitz_asr.def
f7e175f657be7ad40f70bce38e645d16f2f6c001881304fb18c399c1255fcae2  cowlitz_asr_synth.v
a27bac7aa5ad48a1bd6aadc7f6eea7bb4becc7ab3602c0f1185409fb632d9a8a  floorplan.def
3dafa3e3c34e8dc650e8ccc95452ab78878880c6e5c37efd01475596c2c600d6  place_gp.def
0048273156d95295c623f7b71ffc958213bd4fae170251f673e0b6b26535e515  scan_chains.tsv
eab9612536d021aa769b57eaf32a398bbbf211b1593cdc6e78057c18377f9cca  scan_order.tsv
