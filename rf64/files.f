build/rf64/rtl/asr_clock_gate.sv
build/rf64/rtl/asr_synchronizer.sv
build/rf64/rtl/asr_reset_synchronizer.sv
build/rf64/rtl/asr_sram_bank.sv
build/rf64/rtl/asr_sram_2p.sv
build/rf64/rtl/asr_descriptor_match.sv
build/rf64/rtl/asr_descriptor_table.sv
build/rf64/rtl/asr_apb_slave.sv
build/rf64/rtl/asr_ingress.sv
build/rf64/rtl/asr_staging_buffer.sv
build/rf64/rtl/asr_egress_memory.sv
build/rf64/rtl/asr_egress_system_cache.sv
build/rf64/rtl/asr_egress_stash.sv
build/rf64/rtl/asr_ack_tracker.sv
build/rf64/rtl/asr_tile_table.sv
build/rf64/rtl/asr_fence_release.sv
build/rf64/rtl/cowlitz_asr.sv
