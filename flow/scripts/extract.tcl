# the database holds the kit's resistance of each cut; setRC.tcl is left out,
# since with no Liberty read its kohm figures would be taken as ohms
read_db $::env(DB)
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(SPEF)
