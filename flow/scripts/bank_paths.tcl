# worst setup slack of the derivative's bank path classes
# DB, MODE, optional CORNER, CLOCK_TREE_BUILT and ESTIMATE, as for timing.tcl
source [file join [file dirname [info script]] load_timing.tcl]

set tile_banks {}
set staging_banks {}
foreach cell [get_cells -filter "ref_name == $::env(MACRO_CELL)"] {
    if {[string match u_tile_table* [get_full_name $cell]]} {
        lappend tile_banks $cell
    } else {
        lappend staging_banks $cell
    }
}

# gates in front of the macros' clock pins
set gate_enables {}
foreach cell [concat $tile_banks $staging_banks] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {![get_property [get_property $pin liberty_port] is_clock]} {
            continue
        }
        foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
            set gate [get_cells -of_objects $driver]
            if {[string match ICG* [get_property [get_property $gate liberty_cell] name]]} {
                lappend gate_enables [get_pins -of_objects $gate -filter "name == ENA"]
            }
        }
    }
}

proc data_inputs {cells} {
    set pins {}
    foreach cell $cells {
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            if {![get_property [get_property $pin liberty_port] is_clock]} {
                lappend pins $pin
            }
        }
    }
    return $pins
}

proc worst {label arguments} {
    set paths [find_timing_paths -path_delay max {*}$arguments -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        puts [format "bank_paths %-14s no path" $label]
        return
    }
    set path [lindex $paths 0]
    puts [format "bank_paths %-14s %8.1f ps  %s -> %s" $label [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

puts "bank_paths: [llength $tile_banks] tile-table and [llength $staging_banks] staging banks, [llength $gate_enables] gate enables"
worst tile_loop [list -from $tile_banks -to [data_inputs $tile_banks]]
worst tile_inputs [list -to [data_inputs $tile_banks]]
worst tile_reads [list -from $tile_banks]
worst gate_enable [list -to $gate_enables]
worst staging_read [list -from $staging_banks]
worst staging_write [list -to [data_inputs $staging_banks]]
puts [format "bank_paths %-14s %8.1f ps, tns %.1f ps" all [worst_slack -max] [total_negative_slack -max]]
