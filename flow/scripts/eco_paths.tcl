# slack at the pins that a patch rewires on its registers, on the start and
# the patched layout alike, with one corner loaded (CORNER) as sign-off does
source [file join [file dirname [info script]] load_timing.tcl]

# timing reads extracted parasitics only from a SPEF file
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef [file rootname $::env(OUT)].spef
write_spef $spef
read_spef $spef

# endpoints: the edit list's pins on cells other than spares
set endpoints {}
set channel [open $::env(ECO_EDIT_LIST)]
foreach line [split [read $channel] \n] {
    lassign [split $line \t] instance pin
    if {$line eq "" || [string match "#*" $line] || $instance eq "instance" || [string match "spare_*" $instance]} {
        continue
    }
    set found [get_pins -quiet "$instance/$pin"]
    if {[llength $found] != 1} {
        error "eco_paths: no pin $instance/$pin"
    }
    lappend endpoints $found
}
close $channel

set report [open $::env(OUT) w]
foreach endpoint $endpoints {
    set setup [get_property [lindex [find_timing_paths -to $endpoint -path_delay max] 0] slack]
    set hold [get_property [lindex [find_timing_paths -to $endpoint -path_delay min] 0] slack]
    puts $report [format "%s\t%s\t%.1f\t%.1f" $::env(CORNER) [get_full_name $endpoint] $setup $hold]
    puts [format "eco_path %s %-50s setup %7.1f ps  hold %7.1f ps" $::env(CORNER) [get_full_name $endpoint] $setup $hold]
}
close $report
foreach endpoint $endpoints {
    report_checks -to $endpoint -path_delay max -fields {slew cap fanout} -digits 1
    report_checks -to $endpoint -path_delay min -digits 1
}
puts [format "eco_paths: %s %s setup %.1f ps, hold %.1f ps over the whole block" $mode $::env(CORNER) \
    [worst_slack -max] [worst_slack -min]]
