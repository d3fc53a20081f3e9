# gcell edges over the router's capacity, the nets on them, and the M6 tracks over the macro row
read_db $::env(DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]

proc um {value} {
    format %.1f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc where {iterm} {
    lassign [$iterm getAvgXY] found x y
    return "[um $x] [um $y]"
}

# macro row
set row_x0 1e12
set row_x1 -1e12
set row_y0 1e12
set row_y1 -1e12
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set row_x0 [expr {min($row_x0, [$box xMin])}]
        set row_x1 [expr {max($row_x1, [$box xMax])}]
        set row_y0 [expr {min($row_y0, [$box yMin])}]
        set row_y1 [expr {max($row_y1, [$box yMax])}]
    }
}

# gcell edges over capacity
# usage above capacity in the database's gcell grid marks the same edges, as
# many as the router reports over its derated capacity
set over {}
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} {
        continue
    }
    for {set j 0} {$j < [llength $grid_y]} {incr j} {
        for {set i 0} {$i < [llength $grid_x]} {incr i} {
            if {[$grid getUsage $layer $i $j] > [$grid getCapacity $layer $i $j]} {
                lappend over [list [$layer getName] [lindex $grid_x $i] [lindex $grid_y $j]]
            }
        }
    }
}
set step [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
set in_row 0
foreach gcell $over {
    lassign $gcell layer x y
    if {$x >= $row_x0 && $x < $row_x1 && $y >= $row_y0 && $y < $row_y1} {
        incr in_row
    }
}
puts "over capacity: [llength $over] gcell edges, [expr {[llength $over] - $in_row}] in the core, $in_row over the macro row"
foreach layer [lsort -unique [lmap gcell $over {lindex $gcell 0}]] {
    puts "over capacity on $layer: [llength [lsearch -all -index 0 $over $layer]] gcell edges"
}

# nets on those gcells
set users [dict create]
foreach net [$block getNets] {
    foreach guide [$net getGuides] {
        set layer [[$guide getLayer] getName]
        set box [$guide getBox]
        foreach gcell [lsearch -all -inline -index 0 $over $layer] {
            lassign $gcell layer x y
            set centre_x [expr {$x + $step / 2}]
            set centre_y [expr {$y + $step / 2}]
            if {$centre_x > [$box xMin] && $centre_x < [$box xMax] && $centre_y > [$box yMin] && $centre_y < [$box yMax]} {
                dict set users $net $layer,$x,$y 1
            }
        }
    }
}

proc cause {net} {
    if {[$net getSigType] eq "CLOCK"} {
        return clock
    }
    if {[llength [$net getBTerms]]} {
        return port
    }
    set cause logic
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {[[$inst getMaster] isBlock]} {
            if {[$iterm isOutputSignal]} {
                return macro_read
            }
            return [expr {[string match wdata* $pin] ? "macro_write_data" : "macro_address_enable"}]
        }
        if {$pin in {SE SI}} {
            set cause scan
        }
    }
    return $cause
}

set table [open $::env(OUT) w]
puts $table [join {net cause region gcells layer driver driver_master driver_x driver_y loads load_masters load_box first_load} \t]
set counts [dict create]
dict for {net gcells} $users {
    set region core
    foreach key [dict keys $gcells] {
        lassign [split $key ,] layer x y
        if {$x >= $row_x0 && $x < $row_x1 && $y >= $row_y0 && $y < $row_y1} {
            set region macro_row
        }
    }
    set driver {- - - -}
    set loads {}
    foreach iterm [$net getITerms] {
        set entry [list [[$iterm getInst] getName] [[[$iterm getInst] getMaster] getName] {*}[where $iterm]]
        if {[$iterm isOutputSignal]} {
            set driver $entry
        } else {
            lappend loads $entry
        }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        set entry [list [$bterm getName] port [um [$box xMin]] [um [$box yMin]]]
        if {[$bterm getIoType] eq "INPUT"} {
            set driver $entry
        } else {
            lappend loads $entry
        }
    }
    set xs [lmap load $loads {lindex $load 2}]
    set ys [lmap load $loads {lindex $load 3}]
    set load_box -
    if {[llength $loads]} {
        set load_box "[tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]"
    }
    set masters [lsort -unique [lmap load $loads {lindex $load 1}]]
    set layers [lsort -unique [lmap key [dict keys $gcells] {lindex [split $key ,] 0}]]
    set kind [cause $net]
    dict incr counts "$region $kind"
    puts $table [join [list [$net getName] $kind $region [dict size $gcells] [join $layers ,] {*}$driver \
        [llength $loads] [join $masters ,] $load_box [lindex $loads 0 0]] \t]
}
close $table
puts "nets on those edges: [dict size $users]"
foreach key [lsort [dict keys $counts]] {
    puts "nets $key: [dict get $counts $key]"
}

