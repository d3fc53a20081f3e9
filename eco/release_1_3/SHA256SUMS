d09ef81c936cc68e28b050314a25b14457b800c398eca949a5ea019d42bc66b6  cowlitz_asr.def
f44b6fff81f5b4c49beedef708cf7a2c4eb542b3da9421e31ba5826285b9c0e1  cowlitz_asr_synth.v
ce3e2256567f97c3eea1aac62ae03a571ac6eb1c8e4fb2f678881580676a5547  floorplan.def
7e9bdc82de9bb6b136b6596c3e94099d76f8d61410c791999d5050b08e9c3e19  place_gp.def
70b0b0f9113b9ada293c32b65a7eb50ef406bcdfee1c6490014d8b069509e945  scan_chains.tsv
de4ff1c2a91e9014869af37f037f9a3f5b56c065c0a0d1a34cc2762e6a34b988  scan_order.tsv
