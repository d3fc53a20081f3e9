# database of the start layout, read from its routed DEF
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(ECO_START_DEF)
write_db $::env(RESULTS_DIR)/6_eco_start.odb

# the DEF written back must equal the start, or the database lost something
write_def $::env(RESULTS_DIR)/6_eco_start.def
write_verilog $::env(RESULTS_DIR)/6_eco_start.v
