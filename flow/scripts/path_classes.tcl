# Failing and near-failing setup paths, one line an endpoint, for the
# speed-grade measurement: slack, start, end, logic depth, the largest
# fanout on the path and the path's wire length estimate (Manhattan span of
# each stage's driver to its load, summed).
# DB, MODE, optional CORNER and SLACK_MAX (ps, default 25)
source [file join [file dirname [info script]] load_timing.tcl]
set slack_max [expr {[info exists ::env(SLACK_MAX)] ? $::env(SLACK_MAX) : 25}]
set corner [lindex [sta::corners] 0]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]

proc pin_xy {pin} {
    set name [get_full_name $pin]
    set iterm [[ord::get_db_block] findITerm $name]
    if {$iterm ne "NULL"} {
        set inst [$iterm getInst]
        return [$inst getLocation]
    }
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm ne "NULL"} {
        foreach bpin [$bterm getBPins] {
            set box [$bpin getBBox]
            return [list [$box xMin] [$box yMin]]
        }
    }
    return {}
}

set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max [expr {$slack_max}] -sort_by_slack]
puts "paths [llength $paths] with setup slack under $slack_max ps"
foreach path $paths {
    set slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set depth 0
    set fanout_max 0
    set wire 0.0
    set previous {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set xy [pin_xy $pin]
        if {[sta::pin_direction $pin] eq "output" || [get_property $pin is_port]} {
            if {[get_property $pin is_port] == 0} { incr depth }
            set net [get_net -of_objects $pin]
            if {$net ne ""} {
                set fo [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
                if {$fo > $fanout_max} { set fanout_max $fo }
            }
        }
        if {[llength $previous] && [llength $xy]} {
            set wire [expr {$wire + (abs([lindex $xy 0] - [lindex $previous 0]) + abs([lindex $xy 1] - [lindex $previous 1])) / double($dbu)}]
        }
        if {[llength $xy]} { set previous $xy }
    }
    puts [format "path %8.1f %4d %4d %7.1f %s -> %s" $slack $depth $fanout_max $wire $start $end]
}
