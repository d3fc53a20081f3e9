# the block's part of the one-period bound on each reset path, at one corner:
# the worst path from rst_n and from presetn to its synchronizer's first
# stage, and how much of the bound it takes with the stage's setup time
# DB, SPEF and CORNER as for timing.tcl; MODE is func
source [file join [file dirname [info script]] load_timing.tcl]

set failed 0
foreach port {rst_n presetn} {
    set paths [find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 1]
    if {[llength $paths] == 0} {
        puts "reset_paths $::env(CORNER) $port: no timed path"
        set failed 1
        continue
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set arrival [get_property $path arrival]
    set required [get_property $path required]
    puts [format "reset_paths %s %-7s arrival %6.1f ps, required %6.1f ps, slack %6.1f ps, at %s" $::env(CORNER) $port \
        $arrival $required $slack [get_full_name [get_property $path endpoint]]]
}
if {$failed} {
    exit 1
}
