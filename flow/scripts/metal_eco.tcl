source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_start.odb 6_eco_start.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set_thread_count $::env(NUM_CORES)
set record [open $::env(REPORTS_DIR)/metal_eco.txt w]

# edit list
set edits {}
set channel [open $::env(ECO_EDIT_LIST)]
foreach line [split [read $channel] \n] {
    if {$line eq "" || [string match "#*" $line] || [string match "instance\t*" $line]} {
        continue
    }
    set fields [split $line \t]
    if {[llength $fields] != 5} {
        error "metal_eco: cannot read edit list line: $line"
    }
    lappend edits [lrange $fields 0 3]
}
close $channel
puts $record "edits: [llength $edits] pin moves from $::env(ECO_EDIT_LIST)"

# pin moves
# spares are dont_touch, so the mark is lifted for the edit and set again
set touched [dict create]
set created {}
foreach edit $edits {
    lassign $edit instance pin from to
    set inst [$block findInst $instance]
    if {$inst eq "NULL"} {
        error "metal_eco: no instance $instance"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "metal_eco: no pin $instance/$pin"
    }
    set net [$iterm getNet]
    set now [expr {$net eq "NULL" ? "-" : [$net getName]}]
    if {$now ne $from} {
        error "metal_eco: $instance/$pin is on $now, not on $from"
    }
    set keep [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    if {$net ne "NULL"} {
        $iterm disconnect
        dict set touched $from $net
    }
    if {$to ne "-"} {
        set target [$block findNet $to]
        if {$target eq "NULL"} {
            set target [odb::dbNet_create $block $to]
            $target setSigType SIGNAL
            lappend created $to
        }
        $iterm connect $target
        dict set touched $to $target
    }
    $inst setDoNotTouch $keep
    puts $record "move: $instance/$pin from $from to $to"
}
puts $record "nets created: [join $created { }]"

# wires of the nets whose pins changed
global_route -start_incremental
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts $record "nets rerouted: [dict size $touched] ([join [lsort [dict keys $touched]] { }])"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_metal_eco.rpt

# routing
# no cell is added, moved or removed, fill included, so the fill stays in
# place and the router works round it
detailed_route -output_drc $::env(REPORTS_DIR)/metal_eco_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/metal_eco_antenna.rpt
check_placement -verbose
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
close $record
