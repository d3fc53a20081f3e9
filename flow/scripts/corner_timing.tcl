# worst setup and hold of one mode at one corner (CORNER), with the layout's
# parasitics (SPEF) and the built tree
source [file join [file dirname [info script]] load_timing.tcl]

report_checks -path_delay max -group_path_count 6 -sort_by_slack -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 6 -sort_by_slack -digits 1
puts [format "corner_timing %-5s %s setup wns %7.1f tns %9.1f | hold wns %7.1f tns %9.1f ps" $mode $::env(CORNER) \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