# M6 tracks over the macro row
# a track counts as taken where a grid shape, widened by the spacing and half
# the wire, covers it; a cut through a strap column of M5 meets the M6 pads of
# its stacked vias to M8
set m6 [$tech findLayer M6]
set clearance [expr {[$m6 getSpacing] + [$m6 getWidth] / 2}]
lassign [[$block findTrackGrid $m6] getGridPatternY 0] origin count pitch
set tracks {}
for {set k 0} {$k < $count} {incr k} {
    set y [expr {$origin + $k * $pitch}]
    if {$y >= $row_y0 && $y <= $row_y1} {
        lappend tracks $y
    }
}
set straps {}
set pads {}
set m5_columns {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                continue
            }
            set layer [[$box getTechLayer] getName]
            set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            if {$layer eq "M6" && [$box yMax] > $row_y0 && [$box yMin] < $row_y1} {
                if {[$box getDX] > [$box getDY]} {
                    lappend straps $shape
                } else {
                    lappend pads $shape
                }
            } elseif {$layer eq "M5" && [$box xMin] >= $row_x0 && [$box xMax] <= $row_x1 && [$box yMin] <= $row_y0
                    && [$box yMax] >= $row_y1 - $dbu} {
                lappend m5_columns [$box xMin] [$box xMax]
            }
        }
    }
}

proc free_tracks {tracks shapes x0 x1 clearance} {
    set free 0
    foreach y $tracks {
        set taken 0
        foreach shape $shapes {
            lassign $shape sx0 sy0 sx1 sy1
            if {$sx1 > $x0 && $sx0 < $x1 && $y + $clearance > $sy0 && $y - $clearance < $sy1} {
                set taken 1
                break
            }
        }
        incr free [expr {!$taken}]
    }
    return $free
}

# the M6 straps run the row's length, so any cut between the columns counts them
set between [free_tracks $tracks $straps $row_x0 [expr {$row_x0 + 1}] $clearance]
puts [format "m6 over the macro row: %d tracks in %.2f um, %d M6 straps take %d, %d left" \
    [llength $tracks] [expr {double($row_y1 - $row_y0) / $dbu}] [llength $straps] \
    [expr {[llength $tracks] - $between}] $between]

# strap pairs: a VDD and a VSS strap of M5 side by side
set m5_columns [lsort -integer -stride 2 -index 0 $m5_columns]
set pairs {}
foreach {x0 x1} $m5_columns {
    if {[llength $pairs] && $x0 - [lindex $pairs end] < $dbu} {
        lset pairs end $x1
    } else {
        lappend pairs $x0 $x1
    }
}
set across {}
foreach {x0 x1} $pairs {
    lappend across [free_tracks $tracks [concat $straps $pads] $x0 $x1 $clearance]
}
set columns [dict create]
foreach free $across {
    dict incr columns $free
}
set counts {}
foreach {free count} [lsort -integer -stride 2 -index 0 $columns] {
    lappend counts "$free free at $count"
}
puts "m6 tracks across the M5 strap columns over the macro row: [join $counts {, }]"
