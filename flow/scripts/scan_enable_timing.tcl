# setup and hold from scan_en in shift mode, at one corner: the worst slack
# at the scan-enable pins of the scan flops and at the test-enable pins of
# the clock gates, and how many of those pins a timed path reaches
# DB, SPEF and CORNER as for timing.tcl; MODE is shift
source [file join [file dirname [info script]] load_timing.tcl]

set corner $::env(CORNER)
set source [get_ports scan_en]

# the enable pins of a class of cells; the spare cells' pins are tied low
# and reach no path, so they are counted apart
proc enable_pins {pattern} {
    set pins {}
    set spares 0
    foreach cell [get_cells -filter "ref_name =~ $pattern"] {
        if {[string match spare_* [get_full_name $cell]]} {
            incr spares
            continue
        }
        lappend pins [get_pins -of_objects $cell -filter "name == SE"]
    }
    return [list $pins $spares]
}
set classes {}
foreach {label pattern} {flops SDF* gates ICG*} {
    lassign [enable_pins $pattern] pins spares
    puts "scan_enable $corner $label: [llength $pins] enable pins, $spares spare cells left out"
    lappend classes $label $pins
}

set failed 0
foreach {label pins} $classes {
    if {[llength $pins] == 0} {
        puts "scan_enable $corner $label: no enable pins found"
        set failed 1
        continue
    }
    foreach {check delay} {setup max hold min} {
        set paths [find_timing_paths -from $source -to $pins -path_delay $delay \
            -group_path_count [llength $pins] -endpoint_path_count 1 -unique_paths_to_endpoint]
        if {[llength $paths] == 0} {
            puts "scan_enable $corner $label $check: no timed path to [llength $pins] pins"
            set failed 1
            continue
        }
        set worst [lindex $paths 0]
        foreach path $paths {
            if {[get_property $path slack] < [get_property $worst slack]} {
                set worst $path
            }
        }
        puts [format "scan_enable %s %-5s %-5s %8.1f ps, %d of %d pins timed, worst at %s" $corner $label $check \
            [get_property $worst slack] [llength $paths] [llength $pins] \
            [get_full_name [get_property $worst endpoint]]]
        if {[llength $paths] != [llength $pins]} {
            set failed 1
        }
    }
}
if {$failed} {
    puts "scan_enable $corner: FAIL, a class has no pins or pins without a timed path"
    exit 1
}
