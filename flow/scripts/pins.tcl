# pins in the order of flow/pin_order.tsv, wide interfaces south, apb, clocks, resets and scan north

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set core [$block getCoreArea]
set core_llx [expr {double([$core xMin]) / $dbu}]
set core_urx [expr {double([$core xMax]) / $dbu}]

set pin_length 0.48
set cluster_step 0.384
set tracks {M5 {0.012 0.048 0.024} M7 {0.016 0.064 0.032}}

# pin order, one row a port or bus
set order_file [file normalize [file join [file dirname [info script]] .. pin_order.tsv]]
set channel [open $order_file]
set lines [split [string trimright [read $channel]] \n]
close $channel
if {[lindex $lines 0] ne "edge\torder\tport\tbits\tlayers\tplace"} {
    error "pins: $order_file does not start with the column names"
}
set rows {}
foreach line [lrange $lines 1 end] {
    set fields [split $line \t]
    if {[llength $fields] != 6 || ![string is integer -strict [lindex $fields 1]]} {
        error "pins: cannot read the line '$line' of $order_file"
    }
    lassign $fields edge order port bits layers place
    if {$edge ni {south north}} {
        error "pins: $port is on the $edge edge, which takes no pins"
    }
    if {$bits eq "-"} {
        set names [list $port]
    } elseif {[regexp {^(\d+):(\d+)$} $bits -> first last]} {
        set names {}
        set direction [expr {$last >= $first ? 1 : -1}]
        for {set bit $first} {$bit != $last + $direction} {incr bit $direction} {
            lappend names "$port\[$bit\]"
        }
    } else {
        error "pins: bits '$bits' of $port are neither - nor FIRST:LAST"
    }
    dict lappend rows $edge [list $order $names $layers $place]
}

proc put_pin {name x edge layer tracks die_height length} {
    lassign [dict get $tracks $layer] offset pitch width
    set x [expr {$offset + round(($x - $offset) / $pitch) * $pitch}]
    set y [expr {$edge eq "south" ? $length / 2.0 : $die_height - $length / 2.0}]
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $length]
}

# clusters of rows with the same place, west to east
# "spread" runs over the core width 1 um in from each end, "centre F" is
# centred on F of the die width and "from F" starts there; a pin takes its
# row's layers in turn, counted along the edge
set placed {}
dict for {edge edge_rows} $rows {
    set edge_rows [lsort -integer -index 0 $edge_rows]
    set clusters {}
    set expected 1
    foreach row $edge_rows {
        lassign $row order names layers place
        if {$order != $expected} {
            error "pins: order $order on the $edge edge, expected $expected"
        }
        incr expected
        if {[llength $clusters] && [lindex $clusters end 0] eq $place} {
            lset clusters end 1 [concat [lindex $clusters end 1] [lmap name $names {list $name $layers}]]
        } else {
            lappend clusters [list $place [lmap name $names {list $name $layers}]]
        }
    }

    set index 0
    foreach cluster $clusters {
        lassign $cluster place pins
        set count [llength $pins]
        switch -regexp -matchvar match -- $place {
            {^spread$} {
                if {[llength $clusters] > 1} {
                    error "pins: a spread cluster shares the $edge edge with others"
                }
                set x [expr {$core_llx + 1.0}]
                set step [expr {($core_urx - $core_llx - 2.0) / ($count - 1)}]
            }
            {^centre ([0-9.]+)$} {
                set x [expr {[lindex $match 1] * $die_width - ($count - 1) * $cluster_step / 2.0}]
                set step $cluster_step
            }
            {^from ([0-9.]+)$} {
                set x [expr {[lindex $match 1] * $die_width}]
                set step $cluster_step
            }
            default {
                error "pins: place '$place' on the $edge edge is not spread, centre F or from F"
            }
        }
        foreach pin $pins {
            lassign $pin name layers
            if {[$block findBTerm $name] eq "NULL"} {
                error "pins: $name of $order_file is not a port of the block"
            }
            if {[dict exists $placed $name]} {
                error "pins: $name is listed twice in $order_file"
            }
            set layer [lindex $layers [expr {$index % [llength $layers]}]]
            put_pin $name $x $edge $layer $tracks $die_height $pin_length
            dict set placed $name $edge
            set x [expr {$x + $step}]
            incr index
        }
    }
}

# every signal port placed
set missing {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && ![dict exists $placed [$bterm getName]]} {
        lappend missing [$bterm getName]
    }
}
if {[llength $missing]} {
    error "pins: $order_file lacks [llength $missing] ports, such as [lrange $missing 0 3]"
}
set south_count [llength [lsearch -all [dict values $placed] south]]
puts "pins: $south_count south, [expr {[dict size $placed] - $south_count}] north, from $order_file"
